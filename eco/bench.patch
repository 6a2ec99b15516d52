--- a/tb/adc_source.sv
+++ b/tb/adc_source.sv
@@ -23,6 +23,8 @@
   longint hold_edge = -1;
   longint edge_count = 0;
   longint sample_shift = 0;
+  longint stimulus_delay = 0;
+  real stretch_ns = 0.0;
 
   initial begin
     dco = 1'b0;
@@ -83,6 +85,10 @@
             dco = 1'b0;
             #(period_ns / 2.0);
           end
+          if (stretch_ns > 0.0) begin
+            #(stretch_ns);
+            stretch_ns = 0.0;
+          end
         end
       end
     join_none
@@ -101,6 +107,19 @@
     sample_shift += slip;
   endtask
 
+  // One low phase longer by the given time, which moves the phase of every
+  // later edge
+  task automatic stretch(real delay_ns);
+    stretch_ns = delay_ns;
+  endtask
+
+  // Play every sample the given number of counts later. A run at another
+  // turn offset than its case's delays the stimulus by the difference, so
+  // that the core still sees the case's bunches.
+  task automatic delay_stimulus(int samples);
+    stimulus_delay = samples;
+  endtask
+
   // The DCO stops for good before it would capture sample count
   task automatic hold_from(longint count);
     hold_edge = count + first_sample_edge - sample_shift;
@@ -122,7 +141,7 @@
       if (!rst_n || next_sample < 0) begin
         word = 16'($urandom());
       end else begin
-        word = word_at(next_sample);
+        word = word_at(next_sample - stimulus_delay);
       end
       #(data_delay());
       data = word[13:0];
--- a/tb/cbfb_tb.sv
+++ b/tb/cbfb_tb.sv
@@ -97,6 +97,7 @@
   string test_name;
   string case_name;
   string case_dir;
+  string cases_root;
   real core_period_ns;
   real dco_period_ns;
   int seed;
@@ -129,7 +130,7 @@
 
   task automatic load_case(string name);
     case_name = name;
-    case_dir = {"tests/cases/", name};
+    case_dir = {cases_root, "/", name};
     $readmemh({case_dir, "/meta.hex"}, meta);
     if (meta[0] !== 32'd1) begin
       fail($sformatf("case %s: meta.hex is missing or has format %0d", name, meta[0]));
@@ -153,11 +154,28 @@
     u_dac.load({case_dir, "/kick.hex"}, {case_dir, "/kick_alt.hex"}, last_checked_turn + 1,
                case_has_alt, case_has_alt ? int'(meta[10]) : -1);
     u_dac.turn_offset = case_turn_offset;
+    u_adca.delay_stimulus(0);
+    u_adcb.delay_stimulus(0);
     $display("case %s: %0d turns, TURN_OFFSET %0d, relock turn %0d, kicks %0d..%0d, first active %0d",
              name, case_turns, case_turn_offset, relock_turn, first_checked_turn,
              last_checked_turn, first_active_turn);
   endtask
 
+  // The loaded case at another turn offset. Both ADC streams are delayed by
+  // the difference, so the bunches, and with them the kicks, stay the case's.
+  // Only the DAC's start position moves with the offset.
+  task automatic use_turn_offset(int offset);
+    for (int i = 0; i < setup_count; i++) begin
+      if (setup_words[i][47:32] == REG_TURN_OFFSET) setup_words[i][31:0] = 32'(offset);
+    end
+    u_adca.delay_stimulus(offset - int'(meta[2]));
+    u_adcb.delay_stimulus(offset - int'(meta[2]));
+    case_turn_offset = offset;
+    u_dac.turn_offset = offset;
+    $display("case %s at TURN_OFFSET %0d, stimulus delayed by %0d samples", case_name, offset,
+             offset - int'(meta[2]));
+  endtask
+
   // Clocks
   task automatic start_core_clock(real phase_ns);
     fork
@@ -986,9 +1004,9 @@
   endtask
 
   // A DCO that stops for whole turns and restarts. Its lane's counters stop
-  // with it, so the two lanes' turn starts line up again, and the core relocks
-  // two turns after the restart (the first pairing meets a stale turn start
-  // and then a gap).
+  // with it, so the two lanes' turn starts line up again. The hunting core
+  // drops the other lane's turn starts while the lane is away, so it relocks
+  // at the first turn start after the restart, which both lanes deliver.
   task automatic dco_pause(bit lane_b, int turn);
     longint at;
     int hit;
@@ -996,7 +1014,7 @@
     logic [31:0] value;
     logic [7:0] result;
     at = 256 * longint'(turn) + 100;
-    relock = lane_b ? turn + 6 : turn + 2;
+    relock = lane_b ? turn + 5 : turn + 1;
     wait_count(at);
     hit = kick_turn_at(at);
     plan_turns(hit, hit, PLAN_SAMPLE_OR_ZERO, segment_shift);
@@ -1142,13 +1160,12 @@
 
   // The core loses lock in the stop, and the ADC A lane moves 105 samples
   // back at the sixth edge after the restart, in step with ADC B again.
-  // ADC B passes its turn start during the stop, and the hunting core keeps
-  // that word at the head of its FIFO until ADC A's turn start arrives, so
-  // ADC B drops words and the first pairing meets a gap. The relock follows
-  // at the next turn start, two turns after the stop. The kick turn that was
-  // playing was published before the loss and plays out in the moved count.
-  // The next two kick turns are never published and the relock turn's
-  // buffer is invalid, so all three go out as zero and count 48 underruns.
+  // ADC B passes its turn start during the stop, and the hunting core drops
+  // that word once ADC A's FIFO has stayed empty for 8 cycles, so the core
+  // relocks at the next turn start, one turn after the stop. The kick turn
+  // that was playing was published before the loss and plays out in the
+  // moved count. The next kick turn is never published and the relock
+  // turn's buffer is invalid, so both go out as zero and count 32 underruns.
   // The kicks are exact again once the history has refilled.
   task automatic adca_slip(int turn);
     longint at;
@@ -1164,7 +1181,7 @@
     logic [31:0] value;
     slip = reload_slip(ADCA_STOP_PERIODS);
     at = 256 * longint'(turn) + ADCA_STOP_SAMPLE;
-    relock = turn + 2;
+    relock = turn + 1;
     what = $sformatf("ADC A DCO stopped for %0d periods", ADCA_STOP_PERIODS);
     read_value(REG_RELOCKS, relocks_before);
     read_value(REG_DAC_UNDERRUNS, underruns_before);
@@ -1206,8 +1223,8 @@
     check_turn_counter(REG_ADCB_TURN, 1'b1, what);
 
     read_value(REG_DAC_UNDERRUNS, value);
-    if (value[15:0] != underruns_before[15:0] + 16'd48) begin
-      fail($sformatf("%s: %0d underruns, expected 48 (kick turns %0d to %0d)", what,
+    if (value[15:0] != underruns_before[15:0] + 16'd32) begin
+      fail($sformatf("%s: %0d underruns, expected 32 (kick turns %0d to %0d)", what,
                      value[15:0] - underruns_before[15:0], turn, relock));
     end
     $display("counts passed again after the move: %0d codes sent again, %0d sent as zero",
@@ -1830,15 +1847,20 @@
     endcase
   endfunction
 
+  function automatic lane_outcome_t lane_outcome(int lane, real lead);
+    if (lead >= lane_sure_ns(lane)) return LANE_AT_TURN;
+    if (lead < lane_miss_ns(lane)) return LANE_AT_NEXT;
+    return LANE_AT_EITHER;
+  endfunction
+
   // One write whose check code byte comes about lead_ns before the apply edge
   // of the given turn. Queued after a falling edge of ctl_clk, the packet's
-  // last byte is complete 9.5 periods later. The outcome is judged from the
-  // lead measured once the edge has passed.
-  task automatic lane_write(int lane, logic [2:0] value, int turn, real lead_ns,
-                            output lane_outcome_t outcome);
+  // last byte is complete 9.5 periods later. The outcome is first taken from
+  // the edge's time as the DCO's period places it, so that the stimulus and
+  // kicks can be planned before the edge.
+  task automatic lane_send(int lane, logic [2:0] value, int turn, real lead_ns,
+                           output realtime arrival, output lane_outcome_t outcome);
     realtime apply_time;
-    realtime arrival;
-    real lead;
     longint unsigned check_byte;
     apply_time = lane_count_time(lane, apply_count(lane, turn));
     forever begin
@@ -1849,6 +1871,15 @@
     u_ctl.queue_byte(8'h00);
     u_ctl.wait_sent();
     arrival = u_ctl.done_time[check_byte % 1024];
+    outcome = lane_outcome(lane, lane_count_time(lane, apply_count(lane, turn)) - arrival);
+  endtask
+
+  // The outcome again, from the lead measured once the edge has passed
+  task automatic lane_applied(int lane, logic [2:0] value, int turn, realtime arrival,
+                              lane_outcome_t planned);
+    realtime apply_time;
+    real lead;
+    lane_outcome_t outcome;
     if (lane == LANE_ADCB) begin
       while (b_count_now() <= apply_count(lane, turn) + 1) @(posedge adcb_dco);
     end else begin
@@ -1856,13 +1887,22 @@
     end
     apply_time = lane_count_time(lane, apply_count(lane, turn));
     lead = apply_time - arrival;
-    if (lead >= lane_sure_ns(lane)) outcome = LANE_AT_TURN;
-    else if (lead < lane_miss_ns(lane)) outcome = LANE_AT_NEXT;
-    else outcome = LANE_AT_EITHER;
+    outcome = lane_outcome(lane, lead);
     $display("%t LANE_ENABLE %b arrives %0.1f ns before the apply edge at %t of %s turn %0d, %s",
              $realtime, value, lead, apply_time, lane_name(lane), turn,
              outcome == LANE_AT_TURN ? "due there" : outcome == LANE_AT_NEXT ? "due a turn later"
              : "free between the two");
+    if (outcome != planned) begin
+      fail($sformatf("LANE_ENABLE %b: the apply edge of %s turn %0d came off the time it was planned for",
+                     value, lane_name(lane), turn));
+    end
+  endtask
+
+  task automatic lane_write(int lane, logic [2:0] value, int turn, real lead_ns,
+                            output lane_outcome_t outcome);
+    realtime arrival;
+    lane_send(lane, value, turn, lead_ns, arrival, outcome);
+    lane_applied(lane, value, turn, arrival, outcome);
   endtask
 
   // Whether a kick turn went out, once checked. A lane enable acts on whole
@@ -1951,19 +1991,80 @@
     if (!value[STATUS_LOCKED]) fail($sformatf("%s: STATUS %h is not locked", what, value));
   endtask
 
-  // An ADC lane off for three turns. The core loses lock and publishes no
-  // kick turn after the last one whose core turn ended before the stop. When
-  // the lane writes again from sample 0 of turn M, the other lane's FIFO
-  // still holds the turn start it kept while hunting, so the first pairing
-  // meets a gap and the core relocks at turn M+1 by itself. Where the lane's
-  // start is free between two turns, the bench relocks the core at a known
-  // turn afterwards.
+  // Words that the running lane can drop while the other lane is away. The
+  // lane sees a pop four of its edges after it. In a lock loss the core pops
+  // nothing from the lane's last pair, which came at most one sample and 4
+  // core cycles after the running lane wrote its word, until it drops the
+  // waiting turn start 72 core cycles later. Later on, each turn start waits
+  // at most 11 core cycles from its write: 3 to show through the pointer
+  // synchronizer and 8 of waiting. The FIFO holds 8 words through the stall
+  // and 7 behind the turn start.
+  function automatic int stall_drops(int lane);
+    return int'($floor(76.0 * core_period_ns / lane_period_ns(lane))) - 3;
+  endfunction
+
+  function automatic int turn_start_drops(int lane);
+    int drops;
+    drops = int'($floor(11.0 * core_period_ns / lane_period_ns(lane))) - 4;
+    return drops < 0 ? 0 : drops;
+  endfunction
+
+  function automatic int other_lane(int lane);
+    return lane == LANE_ADCA ? LANE_ADCB : LANE_ADCA;
+  endfunction
+
+  function automatic logic [15:0] gaps_register(int lane);
+    return lane == LANE_ADCA ? REG_ADCA_GAPS : REG_ADCB_GAPS;
+  endfunction
+
+  // Gaps of a lane since an earlier read, against the drops of a stall if
+  // there was one and of the turn starts that waited alone
+  task automatic check_absence_drops(int lane, logic [31:0] earlier, bit stall, int turn_starts,
+                                     string what, output logic [31:0] latest);
+    int drops;
+    int bound;
+    string causes;
+    read_value(gaps_register(lane), latest);
+    drops = int'(16'(latest[15:0] - earlier[15:0]));
+    bound = turn_starts * turn_start_drops(lane);
+    causes = $sformatf("%0d lone turn starts", turn_starts);
+    if (stall) begin
+      bound += stall_drops(lane);
+      causes = {"a stall and ", causes};
+    end
+    $display("%s: %s dropped %0d words, at most %0d allowed for %s", what, lane_name(lane), drops,
+             bound, causes);
+    if (drops > bound) begin
+      fail($sformatf("%s: %s dropped %0d words, more than the %0d allowed", what, lane_name(lane),
+                     drops, bound));
+    end
+  endtask
+
+  // Sample 0 of a turn in the two lanes, to show which reaches the core first
+  function automatic string first_lane(int turn);
+    real lead;
+    lead = lane_count_time(LANE_ADCB, 256 * longint'(turn)) - lane_count_time(LANE_ADCA, 256 * longint'(turn));
+    return $sformatf("ADC %s sample 0 of turn %0d first by %0.2f ns", lead >= 0.0 ? "A's" : "B's", turn,
+                     lead >= 0.0 ? lead : -lead);
+  endfunction
+
+  // An ADC lane off for three turns. The core loses lock 64 core cycles after
+  // the lane's last word and publishes no kick turn after the one computed
+  // from the last whole core turn. While it hunts, it drops each turn start
+  // of the other lane after 8 cycles alone, and that lane's FIFO can fill
+  // behind it once a turn. When the lane writes again from sample 0 of turn
+  // M, the two turn starts of M pair, and the core relocks once, at turn M,
+  // whatever the turn offset. Where the lane's start is free between two
+  // turns, the bench relocks the core at a known turn afterwards.
   task automatic lane_adc_trial(int lane, int off_point, int on_point);
     lane_outcome_t outcome;
-    logic [15:0] gaps_address;
     logic [31:0] relocks_before;
     logic [31:0] gaps_before;
+    logic [31:0] other_before;
+    logic [31:0] other_hunting;
+    logic [31:0] other_relocked;
     logic [31:0] value;
+    realtime arrival;
     int off_turn;
     int on_turn;
     int stop_first;
@@ -1971,13 +2072,13 @@
     int start_first;
     int start_last;
     int relock;
-    int relocks;
     bit sent;
     string what;
-    gaps_address = lane == LANE_ADCA ? REG_ADCA_GAPS : REG_ADCB_GAPS;
-    what = $sformatf("%s lane off at point %0d, on at point %0d", lane_name(lane), off_point, on_point);
+    what = $sformatf("%s lane off at point %0d, on at point %0d, TURN_OFFSET %0d", lane_name(lane),
+                     off_point, on_point, case_turn_offset);
     read_value(REG_RELOCKS, relocks_before);
-    read_value(gaps_address, gaps_before);
+    read_value(gaps_register(lane), gaps_before);
+    read_value(gaps_register(other_lane(lane)), other_before);
 
     // Off
     off_turn = turn_now() + 2;
@@ -1987,28 +2088,42 @@
     if (stop_first != stop_last) lane_plan(lane_last_kick(stop_first) + 1, 1'b0, 1'b1);
     u_dac.set_plan(lane_last_kick(stop_last) + 1, lane_last_kick(stop_last) + 48, PLAN_ZERO, 0, 1'b0);
 
-    // On, and the relock that follows
+    // Drops of the other lane in the stall, read before the write that
+    // enables the lane again
+    wait_count(256 * longint'(off_turn + 1) + 128);
+    check_absence_drops(other_lane(lane), other_before, 1'b1, off_turn + 1 - stop_first, what,
+                        other_hunting);
+
+    // On, with the stimulus and kicks of the relock turn planned before it
     on_turn = off_turn + 3;
-    lane_write(lane, 3'b111, on_turn, lane_lead(lane, on_point), outcome);
+    lane_send(lane, 3'b111, on_turn, lane_lead(lane, on_point), arrival, outcome);
     start_first = outcome == LANE_AT_NEXT ? on_turn + 1 : on_turn;
     start_last = outcome == LANE_AT_TURN ? on_turn : on_turn + 1;
     if (start_first == start_last) begin
-      map_segment(start_first + 1);
-      plan_segment(start_first + 1, start_first + 41, PLAN_EXACT);
+      map_segment(start_first);
+      plan_segment(start_first, start_first + 40, PLAN_EXACT);
     end
-    wait_count(256 * longint'(start_last + 2) + 100);
-    lane_relock_turn(start_first + 1, start_last + 1, what, relock);
-    relocks = case_turn_offset < 8 ? 2 : 1;
+    lane_applied(lane, 3'b111, on_turn, arrival, outcome);
+    wait_count(256 * longint'(start_last + 1) + 100);
+    lane_relock_turn(start_first, start_last, what, relock);
     read_value(REG_RELOCKS, value);
-    if (value[15:0] != relocks_before[15:0] + 16'(relocks)) begin
-      fail($sformatf("%s: RELOCKS went from %0d to %0d, expected %0d more", what,
-                     relocks_before[15:0], value[15:0], relocks));
+    if (value[15:0] != relocks_before[15:0] + 16'd1) begin
+      fail($sformatf("%s: RELOCKS went from %0d to %0d, expected one relock", what,
+                     relocks_before[15:0], value[15:0]));
     end
-    expect_reg(gaps_address, gaps_before, {what, ", gaps of the lane"});
+    if (relock < 0) relock = start_last;
+    expect_reg(gaps_register(lane), gaps_before, {what, ", gaps of the lane"});
+    check_absence_drops(other_lane(lane), other_hunting, 1'b0, relock - off_turn - 2, what,
+                        other_relocked);
     sent = 1'b0;
     if (stop_first != stop_last) lane_kick_sent(lane_last_kick(stop_first) + 1, what, sent);
-    $display("%s: lane off from turn %0d, on from turn %0d, relock at turn %0d", what,
-             sent ? stop_last : stop_first, relock - 1, relock);
+    $display("%s: lane off from turn %0d, on and relocked at turn %0d, %s", what,
+             sent ? stop_last : stop_first, relock, first_lane(relock));
+
+    // Neither lane drops a word once locked
+    wait_count(256 * longint'(start_last + 3));
+    expect_reg(gaps_register(lane), gaps_before, {what, ", gaps of the lane after the relock"});
+    expect_reg(gaps_register(other_lane(lane)), other_relocked, {what, ", gaps of the other lane after the relock"});
 
     // A relock at a known turn where the lane's start was free
     if (start_first != start_last) begin
@@ -2024,8 +2139,74 @@
     wait_count(256 * longint'(relock + 15));
   endtask
 
-  // Every lane off and on again at each point, at one sampling rate
-  task automatic lane_enable_rate(real dco_ns);
+  // An ADC lane reset of the minimum length across a turn start. The lane's
+  // last word comes late in the turn before, after the core turn before it
+  // has ended, and the lane writes again in mid-turn. The core drops the
+  // other lane's turn start in between and relocks at the next turn start.
+  task automatic lane_reset_trial(int lane);
+    logic [31:0] relocks_before;
+    logic [31:0] gaps_relocked;
+    logic [31:0] other_before;
+    logic [31:0] other_relocked;
+    logic [31:0] value;
+    int reset_turn;
+    int reset_samples;
+    int relock;
+    string what;
+    what = $sformatf("%s lane reset across a turn start, TURN_OFFSET %0d", lane_name(lane),
+                     case_turn_offset);
+    read_value(REG_RELOCKS, relocks_before);
+    read_value(gaps_register(other_lane(lane)), other_before);
+
+    reset_turn = turn_now() + 2;
+    reset_samples = int'(64.0 * CTL_PERIOD_NS / lane_period_ns(lane));
+    relock = reset_turn + 2;
+    u_dac.set_plan(reset_turn + 1, relock - 1, PLAN_ZERO, 0, 1'b0);
+    map_segment(relock);
+    plan_segment(relock, relock + 40, PLAN_EXACT);
+    wait_count(256 * longint'(reset_turn + 1) - reset_samples / 2 - packet_samples(9));
+    $display("%t %s at ADC A count %0d, relock expected at turn %0d", $realtime, what, count_now(),
+             relock);
+    soft_reset(lane == LANE_ADCA ? SOFT_ADCA : SOFT_ADCB);
+
+    wait_count(256 * longint'(relock + 1) + 100);
+    check_relock(relock, what);
+    read_value(REG_RELOCKS, value);
+    if (value[15:0] != relocks_before[15:0] + 16'd1) begin
+      fail($sformatf("%s: RELOCKS went from %0d to %0d, expected one relock", what,
+                     relocks_before[15:0], value[15:0]));
+    end
+    check_absence_drops(other_lane(lane), other_before, 1'b1, relock - reset_turn - 1, what,
+                        other_relocked);
+    read_value(gaps_register(lane), gaps_relocked);
+    $display("%s: %s", what, first_lane(relock));
+
+    wait_count(256 * longint'(relock + 3));
+    expect_reg(gaps_register(lane), gaps_relocked, {what, ", gaps of the lane after the relock"});
+    expect_reg(gaps_register(other_lane(lane)), other_relocked, {what, ", gaps of the other lane after the relock"});
+    wait_count(256 * longint'(relock + 15));
+  endtask
+
+  // ADC B's edges placed a fraction of a period after ADC A's. Half a period
+  // at 64 MHz makes the two FIFOs take turns at being empty while the core
+  // hunts, which must not pass for an absent lane.
+  task automatic set_adcb_lag(real fraction);
+    real period;
+    real lag;
+    @(posedge adca_dco);
+    period = u_adcb.period_ns;
+    lag = adcb_rise + period - $realtime;
+    while (lag >= period) lag -= period;
+    while (lag < 0.0) lag += period;
+    u_adcb.stretch(fraction * period - lag + (fraction * period < lag ? period : 0.0));
+    $display("%t ADC B edges moved to %0.2f ns after ADC A's", $realtime, fraction * period);
+  endtask
+
+  // Every lane off and on again at each point, at one sampling rate and the
+  // case's turn offset. Then again from rst_n at a turn offset below 8, with
+  // ADC B's edges half a period after ADC A's: each ADC lane off and on once,
+  // and a reset of one ADC lane.
+  task automatic lane_enable_rate(real dco_ns, int low_offset, int reset_lane);
     dco_period_ns = dco_ns;
     u_adca.period_ns = dco_period_ns * dco_skew;
     u_adcb.period_ns = dco_period_ns * dco_skew;
@@ -2044,11 +2225,24 @@
     end
     wait_checked(turn_now() - 2);
     expect_error_counters(0, 0, 0);
+
+    use_turn_offset(low_offset);
+    set_adcb_lag(0.5);
+    start_case(200.0);
+    wait_count(256 * longint'(relock_turn + 2) + 128);
+    check_relock(relock_turn, "start with ADC B half a period behind ADC A");
+    wait_count(256 * longint'(first_active_turn + 2));
+    lane_adc_trial(LANE_ADCA, 0, 2);
+    lane_adc_trial(LANE_ADCB, 4, 4);
+    lane_reset_trial(reset_lane);
+    wait_count(256 * longint'(first_active_turn + segment_shift + 3));
+    wait_checked(first_active_turn + segment_shift + 1);
+    expect_error_counters(0, 0, 0);
   endtask
 
   task automatic run_lane_enable();
-    lane_enable_rate(10.0);
-    lane_enable_rate(15.625);
+    lane_enable_rate(10.0, 0, LANE_ADCB);
+    lane_enable_rate(15.625, 7, LANE_ADCA);
   endtask
 
   task automatic run_test(string name);
@@ -2100,6 +2294,7 @@
     scan_en = 1'b0;
     scan_in = 2'b00;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.2727;
     if (!$value$plusargs("dco_ns=%f", dco_period_ns)) dco_period_ns = 10.0;
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
