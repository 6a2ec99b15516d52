// Reset synchronizer for a reset requested by another domain. rst_n asserts
// the output at once, as in reset_sync. A request is caught at once but
// asserted only at the second or third clock edge, because registers that
// rst_n alone clears read the logic this reset clears, and an edge that saw
// that logic change between two edges could split their bits.
module reset_request_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic caught;
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= caught;
      stage2 <= stage1;
    end
  end

  // Test-mode bypass from the pin through a kit mux, as in reset_sync
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
