diff -ruN a/tb/cbfb_tb.sv b/tb/cbfb_tb.sv
--- a/tb/cbfb_tb.sv
+++ b/tb/cbfb_tb.sv
@@ -100,6 +100,11 @@
     .ctl_clk(ctl_clk)
   );
 
+  late_pair_tests u_late (
+    .adca_dco(adca_dco),
+    .adcb_dco(adcb_dco)
+  );
+
   // Run settings
   string test_name;
   string case_name;
@@ -1767,6 +1772,7 @@
       end
       "lane_off": run_lane_off();
       "lane_enable", "lane_stop": u_lanes.run(name);
+      "late_pilot", "late_tap": u_late.run(name);
       "soft_resets": run_soft_resets();
       "chip_resets": run_chip_resets();
       "dco_stop": run_dco_stop();
diff -ruN a/tb/dac_checker.sv b/tb/dac_checker.sv
--- a/tb/dac_checker.sv
+++ b/tb/dac_checker.sv
@@ -57,6 +57,7 @@
   int lineup[MAX_TURNS];
   bit lineup_known[MAX_TURNS];
   bit relock_at[MAX_TURNS];
+  real pair_delay_ns[MAX_TURNS];
   int next_lineup;
   int next_check;
   int threshold_turn = -1;
@@ -105,6 +106,7 @@
       lineup[i] = 0;
       lineup_known[i] = 1'b0;
       relock_at[i] = 1'b0;
+      pair_delay_ns[i] = 0.0;
     end
     next_lineup = 1;
     next_check = 0;
@@ -136,6 +138,13 @@
     if (turn >= 0 && turn < MAX_TURNS) relock_at[turn] = 1'b1;
   endtask
 
+  // Both DCOs held back after the edge that captures the first sample of
+  // the core's turn, so that the core takes the turn's first pair that much
+  // later than the edge times show
+  task automatic note_late_pair(int turn, real delay_ns);
+    if (turn >= 0 && turn < MAX_TURNS) pair_delay_ns[turn] = delay_ns;
+  endtask
+
   task automatic note_dac_offset(int value);
     dac_offset_now = value;
     dac_offset_recent.push_back(value);
@@ -283,8 +292,8 @@
     realtime start;
     realtime finish;
     if (turn < 1) return 352.0;
-    start = time_of_count(256 * longint'(turn - 1) + turn_offset);
-    finish = time_of_count(256 * longint'(turn) + turn_offset);
+    start = time_of_count(256 * longint'(turn - 1) + turn_offset) + pair_delay_ns[turn - 1];
+    finish = time_of_count(256 * longint'(turn) + turn_offset) + pair_delay_ns[turn];
     if (finish <= start) return 352.0;
     return (finish - start) / core_period_ns;
   endfunction
@@ -477,17 +486,26 @@
     kind = plan_kind[turn];
     if (kind == PLAN_SKIP) return;
 
-    // Settle the start among the tied candidates
+    // Settle the start among the tied candidates. A zero turn fits them all,
+    // and then the head of the next turn decides: where its start is smaller,
+    // its first samples are not sent.
     if (tied_last.size() > 1) begin
       int best_misses;
+      int best_start;
       best_misses = 1 << 30;
+      best_start = lineup[turn];
       foreach (tied_last[i]) begin
+        lineup[turn] = tied_last[i];
         misses = turn_misses(turn, tied_last[i]);
+        if (lineup_known[turn + 1] && plan_kind[turn + 1] != PLAN_SKIP && plan_kind[turn + 1] != PLAN_ZERO) begin
+          misses += head_mismatches(turn + 1, lineup[turn + 1], LINEUP_SAMPLES, 1'b0);
+        end
         if (misses < best_misses) begin
           best_misses = misses;
-          lineup[turn] = tied_last[i];
+          best_start = tied_last[i];
         end
       end
+      lineup[turn] = best_start;
     end
     start = lineup[turn];
     first = unsent_head(turn, start);
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -16,4 +16,5 @@
 tb/gap_model.sv
 tb/scan_monitor.sv
 tb/lane_tests.sv
+tb/late_pair_tests.sv
 tb/cbfb_tb.sv
diff -ruN a/tb/late_pair_tests.sv b/tb/late_pair_tests.sv
--- a/tb/late_pair_tests.sv
+++ b/tb/late_pair_tests.sv
@@ -0,0 +1,259 @@
+`timescale 1ns/1ps
+
+// Late turn-start pair tests of the top-level testbench
+module late_pair_tests (
+  input logic adca_dco,
+  input logic adcb_dco
+);
+
+  import cbfb_tb_pkg::*;
+
+  // Handed over by the main process, as the lane tests are
+  string requested;
+  bit running = 1'b0;
+
+  task automatic run(string name);
+    requested = name;
+    running = 1'b1;
+    wait (!running);
+  endtask
+
+  initial begin
+    forever begin
+      wait (running);
+      case (requested)
+        "late_pilot": run_late_pilot();
+        "late_tap": run_late_tap();
+        default: cbfb_tb.fail($sformatf("unknown late pair test %s", requested));
+      endcase
+      running = 1'b0;
+    end
+  end
+
+  // Both DCOs are held back together after the edge that captures sample
+  // TURN_OFFSET, so that both lanes write the first sample of the core's
+  // turn late and neither FIFO fills. One lane held alone for 5 core cycles
+  // already made the other lane drop a word and lose lock, at 100 and at
+  // 64 MHz.
+  real held_cycles[MAX_KICK_TURNS];
+
+  task automatic hold_pair(int turn, real cycles);
+    longint count;
+    real delay_ns;
+    count = 256 * longint'(turn) + cbfb_tb.case_turn_offset;
+    delay_ns = cycles * cbfb_tb.core_period_ns;
+    if (cbfb_tb.count_now() >= count || cbfb_tb.b_count_now() >= count) begin
+      cbfb_tb.fail($sformatf("late pair of core turn %0d: ADC counts %0d and %0d are already past it", turn,
+                             cbfb_tb.count_now(), cbfb_tb.b_count_now()));
+      return;
+    end
+    cbfb_tb.u_dac.note_late_pair(turn, delay_ns);
+    held_cycles[turn] = cycles;
+    fork
+      begin
+        while (cbfb_tb.count_now() < count) begin
+          @(posedge adca_dco);
+          #1;
+        end
+        cbfb_tb.u_adca.stretch(delay_ns);
+      end
+      begin
+        while (cbfb_tb.b_count_now() < count) begin
+          @(posedge adcb_dco);
+          #1;
+        end
+        cbfb_tb.u_adcb.stretch(delay_ns);
+      end
+    join
+  endtask
+
+  // Kick turns as they are checked. The tail of core turn T-1 writes kick
+  // turn T and is the one that a late first pair of turn T meets, so a wrong
+  // kick turn names the late pair of its own turn. The run ends there,
+  // since every later turn carries the wrong state.
+  string late_cause;
+
+  task automatic watch_kicks(int first, int last);
+    int errors_before;
+    int pair_turn;
+    for (int k = first; k <= last; k++) begin
+      errors_before = cbfb_tb.u_dac.errors;
+      while (cbfb_tb.u_dac.next_check <= k) @(posedge adca_dco);
+      if (cbfb_tb.u_dac.errors == errors_before) continue;
+      pair_turn = held_cycles[k] > 0.0 ? k : k - 1;
+      if (held_cycles[pair_turn] == 0.0) begin
+        cbfb_tb.fail($sformatf("kick turn %0d differs from the model, with no late pair in its turn or the one before", k));
+      end else begin
+        cbfb_tb.fail($sformatf("kick turn %0d differs from the model after the first pair of core turn %0d came %0.2f core cycles late: %s",
+                               k, pair_turn, held_cycles[pair_turn], late_cause));
+      end
+      cbfb_tb.finish_bench();
+    end
+  endtask
+
+  // Lock and counters, which a late pair must leave alone
+  logic [31:0] relocks_before;
+  logic [31:0] gaps_a_before;
+  logic [31:0] gaps_b_before;
+  logic [31:0] underruns_before;
+
+  task automatic note_counters();
+    cbfb_tb.read_value(REG_RELOCKS, relocks_before);
+    cbfb_tb.read_value(REG_ADCA_GAPS, gaps_a_before);
+    cbfb_tb.read_value(REG_ADCB_GAPS, gaps_b_before);
+    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns_before);
+  endtask
+
+  task automatic expect_counters(int relock, string what);
+    cbfb_tb.check_relock(relock, what);
+    cbfb_tb.expect_reg(REG_RELOCKS, relocks_before, {what, ", RELOCKS"});
+    cbfb_tb.expect_reg(REG_ADCA_GAPS, gaps_a_before, {what, ", ADCA_GAPS"});
+    cbfb_tb.expect_reg(REG_ADCB_GAPS, gaps_b_before, {what, ", ADCB_GAPS"});
+    cbfb_tb.expect_reg(REG_DAC_UNDERRUNS, underruns_before, {what, ", DAC_UNDERRUNS"});
+  endtask
+
+  // A late pair makes its turn long, and the core then expects the next one
+  // to be longer still. At the case's DAC_OFFSET of 64 the DAC delay D falls
+  // to about 36 samples at 100 MHz, which leaves bucket 0 little or no
+  // margin, so the cases run at 96.
+  localparam int LATE_DAC_OFFSET = 96;
+
+  task automatic use_dac_offset(int offset);
+    for (int i = 0; i < cbfb_tb.setup_count; i++) begin
+      if (cbfb_tb.setup_words[i][47:32] == REG_DAC_OFFSET) cbfb_tb.setup_words[i][31:0] = 32'(offset);
+    end
+  endtask
+
+  task automatic load_late_case(string name, string cause);
+    cbfb_tb.load_case(name);
+    use_dac_offset(LATE_DAC_OFFSET);
+    late_cause = cause;
+    foreach (held_cycles[i]) held_cycles[i] = 0.0;
+  endtask
+
+  // Once the relock has shown, the kick checker can drop the start
+  // positions of the reset value of DAC_OFFSET
+  task automatic settle_dac_offset();
+    for (int i = 0; i < 4; i++) cbfb_tb.u_dac.note_dac_offset(LATE_DAC_OFFSET);
+  endtask
+
+  // LMS state after the last turn of the case, and the correlations of one
+  // mode in each half. ADC B stops before the turn after the file, as in the
+  // case runs. A second pilot job moves the pilot of every mode, so two
+  // modes stand for all sixteen, and the check takes 96 reads, not 544.
+  task automatic check_pilot_state();
+    logic [31:0] value;
+    int modes[2] = '{3, 11};
+    cbfb_tb.u_adcb.hold_from(256 * longint'(cbfb_tb.case_turns));
+    cbfb_tb.wait_count(256 * longint'(cbfb_tb.case_turns + 1) + 32);
+    for (int i = 0; i < 32; i++) begin
+      cbfb_tb.read_value(REG_LMS_H + 16'(4 * i), value);
+      if (value !== cbfb_tb.lms_words[i]) begin
+        cbfb_tb.fail($sformatf("late pairs: %s(%0d) reads %h, the model gives %h", (i % 2) ? "LMS_GAIN" : "LMS_H",
+                               i / 2, value, cbfb_tb.lms_words[i]));
+      end
+    end
+    foreach (modes[j]) begin
+      for (int i = 32 * modes[j]; i < 32 * modes[j] + 32; i++) begin
+        cbfb_tb.read_value(REG_CORR_RE + 16'(4 * i), value);
+        if (value !== cbfb_tb.corr_words[i]) begin
+          cbfb_tb.fail($sformatf("late pairs: %s(%0d, %0d) reads %h, the model gives %h", (i % 2) ? "CORR_IM" : "CORR_RE",
+                                 i / 32, (i / 2) % 16, value, cbfb_tb.corr_words[i]));
+        end
+      end
+    end
+  endtask
+
+  // Pilot sweep: quarter-cycle steps from 5 to 15 core cycles, around bunch
+  // 15's deviation and the start of the tail, then 2-cycle steps to 41
+  localparam int PILOT_PAIRS = 54;
+
+  function automatic real pilot_lateness(int index);
+    if (index <= 40) return 5.0 + 0.25 * real'(index);
+    return 15.0 + 2.0 * real'(index - 40);
+  endfunction
+
+  // The workload case, with a late pair in each of 54 turns from the one
+  // after the first active kick on. The kicks, the LMS state and the
+  // correlations must stay as the model gives them.
+  task automatic run_late_pilot();
+    int first_turn;
+    int last_turn;
+    load_late_case("workload", "a second pilot job in the turn before steps the pilot phase twice");
+    cbfb_tb.start_clocks();
+    cbfb_tb.start_case(200.0);
+    first_turn = cbfb_tb.first_active_turn + 1;
+    last_turn = first_turn + PILOT_PAIRS - 1;
+    cbfb_tb.wait_count(256 * longint'(cbfb_tb.relock_turn + 2) + 128);
+    cbfb_tb.check_relock(cbfb_tb.relock_turn, "late pairs, start");
+    settle_dac_offset();
+    note_counters();
+    $display("late pairs in core turns %0d to %0d, held %0.2f to %0.2f core cycles", first_turn, last_turn,
+             pilot_lateness(0), pilot_lateness(PILOT_PAIRS - 1));
+    fork
+      for (int i = 0; i < PILOT_PAIRS; i++) hold_pair(first_turn + i, pilot_lateness(i));
+      watch_kicks(first_turn, last_turn + 2);
+    join
+    expect_counters(cbfb_tb.relock_turn, "late pairs");
+    check_pilot_state();
+    cbfb_tb.wait_checked(cbfb_tb.last_checked_turn);
+    cbfb_tb.expect_error_counters(0, 0, 0);
+  endtask
+
+  // Tap sweep, over the relocks in turn: 30 to 58 core cycles. From about
+  // 40 on, the pair comes after the older taps of its turn have started. A
+  // hold of 64 lost lock at 100 MHz.
+  localparam int TAP_RELOCKS = 3;
+  localparam int REFILL_TURNS = 16;
+
+  function automatic real tap_lateness(int index);
+    return 30.0 + 28.0 * real'(index) / real'(TAP_RELOCKS * REFILL_TURNS - 1);
+  endfunction
+
+  // The saturation case, whose sixteen taps are all set, relocked three
+  // times. After each relock the first pair of every turn of the history
+  // refill, and of the first active one, comes late. Each older tap must be
+  // enabled from the turn in which its history slot was first written after
+  // the relock, so the kicks from the first active one on are the model's.
+  // The two kick turns that a relock's core datapath reset cuts may be zero
+  // from any sample on.
+  task automatic run_late_tap();
+    int relock;
+    int next_relock;
+    int index;
+    load_late_case("saturation", "an older tap enabled a turn late, or the first active kick turn missed");
+    cbfb_tb.start_clocks();
+    cbfb_tb.start_case(200.0);
+    relock = cbfb_tb.relock_turn;
+    index = 0;
+    for (int r = 0; r < TAP_RELOCKS; r++) begin
+      string what;
+      what = $sformatf("late pairs after the relock at turn %0d", relock);
+      cbfb_tb.wait_count(256 * longint'(relock) + cbfb_tb.case_turn_offset + 64);
+      $display("late pairs in core turns %0d to %0d, held %0.2f to %0.2f core cycles", relock + 1,
+               relock + REFILL_TURNS, tap_lateness(index), tap_lateness(index + REFILL_TURNS - 1));
+      fork
+        for (int j = 1; j <= REFILL_TURNS; j++) begin
+          hold_pair(relock + j, tap_lateness(index));
+          index++;
+        end
+        begin
+          cbfb_tb.wait_count(256 * longint'(relock + 2));
+          settle_dac_offset();
+          note_counters();
+        end
+        watch_kicks(relock + 1, relock + REFILL_TURNS + 1);
+      join
+      expect_counters(relock, what);
+      if (r == TAP_RELOCKS - 1) break;
+      next_relock = relock + REFILL_TURNS + 6;
+      cbfb_tb.plan_turns(next_relock - 2, next_relock - 1, PLAN_SAMPLE_OR_ZERO, cbfb_tb.segment_shift);
+      cbfb_tb.map_segment(next_relock);
+      cbfb_tb.plan_segment(next_relock, next_relock + cbfb_tb.last_checked_turn - cbfb_tb.relock_turn, PLAN_EXACT);
+      cbfb_tb.force_relock(next_relock);
+      relock = next_relock;
+    end
+    cbfb_tb.expect_error_counters(0, 0, 0);
+  endtask
+
+endmodule
