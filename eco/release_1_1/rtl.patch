--- a/rtl/cbfb_core.sv
+++ b/rtl/cbfb_core.sv
@@ -223,6 +223,7 @@
   logic                     turn_start;
   logic [TURN_TAG_BITS-1:0] turn;
   logic [15:0]              turn_index;
+  logic                     turn_closed;
   logic                     relock;
   logic [TURN_TAG_BITS-1:0] relock_turn;
   logic                     locked;
@@ -250,6 +251,7 @@
     .adcb_reload_req   (adcb_reload_req),
     .turn_start        (turn_start),
     .turn              (turn),
+    .turn_closed       (turn_closed),
     .turn_index        (turn_index),
     .relock            (relock),
     .relock_turn       (relock_turn),
@@ -290,6 +292,7 @@
     .dev_value        (dev_value),
     .turn_start       (turn_start),
     .turn             (turn),
+    .turn_closed      (turn_closed),
     .turn_index       (turn_index),
     .relock           (relock),
     .settings         (settings),
--- a/rtl/dsp_chain.sv
+++ b/rtl/dsp_chain.sv
@@ -19,6 +19,7 @@
   input  logic signed [15:0]  dev_value,
   input  logic                turn_start,
   input  logic [4:0]          turn,
+  input  logic                turn_closed,
   input  logic [15:0]         turn_index,
   input  logic                relock,
 
@@ -91,7 +92,21 @@
   logic       writer_idle;
   logic       sweep_done;
 
-  assign kick_active = settings.feedback && (turn_index >= 16'd16);
+  // The tail of turn T starts after bunch 15's deviation, and normally the
+  // first pair of turn T+1 has been taken by then, so that `turn` is T+1.
+  // When a lane stops on the boundary, or its next pair comes late, it has
+  // not, and the tail and the older taps after it count the closed turn as
+  // over. Its pilot job starts with the deviation then, and the late turn
+  // start, if it comes, starts no second one. The older taps' enables still
+  // follow the turn count, which only matters for a late pair in the first
+  // 16 turns after a relock.
+  logic [4:0] current_turn;
+  logic       pilot_early;
+
+  assign current_turn = turn + 5'(turn_closed);
+  assign pilot_early = dev_valid && dev_bunch == 4'd15 && turn_closed;
+  assign kick_active = settings.feedback &&
+                       (turn_index >= 16'd16 || (turn_closed && turn_index == 16'd15));
   assign tail_ready = older_done && (pilot_done || pilot_busy) && !pilot_pending && job_idle && writer_idle
                       && sweep_done;
   assign pilot_start = pilot_pending && job_idle;
@@ -108,16 +123,17 @@
       relock_delayed <= relock;
       tail_done_delayed <= tail_done && !relock;
       if (relock) begin
+        tail_slot <= turn[3:0] - 4'd1;
         active_current <= 1'b0;
         active_previous <= 1'b0;
         pilot_pending <= 1'b0;
       end else begin
         if (tail_start) begin
-          tail_slot <= turn[3:0] - 4'd1;
+          tail_slot <= current_turn[3:0] - 4'd1;
           active_current <= kick_active;
           active_previous <= active_current;
         end
-        if (turn_start) begin
+        if (pilot_early || (turn_start && tail_slot != turn[3:0] - 4'd1)) begin
           pilot_pending <= 1'b1;
         end else if (pilot_start) begin
           pilot_pending <= 1'b0;
@@ -211,7 +227,7 @@
     .gain(gain),
     .adaptive(settings.adaptive),
     .older_start(relock_delayed || tail_done_delayed),
-    .turn(turn[3:0]),
+    .turn(current_turn[3:0]),
     .turn_index(turn_index),
     .older_done(older_done),
     .older_request(request_valid[CLIENT_OLDER_TAPS]),
@@ -361,7 +377,7 @@
     .shape(shape),
     .tail_start(tail_start),
     .kick_active(kick_active),
-    .kick_buffer(turn[0]),
+    .kick_buffer(current_turn[0]),
     .u_valid(u_valid),
     .u_mode(u_mode),
     .u_value(u_value),
--- a/rtl/phase_detector.sv
+++ b/rtl/phase_detector.sv
@@ -27,6 +27,7 @@
 
   output logic                      turn_start,
   output logic [TURN_TAG_BITS-1:0]  turn,
+  output logic                      turn_closed,
   output logic [15:0]               turn_index,
   output logic                      relock,
   output logic [TURN_TAG_BITS-1:0]  relock_turn,
@@ -121,9 +122,20 @@
 
   // While hunting, each side drops words until its head is a turn start.
   // Gap bits are not checked then, because the lock pair sits at sample 0
-  // whatever was dropped before it.
-  assign adca_ren = tracking ? pair_pop : beam_ready && (!beam_start || lock_pair);
-  assign adcb_ren = tracking ? pair_pop : reference_ready && (!reference_start || lock_pair);
+  // whatever was dropped before it. A turn start is dropped too once it has
+  // waited RELOAD_LIMIT cycles for the other lane's. While both lanes run,
+  // the other turn start comes within a sample and a synchronizer of it.
+  // Otherwise the other lane is stopped, disabled, in reset or coming back
+  // within a turn, so the word could only pair with a later turn's. The
+  // other lane's words that arrive meanwhile are dropped and do not restart
+  // the wait.
+  logic waiting;
+  logic stale;
+
+  assign waiting = !tracking && (beam_ready && beam_start) != (reference_ready && reference_start);
+  assign stale = waiting && stall_count == 6'(RELOAD_LIMIT - 1);
+  assign adca_ren = tracking ? pair_pop : beam_ready && (!beam_start || lock_pair || stale);
+  assign adcb_ren = tracking ? pair_pop : reference_ready && (!reference_start || lock_pair || stale);
 
   // The turn offset is read only at the lock pair. A new copy taken at a
   // turn start therefore moves no boundary before the relock it requests.
@@ -153,7 +165,8 @@
         position <= pair_position + 8'd1;
       end
 
-      if (stalled && !lose) begin
+      // The stall count also times a turn start's wait while hunting.
+      if ((stalled && !lose) || (waiting && !stale)) begin
         stall_count <= stall_count + 6'd1;
       end else begin
         stall_count <= '0;
@@ -163,6 +176,11 @@
 
   assign locked = state == RUN;
 
+  // The last pair of turn `turn` has been taken and the first pair of the
+  // next one has not. A lock pair leaves the position elsewhere unless
+  // TURN_OFFSET is 1, and the relock at the next pair then flushes the tail.
+  assign turn_closed = position == 8'd0;
+
   // Counter reload requests. While both lanes run, one FIFO alone is empty
   // for about five cycles at most, so eight cycles mark a stopped, disabled
   // or reset lane. We ask that lane before the other FIFO can overflow,
