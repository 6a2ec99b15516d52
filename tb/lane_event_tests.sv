`timescale 1ns/1ps

// One-lane and overlapping lane events of the top-level testbench
module lane_event_tests (
  input logic        rst_n,
  input logic        adca_dco,
  input logic        adcb_dco,
  input logic        dac_clk,
  input logic [13:0] dac_data,
  input logic        ctl_clk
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
        "lane_events": run_lane_events();
        "lane_random": run_lane_random();
        default: cbfb_tb.fail($sformatf("unknown lane event test %s", requested));
      endcase
      running = 1'b0;
    end
  end

  localparam int LANE_ADCA = 0;
  localparam int LANE_ADCB = 1;
  localparam real CTL_PERIOD_NS = 20.004;

  typedef enum int {
    EVENT_PAUSE,
    EVENT_RESET,
    EVENT_DISABLE,
    EVENT_CORE
  } event_kind_t;

  typedef enum int {
    WITH_NONE,
    WITH_OTHER_PAUSE,
    WITH_DISABLE,
    WITH_RESET,
    WITH_CORE
  } overlap_t;

  // A pause of the lane starts at the given sample of the turn, a lane or
  // core reset asserts there, and a disable takes effect at sample 0. The
  // overlapping action starts the given number of samples after it.
  typedef struct {
    int lane;
    event_kind_t kind;
    int periods;
    int sample;
    overlap_t overlap;
    int other_periods;
    int delay;
  } lane_event_t;

  function automatic string lane_name(int lane);
    return lane == LANE_ADCB ? "ADC B" : "ADC A";
  endfunction

  function automatic int other_lane(int lane);
    return lane == LANE_ADCA ? LANE_ADCB : LANE_ADCA;
  endfunction

  function automatic real lane_period(int lane);
    return lane == LANE_ADCB ? cbfb_tb.u_adcb.period_ns : cbfb_tb.u_adca.period_ns;
  endfunction

  function automatic real turn_ns();
    return 256.0 * cbfb_tb.u_adca.period_ns;
  endfunction

  // True count: the samples since rst_n, lost ones included. A lane numbers
  // its samples the same way, less the whole turns that its pauses lost,
  // which no counter reload gives back, and less the samples that went by
  // while both DCOs were stopped, which neither lane can see.
  int lost_turns[2];
  int residue[2];
  int base_lost[2];
  int base_residue[2];
  realtime anchor_time[2];
  longint anchor_count[2];

  always @(negedge rst_n) begin
    foreach (lost_turns[i]) begin
      lost_turns[i] = 0;
      residue[i] = 0;
    end
    enables = 3'b111;
  end

  always @(posedge adca_dco) begin
    realtime at;
    at = $realtime;
    #0.01;
    anchor_time[LANE_ADCA] = at;
    anchor_count[LANE_ADCA] = cbfb_tb.count_now() + 256 * longint'(lost_turns[LANE_ADCA]) + residue[LANE_ADCA];
  end

  always @(posedge adcb_dco) begin
    realtime at;
    at = $realtime;
    #0.01;
    anchor_time[LANE_ADCB] = at;
    anchor_count[LANE_ADCB] = cbfb_tb.b_count_now() + 256 * longint'(lost_turns[LANE_ADCB]) + residue[LANE_ADCB];
  end

  // A paused DCO resumes in phase, so its edges stay on one grid
  function automatic realtime true_time(int lane, longint count);
    return anchor_time[lane] + real'(count - anchor_count[lane]) * lane_period(lane);
  endfunction

  function automatic longint true_count_at(int lane, realtime at);
    return anchor_count[lane] + longint'($floor((at - anchor_time[lane]) / lane_period(lane) + 0.001));
  endfunction

  function automatic longint a_count_of(longint true_count);
    return true_count - 256 * longint'(lost_turns[LANE_ADCA]) - residue[LANE_ADCA];
  endfunction

  // Returns just after the edge that captures the given true count
  task automatic halt_point(int lane, longint count);
    while (anchor_count[lane] < count) begin
      if (lane == LANE_ADCB) @(posedge adcb_dco);
      else @(posedge adca_dco);
      #1;
    end
  endtask

  // Checks of one event. Each failed check is one error and one word in
  // the event's line.
  string event_what;
  string problems;

  string problem_tags[$];

  task automatic problem(string tag, string text);
    bit seen;
    cbfb_tb.fail($sformatf("%s: %s", event_what, text));
    seen = 1'b0;
    foreach (problem_tags[i]) if (problem_tags[i] == tag) seen = 1'b1;
    if (!seen) begin
      problem_tags.push_back(tag);
      problems = {problems, problems.len() == 0 ? "" : ", ", tag};
    end
  endtask

  // When the lanes are back, in true counts: turn starts from usable_from
  // on may pair, from certain_from on they do. back_time is when the last
  // lane runs and writes again.
  longint usable_from;
  longint certain_from;
  realtime back_time;

  task automatic note_absence(longint usable, longint certain, realtime back);
    if (usable > usable_from) usable_from = usable;
    if (certain > certain_from) certain_from = certain;
    if (back > back_time) back_time = back;
  endtask

  // First sample that the first lane to go away did not write, in ADC A's
  // numbering from before the event, and how many samples before it the
  // lane may have stopped (a lane reset can lose three words). A pause that
  // starts in the last three samples of a core turn or on its boundary
  // closes that turn late, and its kick turn is published late.
  longint stop_count;
  int stop_span;
  bit stop_late;
  realtime core_reset_time;
  longint core_reset_count;
  int started;

  task automatic note_stop(longint count, int span, bit late = 1'b0);
    count = count - 256 * longint'(base_lost[LANE_ADCA]) - base_residue[LANE_ADCA];
    if (stop_count < 0 || count < stop_count) begin
      stop_count = count;
      stop_span = span;
      stop_late = late;
    end
  endtask

  // DAC codes on the edges after an ADC A restart, while its count has not
  // yet moved by the slip
  localparam int STALE_WINDOW = 16;

  logic [13:0] window_codes[STALE_WINDOW];
  longint window_edge = -1;
  longint window_count;
  int window_slip;

  always @(posedge dac_clk) begin
    longint index;
    if (window_edge >= 0) begin
      index = cbfb_tb.u_dac.edge_count - window_edge;
      if (index >= 1 && index <= STALE_WINDOW) window_codes[int'(index) - 1] = dac_data;
    end
  end

  // Pauses of this event. A lane that pauses moves its count at its restart
  // by what the other lane counted meanwhile, modulo 256 and from -128 to
  // 127, and leaves a change of one sample alone. Where the other lane was
  // stopped too, that is less than what the lane lost by the samples that
  // went by while both were stopped.
  realtime stopped_from[2];
  realtime stopped_until[2];
  int jump[2];
  int paused_for[2];
  int moved_by[2];
  longint base_delay[2];
  longint frozen_count;

  function automatic int distance_offset(int lane);
    return cbfb_tb.distance_offset(lane == LANE_ADCB);
  endfunction

  // Move of a lane whose distance steps by jump at its restart, from an
  // offset against its reference. A step inside the band looks like the
  // fall of a running lane and is passed over, unless the offset then
  // stands two or more samples ahead, which the slow rule takes.
  int creeping;

  function automatic int predicted_move(int lane, int jump);
    int total;
    int step;
    total = cbfb_tb.reload_slip(jump + distance_offset(lane));
    step = cbfb_tb.reload_slip(jump);
    if ((step < -1 || step > 1) && (total < -1 || total > 1)) return total;
    if (total >= 2) return total;
    return 0;
  endfunction

  function automatic int dead_band(int samples);
    int slip;
    slip = cbfb_tb.reload_slip(samples);
    return (slip >= -1 && slip <= 1) ? 0 : slip;
  endfunction

  // Edges of one lane's pause that fall while the other lane is stopped too
  function automatic int both_stopped(int lane, int other);
    int edges;
    realtime at;
    edges = 0;
    for (int j = 1; j <= paused_for[lane]; j++) begin
      at = stopped_from[lane] + real'(j) * lane_period(lane);
      if (at > stopped_from[other] && at < stopped_until[other]) edges++;
    end
    return edges;
  endfunction

  // The lane's numbering against the true count, and the stimulus, which
  // follows ADC A's numbering so that the case's bunches stay where the
  // lane places them
  task automatic set_move(int lane, int move);
    int offset;
    if (lane == LANE_ADCA) begin
      cbfb_tb.u_dac.move_count(window_edge + 1, move, STALE_WINDOW);
      cbfb_tb.u_dac.lose_counts(frozen_count + 1, frozen_count + move + STALE_WINDOW);
      if (move > 0) cbfb_tb.u_dac.skip_counts(frozen_count + 1, frozen_count + move);
      window_slip = move;
    end else begin
      cbfb_tb.adcb_moved += move - moved_by[lane];
    end
    moved_by[lane] = move;
    offset = paused_for[lane] - move;
    residue[lane] = base_residue[lane] + cbfb_tb.reload_slip(offset);
    lost_turns[lane] = base_lost[lane] + (offset - cbfb_tb.reload_slip(offset)) / 256;
    cbfb_tb.u_adca.stimulus_delay = base_delay[LANE_ADCA] + residue[LANE_ADCA] - base_residue[LANE_ADCA];
    cbfb_tb.u_adcb.stimulus_delay = base_delay[LANE_ADCB] + residue[LANE_ADCB] - base_residue[LANE_ADCB];
  endtask

  // Distance offsets after the event's pauses. A lane that moved stands on
  // its reference at today's order. One that paused inside the band keeps
  // the samples it lost, and the other lane sees its slip less its jump.
  task automatic settle_distances();
    // Pauses that overlapped leave the lanes in step within a sample
    if (paused_for[LANE_ADCA] != 0 && paused_for[LANE_ADCB] != 0) begin
      for (int l = LANE_ADCA; l <= LANE_ADCB; l++) cbfb_tb.distance_excess[l] = -cbfb_tb.order_term(l == LANE_ADCB);
      return;
    end
    for (int l = LANE_ADCA; l <= LANE_ADCB; l++) begin
      if (paused_for[l] == 0) continue;
      if (moved_by[l] != 0) begin
        cbfb_tb.distance_excess[l] = -cbfb_tb.order_term(l == LANE_ADCB);
      end else begin
        cbfb_tb.distance_excess[l] = cbfb_tb.reload_slip(cbfb_tb.distance_excess[l] + jump[l]);
      end
      if (paused_for[other_lane(l)] == 0) begin
        cbfb_tb.distance_excess[other_lane(l)] = cbfb_tb.reload_slip(cbfb_tb.distance_excess[other_lane(l)]
                                                                      + moved_by[l] - jump[l]);
      end
    end
  endtask

  // Pause of a lane's DCO from the given true count on
  task automatic pause_action(int lane, longint first_lost, int periods);
    real stall;
    int other;
    longint boundary;
    realtime restart;
    longint returned;
    other = other_lane(lane);
    if (anchor_count[lane] >= first_lost - 1) begin
      problem("late", $sformatf("%s is at true count %0d, past the pause at %0d", lane_name(lane),
                                anchor_count[lane], first_lost));
    end
    halt_point(lane, first_lost - 1);
    restart = anchor_time[lane] + real'(periods + 1) * lane_period(lane);
    returned = anchor_count[lane] + 1 + periods;

    // The lane holds the word of its last edge until the DCO runs again, and
    // then writes four more in the old numbering. The core takes them unless
    // it has lost lock in the stall of 64 core cycles before, so for the stop
    // table a short pause stops the lane four samples after its first lost
    // one. If the held word is the first pair of a core turn, the core
    // measures that turn start late.
    stall = 64.0 * cbfb_tb.core_period_ns / lane_period(lane);
    boundary = (first_lost - 256 * longint'(base_lost[LANE_ADCA]) - base_residue[LANE_ADCA]
                - cbfb_tb.case_turn_offset) & 255;
    if (boundary == 0 || boundary >= 253) begin
      note_stop(first_lost + 4, 0, 1'b1);
      if (lane == LANE_ADCA && real'(periods) >= stall - 4.0) late_bounded = 1'b1;
    end else if (real'(periods) < stall - 4.0) begin
      note_stop(first_lost + 4, 0);
    end else if (real'(periods) > stall + 4.0) begin
      note_stop(first_lost - 1, 0);
    end else begin
      note_stop(first_lost + 4, 5);
    end
    if ((a_count_of(anchor_count[lane]) & 255) == cbfb_tb.case_turn_offset) begin
      cbfb_tb.u_dac.note_late_pair_either(int'(a_count_of(anchor_count[lane]) >>> 8),
                                          real'(periods) * lane_period(lane));
    end
    stopped_from[lane] = anchor_time[lane];
    stopped_until[lane] = restart;
    paused_for[lane] = periods;
    if (lane == LANE_ADCA) begin
      frozen_count = cbfb_tb.count_now();
      keep_old_plan(frozen_count);
      window_edge = cbfb_tb.u_dac.edge_count;
      window_count = frozen_count;
      cbfb_tb.u_adca.pause_lost(periods);
    end else begin
      cbfb_tb.u_adcb.pause_lost(periods);
    end
    if (stopped_until[other] > $realtime) begin
      // The lane that runs again last also sees the first one's move.
      // Where that one paused first, the last one's distance fell by its
      // jump before the last one stopped.
      jump[lane] = periods - both_stopped(other, lane);
      jump[other] = paused_for[other] - both_stopped(lane, other);
      if (stopped_until[lane] > stopped_until[other]) begin
        set_move(other, predicted_move(other, jump[other]));
        set_move(lane, predicted_move(lane, jump[lane] + moved_by[other] - jump[other]));
      end else begin
        set_move(lane, predicted_move(lane, jump[lane]));
        set_move(other, predicted_move(other, jump[other] + moved_by[lane]));
      end
    end else begin
      jump[lane] = periods;
      set_move(lane, predicted_move(lane, jump[lane]));
    end
    if (moved_by[lane] != 0 && cbfb_tb.reload_slip(jump[lane]) >= -1 && cbfb_tb.reload_slip(jump[lane]) <= 1) begin
      creeping++;
      $display("%t %s: %s moves %0d samples by the slow rule, later than the DAC window allows for", $realtime,
               event_what, lane_name(lane), moved_by[lane]);
    end

    // A moved count sets the gap bit some edges after the restart, and a
    // turn start near then may or may not pair
    if (moved_by[lane] != 0) note_absence(returned - 2, returned + 12, restart);
    else note_absence(returned, returned, restart);
    started++;
    #(restart - $realtime + 0.1);
  endtask

  // A soft reset asserts about 13.5 control periods after its packet is
  // queued at a falling edge of ctl_clk, and lasts 64 periods
  realtime soft_release;

  task automatic soft_reset_near(logic [3:0] mask, realtime target, output realtime asserted);
    forever begin
      @(negedge ctl_clk);
      if ($realtime + 13.5 * CTL_PERIOD_NS >= target) break;
    end
    cbfb_tb.soft_reset(mask);
    while ((cbfb_tb.u_gaps.held & mask) != mask) begin
      @(posedge ctl_clk);
      #0.1;
    end
    asserted = $realtime - 0.1;
    soft_release = asserted + 64.0 * CTL_PERIOD_NS;
  endtask

  // A lane reset in the lane's own pause also clears the word that the lane
  // held from its last edge
  task automatic lane_reset_action(int lane, longint count);
    realtime asserted;
    soft_reset_near(lane == LANE_ADCA ? SOFT_ADCA : SOFT_ADCB, true_time(lane, count) - 0.5 * lane_period(lane),
                    asserted);
    if (stopped_until[lane] > asserted) note_stop(anchor_count[lane], 0);
    else note_stop(true_count_at(lane, asserted) + 1, 3);
    started++;
    wait (cbfb_tb.u_gaps.held == 4'h0);
  endtask

  task automatic core_reset_action(realtime target);
    realtime asserted;
    soft_reset_near(SOFT_CORE, target, asserted);
    core_reset_time = asserted;
    core_reset_count = cbfb_tb.count_now();
    started++;
    wait (cbfb_tb.u_gaps.held == 4'h0);
  endtask

  // LANE_ENABLE, its check code byte half a turn before the lane's apply
  // edge, which is well inside the part of the window where it takes effect
  logic [2:0] enables = 3'b111;

  function automatic longint lane_turn_start(int lane, longint turn);
    return 256 * (turn + lost_turns[lane]) + residue[lane];
  endfunction

  // True count of the ADC A turn start that pairs with a lane's turn start.
  // The two lanes' numbering can be a sample apart, so ADC B's turn start
  // can fall on either side of ADC A's.
  function automatic longint paired_turn_start(int lane, longint turn);
    longint count;
    count = lane_turn_start(lane, turn) - residue[LANE_ADCA];
    return (((count + 128) >>> 8) << 8) + residue[LANE_ADCA];
  endfunction

  task automatic write_enables(int lane, logic [2:0] value, longint turn);
    realtime apply_time;
    realtime arrival;
    real sure_ns;
    longint unsigned check_byte;
    apply_time = true_time(lane, lane_turn_start(lane, turn));
    sure_ns = 2.0 * CTL_PERIOD_NS + 14.0 * cbfb_tb.core_period_ns + 13.0 * lane_period(lane);
    forever begin
      @(negedge ctl_clk);
      if ($realtime + 10.0 * CTL_PERIOD_NS >= apply_time - 128.0 * lane_period(lane)) break;
    end
    check_byte = cbfb_tb.u_ctl.queue_packet(make_packet(CMD_WRITE, REG_LANE_ENABLE, {29'd0, value}));
    cbfb_tb.u_ctl.queue_byte(8'h00);
    cbfb_tb.u_ctl.wait_sent();
    arrival = cbfb_tb.u_ctl.done_time[check_byte % 1024];
    if (true_time(lane, lane_turn_start(lane, turn)) - arrival < sure_ns) begin
      problem("enable", $sformatf("LANE_ENABLE %b arrived %0.1f ns before the apply edge, under %0.1f", value,
                                  true_time(lane, lane_turn_start(lane, turn)) - arrival, sure_ns));
    end
    enables = value;
    #(true_time(lane, lane_turn_start(lane, turn)) - $realtime + 0.5 * lane_period(lane));
  endtask

  // Off at sample 0 of one turn and on again at sample 0 of another, in
  // the lane's own turns
  int enable_lane;
  longint enable_turn;
  int actions;

  task automatic disable_action(int lane, longint off_turn, longint on_turn);
    logic [2:0] bit_mask;
    bit_mask = lane == LANE_ADCA ? 3'b001 : 3'b010;
    enable_lane = lane;
    enable_turn = on_turn;
    write_enables(lane, enables & ~bit_mask, off_turn);
    note_stop(paired_turn_start(lane, off_turn), 0);
    started++;

    // The enable waits for the other action, whose pause can move the
    // lane's count
    wait (started == actions);
    write_enables(lane, enables | bit_mask, on_turn);
  endtask

  // Register reads of an event
  task automatic read_counter(logic [15:0] address, string name, output logic [31:0] value, output bit ok);
    logic [7:0] result;
    cbfb_tb.read_reg(address, value, result);
    ok = result == RESULT_DONE;
    if (!ok) problem("reloads", $sformatf("%s answers result %h", name, result));
  endtask

  task automatic read_relock(output int relock, output bit locked);
    logic [31:0] value;
    int turn_first;
    int turn_last;
    turn_first = cbfb_tb.core_turn_now();
    cbfb_tb.read_value(REG_TURN, value);
    turn_last = cbfb_tb.core_turn_now();
    relock = -1;
    for (int t = turn_first; t <= turn_last; t++) begin
      if (5'(t) == value[4:0]) relock = t - int'(value[31:16]);
    end
    cbfb_tb.read_value(REG_STATUS, value);
    locked = value[STATUS_LOCKED];
  endtask

  // Stimulus and kicks from a relock at the given turn of ADC A. The ADC
  // sources number their samples in true counts.
  task automatic map_relock(int relock);
    int true_relock;
    true_relock = relock + lost_turns[LANE_ADCA];
    cbfb_tb.segment_relock = relock;
    cbfb_tb.segment_shift = relock - cbfb_tb.relock_turn;
    cbfb_tb.u_adca.map_turns(true_relock, true_relock - cbfb_tb.relock_turn);
    cbfb_tb.u_adcb.map_turns(true_relock, true_relock - cbfb_tb.relock_turn);
    cbfb_tb.u_dac.note_relock(relock);
    cbfb_tb.plan_segment(relock, relock + 40, PLAN_EXACT);
  endtask

  // ADC A turn of the first turn start at or after a true count
  function automatic int turn_from(longint count);
    return int'((count - residue[LANE_ADCA] + 255) >>> 8) - lost_turns[LANE_ADCA];
  endfunction

  // The plan of the kick turns around an ADC A pause as it stood before it.
  // A move back can make the turn that was playing the relock turn, whose
  // plan then changes while the DAC still plays it from its old position.
  plan_t old_kind[5];
  int old_case[5];
  int old_start[5];
  int old_first;

  task automatic keep_old_plan(longint count);
    int start;
    old_first = int'(count >>> 8) - 2;
    start = cbfb_tb.playing_start();
    for (int i = 0; i < 5; i++) begin
      old_kind[i] = cbfb_tb.u_dac.plan_kind[old_first + i];
      old_case[i] = cbfb_tb.u_dac.plan_case_turn[old_first + i];
      if (cbfb_tb.u_dac.lineup_known[old_first + i]) start = cbfb_tb.u_dac.lineup[old_first + i];
      old_start[i] = start;
    end
  endtask

  // Planned code of the DAC at an ADC A count, or -1 where the plan is free,
  // from the plan before the pause where old is set. Where a cut may have
  // sent zero in its place, zero_ok is set.
  function automatic int planned_code(longint count, bit old, output bit zero_ok);
    int turn;
    int start;
    int sample;
    plan_t kind;
    int reference;
    zero_ok = 1'b0;
    if (old) begin
      turn = -1;
      for (int i = 0; i < 5; i++) begin
        if (count - 256 * longint'(old_first + i) - old_start[i] >= 0) turn = old_first + i;
      end
      if (turn < 0) return -1;
      start = old_start[turn - old_first];
      kind = old_kind[turn - old_first];
      reference = old_case[turn - old_first];
    end else begin
      turn = int'(count >>> 8) - 1;
      start = cbfb_tb.u_dac.lineup_known[turn] ? cbfb_tb.u_dac.lineup[turn] : cbfb_tb.playing_start();
      turn = int'((count - start) >>> 8);
      if (cbfb_tb.u_dac.lineup_known[turn]) start = cbfb_tb.u_dac.lineup[turn];
      kind = cbfb_tb.u_dac.plan_kind[turn];
      reference = cbfb_tb.u_dac.plan_case_turn[turn];
    end
    sample = int'(count - 256 * longint'(turn) - start);
    if (sample < 0 || sample > 255) return -1;
    zero_ok = kind == PLAN_BUCKET_OR_ZERO || kind == PLAN_SAMPLE_OR_ZERO || kind == PLAN_CUT;
    case (kind)
      PLAN_ZERO: return 0;
      PLAN_EXACT, PLAN_BUCKET_OR_ZERO, PLAN_SAMPLE_OR_ZERO, PLAN_CUT:
        return int'(cbfb_tb.u_dac.expected(reference, sample, 1'b0));
      default: return -1;
    endcase
  endfunction

  // DAC edges after an ADC A restart. The first 8 still play the old
  // position, as their old code or zero. Where the count moved, every later
  // edge sends zero until the relock. An edge shows the move where a DAC
  // that went on playing would have sent a nonzero code there: one that it
  // launched before the pause, after a move back, or one of a kick turn
  // published before the pause, after a move forward. A window without
  // such an edge fails in the event list.
  localparam int STALE_EDGES = 8;

  int stale_most = -1;
  int stale_least = 1 << 20;

  // The event list places every ADC A pause where the move can be seen. A
  // random event need not, and it is then repeated where it can.
  bit judge_windows;
  int unjudged;
  bit move_unjudged;

  task automatic check_stale_edges(output int stale, output int shown, output bit judged);
    int moved;
    int old;
    int unmoved;
    bit moved_zero;
    bit old_zero;
    longint moved_count;
    logic [13:0] launched;
    stale = 0;
    shown = 0;
    judged = 1'b0;
    for (int i = 1; i <= STALE_WINDOW; i++) begin
      if (window_codes[i - 1] != 14'h0) stale = i;
    end
    if (stale > stale_most) stale_most = stale;
    if (stale < stale_least) stale_least = stale;

    // Old position, as planned before the pause or since
    for (int i = 1; i <= (window_slip == 0 ? STALE_WINDOW : STALE_EDGES); i++) begin
      old = planned_code(window_count + i, 1'b1, old_zero);
      unmoved = planned_code(window_count + i, 1'b0, old_zero);
      if (window_codes[i - 1] != 14'h0 && !(old >= 0 && int'(window_codes[i - 1]) == old)
          && !(unmoved >= 0 && int'(window_codes[i - 1]) == unmoved)) begin
        problem("DAC", $sformatf("DAC edge %0d after the restart sent %0d, neither zero nor the code %0d of count %0d",
                                 i, $signed(window_codes[i - 1]), $signed(14'(old)), window_count + i));
        return;
      end
    end
    if (window_slip == 0) begin
      judged = 1'b1;
      return;
    end

    // Moved position
    for (int i = STALE_EDGES + 1; i <= STALE_WINDOW; i++) begin
      moved_count = window_count + i + window_slip;
      if (window_codes[i - 1] != 14'h0) begin
        problem("DAC", $sformatf("DAC edge %0d after the restart sent %0d at the moved count %0d, not zero",
                                 i, $signed(window_codes[i - 1]), moved_count));
        return;
      end
      if (window_slip < 0 && moved_count > window_count) begin
        if (moved_count <= window_count + STALE_EDGES && window_codes[int'(moved_count - window_count) - 1] != 14'h0) shown++;
      end else if (window_slip < 0) begin
        if (cbfb_tb.u_dac.captured(moved_count, launched) && launched != 14'h0) shown++;
      end else begin
        moved = planned_code(moved_count, 1'b1, moved_zero);
        if (moved > 0) shown++;
      end
    end
    judged = shown != 0;
    if (!judged) begin
      unjudged++;
      if (judge_windows) begin
        problem("DAC", $sformatf("the DAC move cannot be seen, since edges %0d to %0d would send zero from the moved position too",
                                 STALE_EDGES + 1, STALE_WINDOW));
      end
    end
  endtask

  // Underruns of an ADC A pause that moved the count, as the checker gives
  // them. Other actions of the event can add underruns before the pause,
  // and then the count is only bounded below.
  task automatic check_move_underruns(int underruns, int relock, bit alone, inout string text);
    longint landing;
    longint resumed;
    int lowest;
    int spread;
    landing = window_edge + STALE_EDGES + 1;
    resumed = cbfb_tb.u_dac.edge_of_turn(relock + 1, landing);
    if (resumed < 0) begin
      problem("underruns", $sformatf("kick turn %0d after the relock was not found on the DAC edges", relock + 1));
      return;
    end
    cbfb_tb.u_dac.move_underruns(landing, resumed, window_count, relock, lowest, spread);
    if (underruns < lowest || (alone && underruns > lowest + spread)) begin
      string bound;
      bound = " or more";
      if (alone) bound = $sformatf(" to %0d", lowest + spread);
      problem("underruns", $sformatf("%0d underruns from the move to kick turn %0d, expected %0d%s", underruns,
                                     relock + 1, lowest, bound));
    end
    text = $sformatf("%s, %0d underruns after the move", text, underruns);
  endtask

  // Kick turn N after a pause from sample k-3 to k. Its buckets that were
  // not published in time go out as zeros and count as underruns, and the
  // rest play values that rest on pairs taken the pause apart, so only the
  // zeros are checked. Every kick turn after it up to the relock turn is
  // never published and counts 16 underruns. An ADC A pause that loses lock
  // in its stall moves the DAC position past some of those buckets, so
  // their count is then only bounded.
  int late_turn;
  bit late_bounded;
  int late_zero[17];

  task automatic check_late_turn(logic [15:0] underruns, int relock, inout string text);
    int zeros;
    int unpublished;
    int nonzero;
    longint first;
    logic [13:0] seen;
    unpublished = 16 * (relock - late_turn);
    zeros = int'(underruns) - unpublished;
    if (late_bounded) begin
      if (int'(underruns) > unpublished + 16) begin
        problem("late turn", $sformatf("%0d underruns, more than the %0d of kick turns %0d to %0d", underruns,
                                       unpublished + 16, late_turn, relock));
      end
      text = $sformatf("%s, kick turn %0d late, %0d underruns up to the relock", text, late_turn, underruns);
      return;
    end
    if (zeros < 0 || zeros > 16) begin
      problem("late turn", $sformatf("%0d underruns, expected %0d for kick turns %0d to %0d and up to 16 in kick turn %0d",
                                     underruns, unpublished, late_turn + 1, relock, late_turn));
      return;
    end

    // The pins over kick turn N's slots, from the end of kick turn N-1
    nonzero = 0;
    first = 256 * longint'(late_turn) + cbfb_tb.u_dac.lineup[late_turn - 1];
    for (longint count = first; count < first + 256; count++) begin
      if (cbfb_tb.u_dac.captured(count, seen) && seen != 14'h0) nonzero++;
    end
    if (zeros == 16 && nonzero != 0) begin
      problem("late turn", $sformatf("kick turn %0d counted 16 underruns but sent %0d nonzero codes", late_turn, nonzero));
    end else if (zeros < 16 && nonzero == 0) begin
      problem("late turn", $sformatf("kick turn %0d sent only zeros but counted %0d underruns", late_turn, zeros));
    end
    if (cbfb_tb.dco_period_ns < 12.0 && zeros == 0) begin
      problem("late turn", $sformatf("kick turn %0d was played at 100 MHz, with no bucket sent as zeros", late_turn));
    end
    late_zero[zeros]++;
    if (zeros == 16) text = $sformatf("%s, kick turn %0d late and sent as zeros, 16 underruns", text, late_turn);
    else if (zeros == 0) text = $sformatf("%s, kick turn %0d late and played", text, late_turn);
    else text = $sformatf("%s, kick turn %0d late, %0d buckets sent as zeros and counted as underruns, the rest played",
                          text, late_turn, zeros);
  endtask

  // Kick latency of a checked turn, bunch 15's last sample in to bunch 0's
  // first kick out
  function automatic real kick_latency(int turn);
    longint first;
    first = 256 * longint'(turn) + cbfb_tb.u_dac.lineup[turn];
    return (cbfb_tb.u_dac.time_of_count(first)
            - cbfb_tb.u_dac.time_of_count(256 * longint'(turn) + cbfb_tb.case_turn_offset - 1))
           / cbfb_tb.core_period_ns;
  endfunction

  // Figures over a run
  real relock_turns_most;
  real relock_turns_least;
  int window_played[4];
  int window_zero[4];
  int event_failures;

  // From rst_n, when an event has left the core in an unknown state
  longint run_delay[2];

  task automatic recover();
    $display("%t %s: back to a known state from rst_n", $realtime, event_what);
    while (!cbfb_tb.dco_phase_held()) @(posedge adca_dco);
    cbfb_tb.u_adca.stimulus_delay = run_delay[LANE_ADCA];
    cbfb_tb.u_adcb.stimulus_delay = run_delay[LANE_ADCB];
    cbfb_tb.start_case(200.0);
    cbfb_tb.wait_count(256 * longint'(cbfb_tb.first_active_turn + 2));
  endtask

  function automatic string describe(lane_event_t e, int turn);
    string text;
    string other;
    other = lane_name(other_lane(e.lane));
    case (e.kind)
      EVENT_PAUSE: text = $sformatf("%s paused %0d periods from sample %0d of turn %0d", lane_name(e.lane),
                                    e.periods, e.sample, turn);
      EVENT_RESET: text = $sformatf("%s lane reset at sample %0d of turn %0d", lane_name(e.lane), e.sample, turn);
      EVENT_DISABLE: text = $sformatf("%s disabled from turn %0d", lane_name(e.lane), turn);
      default: text = $sformatf("core datapath reset at sample %0d of turn %0d", e.sample, turn);
    endcase
    case (e.overlap)
      WITH_OTHER_PAUSE: text = {text, $sformatf(", %s paused %0d periods %0d samples later", other,
                                                  e.other_periods, e.delay)};
      WITH_DISABLE: text = {text, ", inside a disable of the lane"};
      WITH_RESET: text = {text, $sformatf(", with a lane reset %0d samples in", e.delay)};
      WITH_CORE: text = {text, $sformatf(", with a core datapath reset %0d samples in", e.delay)};
      default: ;
    endcase
    return text;
  endfunction

  // One event from a locked core whose kicks are active, and its checks
  task automatic run_event(lane_event_t e, int number);
    logic [31:0] relocks_before;
    logic [31:0] reloads_before[2];
    logic [31:0] reloads_after[2];
    logic [31:0] gaps_relocked[2];
    logic [31:0] underruns_relocked;
    logic [31:0] underruns_before;
    logic [31:0] value;
    bit reloads_read[2];
    bit ok;
    bit locked;
    longint turn;
    longint first;
    longint on_turn;
    int lane;
    int other;
    int errors_before;
    int errors_stop;
    int failures_before;
    int relock_first;
    int relock_last;
    int relock;
    int checked_relock;
    int last_high;
    int last_low;
    int hit;
    int playing;
    int stale;
    int shown;
    bit judged;
    real relock_turns;
    real latency;
    string result;
    string stale_text;
    string relocks_text;
    string reloads_text;
    string last_text;

    lane = e.lane;
    other = other_lane(lane);
    while (!cbfb_tb.dco_phase_held()) @(posedge adca_dco);
    event_what = $sformatf("lane event %0d", number);
    problems = "";
    problem_tags.delete();

    // A few kick mismatches of each event are printed
    if (cbfb_tb.u_dac.error_reports > 30) cbfb_tb.u_dac.error_reports = 30;
    failures_before = cbfb_tb.failures;
    stale_text = "";

    // Counters before
    cbfb_tb.read_value(REG_RELOCKS, relocks_before);
    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns_before);
    read_counter(REG_ADCA_RELOADS, "ADCA_RELOADS", reloads_before[LANE_ADCA], reloads_read[LANE_ADCA]);
    read_counter(REG_ADCB_RELOADS, "ADCB_RELOADS", reloads_before[LANE_ADCB], reloads_read[LANE_ADCB]);
    errors_before = cbfb_tb.u_dac.errors;
    turn = ((anchor_count[lane] - lane_turn_start(lane, 0)) >>> 8) + 2;
    if (anchor_count[lane] >= lane_turn_start(lane, turn) - 160) turn++;
    event_what = $sformatf("lane event %0d: %s", number, describe(e, int'(turn)));

    // The actions, and the plan once every one has started
    usable_from = 0;
    certain_from = 0;
    foreach (base_lost[i]) begin
      base_lost[i] = lost_turns[i];
      base_residue[i] = residue[i];
      jump[i] = 0;
      moved_by[i] = 0;
      paused_for[i] = 0;
      stopped_until[i] = 0.0;
    end
    base_delay[LANE_ADCA] = cbfb_tb.u_adca.stimulus_delay;
    base_delay[LANE_ADCB] = cbfb_tb.u_adcb.stimulus_delay;
    back_time = 0.0;
    stop_count = -1;
    stop_span = 0;
    stop_late = 1'b0;
    late_turn = -1;
    late_bounded = 1'b0;
    core_reset_time = -1.0;
    window_edge = -1;
    window_slip = 0;
    cbfb_tb.u_dac.first_pass_last = -1;
    started = 0;
    first = lane_turn_start(lane, turn) + e.sample;
    enable_turn = -1;
    actions = e.overlap == WITH_NONE ? 1 : 2;
    on_turn = turn + 3;
    if (e.kind == EVENT_PAUSE && e.overlap == WITH_DISABLE) begin
      on_turn = (256 * turn + e.sample + e.periods + 16 + 160) / 256 + 1;
      if (on_turn < turn + 2) on_turn = turn + 2;
      on_turn -= (e.periods - dead_band(e.periods)) / 256;
    end else if (e.kind == EVENT_DISABLE && e.overlap == WITH_OTHER_PAUSE) begin
      on_turn = (256 * turn + e.sample + e.other_periods + 16 + 160) / 256 + 1;
      if (on_turn < turn + 3) on_turn = turn + 3;
    end
    fork
      begin
        case (e.kind)
          EVENT_PAUSE: begin
            if (e.overlap == WITH_DISABLE) fork disable_action(lane, turn, on_turn); join_none
            pause_action(lane, first, e.periods);
          end
          EVENT_RESET: begin
            if (e.overlap == WITH_DISABLE) fork disable_action(lane, turn, on_turn); join_none
            lane_reset_action(lane, first);
          end
          EVENT_DISABLE: disable_action(lane, turn, on_turn);
          default: core_reset_action(true_time(LANE_ADCA, first));
        endcase
      end
      begin
        case (e.overlap)
          WITH_OTHER_PAUSE: pause_action(other, first + e.delay, e.other_periods);
          WITH_RESET: lane_reset_action(lane, first + e.delay);
          WITH_CORE: core_reset_action(true_time(LANE_ADCA, first + e.delay));
          default: ;
        endcase
      end
      begin
        wait (started == actions);

        // A soft reset holds all that it asserted until 64 control cycles
        // after the last one
        if (soft_release > 0.0 && (e.kind == EVENT_RESET || e.kind == EVENT_CORE
                                   || e.overlap == WITH_RESET || e.overlap == WITH_CORE)) begin
          note_absence(true_count_at(LANE_ADCA, soft_release) - 2, true_count_at(LANE_ADCA, soft_release) + 6,
                       soft_release);
        end
        if (enable_turn >= 0) begin
          note_absence(paired_turn_start(enable_lane, enable_turn), paired_turn_start(enable_lane, enable_turn),
                       true_time(enable_lane, lane_turn_start(enable_lane, enable_turn)));
        end
        relock_first = turn_from(usable_from);
        relock_last = turn_from(certain_from);

        // Kicks: as the stop table gives up to the last turn played, zero up
        // to the relock, and the new segment from it. A core datapath reset
        // may cut the turns it meets from any sample.
        last_high = relock_first - 1;
        last_low = last_high;
        if (stop_count >= 0) begin
          last_high = int'((stop_count - cbfb_tb.case_turn_offset) >>> 8);
          last_low = int'((stop_count - stop_span - cbfb_tb.case_turn_offset) >>> 8);
        end
        if (core_reset_time >= 0.0) begin
          hit = cbfb_tb.kick_turn_at(core_reset_count);
          cbfb_tb.plan_turns(hit, last_high > hit ? last_high : hit + 1, PLAN_CUT, cbfb_tb.segment_shift);
          if (last_high < hit + 1) last_high = hit + 1;
        end else if (stop_late) begin
          late_turn = last_high;
          cbfb_tb.u_dac.set_plan(late_turn, late_turn, PLAN_SKIP, 0, 1'b0);
        end else if (last_low != last_high) begin
          cbfb_tb.plan_turns(last_high, last_high, PLAN_BUCKET_OR_ZERO, cbfb_tb.segment_shift);
        end
        cbfb_tb.u_dac.set_plan(last_high + 1, relock_first - 1, PLAN_ZERO, 0, 1'b0);

        // After ADC A's move the DAC sends zeros up to the relock. What it
        // sent before the pause is judged by the plan that stood then.
        if (moved_by[LANE_ADCA] != 0) begin
          playing = cbfb_tb.kick_turn_at(frozen_count);
          keep_old_plan(frozen_count);
          cbfb_tb.u_dac.keep_first_pass(frozen_count, playing - 1);
          cbfb_tb.u_dac.set_plan(playing, relock_first - 1, PLAN_ZERO, 0, 1'b0);
        end
        cbfb_tb.u_dac.allow_cut(256 * longint'(relock_first) + cbfb_tb.case_turn_offset - 1,
                                256 * longint'(relock_first + 1));
        map_relock(relock_first);
      end
    join

    // Lock within three turns of the later lane's return
    #(back_time + 3.0 * turn_ns() - $realtime - 28.0 * CTL_PERIOD_NS);
    read_relock(relock, locked);
    relock_turns = (true_time(LANE_ADCA, 256 * longint'(relock + lost_turns[LANE_ADCA]) + residue[LANE_ADCA]
                              + cbfb_tb.case_turn_offset)
                    - back_time) / turn_ns();
    if (!locked) begin
      problem("lock", "the core is not locked three turns after both lanes run");
    end else if (relock < relock_first) begin
      problem("relock", $sformatf("the core relocked at turn %0d, before both lanes were back (turn %0d on)", relock,
                                  relock_first));
    end else begin
      if (relock_turns > relock_turns_most) relock_turns_most = relock_turns;
      if (relock_turns < relock_turns_least) relock_turns_least = relock_turns;
    end

    // One relock, at most one reload in each lane, turn counters in step
    cbfb_tb.read_value(REG_RELOCKS, value);
    relocks_text = $sformatf("RELOCKS +%0d", 16'(value[15:0] - relocks_before[15:0]));
    if (16'(value[15:0] - relocks_before[15:0]) > 16'd1) begin
      problem("RELOCKS", $sformatf("RELOCKS went from %0d to %0d", relocks_before[15:0], value[15:0]));
    end
    reloads_text = $sformatf("moves A %0d B %0d, reloads", moved_by[LANE_ADCA], moved_by[LANE_ADCB]);
    for (int l = LANE_ADCA; l <= LANE_ADCB; l++) begin
      read_counter(l == LANE_ADCA ? REG_ADCA_RELOADS : REG_ADCB_RELOADS, l == LANE_ADCA ? "ADCA_RELOADS" : "ADCB_RELOADS",
                   reloads_after[l], ok);
      if (ok && reloads_read[l]) begin
        reloads_text = {reloads_text, $sformatf(" %s +%0d", l == LANE_ADCA ? "A" : "B",
                                                16'(reloads_after[l][15:0] - reloads_before[l][15:0]))};
        if (16'(reloads_after[l][15:0] - reloads_before[l][15:0]) > 16'd1) begin
          problem("reloads", $sformatf("%s reloaded %0d times", lane_name(l),
                                       16'(reloads_after[l][15:0] - reloads_before[l][15:0])));
        end
      end else begin
        reloads_text = {reloads_text, $sformatf(" %s unread", l == LANE_ADCA ? "A" : "B")};
      end
    end
    cbfb_tb.check_turn_counters(event_what);

    if (!locked || relock < relock_first || relock_turns > 3.0) begin
      if (locked && relock_turns > 3.0) problem("relock", $sformatf("the relock at turn %0d came %0.2f turns after both lanes ran",
                                                                     relock, relock_turns));
      $display("%s: relock at turn %0d, %s, %s: failed: %s", event_what, relock, relocks_text, reloads_text, problems);
      event_failures++;
      recover();
      return;
    end

    // Where the relock came elsewhere than planned, a relock at a known turn
    checked_relock = relock;
    if (relock != relock_first) begin
      $display("%t %s: relocked at turn %0d, planned at %0d (free up to %0d), relocked again at a known turn",
               $realtime, event_what, relock, relock_first, relock_last);
      checked_relock = cbfb_tb.turn_now() + 2;
      cbfb_tb.u_dac.set_plan(cbfb_tb.kick_turn_at(cbfb_tb.count_now()), checked_relock - 1, PLAN_ZERO, 0, 1'b0);
      map_relock(checked_relock);
      cbfb_tb.force_relock(checked_relock);
      cbfb_tb.wait_count(256 * longint'(checked_relock + 1) + 100);
      cbfb_tb.check_relock(checked_relock, {event_what, ", relock at a known turn"});
    end

    // Stop table: the kick turns up to the relock. ADC B's offset then
    // crosses zero and back while the kicks come back.
    cbfb_tb.wait_count(256 * longint'(checked_relock + 1) + 100);
    settle_distances();
    cbfb_tb.dco_phase_excursion();
    cbfb_tb.read_value(REG_ADCA_GAPS, gaps_relocked[LANE_ADCA]);
    cbfb_tb.read_value(REG_ADCB_GAPS, gaps_relocked[LANE_ADCB]);
    cbfb_tb.wait_checked(checked_relock - 1);
    errors_stop = cbfb_tb.u_dac.errors - errors_before;
    if (errors_stop != 0) begin
      problem("stop table", $sformatf("%0d kick errors in kick turns %0d to %0d", errors_stop, last_high - 1,
                                      checked_relock - 1));
    end
    last_text = $sformatf("last kick turn %0d", last_high);
    if (core_reset_time >= 0.0) begin
      last_text = "kicks cut by the core reset";
    end else if (last_low != last_high) begin
      bit sent;
      int place;
      cbfb_tb.u_lanes.lane_kick_sent(last_high, event_what, sent, cbfb_tb.u_dac.cut_first, cbfb_tb.u_dac.cut_last);
      place = int'(stop_count & 255) - cbfb_tb.case_turn_offset;
      last_text = $sformatf("last kick turn %0d (%s sample %0d, the core %s sample %0d)", sent ? last_high : last_low,
                            stop_span == 3 ? "reset from" : "stall near", stop_count & 255,
                            sent ? "took" : "did not take", cbfb_tb.case_turn_offset - 1);
      if (stop_span == 3 && place >= 0 && place < 4) begin
        if (sent) window_played[place]++;
        else window_zero[place]++;
      end
    end
    move_unjudged = 1'b0;
    if (window_edge >= 0) begin
      check_stale_edges(stale, shown, judged);
      stale_text = $sformatf(", %0d DAC edges from the old position, move shown on %0d", stale, shown);
      if (!judged) stale_text = {stale_text, ", move not seen"};
      move_unjudged = !judged;
    end

    // Kicks from the relock on, on time and exact, and nothing dropped
    cbfb_tb.wait_count(256 * longint'(checked_relock + 2) + 16);
    cbfb_tb.read_value(REG_DAC_UNDERRUNS, underruns_relocked);
    if (window_edge >= 0 && window_slip != 0) begin
      if (checked_relock == relock) begin
        check_move_underruns(int'(16'(underruns_relocked[15:0] - underruns_before[15:0])), checked_relock,
                             e.kind == EVENT_PAUSE && lane == LANE_ADCA && e.overlap == WITH_NONE, stale_text);
      end else begin
        stale_text = {stale_text, ", underruns unchecked after a second relock"};
      end
    end else if (late_turn >= 0) begin
      check_late_turn(underruns_relocked[15:0] - underruns_before[15:0], checked_relock, last_text);
    end
    errors_stop = cbfb_tb.u_dac.errors;
    cbfb_tb.wait_count(256 * longint'(cbfb_tb.first_active_turn + cbfb_tb.segment_shift + 2));
    cbfb_tb.wait_checked(cbfb_tb.first_active_turn + cbfb_tb.segment_shift + 1);
    if (cbfb_tb.u_dac.errors != errors_stop) begin
      problem("kicks", $sformatf("%0d kick errors after the relock", cbfb_tb.u_dac.errors - errors_stop));
    end
    latency = 0.0;
    for (int t = cbfb_tb.first_active_turn + cbfb_tb.segment_shift; t <= cbfb_tb.first_active_turn + cbfb_tb.segment_shift + 1; t++) begin
      if (kick_latency(t) > latency) latency = kick_latency(t);
    end
    if (latency > 64.0) problem("latency", $sformatf("kick latency %0.2f core cycles", latency));
    cbfb_tb.expect_no_new_underruns_since(underruns_relocked, {event_what, ", after the relock"});
    cbfb_tb.expect_reg(REG_ADCA_GAPS, gaps_relocked[LANE_ADCA], {event_what, ", ADCA_GAPS after the relock"});
    cbfb_tb.expect_reg(REG_ADCB_GAPS, gaps_relocked[LANE_ADCB], {event_what, ", ADCB_GAPS after the relock"});
    read_relock(relock, locked);
    if (!locked || relock != checked_relock) begin
      problem("lock", $sformatf("the core lost lock after the relock at turn %0d", checked_relock));
    end

    result = cbfb_tb.failures == failures_before ? "pass" : {"failed: ", problems.len() != 0 ? problems : "see above"};
    if (cbfb_tb.failures != failures_before) event_failures++;
    $display("%s: relock at turn %0d, %0.2f turns after both lanes ran, %s, %s, %s%s, latency %0.2f: %s", event_what,
             checked_relock == relock ? relock : checked_relock, relock_turns, relocks_text, reloads_text, last_text,
             stale_text, latency, result);

    // Wrong kicks after the relock mean that the lanes number their samples
    // otherwise than the bench, and every later event would fail with them
    foreach (problem_tags[i]) begin
      if (problem_tags[i] == "kicks" || problem_tags[i] == "lock") begin
        recover();
        break;
      end
    end
  endtask

  task automatic start_events(int offset);
    cbfb_tb.load_case("workload");
    if (offset != cbfb_tb.case_turn_offset) cbfb_tb.u_lanes.use_turn_offset(offset);
    run_delay[LANE_ADCA] = cbfb_tb.u_adca.stimulus_delay;
    run_delay[LANE_ADCB] = cbfb_tb.u_adcb.stimulus_delay;
    cbfb_tb.start_clocks();
    cbfb_tb.start_dco_jitter();
    cbfb_tb.start_case(200.0);
    cbfb_tb.wait_count(256 * longint'(cbfb_tb.relock_turn + 2) + 128);
    cbfb_tb.check_relock(cbfb_tb.relock_turn, "lane events, start");
    cbfb_tb.wait_count(256 * longint'(cbfb_tb.first_active_turn + 2));
    relock_turns_most = -1.0e9;
    relock_turns_least = 1.0e9;
    stale_most = -1;
    stale_least = 1 << 20;
    unjudged = 0;
    event_failures = 0;
    foreach (window_played[i]) begin
      window_played[i] = 0;
      window_zero[i] = 0;
    end
    foreach (late_zero[i]) late_zero[i] = 0;
  endtask

  task automatic report_events(string name, int count);
    $display("%s: %0d events, %0d failed; relock %0.2f to %0.2f turns after both lanes ran; stale DAC edges after an ADC A pause %0d to %0d",
             name, count, event_failures, relock_turns_least, relock_turns_most, stale_least, stale_most);
    if (unjudged != 0) begin
      $display("%s: DAC move not seen after %0d ADC A pauses, each repeated where it shows", name, unjudged);
    end
    for (int i = 0; i <= 16; i++) begin
      if (late_zero[i] != 0) begin
        $display("%s: kick turn published late after a pause at the core turn boundary, %0d of 16 buckets sent as zeros: %0d times",
                 name, i, late_zero[i]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (window_played[i] + window_zero[i] != 0) begin
        $display("%s: lane reset %0d samples after TURN_OFFSET's: the core took the sample before TURN_OFFSET's %0d times, lost it %0d times",
                 name, i, window_played[i], window_zero[i]);
      end
    end
  endtask

  function automatic lane_event_t make_event(int lane, event_kind_t kind, int periods, int sample, overlap_t overlap,
                                             int other_periods, int delay);
    lane_event_t e;
    e.lane = lane;
    e.kind = kind;
    e.periods = periods;
    e.sample = sample;
    e.overlap = overlap;
    e.other_periods = other_periods;
    e.delay = delay;
    return e;
  endfunction

  // Every one-lane event of each lane at the run's rate, at samples spread
  // over the turn, alone and overlapped
  task automatic run_lane_events();
    lane_event_t events[$];
    int repeats;
    int sizes[$];
    int places[$];
    int offset;
    int under;
    int only;
    int k;
    offset = cbfb_tb.dco_period_ns > 12.0 ? 7 : 24;
    start_events(offset);
    judge_windows = 1'b0;
    repeats = 0;
    k = cbfb_tb.case_turn_offset;

    // Pauses from 2 samples to several turns, with the two around the
    // 8-cycle turn-start wait
    under = int'($floor(8.0 * cbfb_tb.core_period_ns / cbfb_tb.u_adca.period_ns));
    sizes = '{2, under == 3 ? 5 : 3, under, under + 1, 20, 100, 200, 256, 300, 768};
    places = '{0, k, k - 1, 200, k + 1, 37, 128, 255, 90, 160};
    for (int i = 0; i < sizes.size(); i++) begin
      events.push_back(make_event(LANE_ADCA, EVENT_PAUSE, sizes[i], places[i], WITH_NONE, 0, 0));
      events.push_back(make_event(LANE_ADCB, EVENT_PAUSE, sizes[i], places[(i + 3) % places.size()], WITH_NONE, 0, 0));
    end

    for (int lane = LANE_ADCA; lane <= LANE_ADCB; lane++) begin
      events.push_back(make_event(lane, EVENT_RESET, 0, k + 2 * lane, WITH_NONE, 0, 0));
      events.push_back(make_event(lane, EVENT_DISABLE, 0, 0, WITH_NONE, 0, 0));
      events.push_back(make_event(lane, EVENT_PAUSE, 300, 60 + 40 * lane, WITH_OTHER_PAUSE, 400, 5));

      // Kick turn N is never published after a disable, so ADC A's pause
      // inside one comes early, while the DAC still plays kick turn N-1
      events.push_back(make_event(lane, EVENT_PAUSE, lane == LANE_ADCA ? 12 : 100, lane == LANE_ADCA ? 3 : 100,
                                  WITH_DISABLE, 0, 0));

      events.push_back(make_event(lane, EVENT_PAUSE, lane == LANE_ADCA ? 40 : 220, k, WITH_RESET, 0, 10));

      // The DAC sends zeros from a core datapath reset on, so with ADC A the
      // reset comes after the edges that show the DAC move and before the
      // relock
      events.push_back(make_event(lane, EVENT_PAUSE, 100, 50, WITH_CORE, 0, lane == LANE_ADCA ? 130 : 30));

      // ADC B's reset comes late enough that kick turn N is always played,
      // so the DAC slots after ADC A's restart hold kicks that show its move
      events.push_back(make_event(lane, EVENT_RESET, 0, lane == LANE_ADCA ? k + 1 : k + 6, WITH_OTHER_PAUSE,
                                  6 + 50 * lane, 20));

      events.push_back(make_event(lane, EVENT_RESET, 0, 180, WITH_DISABLE, 0, 0));
      events.push_back(make_event(lane, EVENT_RESET, 0, k + 2 - lane, WITH_CORE, 0, 15));
      events.push_back(make_event(lane, EVENT_DISABLE, 0, lane == LANE_ADCA ? 40 : 10, WITH_OTHER_PAUSE, 3, 0));
      events.push_back(make_event(lane, EVENT_DISABLE, 0, 0, WITH_CORE, 0, 200));
    end

    if ($value$plusargs("move_event=%d", only)) events.delete();
    if ($value$plusargs("lane_event=%d", only)) begin
      run_event(events[only - 1], only);
    end else begin
      foreach (events[i]) begin
        run_event(events[i], i + 1);
        repeat_unseen(events[i], i + 1, repeats);
      end
    end
    report_events("lane_events", events.size());
    cbfb_tb.expect_error_counters(0, 0, 0);

    // ADC A moves at TURN_OFFSET 0 and at one far into the turn
    if (!$value$plusargs("lane_event=%d", only)) begin
      run_move_events(0);
      run_move_events(cbfb_tb.dco_period_ns > 12.0 ? 200 : 131);
    end
  endtask

  // A forward move of m samples from a pause at sample s shows at the DAC
  // when the moved position still lies in the last kick turn published
  // before the pause. Pauses at the core turn boundary publish that turn
  // late, so they are left out.
  function automatic bit move_visible(int s, int m);
    int k;
    int start;
    int place;
    k = cbfb_tb.case_turn_offset;
    start = cbfb_tb.playing_start();
    place = (s - k) & 255;
    if (place == 0 || place >= 252) return 1'b0;
    return s + 2 * STALE_EDGES + m <= (s >= k ? start + 255 : start - 1);
  endfunction

  function automatic int visible_place(int periods, int first);
    int slip;
    slip = predicted_move(LANE_ADCA, periods);
    for (int i = 0; i < 64; i++) begin
      int place;
      place = (first + 53 * i) & 255;
      if (slip <= 0 || move_visible(place, slip)) return place;
    end
    return first;
  endfunction

  // Where the kicks around ADC A's move were zero, or a late turn hid it,
  // the same pause again alone, where the move shows
  task automatic repeat_unseen(lane_event_t e, int number, inout int repeats);
    lane_event_t again;
    if (!move_unjudged) return;
    again = make_event(LANE_ADCA, EVENT_PAUSE, e.lane == LANE_ADCA ? e.periods : e.other_periods, 0, WITH_NONE, 0, 0);
    again.sample = visible_place(again.periods, cbfb_tb.case_turn_offset + 10);
    $display("lane event %0d: DAC move not seen, repeated alone from sample %0d", number, again.sample);
    run_event(again, number);
    repeats++;
  endtask

  // Pause length that gives ADC A a slip of target samples, plus whole
  // turns, from the offset its distance has now. Where that pause would
  // step the distance inside the band, the plain length is used.
  function automatic int periods_for(int target, int turns);
    int periods;
    periods = ((target - distance_offset(LANE_ADCA)) % 256 + 256) % 256;
    if (cbfb_tb.reload_slip(periods) >= -1 && cbfb_tb.reload_slip(periods) <= 1) periods = (target % 256 + 256) % 256;
    return periods + 256 * turns;
  endfunction

  // ADC A pauses that move its count forward, back, and back across a
  // turn start, at one turn offset, each where the kicks around it are
  // nonzero, so that the DAC shows the move. Each is given as the slip it
  // should make, a number of whole turns more, and a sample to start from,
  // or -1 for one where the move shows.
  task automatic run_move_events(int offset);
    int slips[$];
    int turns[$];
    int places[$];
    int k;
    int only;
    int count;
    string name;
    start_events(offset);
    judge_windows = 1'b1;
    k = cbfb_tb.case_turn_offset;
    name = $sformatf("lane_events, ADC A moves at TURN_OFFSET %0d", k);
    slips = '{2, 5, 37, 100, 127, 60, -127, -56, -2, -128, -56};
    turns = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 2};
    places = '{-1, -1, -1, -1, -1, -1, k + 30, k + 101, k + 172, k + 243, k + 58};

    // Across a turn start: from just before sample 0, and back over it
    slips = {slips, 12, -56, -56, -127, -128};
    turns = {turns, 0, 0, 0, 0, 0};
    places = {places, 252, 250, 5, 30, 75};
    count = slips.size();
    if (!$value$plusargs("move_event=%d", only)) only = 0;
    for (int i = 0; i < count; i++) begin
      int periods;
      int place;
      if (only != 0 && only != i + 1) continue;
      periods = periods_for(slips[i], turns[i]);
      place = places[i] < 0 ? visible_place(periods, k + 10 + 29 * i) : places[i] & 255;
      run_event(make_event(LANE_ADCA, EVENT_PAUSE, periods, place, WITH_NONE, 0, 0), i + 1);
    end
    report_events(name, count);
    cbfb_tb.expect_error_counters(0, 0, 0);
  endtask

  // Seeded random events: one lane or both, pauses, lane resets, disables
  // and core datapath resets. The draw has its own generator, so the run
  // repeats from its seed whatever else draws numbers.
  int unsigned draw_state;

  function automatic int draw(int low, int high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + int'(draw_state % (high - low + 1));
  endfunction

  function automatic int draw_periods();
    int pick;
    pick = draw(0, 99);
    if (pick < 45) return draw(2, 30);
    if (pick < 70) return draw(31, 300);
    if (pick < 85) return 256 * draw(1, 3);
    return draw(301, 1100);
  endfunction

  task automatic run_lane_random();
    lane_event_t e;
    int repeats;
    int count;
    int only;
    int offset;
    int pick;
    if (!$value$plusargs("events=%d", count)) count = 24;
    if (!$value$plusargs("lane_event=%d", only)) only = 0;
    draw_state = 32'h9E37_79B9 ^ 32'(cbfb_tb.seed);
    if (draw_state == 0) draw_state = 1;
    offset = draw(0, 1) == 0 ? 0 : 24;
    $display("lane_random: seed %0d, %0d events, TURN_OFFSET %0d", cbfb_tb.seed, count, offset);
    start_events(offset);
    judge_windows = 1'b0;
    repeats = 0;
    for (int i = 0; i < count; i++) begin
      e.lane = draw(0, 1);
      e.sample = draw(0, 255);
      e.periods = draw_periods();
      e.other_periods = draw_periods();

      // A pause one sample short of whole turns leaves the other lane's
      // distance a sample further ahead, which with the DCO offset can
      // make that lane move by the slow rule some cycles later, at a time
      // the bench does not follow
      if (e.periods % 256 == 255) e.periods--;
      if (e.other_periods % 256 == 255) e.other_periods--;
      e.delay = draw(1, 60);
      pick = draw(0, 99);
      e.kind = pick < 55 ? EVENT_PAUSE : pick < 72 ? EVENT_RESET : pick < 90 ? EVENT_DISABLE : EVENT_CORE;
      pick = draw(0, 99);
      e.overlap = pick < 35 ? WITH_NONE : pick < 65 ? WITH_OTHER_PAUSE : pick < 80 ? WITH_CORE
                  : e.kind == EVENT_PAUSE || e.kind == EVENT_RESET ? (pick < 90 ? WITH_DISABLE : WITH_RESET) : WITH_NONE;
      if (e.kind == EVENT_CORE && e.overlap != WITH_OTHER_PAUSE) e.overlap = WITH_NONE;
      if (e.kind == EVENT_RESET && e.overlap == WITH_RESET) e.overlap = WITH_CORE;
      if (e.overlap == WITH_DISABLE && e.sample < 40) e.sample += 40;
      if (e.kind == EVENT_DISABLE) e.sample = e.overlap == WITH_OTHER_PAUSE ? draw(0, 200) : 0;
      if (e.overlap == WITH_OTHER_PAUSE && e.kind == EVENT_PAUSE && e.delay >= e.periods) e.delay = e.periods - 1;
      if (only == 0 || only == i + 1) begin
        run_event(e, i + 1);

        repeat_unseen(e, i + 1, repeats);
      end
    end
    if (repeats != 0) $display("lane_random: %0d ADC A pauses repeated where the kicks around them are not zero", repeats);
    report_events("lane_random", count);
    cbfb_tb.expect_error_counters(0, 0, 0);
  endtask

endmodule
