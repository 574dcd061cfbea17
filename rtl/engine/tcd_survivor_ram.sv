// ============================================================================
// tcd_survivor_ram.sv -- 256x64 survivor macro with BIST collar
// ============================================================================

module tcd_survivor_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        mbist_en,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_write,
  input  logic        mbist_read,
  output logic        mbist_fail
);

  localparam int WIDTH = 64;

  // ==========================================================================
  // BIST strobes
  // ==========================================================================

  logic        bist_clk;
  logic        bist_enable;
  logic        bist_access;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable  <= 1'b0;
      bist_access  <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_address <= '0;
      bist_data    <= 1'b0;
    end else begin
      bist_enable  <= mbist_en;
      bist_access  <= mbist_en & (mbist_write | mbist_read);
      bist_write   <= mbist_en & mbist_write;
      bist_read    <= mbist_en & mbist_read;
      // The BIST port's address and data are taken only in BIST, so that
      // the macro's BIST inputs stand still in function mode
      if (mbist_en) begin
        bist_address <= mbist_addr;
        bist_data    <= mbist_data;
      end
    end
  end

  tcd_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (mbist_en),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [WIDTH-1:0] macro_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic read_done;
  logic bist_read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done      <= 1'b0;
      bist_read_done <= 1'b0;
    end else begin
      read_done      <= read;
      bist_read_done <= bist_read;
    end
  end

  tcd_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_done | bist_read_done),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // Read data arrive late in the cycle, so they go straight into this row.
  // No reset: consumers take it only after a read.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic compare_valid;
  logic expected_read;
  logic expected_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid    <= 1'b0;
      expected_read    <= 1'b0;
      expected_capture <= 1'b0;
      mbist_fail       <= 1'b0;
    end else begin
      compare_valid    <= bist_read_done;
      expected_read    <= bist_data;
      expected_capture <= expected_read;
      if (!mbist_en) begin
        mbist_fail <= 1'b0;
      end else if (compare_valid && read_data != {WIDTH{expected_capture}}) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
