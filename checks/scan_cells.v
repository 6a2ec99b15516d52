// Clock gate model for the scan flush, which the kit's Liberty view leaves out
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
