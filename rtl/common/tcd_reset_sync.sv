// ============================================================================
// tcd_reset_sync.sv -- asynchronous assert, synchronous release
// ============================================================================

module tcd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The raw reset drives the flops in test mode, so scan controls them. A
  // kit mux keeps synthesis from building the select out of gates, which
  // could glitch the reset when test_mode changes.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
