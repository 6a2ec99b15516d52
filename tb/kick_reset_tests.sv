`timescale 1ns/1ps

// Core datapath resets placed on single core cycles of the kick writer's turn
module kick_reset_tests (
  input logic core_clk,
  input logic ctl_clk
);

  import cbfb_tb_pkg::*;

  // Handed over by the main process, as the lane tests are
  string requested;
  bit running = 1'b0;

  task automatic run(string name);
    requested = name;
    running = 1'b1;
    wait (!running);
  endtask

  initial begin
    forever begin
      wait (running);
      case (requested)
        "core_reset_sweep": run_core_reset_sweep();
        default: cbfb_tb.fail($sformatf("unknown kick reset test %s", requested));
      endcase
      running = 1'b0;
    end
  end

  localparam real CTL_PERIOD_NS = 20.004;

  // A packet queued at a falling edge of ctl_clk sends its first byte from
  // the next rising edge, so the low nibble of its check code byte is taken
  // 9.5 periods later and the reset asserts 3 periods after that
  localparam real QUEUE_TO_ASSERT = 12.5;

  // Core edges and control clock falls, for placing a reset
  localparam int EDGES = 2048;

  realtime core_edges[EDGES];
  longint core_edge_count = 0;
  realtime ctl_fall = 0.0;

  always @(posedge core_clk) begin
    core_edges[int'(core_edge_count % EDGES)] = $realtime;
    core_edge_count++;
  end

  always @(negedge ctl_clk) ctl_fall = $realtime;

  function automatic real core_period();
    longint newest;
    newest = core_edge_count - 1;
    return (core_edges[int'(newest % EDGES)] - core_edges[int'((newest - 1024) % EDGES)]) / 1024.0;
  endfunction

  // ADC A period over the last turn, from the checker's edge times
  function automatic real adca_period();
    longint count;
    count = cbfb_tb.count_now() - 1;
    return (cbfb_tb.u_dac.time_of_count(count) - cbfb_tb.u_dac.time_of_count(count - 256)) / 256.0;
  endfunction

  // Core edges after a time and up to another
  function automatic int core_edges_between(realtime from_time, realtime to_time);
    int edges;
    edges = 0;
    for (longint e = core_edge_count - 1; e >= 0 && e > core_edge_count - EDGES; e--) begin
      if (core_edges[int'(e % EDGES)] <= from_time) break;
      if (core_edges[int'(e % EDGES)] <= to_time) edges++;
    end
    return edges;
  endfunction

  // A core datapath reset that asserts in the middle of the core cycle that
  // follows the offset-th core edge after the ADC A edge capturing the given
  // count. The control clock's low phase is stretched once, so that a
  // packet queued at a falling edge asserts there.
  task automatic place_core_reset(longint capture_count, int offset, output realtime planned,
                                  output realtime asserted);
    real period;
    real core;
    realtime capture;
    realtime newest_core;
    realtime queue_at;
    realtime next_fall;
    int steps;
    int falls;

    while (cbfb_tb.read_pending || cbfb_tb.u_ctl.pending.size() != 0
           || cbfb_tb.u_ctl.sent_count != cbfb_tb.u_ctl.queued_count) begin
      @(posedge ctl_clk);
    end
    @(posedge ctl_clk);
    period = adca_period();
    core = core_period();
    capture = cbfb_tb.adca_rise + real'(capture_count - cbfb_tb.count_now()) * period;
    newest_core = core_edges[int'((core_edge_count - 1) % EDGES)];
    steps = int'($floor((capture - newest_core) / core)) + 1;
    planned = newest_core + (real'(steps + offset - 1) + 0.45) * core;

    queue_at = planned - QUEUE_TO_ASSERT * CTL_PERIOD_NS;
    next_fall = ctl_fall + CTL_PERIOD_NS;
    falls = int'($floor((queue_at - next_fall) / CTL_PERIOD_NS));
    if (falls < 1) begin
      cbfb_tb.fail($sformatf("core reset sweep: offset %0d at count %0d is too close to place", offset, capture_count));
      falls = 1;
    end
    cbfb_tb.u_ctl.stretch(queue_at - next_fall - real'(falls) * CTL_PERIOD_NS);
    forever begin
      @(negedge ctl_clk);
      if ($realtime >= queue_at - 0.01) break;
    end
    void'(cbfb_tb.u_ctl.queue_packet(make_packet(CMD_SOFT_RESET, 16'h0000, {28'h0, SOFT_CORE})));
    while (!cbfb_tb.u_gaps.held[0]) begin
      @(posedge ctl_clk);
      #0.001;
    end
    asserted = cbfb_tb.u_gaps.held_change;
    cbfb_tb.u_ctl.wait_sent();
  endtask

  // Bucket 0's first sample is written a known time before the DAC launches
  // it, and the other buckets follow no faster than one sample a core
  // cycle and no later than the DAC reads them. The windows below hold
  // bucket 0 and bucket 15 with a margin, in core cycles after the capture
  // of bunch 15's last sample.
  localparam int WRITE_ESTIMATE = 43;
  localparam int WINDOW_MARGIN = 20;
  localparam int COARSE_STEP = 8;

  int offsets[$];

  task automatic sweep_offsets(real dco, real core, output int first_low, output int first_high,
                               output int last_low, output int last_high);
    real turn_cycles;
    real launch;
    real crossing;
    int delay;
    turn_cycles = 256.0 * dco / core;
    delay = int'($floor(64.0 * 256.0 / turn_cycles));
    if (delay < 8) delay = 8;
    if (delay > 255) delay = 255;
    launch = real'(delay) * dco / core;
    crossing = 5.0 * dco / core;
    first_low = WRITE_ESTIMATE - WINDOW_MARGIN;
    first_high = int'($ceil(launch - crossing)) + 16 + WINDOW_MARGIN / 5;
    last_low = first_low + 240;
    last_high = int'($ceil(launch + 240.0 * dco / core - crossing)) + 16 + WINDOW_MARGIN;
    $display("core_reset_sweep: D %0d samples, bucket 0 launched %0.1f core cycles after the capture of bunch 15's last sample, count crossing %0.1f",
             delay, launch, crossing);
    $display("core_reset_sweep: offsets %0d to %0d every cycle (bucket 0), %0d to %0d every %0d, %0d to %0d every cycle (bucket 15)",
             first_low, first_high, first_high + 1, last_low - 1, COARSE_STEP, last_low, last_high);
    offsets.delete();
    for (int x = first_low; x <= first_high; x++) offsets.push_back(x);
    for (int x = first_high + COARSE_STEP; x < last_low; x += COARSE_STEP) offsets.push_back(x);
    for (int x = last_low; x <= last_high; x++) offsets.push_back(x);
  endtask

  // First sample of the cut turns that differs from its kick, from the reset on
  function automatic string first_cut(int first_turn, int last_turn, longint from);
    logic [13:0] seen;
    longint count;
    for (int t = first_turn; t <= last_turn; t++) begin
      if (!cbfb_tb.u_dac.lineup_known[t]) continue;
      for (int k = 0; k < 256; k++) begin
        count = 256 * longint'(t) + cbfb_tb.u_dac.lineup[t] + k;
        if (count < from || !cbfb_tb.u_dac.captured(count, seen)) continue;
        if (seen != cbfb_tb.u_dac.expected(cbfb_tb.u_dac.plan_case_turn[t], k, 1'b0)) begin
          return $sformatf("first zero at kick turn %0d bucket %0d sample %0d", t, k / 16, k % 16);
        end
      end
    end
    return "no kick sample cut";
  endfunction

  // One reset while the writer fills kick turn hit, whose buffer still holds
  // kick turn hit-2, both active and different at almost every sample
  task automatic core_reset_event(int number, int hit, int offset, output int relock, output bit passed);
    logic [31:0] underruns_before;
    logic [31:0] underruns_after;
    logic [31:0] relocks_before;
    logic [31:0] value;
    realtime planned;
    realtime asserted;
    realtime release_time;
    longint capture_count;
    longint assert_count;
    longint release_count;
    int failures_before;
    int errors_before;
    int cuts_before;
    int ambiguous_before;
    int judged_before;
    int zero_turns;
    int expected_low;
    int expected_high;
    int actual;
    bit extended;
    real dco;
    string cut_text;
    string held_text;
    string verdict;

    failures_before = cbfb_tb.failures;
    errors_before = cbfb_tb.u_dac.errors;
    if (cbfb_tb.u_dac.error_reports > 30) cbfb_tb.u_dac.error_reports = 30;
    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns_before);
    cbfb_tb.read_value(REG_RELOCKS, relocks_before);
    cuts_before = cbfb_tb.u_dac.cut_buckets;
    ambiguous_before = cbfb_tb.u_dac.ambiguous_cut_buckets;
    judged_before = cbfb_tb.u_dac.stale_judged;

    // Plan: the turns the reset can cut, then zeros
    cbfb_tb.plan_turns(hit - 1, hit + 1, PLAN_CUT, cbfb_tb.segment_shift);
    cbfb_tb.u_dac.set_plan(hit + 2, hit + 4, PLAN_ZERO, 0, 1'b0);

    capture_count = 256 * longint'(hit) + cbfb_tb.case_turn_offset - 1;
    dco = adca_period();
    cbfb_tb.wait_count(capture_count + longint'(real'(offset) * core_period() / dco) - 48);
    place_core_reset(capture_count, offset, planned, asserted);
    assert_count = cbfb_tb.count_now();
    cbfb_tb.u_dac.stale_from = assert_count;
    actual = core_edges_between(cbfb_tb.u_dac.time_of_count(capture_count), asserted);
    if (actual != offset || asserted - planned > 0.05 || planned - asserted > 0.05) begin
      cbfb_tb.fail($sformatf("core reset %0d: asserted %0.3f ns after %0d core edges, planned %0.3f ns after %0d",
                             number, asserted - cbfb_tb.u_dac.time_of_count(capture_count), actual,
                             planned - cbfb_tb.u_dac.time_of_count(capture_count), offset));
    end

    // The relock follows the first turn start that both FIFOs take after
    // the reset. Where the release would fall near a turn start, a second
    // packet holds the reset 48 samples longer.
    extended = 1'b0;
    release_time = asserted + 64.0 * CTL_PERIOD_NS + 2.0 * core_period() + 3.0 * dco;
    release_count = assert_count + longint'($ceil((release_time - asserted) / dco));
    if ((release_count & 255) < 20 || (release_count & 255) > 236) begin
      realtime second;
      forever begin
        @(negedge ctl_clk);
        if ($realtime + QUEUE_TO_ASSERT * CTL_PERIOD_NS >= asserted + 48.0 * dco) break;
      end
      void'(cbfb_tb.u_ctl.queue_packet(make_packet(CMD_SOFT_RESET, 16'h0000, {28'h0, SOFT_CORE})));
      cbfb_tb.u_ctl.wait_sent();
      while (cbfb_tb.u_gaps.held_change <= asserted) begin
        @(posedge ctl_clk);
        #0.001;
      end
      second = cbfb_tb.u_gaps.held_change;
      release_count += longint'($floor((second - asserted) / dco));
      extended = 1'b1;
    end
    relock = int'(release_count >>> 8) + 1;
    cbfb_tb.map_segment(relock);
    cbfb_tb.plan_segment(relock, relock + 40, PLAN_EXACT);
    if (relock > hit + 2) cbfb_tb.u_dac.set_plan(hit + 2, relock - 1, PLAN_ZERO, 0, 1'b0);

    // Relock, one count, and the kicks of its first kick turn on
    cbfb_tb.wait_count(256 * longint'(relock + 2) + 100);
    cbfb_tb.check_relock(relock, $sformatf("core reset %0d", number));
    cbfb_tb.read_value(REG_RELOCKS, value);
    if (value[15:0] != relocks_before[15:0] + 16'd1) begin
      cbfb_tb.fail($sformatf("core reset %0d: RELOCKS went from %0d to %0d", number, relocks_before[15:0], value[15:0]));
    end
    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns_after);
    cbfb_tb.wait_checked(relock + 1);

    // Underruns: each cut bucket once, and every bucket of the kick turns
    // that were never written, the relock turn's included
    zero_turns = 0;
    for (int t = hit - 1; t <= relock; t++) begin
      if (cbfb_tb.u_dac.plan_kind[t] == PLAN_ZERO) zero_turns++;
    end
    expected_low = cbfb_tb.u_dac.cut_buckets - cuts_before + 16 * zero_turns;
    expected_high = expected_low + cbfb_tb.u_dac.ambiguous_cut_buckets - ambiguous_before;
    if (int'(16'(underruns_after[15:0] - underruns_before[15:0])) < expected_low
        || int'(16'(underruns_after[15:0] - underruns_before[15:0])) > expected_high) begin
      cbfb_tb.fail($sformatf("core reset %0d: %0d underruns, expected %0d to %0d", number,
                             16'(underruns_after[15:0] - underruns_before[15:0]), expected_low, expected_high));
    end

    if (cbfb_tb.u_dac.errors != errors_before) begin
      cbfb_tb.fail($sformatf("core reset %0d: %0d kick errors", number, cbfb_tb.u_dac.errors - errors_before));
    end
    cut_text = first_cut(hit - 1, hit + 1, assert_count);
    passed = cbfb_tb.failures == failures_before;
    held_text = "";
    if (extended) held_text = " and held longer";
    verdict = passed ? "pass" : "FAIL";
    $display("core reset %0d: offset %0d, kick turn %0d, asserted at count %0d%s, relock at turn %0d; %s; %0d stale-distinguishable samples judged, %0d buckets cut, %0d underruns (%0d to %0d), %0d kick errors: %s",
             number, offset, hit, assert_count, held_text, relock, cut_text,
             cbfb_tb.u_dac.stale_judged - judged_before, cbfb_tb.u_dac.cut_buckets - cuts_before,
             16'(underruns_after[15:0] - underruns_before[15:0]), expected_low, expected_high,
             cbfb_tb.u_dac.errors - errors_before, verdict);
    cbfb_tb.u_dac.stale_from = 64'd1 << 40;
  endtask

  task automatic run_core_reset_sweep();
    int first_low;
    int first_high;
    int last_low;
    int last_high;
    int relock;
    int failed;
    int judged;
    int least_judged;
    int only;
    logic [31:0] busy;
    realtime started;

    cbfb_tb.load_case("workload");
    cbfb_tb.start_clocks();
    cbfb_tb.start_case(200.0);
    cbfb_tb.wait_count(256 * longint'(cbfb_tb.relock_turn + 2) + 128);
    cbfb_tb.check_relock(cbfb_tb.relock_turn, "core reset sweep, start");
    sweep_offsets(adca_period(), core_period(), first_low, first_high, last_low, last_high);
    if ($value$plusargs("reset_offset=%d", only)) begin
      offsets.delete();
      offsets.push_back(only);
    end

    started = $realtime;
    relock = cbfb_tb.relock_turn;
    cbfb_tb.u_dac.max_latency_cycles = 0.0;
    cbfb_tb.u_dac.min_latency_cycles = 1.0e9;
    cbfb_tb.u_dac.latency_turns = 0;
    failed = 0;
    judged = cbfb_tb.u_dac.stale_judged;
    least_judged = 1 << 30;
    foreach (offsets[i]) begin
      bit passed;
      int judged_before;
      judged_before = cbfb_tb.u_dac.stale_judged;

      // The checker numbers kick turns from rst_n, up to its limit
      if (relock + 40 >= MAX_KICK_TURNS) begin
        cbfb_tb.start_case(200.0);
        cbfb_tb.wait_count(256 * longint'(cbfb_tb.relock_turn + 2) + 128);
        cbfb_tb.check_relock(cbfb_tb.relock_turn, "core reset sweep, after rst_n");
        relock = cbfb_tb.relock_turn;
      end
      core_reset_event(i + 1, relock + 18, offsets[i], relock, passed);
      if (!passed) failed++;
      if (cbfb_tb.u_dac.stale_judged - judged_before < least_judged) least_judged = cbfb_tb.u_dac.stale_judged - judged_before;
    end

    cbfb_tb.read_value(REG_BUSY, busy);
    if (int'(busy[31:16]) > 352) cbfb_tb.fail($sformatf("core reset sweep: scheduler busy %0d cycles in one turn", busy[31:16]));
    if (cbfb_tb.u_dac.max_latency_cycles > 64.0) begin
      cbfb_tb.fail($sformatf("core reset sweep: kick latency %0.2f core cycles", cbfb_tb.u_dac.max_latency_cycles));
    end
    $display("core_reset_sweep: %0d resets, %0d failed; %0d stale-distinguishable samples judged, at least %0d a reset; BUSY most %0d, latency at most %0.2f core cycles; %0.0f us",
             offsets.size(), failed, cbfb_tb.u_dac.stale_judged - judged, least_judged, busy[31:16],
             cbfb_tb.u_dac.max_latency_cycles, ($realtime - started) / 1000.0);
    cbfb_tb.expect_error_counters(0, 0, 0);
  endtask

endmodule
