// ============================================================================
// tcd_sample_ram.sv -- 256x32 sample buffer macro with BIST collar
// ============================================================================

module tcd_sample_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        mbist_en,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic        mbist_port,
  output logic        mbist_fail
);

  localparam int WIDTH = 32;

  // ==========================================================================
  // BIST strobes
  // ==========================================================================

  logic        bist_clk;
  logic        bist_enable;
  logic        bist_access_a;
  logic        bist_write_a;
  logic        bist_read_a;
  logic        bist_access_b;
  logic        bist_write_b;
  logic        bist_read_b;
  logic [7:0]  bist_address;
  logic        bist_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable   <= 1'b0;
      bist_access_a <= 1'b0;
      bist_write_a  <= 1'b0;
      bist_read_a   <= 1'b0;
      bist_access_b <= 1'b0;
      bist_write_b  <= 1'b0;
      bist_read_b   <= 1'b0;
      bist_address  <= '0;
      bist_data     <= 1'b0;
    end else begin
      bist_enable   <= mbist_en;
      bist_access_a <= mbist_en & ~mbist_port & (mbist_write | mbist_read);
      bist_write_a  <= mbist_en & ~mbist_port & mbist_write;
      bist_read_a   <= mbist_en & ~mbist_port & mbist_read;
      bist_access_b <= mbist_en & mbist_port & (mbist_write | mbist_read);
      bist_write_b  <= mbist_en & mbist_port & mbist_write;
      bist_read_b   <= mbist_en & mbist_port & mbist_read;
      // The BIST ports' address and data are taken only in BIST, so that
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

  // Port A writes and port B reads, and both serve BIST
  logic [WIDTH-1:0] macro_data_a;
  logic [WIDTH-1:0] macro_data_b;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data_a),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access_a),
    .A_BIST_WEN  (bist_write_a),
    .A_BIST_REN  (bist_read_a),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_address),
    .B_DIN       ({WIDTH{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data_b),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_access_b),
    .B_BIST_WEN  (bist_write_b),
    .B_BIST_REN  (bist_read_b),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({WIDTH{bist_data}}),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic             read_done;
  logic             bist_read_done_a;
  logic             bist_read_done_b;
  logic             capture_clk_a;
  logic             capture_clk_b;
  logic [WIDTH-1:0] bist_data_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done        <= 1'b0;
      bist_read_done_a <= 1'b0;
      bist_read_done_b <= 1'b0;
    end else begin
      read_done        <= read;
      bist_read_done_a <= bist_read_a;
      bist_read_done_b <= bist_read_b;
    end
  end

  tcd_clock_gate u_gate_capture_a (
    .clk         (clk),
    .enable      (bist_read_done_a),
    .test_enable (test_mode),
    .gated_clk   (capture_clk_a)
  );

  tcd_clock_gate u_gate_capture_b (
    .clk         (clk),
    .enable      (read_done | bist_read_done_b),
    .test_enable (test_mode),
    .gated_clk   (capture_clk_b)
  );

  // Read data arrive late in the cycle, so they go straight into these rows.
  // No reset: consumers take them only after a read.
  always_ff @(posedge capture_clk_a) begin
    bist_data_a <= macro_data_a;
  end

  always_ff @(posedge capture_clk_b) begin
    read_data <= macro_data_b;
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic compare_a;
  logic compare_b;
  logic expected_read;
  logic expected_capture;
  logic mismatch_a;
  logic mismatch_b;

  assign mismatch_a = compare_a && bist_data_a != {WIDTH{expected_capture}};
  assign mismatch_b = compare_b && read_data != {WIDTH{expected_capture}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_a        <= 1'b0;
      compare_b        <= 1'b0;
      expected_read    <= 1'b0;
      expected_capture <= 1'b0;
      mbist_fail       <= 1'b0;
    end else begin
      compare_a        <= bist_read_done_a;
      compare_b        <= bist_read_done_b;
      expected_read    <= bist_data;
      expected_capture <= expected_read;
      if (!mbist_en) begin
        mbist_fail <= 1'b0;
      end else if (mismatch_a | mismatch_b) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
