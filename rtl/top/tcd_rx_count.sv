// ============================================================================
// tcd_rx_count.sv -- receive-cycle count and its core-clock copy
// ============================================================================

module tcd_rx_count
  import tcd_pkg::*;
(
  input  logic               rx_clk,
  input  logic               count_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,

  output logic [COUNT_W-1:0] rx_count,
  output logic [COUNT_W-1:0] core_count
);

  localparam logic [COUNT_W-1:0] FIRST      = COUNT_W'(COUNT_FIRST);
  localparam logic [COUNT_W-1:0] LAST       = COUNT_W'(COUNT_LAST);
  localparam logic [COUNT_W-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);

  logic [COUNT_W-1:0] next_count;
  logic [COUNT_W-1:0] rx_gray;
  logic [COUNT_W-1:0] core_gray;
  logic [COUNT_W-1:0] core_gray_held;
  logic [COUNT_W-1:0] core_binary;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  assign next_count = (rx_count == LAST) ? FIRST : rx_count + 1'b1;

  always_ff @(posedge rx_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      rx_count <= FIRST;
      rx_gray  <= FIRST_GRAY;
    end else begin
      rx_count <= next_count;
      rx_gray  <= next_count ^ (next_count >> 1);
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Synchronizers start from the count's own reset value, so a count held
  // in reset never looks like it advanced
  for (genvar i = 0; i < COUNT_W; i++) begin : gen_sync
    tcd_sync #(
      .RESET_VALUE (FIRST_GRAY[i])
    ) u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (rx_gray[i]),
      .sync_out (core_gray[i])
    );
  end

  // The synchronized value is registered once more and decoded in the
  // next cycle, so core_count trails the synchronizer by two edges. The
  // input stage takes its stamp one edge later to match.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_gray_held <= FIRST_GRAY;
    else
      core_gray_held <= core_gray;
  end

  // Gray decode
  for (genvar i = 0; i < COUNT_W; i++) begin : gen_decode
    assign core_binary[i] = ^core_gray_held[COUNT_W-1:i];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_count <= FIRST;
    else
      core_count <= core_binary;
  end

endmodule
