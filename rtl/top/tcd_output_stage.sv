// ============================================================================
// tcd_output_stage.sv -- decision registers toward the PCS
// ============================================================================

module tcd_output_stage
  import tcd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  decision_valid,
  input  logic [DECISION_W-1:0] decision_data,

  output logic                  pcs_valid,
  output logic [DECISION_W-1:0] pcs_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcs_valid <= 1'b0;
      pcs_data  <= '0;
    end else begin
      pcs_valid <= decision_valid;
      pcs_data  <= decision_valid ? decision_data : '0;
    end
  end

endmodule
