`timescale 1ns/1ps

// Soft resets asserted on their own clock, bound into the top-level
// testbench. It reads nets inside the design, which the bench itself must
// not, so it runs only in the reset crossing check.
module reset_crossing_check;

  // Reset nets and the clocks of their domains
  wire rst_n = cbfb_tb.dut.u_core.rst_n;
  wire scan_mode = cbfb_tb.dut.u_core.scan_mode;
  wire clk_core = cbfb_tb.dut.u_core.clk_core;
  wire clk_adca = cbfb_tb.dut.u_core.clk_adca;
  wire clk_adcb = cbfb_tb.dut.u_core.clk_adcb;

  wire core_rst_n = cbfb_tb.dut.u_core.core_rst_n;
  wire adca_lane_rst_n = cbfb_tb.dut.u_core.adca_lane_rst_n;
  wire adcb_lane_rst_n = cbfb_tb.dut.u_core.adcb_lane_rst_n;
  wire dac_lane_rst_n = cbfb_tb.dut.u_core.dac_lane_rst_n;

  realtime core_rise = -1.0;
  realtime adca_rise = -1.0;
  realtime adcb_rise = -1.0;

  always @(posedge clk_core) core_rise = $realtime;
  always @(posedge clk_adca) adca_rise = $realtime;
  always @(posedge clk_adcb) adcb_rise = $realtime;

  // A fall is checked once its own time step has settled, so that a clock
  // edge or an rst_n fall in the same step counts whichever event came
  // first. Falls before the first rst_n come from a random start state.
  int checked = 0;
  int off_edge = 0;
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) rst_n_seen = 1'b1;

  task automatic check_fall(string name, string clock, ref realtime rise);
    realtime fell;
    fell = $realtime;
    #0;
    if (!rst_n_seen || rst_n !== 1'b1 || scan_mode !== 1'b0) return;
    checked++;
    if (rise != fell) begin
      off_edge++;
      cbfb_tb.fail($sformatf("reset crossing: %s fell %0.3f ns after a rising edge of %s", name, fell - rise, clock));
    end
  endtask

  always @(negedge core_rst_n) check_fall("core datapath reset", "core_clk", core_rise);
  always @(negedge adca_lane_rst_n) check_fall("ADC A lane reset", "adca_dco", adca_rise);
  always @(negedge adcb_lane_rst_n) check_fall("ADC B lane reset", "adcb_dco", adcb_rise);
  always @(negedge dac_lane_rst_n) check_fall("DAC lane reset", "adca_dco", adca_rise);

  // The read engine's crossing. While it waits for the model RAM, its next
  // state depends on the core datapath, which the reset clears. Where that
  // reset falls between two core edges, the next edge can take the state's
  // bits from before and after the change, and we model the outcome that
  // returns the engine to idle without a response. READ_IDLE is the first
  // state of the engine's type, and READ_WAIT_RAM the third.
  localparam logic [2:0] READ_WAIT_RAM = 3'd2;

  wire [2:0] read_state = cbfb_tb.dut.u_core.u_reg_file.read_state;

  bit split_due = 1'b0;
  int splits = 0;
  int waiting_falls = 0;

  always @(negedge core_rst_n) begin
    realtime fell;
    fell = $realtime;
    #0;
    if (rst_n_seen && rst_n === 1'b1 && scan_mode === 1'b0 && core_rise != fell && read_state == READ_WAIT_RAM) begin
      split_due = 1'b1;
    end
    if (rst_n_seen && rst_n === 1'b1 && read_state == READ_WAIT_RAM) waiting_falls++;
  end

  always @(posedge clk_core) begin
    if (split_due) begin
      split_due = 1'b0;
      splits++;
      #0.001;
      force cbfb_tb.dut.u_core.u_reg_file.read_state = cbfb_tb.dut.u_core.u_reg_file.read_state.first();
      #0.001;
      release cbfb_tb.dut.u_core.u_reg_file.read_state;
      $display("%t reset crossing: the core datapath reset fell off the core clock while a read waited for the model RAM; read engine state taken as READ_IDLE",
               $realtime);
    end
  end

  final begin
    $display("reset crossing: %0d reset falls checked, %0d off their clock edge; %0d core datapath reset falls while a read waited for the model RAM, %0d split",
             checked, off_edge, waiting_falls, splits);
  end

endmodule

bind cbfb_tb reset_crossing_check u_reset_crossing ();
