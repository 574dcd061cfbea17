// ============================================================================
// tcd_reorder_write.sv -- engine decisions into the reorder macros
// ============================================================================

module tcd_reorder_write
  import tcd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write_enable,
  input  logic                       run_parity,
  input  logic [3:0]                 dec_valid,
  input  logic [3:0]                 dec_last,
  input  logic [3:0][DECISION_W-1:0] dec_data,

  output logic [1:0]                 write,
  output logic [1:0][7:0]            write_address,
  output logic [1:0][15:0]           write_data,
  output logic                       collision
);

  localparam int ENGINES = 4;
  localparam int INDEX_W = 7;

  logic [3:0]                 valid_q;
  logic [3:0]                 last_q;
  logic [3:0][DECISION_W-1:0] data_q;
  logic [3:0][INDEX_W-1:0]    index;
  logic [3:0]                 odd_block;
  logic [3:0][7:0]            engine_address;
  logic [3:0][15:0]           engine_word;
  logic [1:0]                 macro_collision;

  // ==========================================================================
  // Engine side
  // ==========================================================================

  // Decisions outside a run are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q  <= '0;
      data_q  <= '0;
    end else begin
      valid_q <= dec_valid & {ENGINES{write_enable}};
      last_q  <= dec_last;
      data_q  <= dec_data;
    end
  end

  // Engine e holds blocks 4n + e, so its block's tag is {parity, n mod 2, e},
  // its macro e mod 2 and its slot bit 1 of e. Decisions leave in reverse
  // order, index 95 first and 0 with dec_last.
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index[e]     <= INDEX_W'(DECIDED - 1);
        odd_block[e] <= 1'b0;
      end else if (!write_enable) begin
        index[e]     <= INDEX_W'(DECIDED - 1);
        odd_block[e] <= 1'b0;
      end else if (valid_q[e]) begin
        index[e]     <= last_q[e] ? INDEX_W'(DECIDED - 1) : index[e] - 1'b1;
        odd_block[e] <= odd_block[e] ^ last_q[e];
      end
    end

    assign engine_address[e] = {1'(e >> 1), index[e]};
    assign engine_word[e]    = {run_parity, odd_block[e], 2'(e), data_q[e]};
  end

  // ==========================================================================
  // Macro side
  // ==========================================================================

  // Engines m and m + 2 share macro m; both at once is an overrun, and the
  // lower engine is written
  for (genvar m = 0; m < 2; m++) begin : gen_macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write[m]         <= 1'b0;
        write_address[m] <= '0;
        write_data[m]    <= '0;
      end else begin
        write[m] <= valid_q[m] | valid_q[m+2];
        if (valid_q[m]) begin
          write_address[m] <= engine_address[m];
          write_data[m]    <= engine_word[m];
        end else if (valid_q[m+2]) begin
          write_address[m] <= engine_address[m+2];
          write_data[m]    <= engine_word[m+2];
        end
      end
    end

    assign macro_collision[m] = valid_q[m] & valid_q[m+2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      collision <= 1'b0;
    else
      collision <= |macro_collision;
  end

endmodule
