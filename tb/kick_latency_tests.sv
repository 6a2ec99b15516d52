`timescale 1ns/1ps

// Kick latency of every kick turn at steady rates and at the start of falling slopes
module kick_latency_tests (
  input logic adca_dco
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
        "latency_rates": run_latency_rates();
        "latency_slopes": run_latency_slopes();
        default: cbfb_tb.fail($sformatf("unknown latency test %s", requested));
      endcase
      running = 1'b0;
    end
  end

  // Periods at which a turn is a fraction of a core cycle over a whole
  // number (364.45 and 546.89 cycles), so that the measured length is
  // often a cycle short. At the slower one that happens once in about 15
  // turns, so 16 are measured.
  localparam real FAST_NS = 10.3533;
  localparam real SLOW_NS = 15.5364;
  localparam int FAST_TURNS = 4;
  localparam int SLOW_TURNS = 16;

  // Falling slopes from 10 to 15.625 ns. Only the first turns of a slope
  // can be late, so each slope runs for four turns and the DCOs then step
  // back to 10 ns, which only makes kicks early, for two turns.
  localparam real SLOPE_LOW_NS = 10.0;
  localparam real SLOPE_HIGH_NS = 15.625;
  localparam int SLOPE_RUN_TURNS = 4;
  localparam int SLOPE_REST_TURNS = 2;

  // Period of both DCOs by ADC A count: the base period, or one of the
  // slopes, each cut after its run
  localparam int MOST_SLOPES = 8;

  real base_ns = 10.0;
  int slopes = 0;
  longint slope_first[MOST_SLOPES];
  longint slope_stop[MOST_SLOPES];
  real slope_samples[MOST_SLOPES];

  function automatic real period_at(longint count);
    real fraction;
    for (int i = 0; i < slopes; i++) begin
      if (count >= slope_first[i] && count < slope_stop[i]) begin
        fraction = real'(count - slope_first[i]) / slope_samples[i];
        if (fraction > 1.0) fraction = 1.0;
        return SLOPE_LOW_NS + (SLOPE_HIGH_NS - SLOPE_LOW_NS) * fraction;
      end
    end
    return base_ns;
  endfunction

  bit steering = 1'b0;

  task automatic steer_periods();
    if (steering) return;
    steering = 1'b1;
    fork
      forever begin
        @(posedge adca_dco);
        cbfb_tb.u_adca.period_ns = period_at(cbfb_tb.count_now());
        cbfb_tb.u_adcb.period_ns = cbfb_tb.u_adca.period_ns;
      end
    join_none
  endtask

  // The workload case from rst_n at an exact DCO period
  task automatic start_at(real period_ns);
    cbfb_tb.load_case("workload");
    cbfb_tb.dco_skew = 1.0;
    cbfb_tb.dco_period_ns = period_ns;
    base_ns = period_ns;
    slopes = 0;
    cbfb_tb.start_clocks();
    cbfb_tb.u_adca.period_ns = period_ns;
    cbfb_tb.u_adcb.period_ns = period_ns;
    steer_periods();
    cbfb_tb.start_case(200.0);
  endtask

  // Latency of each kick turn in a range, every one measured and none over
  // 64 core cycles
  task automatic check_latency(int first, int last, string what, output real most);
    string line;
    int late;
    cbfb_tb.wait_count(256 * longint'(last + 1) + 128);
    cbfb_tb.wait_checked(last);
    most = 0.0;
    late = 0;
    line = "";
    for (int t = first; t <= last; t++) begin
      real latency;
      latency = cbfb_tb.u_dac.turn_latency[t];
      if (latency < 0.0) begin
        if (cbfb_tb.u_dac.plan_latency[t]) cbfb_tb.fail($sformatf("%s: kick turn %0d was not measured", what, t));
        continue;
      end
      line = {line, $sformatf(" %0.2f", latency)};
      if (latency > most) most = latency;
      if (latency > 64.0) begin
        late++;
        cbfb_tb.fail($sformatf("%s: kick turn %0d launched %0.2f core cycles after the capture of bunch 15's last sample",
                               what, t, latency));
      end
    end
    $display("%s: kick turns %0d to %0d at%s core cycles, %0d over 64", what, first, last, line, late);
  endtask

  // Each steady rate from rst_n, since a step between them would move the
  // start positions by more than a slope does
  task automatic run_latency_rates();
    int first;
    real slow_most;
    real fast_most;
    start_at(SLOW_NS);
    first = cbfb_tb.first_active_turn + 1;
    check_latency(first, first + SLOW_TURNS - 1, $sformatf("DCOs at %0.4f ns", SLOW_NS), slow_most);
    start_at(FAST_NS);
    check_latency(first, first + FAST_TURNS - 1, $sformatf("DCOs at %0.4f ns", FAST_NS), fast_most);
    $display("latency_rates: at most %0.2f core cycles at %0.4f ns and %0.2f at %0.4f ns", slow_most, SLOW_NS,
             fast_most, FAST_NS);
    cbfb_tb.expect_error_counters(0, 0, 0);
  endtask

  // Falling slopes of 20 and 21 turns, each starting at one of four
  // samples of an ADC A turn. The schedule is set before the first slope,
  // since the checker trails the DAC by about a turn.
  task automatic run_latency_slopes();
    int turn;
    int lengths[2];
    int phases[4];
    int starts[MOST_SLOPES];
    real most;
    real worst;
    start_at(SLOPE_LOW_NS);
    lengths[0] = 20;
    lengths[1] = 21;
    phases[0] = 0;
    phases[1] = 96;
    phases[2] = 152;
    phases[3] = 200;
    turn = cbfb_tb.first_active_turn + 1;
    foreach (lengths[l]) begin
      foreach (phases[p]) begin
        starts[slopes] = turn;
        slope_first[slopes] = 256 * longint'(turn) + phases[p];
        slope_samples[slopes] = 256.0 * real'(lengths[l]);
        slope_stop[slopes] = 256 * longint'(turn + SLOPE_RUN_TURNS);
        slopes++;
        turn += SLOPE_RUN_TURNS + SLOPE_REST_TURNS;
      end
    end

    worst = 0.0;
    for (int i = 0; i < slopes; i++) begin
      check_latency(starts[i] - 1, starts[i] + SLOPE_RUN_TURNS + SLOPE_REST_TURNS - 2,
                    $sformatf("slope over %0d turns from sample %0d of turn %0d", int'(slope_samples[i] / 256.0),
                              int'(slope_first[i] & 255), starts[i]), most);
      if (most > worst) worst = most;
    end
    $display("latency_slopes: at most %0.2f core cycles", worst);
    cbfb_tb.expect_error_counters(0, 0, 0);
  endtask

endmodule
