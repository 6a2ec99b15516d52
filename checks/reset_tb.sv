`timescale 1ns / 1ps

// Four-state reset testbench: the outputs of cbfb_chip must be known once rst_n has acted
module reset_tb;

  localparam real CORE_HALF_NS = 3.63635;
  localparam real DCO_HALF_NS = 5.0;
  localparam real CTL_HALF_NS = 10.0;
  localparam real ADCB_PHASE_NS = 3.1;

  logic        core_clk = 1'b0;
  logic        adca_dco = 1'b0;
  logic        adcb_dco = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        clocks_on = 1'b0;
  logic        rst_n;
  logic [13:0] adca_data = '0;
  logic        adca_or = 1'b0;
  logic [13:0] adcb_data = '0;
  logic        adcb_or = 1'b0;
  logic [3:0]  ctl_data = '0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;

  wire         dac_clk;
  wire  [13:0] dac_data;
  wire         sts_clk;
  wire  [3:0]  sts_data;
  wire  [1:0]  scan_out;

  cbfb_chip dut (
    .adca_dco  (adca_dco),
    .adca_data (adca_data),
    .adca_or   (adca_or),
    .adcb_dco  (adcb_dco),
    .adcb_data (adcb_data),
    .adcb_or   (adcb_or),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .dac_clk   (dac_clk),
    .dac_data  (dac_data),
    .ctl_clk   (ctl_clk),
    .ctl_data  (ctl_data),
    .sts_clk   (sts_clk),
    .sts_data  (sts_data),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks, held low until the reset is asserted
  initial begin
    wait (clocks_on);
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  initial begin
    wait (clocks_on);
    forever #(DCO_HALF_NS) adca_dco = !adca_dco;
  end

  initial begin
    wait (clocks_on);
    #(ADCB_PHASE_NS);
    forever #(DCO_HALF_NS) adcb_dco = !adcb_dco;
  end

  initial begin
    wait (clocks_on);
    forever #(CTL_HALF_NS) ctl_clk = !ctl_clk;
  end

  // ADC samples
  // Both ADCs see a tone at a sixteenth of the sample rate, the reference
  // four samples behind the beam. Samples change 2.5 ns after each DCO
  // rising edge.
  function automatic logic [13:0] tone(int index, int amplitude);
    return 14'($rtoi($floor(amplitude * $cos(6.283185307 * index / 16.0) + 0.5)));
  endfunction

  int adca_index = 0;
  int adcb_index = 0;

  always @(posedge adca_dco) begin
    #2.5;
    adca_data <= tone(adca_index, 6000);
    adca_index <= adca_index + 1;
  end

  always @(posedge adcb_dco) begin
    #2.5;
    adcb_data <= tone(adcb_index + 4, 4000);
    adcb_index <= adcb_index + 1;
  end

  // Control packets
  function automatic logic [7:0] crc8(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // One byte per ctl_clk cycle: the high nibble is taken on the falling edge
  // and the low nibble on the rising edge after it.
  task automatic send_byte(logic [7:0] value);
    @(posedge ctl_clk);
    #3.0;
    ctl_data = value[7:4];
    @(negedge ctl_clk);
    #3.0;
    ctl_data = value[3:0];
  endtask

  task automatic send_packet(logic [7:0] command, logic [15:0] address, logic [31:0] data);
    logic [7:0] fields[7];
    logic [7:0] crc;
    fields = '{command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    crc = '0;
    send_byte(8'hA5);
    foreach (fields[index]) begin
      send_byte(fields[index]);
      crc = crc8(crc, fields[index]);
    end
    send_byte(crc);
    repeat (4) send_byte(8'h00);
  endtask

  // Status responses, counted by their start nibbles
  int responses = 0;
  logic [3:0] previous_nibble = '0;

  always @(posedge sts_clk) begin
    if (previous_nibble == 4'hA && sts_data == 4'h5) begin
      responses++;
    end
    previous_nibble <= sts_data;
  end

  // Output watch
  // From 20 ns after rst_n falls, every output is sampled each quarter
  // nanosecond, off the clock edges.
  logic watching = 1'b0;
  int samples = 0;
  int unknown = 0;

  initial begin
    wait (watching);
    #0.13;
    forever begin
      samples++;
      if ($isunknown({dac_data, dac_clk, sts_data, sts_clk, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("reset check: unknown output at %0.2f ns: dac_clk %b dac_data %b sts_clk %b sts_data %b scan_out %b",
                 $realtime, dac_clk, dac_data, sts_clk, sts_data, scan_out);
        end
      end
      #0.25;
    end
  end

  // Sequence
  // The design powers up unknown and rst_n falls with the clocks stopped, so
  // that every output register must be cleared by its asynchronous reset
  // alone. The clocks then run for 260 ns of reset, above the 200 ns minimum.
  initial begin
    #5;
    rst_n = 1'b0;
    #15;
    watching = 1'b1;
    #30;
    clocks_on = 1'b1;
    #260;
    rst_n = 1'b1;

    // Idle, then a setting, two reads and a soft reset of every part
    repeat (40) send_byte(8'h00);
    send_packet(8'h01, 16'h0000, 32'h0000_0001);
    send_packet(8'h02, 16'h0100, 32'h0);
    repeat (120) send_byte(8'h00);
    send_packet(8'h02, 16'h0144, 32'h0);
    repeat (120) send_byte(8'h00);
    send_packet(8'h03, 16'h0000, 32'h0000_000F);
    repeat (200) send_byte(8'h00);
    send_packet(8'h02, 16'h0100, 32'h0);
    repeat (60) send_byte(8'h00);

    if (responses < 3) begin
      $error("reset check: failed, %0d status responses, 3 expected", responses);
    end else if (unknown > 0) begin
      $error("reset check: failed, %0d of %0d samples had an unknown output", unknown, samples);
    end else begin
      $display("reset check: passed, %0d samples up to %0.0f ns, %0d status responses", samples, $realtime, responses);
    end
    $finish;
  end

endmodule
