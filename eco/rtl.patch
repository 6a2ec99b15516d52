--- a/rtl/phase_detector.sv
+++ b/rtl/phase_detector.sv
@@ -119,12 +119,6 @@
   // lock_lost and the next relock.
   assign flush = lose;
 
-  // While hunting, each side drops words until its head is a turn start.
-  // Gap bits are not checked then, because the lock pair sits at sample 0
-  // whatever was dropped before it.
-  assign adca_ren = tracking ? pair_pop : beam_ready && (!beam_start || lock_pair);
-  assign adcb_ren = tracking ? pair_pop : reference_ready && (!reference_start || lock_pair);
-
   // The turn offset is read only at the lock pair. A new copy taken at a
   // turn start therefore moves no boundary before the relock it requests.
   assign pair_accept = lock_pair || (pair_pop && !pair_bad);
@@ -216,6 +210,21 @@
     end
   end
 
+  // Pops while hunting
+  // Each side drops words until its head is a turn start. Gap bits are not
+  // checked then, because the lock pair sits at sample 0 whatever was dropped
+  // before it. A turn start that has waited RELOAD_LIMIT cycles while the
+  // other FIFO stayed empty is dropped too. The other lane is then stopped,
+  // disabled or in reset, so that word could only pair with a later turn's,
+  // and draining its FIFO keeps it from filling and dropping fresh words.
+  logic beam_stale;
+  logic reference_stale;
+
+  assign beam_stale = !tracking && reload_due && !reference_ready;
+  assign reference_stale = !tracking && reload_due && !beam_ready;
+  assign adca_ren = tracking ? pair_pop : beam_ready && (!beam_start || lock_pair || beam_stale);
+  assign adcb_ren = tracking ? pair_pop : reference_ready && (!reference_start || lock_pair || reference_stale);
+
   // Turn numbering
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
