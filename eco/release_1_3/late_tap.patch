--- a/rtl/dsp_chain.sv
+++ b/rtl/dsp_chain.sv
@@ -244,6 +244,7 @@
     .older_start(relock_delayed || tail_done_delayed),
     .turn(current_turn[3:0]),
     .turn_index(turn_index),
+    .turn_closed(turn_closed),
     .older_done(older_done),
     .older_request(request_valid[CLIENT_OLDER_TAPS]),
     .older_operands(request[CLIENT_OLDER_TAPS]),
--- a/rtl/mode_filter.sv
+++ b/rtl/mode_filter.sv
@@ -25,6 +25,7 @@
   input  logic                older_start,
   input  logic [3:0]          turn,
   input  logic [15:0]         turn_index,
+  input  logic                turn_closed,
   output logic                older_done,
 
   output logic                older_request,
@@ -82,10 +83,16 @@
   logic [3:0]  fetch_tap;
   logic [15:1] pending_after;
   logic [15:1] tap_enable;
+  logic [16:0] current_index;
+
+  // A closed turn whose next pair has not come yet counts as over, as it
+  // does for the slot, so that each tap is enabled in the turn in which its
+  // history slot was first written after the relock.
+  assign current_index = {1'b0, turn_index} + 17'(turn_closed);
 
   always_comb begin
     for (int k = 1; k < 16; k++) begin
-      tap_enable[k] = (fir_tap[k] != '0) && (turn_index >= 16'(k));
+      tap_enable[k] = (fir_tap[k] != '0) && (current_index >= 17'(k));
     end
   end
 
