`timescale 1ns/1ps

// DAC lane resets inside a kick turn, and a core datapath reset behind a read
module dac_reset_tests (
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
        "dac_reset": run_dac_reset();
        "read_reset": run_read_reset();
        default: cbfb_tb.fail($sformatf("unknown DAC reset test %s", requested));
      endcase
      running = 1'b0;
    end
  end

  localparam real CTL_PERIOD_NS = 20.004;

  // A soft reset packet queued at a falling edge of ctl_clk is requested
  // 12.5 periods later, and 21.5 periods later behind a read packet
  // queued with it
  localparam real QUEUE_TO_REQUEST = 12.5;
  localparam real QUEUE_BEHIND_READ = 21.5;

  // The copy of S and the enable that the DAC lane takes after its release
  // comes a few edges later. We allow it 16.
  localparam int FIRST_COPY_EDGES = 16;

  // With this turn offset the start position is near 108, so a start
  // position taken from the lane's own reset value (45) is far off
  localparam int TURN_OFFSET = 63;

  realtime ctl_fall = 0.0;

  always @(negedge ctl_clk) ctl_fall = $realtime;

  // Request of a soft reset near the ADC A edge of a count. The ADC A count
  // of the newest edge before the request is kept.
  realtime request_time;
  longint request_count;

  task automatic request_reset(logic [3:0] mask, longint count);
    realtime target;
    target = cbfb_tb.u_lanes.lane_count_time(0, count) - 0.5 * cbfb_tb.u_adca.period_ns;
    forever begin
      @(negedge ctl_clk);
      if ($realtime + QUEUE_TO_REQUEST * CTL_PERIOD_NS >= target) break;
    end
    void'(cbfb_tb.u_ctl.queue_packet(make_packet(CMD_SOFT_RESET, 16'h0000, {28'h0, mask})));
    while ((cbfb_tb.u_gaps.held & mask) != mask) begin
      @(posedge ctl_clk);
      #0.001;
    end
    request_time = cbfb_tb.u_gaps.held_change;
    request_count = cbfb_tb.count_now();
    cbfb_tb.u_ctl.wait_sent();
  endtask

  // ADC A count of the first edge after a time
  function automatic longint count_after(realtime moment, longint from);
    longint count;
    count = from;
    while (cbfb_tb.u_dac.time_of_count(count) <= moment) count++;
    return count;
  endfunction

  // Codes of a kick turn around a DAC lane reset: exact up to the edge
  // before the request, exact or zero at the two edges after it, where the
  // lane may still be out of reset, and zero from the third on
  task automatic check_reset_turn(int turn, int start, string what);
    logic [13:0] seen;
    logic [13:0] want;
    longint count;
    int wrong_before;
    int wrong_after;
    int missing;
    string first_wrong;
    wrong_before = 0;
    wrong_after = 0;
    missing = 0;
    first_wrong = "";
    for (int k = 0; k < 256; k++) begin
      count = 256 * longint'(turn) + start + k;
      if (!cbfb_tb.u_dac.captured(count, seen)) begin
        missing++;
        continue;
      end
      want = cbfb_tb.u_dac.expected(cbfb_tb.u_dac.plan_case_turn[turn], k, 1'b0);
      if (count <= request_count && seen != want) begin
        wrong_before++;
      end else if (count >= request_count + 3 && seen != 14'h0) begin
        if (wrong_after == 0) begin
          first_wrong = $sformatf(", first at ADC A count %0d (sample %0d): code %0d", count, k, $signed(seen));
        end
        wrong_after++;
      end
    end
    if (missing != 0 || wrong_before != 0 || wrong_after != 0) begin
      cbfb_tb.fail($sformatf("%s: kick turn %0d has %0d samples not captured, %0d wrong before the request and %0d nonzero after it%s",
                             what, turn, missing, wrong_before, wrong_after, first_wrong));
    end
  endtask

  // One reset of the enabled DAC lane, requested near kick sample point of
  // the given kick turn. The lane plays no bucket of that turn after it,
  // counts each bucket it starts in the rest of the turn as an underrun,
  // and plays the next kick turn as usual. The underrun count read after the
  // previous trial comes in, and the one read after this trial goes out.
  task automatic enabled_trial(int turn, int point, int start, inout logic [31:0] underruns);
    logic [31:0] underruns_after;
    longint first_slot;
    longint release_edge;
    longint first_read;
    longint last_read;
    int least;
    int most;
    int counted;
    string what;
    what = $sformatf("DAC lane reset at kick sample %0d of kick turn %0d", point, turn);
    first_slot = 256 * longint'(turn) + start;
    cbfb_tb.plan_turns(turn, turn, PLAN_SAMPLE_OR_ZERO, cbfb_tb.segment_shift);
    if (cbfb_tb.count_now() + 32 > first_slot + point) cbfb_tb.fail($sformatf("%s: too late to place", what));
    request_reset(SOFT_DAC, first_slot + point);
    $display("%t %s: requested after ADC A count %0d (kick sample %0d)", $realtime, what, request_count,
             request_count - first_slot);

    // The lane leaves reset at the third edge after the request ends and
    // reads from its first copy on, four edges ahead of the launch
    cbfb_tb.wait_count(first_slot + 256 + 8);
    release_edge = count_after(request_time + 64.0 * CTL_PERIOD_NS, request_count) + 2;
    first_read = release_edge + 1 + 4 - first_slot;
    last_read = release_edge + FIRST_COPY_EDGES + 4 - first_slot;
    if (last_read > 255) cbfb_tb.fail($sformatf("%s: the lane's first read can fall in the next kick turn", what));
    least = 16 - int'(last_read / 16);
    most = 16 - int'(first_read / 16);
    check_reset_turn(turn, start, what);

    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns_after);
    counted = int'(16'(underruns_after[15:0] - underruns[15:0]));
    underruns = underruns_after;
    $display("%s: lane released at ADC A count %0d, %0d underruns (%0d to %0d)", what, release_edge, counted,
             least, most);
    if (counted < least || counted > most) begin
      cbfb_tb.fail($sformatf("%s: %0d underruns, expected %0d to %0d for the buckets started after the release",
                             what, counted, least, most));
    end
  endtask

  // The DAC lane disabled, reset two kick turns later, and enabled again.
  // Every code is zero until the kick turn at whose apply edge the lane is
  // enabled, and no underrun is counted.
  task automatic disabled_trial(int off_turn, int point, int start);
    logic [31:0] underruns_before;
    int on_turn;
    string what;
    on_turn = off_turn + 4;
    what = $sformatf("DAC lane reset at kick sample %0d of kick turn %0d, lane disabled", point, off_turn + 2);
    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns_before);

    // Written half a turn before the apply edge, well inside the time that
    // makes the turn sure
    cbfb_tb.wait_count(256 * longint'(off_turn) + start - 4 - 128 - cbfb_tb.packet_samples(9));
    cbfb_tb.write_reg(REG_LANE_ENABLE, 32'h3);
    cbfb_tb.u_dac.set_plan(off_turn, on_turn - 1, PLAN_ZERO, 0, 1'b0);

    request_reset(SOFT_DAC, 256 * longint'(off_turn + 2) + start + point);
    $display("%t %s: requested after ADC A count %0d", $realtime, what, request_count);

    cbfb_tb.wait_count(256 * longint'(on_turn) + start - 4 - 128 - cbfb_tb.packet_samples(9));
    cbfb_tb.write_reg(REG_LANE_ENABLE, 32'h7);
    cbfb_tb.wait_count(256 * longint'(on_turn) + start + 16);
    cbfb_tb.expect_reg(REG_DAC_UNDERRUNS, underruns_before, {what, ", underruns"});
  endtask

  // Resets of the DAC lane at a turn offset that puts the start position
  // far from the lane's own reset value, first with the lane disabled and
  // then at three points of an enabled kick turn
  task automatic run_dac_reset();
    logic [31:0] relocks_before;
    logic [31:0] underruns;
    int start;
    int turn;
    int points[3];
    cbfb_tb.load_case("phase_wrap");
    cbfb_tb.u_lanes.use_turn_offset(TURN_OFFSET);
    cbfb_tb.start_clocks();
    cbfb_tb.start_case(200.0);
    while (!cbfb_tb.u_dac.lineup_known[cbfb_tb.first_active_turn]) cbfb_tb.wait_count(cbfb_tb.count_now() + 1);
    start = cbfb_tb.u_dac.lineup[cbfb_tb.first_active_turn];
    $display("dac_reset: TURN_OFFSET %0d, kick turns start at S %0d", TURN_OFFSET, start);
    cbfb_tb.read_value(REG_RELOCKS, relocks_before);

    disabled_trial(cbfb_tb.first_active_turn + 2, 8, start);

    points[0] = 8;
    points[1] = 48;
    points[2] = 100;
    turn = cbfb_tb.first_active_turn + 8;
    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns);
    foreach (points[i]) begin
      enabled_trial(turn, points[i], start, underruns);
      turn += 2;
    end
    cbfb_tb.wait_count(256 * longint'(turn) + 128);
    cbfb_tb.wait_checked(turn - 1);
    cbfb_tb.expect_reg(REG_RELOCKS, relocks_before, "DAC lane resets");
    cbfb_tb.expect_error_counters(0, 0, 0);
  endtask

  // A read of LMS_H and, right behind it on the control lane, a core
  // datapath reset requested a given time after a core_clk rising edge. The
  // read is answered, with result 0x03 or 0x00, and so is every later read.
  task automatic read_then_reset(real into_ns, int number);
    logic [31:0] drops_before;
    logic [31:0] value;
    logic [7:0] result;
    longint unsigned responses_seen;
    longint unsigned sent_cycle;
    response_t response;
    realtime target;
    realtime queue_at;
    realtime next_fall;
    real period;
    real into;
    int falls;
    string what;
    what = $sformatf("read of LMS_H(0) and core datapath reset %0d", number);
    cbfb_tb.read_value(REG_READ_DROPS, drops_before);
    while (cbfb_tb.read_pending || cbfb_tb.u_ctl.pending.size() != 0
           || cbfb_tb.u_ctl.sent_count != cbfb_tb.u_ctl.queued_count) begin
      @(posedge ctl_clk);
    end
    cbfb_tb.read_pending = 1'b1;
    cbfb_tb.u_sts.flush();
    responses_seen = cbfb_tb.u_sts.response_count;

    // The control clock's low phase is stretched once, so that a pair of
    // packets queued at a falling edge requests the reset at the target
    @(posedge ctl_clk);
    period = cbfb_tb.u_kick_resets.core_period();
    target = $realtime + 40.0 * CTL_PERIOD_NS;
    target = cbfb_tb.core_rise + $ceil((target - cbfb_tb.core_rise) / period) * period + into_ns;
    queue_at = target - QUEUE_BEHIND_READ * CTL_PERIOD_NS;
    next_fall = ctl_fall + CTL_PERIOD_NS;
    falls = int'($floor((queue_at - next_fall) / CTL_PERIOD_NS));
    cbfb_tb.u_ctl.stretch(queue_at - next_fall - real'(falls) * CTL_PERIOD_NS);
    forever begin
      @(negedge ctl_clk);
      if ($realtime >= queue_at - 0.01) break;
    end
    void'(cbfb_tb.u_ctl.queue_packet(make_packet(CMD_READ, lms_h_address(0), 32'h0)));
    void'(cbfb_tb.u_ctl.queue_packet(make_packet(CMD_SOFT_RESET, 16'h0000, {28'h0, SOFT_CORE})));
    while (!cbfb_tb.u_gaps.held[0]) begin
      @(posedge ctl_clk);
      #0.001;
    end
    into = cbfb_tb.u_gaps.held_change - cbfb_tb.core_rise;
    $display("%t %s: requested %0.3f ns after a core_clk rising edge", $realtime, what, into);
    if (into < into_ns - 0.05 || into > into_ns + 0.05) begin
      cbfb_tb.fail($sformatf("%s: requested %0.3f ns into the core cycle, planned %0.3f", what, into, into_ns));
    end
    cbfb_tb.u_ctl.wait_sent();

    sent_cycle = cbfb_tb.u_ctl.cycle;
    while (cbfb_tb.u_sts.response_count == responses_seen && cbfb_tb.u_ctl.cycle < sent_cycle + 340) begin
      @(posedge ctl_clk);
    end
    if (cbfb_tb.u_sts.response_count == responses_seen) begin
      cbfb_tb.fail($sformatf("%s: the read got no response", what));
    end else begin
      response = cbfb_tb.u_sts.responses.pop_front();
      $display("%s: response %h for %h", what, response.result, response.address);
      if (response.address != lms_h_address(0) || !response.crc_ok) begin
        cbfb_tb.fail($sformatf("%s: response for %h", what, response.address));
      end
      if (!(response.result == RESULT_DONE || (response.result == RESULT_IN_RESET && response.data == 32'h0))) begin
        cbfb_tb.fail($sformatf("%s: result %h, data %h", what, response.result, response.data));
      end
    end
    cbfb_tb.read_pending = 1'b0;

    // Reads go on being answered, during the reset and after its relock
    cbfb_tb.read_reg(REG_STATUS, value, result);
    if (result != RESULT_DONE) cbfb_tb.fail($sformatf("%s: read of STATUS in the reset: result %h", what, result));
    cbfb_tb.expect_reg(REG_READ_DROPS, drops_before, what);
    cbfb_tb.wait_count(cbfb_tb.count_now() + 3 * 256);
    cbfb_tb.read_value(REG_STATUS, value);
    if (!value[STATUS_LOCKED]) cbfb_tb.fail($sformatf("%s: STATUS %h is not locked three turns later", what, value));
    cbfb_tb.read_value(lms_h_address(0), value);
    cbfb_tb.expect_reg(REG_READ_DROPS, drops_before, what);
  endtask

  task automatic run_read_reset();
    cbfb_tb.load_case("phase_wrap");
    cbfb_tb.start_clocks();
    cbfb_tb.start_case(200.0);
    cbfb_tb.wait_count(256 * longint'(cbfb_tb.relock_turn + 2) + 100);
    cbfb_tb.check_relock(cbfb_tb.relock_turn, "read_reset, start");

    // The resets cut kicks, which other tests check
    cbfb_tb.u_dac.set_plan(cbfb_tb.turn_now() - 2, MAX_KICK_TURNS - 1, PLAN_SKIP, 0, 1'b0);
    read_then_reset(1.7, 1);
    read_then_reset(5.3, 2);
    cbfb_tb.expect_error_counters(0, 0, 0);
  endtask

endmodule
