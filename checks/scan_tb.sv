`timescale 1ns / 1ps

// Scan flush of the stitched cbfb_chip: a pattern through both chains at 40 ns
module scan_tb;

  localparam int EXTRA_BITS = 64;

  logic        core_clk = 1'b1;
  logic [1:0]  scan_in = '0;
  wire         dac_clk;
  wire  [13:0] dac_data;
  wire         sts_clk;
  wire  [3:0]  sts_data;
  wire  [1:0]  scan_out;

  // Test mode and shift, with every functional clock stopped and rst_n high
  cbfb_chip dut (
    .adca_dco  (1'b0),
    .adca_data (14'd0),
    .adca_or   (1'b0),
    .adcb_dco  (1'b0),
    .adcb_data (14'd0),
    .adcb_or   (1'b0),
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .dac_clk   (dac_clk),
    .dac_data  (dac_data),
    .ctl_clk   (1'b0),
    .ctl_data  (4'd0),
    .sts_clk   (sts_clk),
    .sts_data  (sts_data),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int flops[2];
  int latency[2];
  int cycles;
  bit sent[2][];
  bit seen[2][];
  bit [31:0] lfsr[2] = '{32'h1234_5678, 32'h8765_4321};
  int failures = 0;

  // Pattern bits from a 32-bit LFSR per chain
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Cycles by which the output follows the input everywhere, or -1
  function automatic int delay_of(int chain);
    for (int delay = 0; delay < cycles - EXTRA_BITS; delay++) begin
      bit follows = 1'b1;
      for (int t = delay; t < cycles && follows; t++) begin
        follows = seen[chain][t] == sent[chain][t - delay];
      end
      if (follows) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("chain0_flops=%d", flops[0]) || !$value$plusargs("chain0_latency=%d", latency[0]) ||
        !$value$plusargs("chain1_flops=%d", flops[1]) || !$value$plusargs("chain1_latency=%d", latency[1])) begin
      $error("scan flush: chain lengths missing from the plusargs");
      $finish;
    end

    // Each bit goes in 10 ns after a core_clk rise, and scan_out is read 10 ns
    // before the next rise, as the tester does. Every chain is first filled
    // and then read for its own length and 64 bits more.
    cycles = (latency[0] > latency[1] ? latency[0] : latency[1]) * 2 + EXTRA_BITS;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    for (int t = 0; t < cycles; t++) begin
      #10;
      for (int chain = 0; chain < 2; chain++) begin
        sent[chain][t] = next_bit(chain);
        scan_in[chain] = sent[chain][t];
      end
      #10;
      core_clk = 1'b0;
      #10;
      for (int chain = 0; chain < 2; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      #10;
      core_clk = 1'b1;
    end

    for (int chain = 0; chain < 2; chain++) begin
      int errors;
      errors = 0;
      for (int t = latency[chain]; t < cycles; t++) begin
        if (seen[chain][t] != sent[chain][t - latency[chain]]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan flush: chain %0d passed, %0d flops, %0d bits through after %0d cycles",
                 chain, flops[chain], cycles - latency[chain], latency[chain]);
      end else begin
        $error("scan flush: chain %0d failed, %0d of %0d bits wrong after %0d cycles, the output follows the input after %0d",
               chain, errors, cycles - latency[chain], latency[chain], delay_of(chain));
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan flush: passed");
    end
    $finish;
  end

endmodule
