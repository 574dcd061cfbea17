// ============================================================================
// tcd_reorder_ram.sv -- reorder macro with its BIST collar
// ============================================================================

module tcd_reorder_ram (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        test_mode,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,

  input  logic        bist_mode,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_port,
  output logic        bist_fail
);

  localparam int WORD_W = 16;

  logic              bist_clk;
  logic              capture_clk;
  logic              read_taken;
  logic [WORD_W-1:0] a_dout;
  logic [WORD_W-1:0] b_dout;
  logic [WORD_W-1:0] a_capture;
  logic [WORD_W-1:0] b_capture;
  logic              bist_a_access;
  logic              bist_b_access;
  logic [2:0]        strobe_early;
  logic [2:0]        strobe_late;
  logic [WORD_W-1:0] compare_word;
  logic              mismatch;

  // ==========================================================================
  // Macro
  // ==========================================================================

  tcd_clock_gate u_bist_gate (
    .clk         (core_clk),
    .enable      (bist_mode),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  assign bist_a_access = (bist_write | bist_read) & ~bist_port;
  assign bist_b_access = (bist_write | bist_read) & bist_port;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (core_clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({WORD_W{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_a_access),
    .A_BIST_WEN  (bist_write & ~bist_port),
    .A_BIST_REN  (bist_read & ~bist_port),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({WORD_W{bist_data}}),
    .A_BIST_BM   ({WORD_W{1'b1}}),
    .B_CLK       (rx_clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_address),
    .B_DIN       ({WORD_W{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({WORD_W{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_b_access),
    .B_BIST_WEN  (bist_write & bist_port),
    .B_BIST_REN  (bist_read & bist_port),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({WORD_W{bist_data}}),
    .B_BIST_BM   ({WORD_W{1'b1}})
  );

  // ==========================================================================
  // Read capture at the macro edge
  // ==========================================================================

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      read_taken <= 1'b0;
    else
      read_taken <= read;
  end

  tcd_clock_gate u_capture_gate (
    .clk         (rx_clk),
    .enable      (read_taken),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // No reset: the read side uses a word only after its own read
  always_ff @(posedge capture_clk)
    read_data <= b_dout;

  // BIST row, loaded only while port B itself runs on the BIST clock. No
  // reset: compared only after a BIST read.
  always_ff @(posedge bist_clk) begin
    a_capture <= a_dout;
    b_capture <= b_dout;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  // Strobe at edge e, macro at e + 1, capture at e + 2, compare at e + 3,
  // flag by e + 4
  assign compare_word = strobe_late[1] ? b_capture : a_capture;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_early <= '0;
      strobe_late  <= '0;
      mismatch     <= 1'b0;
      bist_fail    <= 1'b0;
    end else if (!bist_mode) begin
      strobe_early <= '0;
      strobe_late  <= '0;
      mismatch     <= 1'b0;
      bist_fail    <= 1'b0;
    end else begin
      strobe_early <= {bist_read, bist_port, bist_data};
      strobe_late  <= strobe_early;
      mismatch     <= strobe_late[2] & (compare_word != {WORD_W{strobe_late[0]}});
      bist_fail    <= bist_fail | mismatch;
    end
  end

endmodule
