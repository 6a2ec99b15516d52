--- a/rtl/phase_detector.sv
+++ b/rtl/phase_detector.sv
@@ -121,9 +121,19 @@
 
   // While hunting, each side drops words until its head is a turn start.
   // Gap bits are not checked then, because the lock pair sits at sample 0
-  // whatever was dropped before it.
-  assign adca_ren = tracking ? pair_pop : beam_ready && (!beam_start || lock_pair);
-  assign adcb_ren = tracking ? pair_pop : reference_ready && (!reference_start || lock_pair);
+  // whatever was dropped before it. A turn start is dropped too once the
+  // other FIFO has stayed empty for RELOAD_LIMIT cycles while it waited.
+  // The other lane is then stopped, disabled or in reset, so the word could
+  // only pair with a later turn's. While both lanes run, the other FIFO
+  // empties for a few cycles at a time, which restarts the wait.
+  logic waiting;
+  logic stale;
+
+  assign waiting = !tracking && (beam_ready && beam_start) != (reference_ready && reference_start) &&
+                   !(beam_ready && reference_ready);
+  assign stale = waiting && stall_count == 6'(RELOAD_LIMIT - 1);
+  assign adca_ren = tracking ? pair_pop : beam_ready && (!beam_start || lock_pair || stale);
+  assign adcb_ren = tracking ? pair_pop : reference_ready && (!reference_start || lock_pair || stale);
 
   // The turn offset is read only at the lock pair. A new copy taken at a
   // turn start therefore moves no boundary before the relock it requests.
@@ -153,7 +163,8 @@
         position <= pair_position + 8'd1;
       end
 
-      if (stalled && !lose) begin
+      // The stall count also times a turn start's wait while hunting.
+      if ((stalled && !lose) || (waiting && !stale)) begin
         stall_count <= stall_count + 6'd1;
       end else begin
         stall_count <= '0;
