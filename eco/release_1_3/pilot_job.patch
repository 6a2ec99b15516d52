--- a/rtl/dsp_chain.sv
+++ b/rtl/dsp_chain.sv
@@ -97,11 +97,10 @@
   // When a lane stops on the boundary, or its next pair comes late, it has
   // not, and the tail and the older taps after it count the closed turn as
   // over. Its pilot job starts with the deviation then, and the late turn
-  // start, if it comes, starts no second one. The older taps' enables still
-  // follow the turn count, which only matters for a late pair in the first
-  // 16 turns after a relock.
+  // start, if it comes, starts no second one.
   logic [4:0] current_turn;
   logic       pilot_early;
+  logic       pilot_taken;
 
   assign current_turn = turn + 5'(turn_closed);
   assign pilot_early = dev_valid && dev_bunch == 4'd15 && turn_closed;
@@ -133,7 +132,7 @@
           active_current <= kick_active;
           active_previous <= active_current;
         end
-        if (pilot_early || (turn_start && tail_slot != turn[3:0] - 4'd1)) begin
+        if (pilot_early || (turn_start && !pilot_taken && tail_slot != turn[3:0] - 4'd1)) begin
           pilot_pending <= 1'b1;
         end else if (pilot_start) begin
           pilot_pending <= 1'b0;
@@ -142,6 +141,21 @@
     end
   end
 
+  // Early pilot job of the turn
+  // A pair that comes after the early job has started and before the tail
+  // has taken the closed turn would otherwise start a second job, which
+  // steps the pilot phase twice. The flag sits on the ungated core clock,
+  // since a bank gate that is shut would keep it from clearing.
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      pilot_taken <= 1'b0;
+    end else if (relock || turn_start) begin
+      pilot_taken <= 1'b0;
+    end else if (pilot_early) begin
+      pilot_taken <= 1'b1;
+    end
+  end
+
   // Mode transform
   logic        acc_read_en;
   logic [7:0]  acc_read_addr;
