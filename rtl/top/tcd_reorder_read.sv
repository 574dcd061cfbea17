// ============================================================================
// tcd_reorder_read.sv -- receive-side reads, tag check and rejoin
// ============================================================================

module tcd_reorder_read
  import tcd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  run_flag,
  input  logic                  run_mature,
  input  logic [COUNT_W-1:0]    output_start,
  input  logic                  run_parity,
  input  logic [COUNT_W-1:0]    count,

  output logic [1:0]            read,
  output logic [7:0]            read_address,
  input  logic [1:0][15:0]      read_data,

  output logic                  decision_valid,
  output logic [DECISION_W-1:0] decision_data,
  output logic                  tag_fault
);

  // A block start found in cycle j is addressed at edge j + 1, read at
  // j + 2, captured at j + 3, put on pcs_data at j + 4 and taken by the PCS
  // at j + 5, so the seek looks five counts ahead. The hit is not
  // registered: after an rx_rst_n the run flag is first seen in cycle r + 3,
  // r being the first edge with rx_rst_n high, and a block that the PCS
  // takes at r + 8 must still be found.
  localparam int LEAD       = 5;
  localparam int DISTANCE_W = COUNT_W + 2;
  localparam int HALF_SPAN  = COUNT_SPAN / 2;
  localparam int INDEX_W    = 7;

  logic                         run_sync;
  logic                         mature_sync;
  logic [COUNT_W-1:0]           held_start;
  logic signed [DISTANCE_W-1:0] raw_distance;
  logic [COUNT_W-1:0]           distance;
  logic                         parity;
  logic [1:0]                   residue;
  logic [4:0]                   coarse_phase;
  logic                         boundary_phase;
  logic                         boundary;
  logic [2:0]                   boundary_block;
  logic                         in_run;
  logic                         hit;

  logic                         running;
  logic [2:0]                   block;
  logic [INDEX_W-1:0]           index;
  logic                         block_end;
  logic                         read_valid;
  logic [2:0]                   read_block;
  logic                         data_valid;
  logic [2:0]                   data_block;
  logic [15:0]                  word;
  logic                         tag_ok;
  logic                         mismatch;

  // Residue of an 8-bit number modulo 3, two bits at a time (4 = 1 mod 3).
  // The digit sum is at most 12 and its folded sum at most 5 (from 11).
  function automatic logic [1:0] residue3(input logic [7:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]);
    if (folded >= 3'd3)
      residue3 = 2'(folded - 3'd3);
    else
      residue3 = 2'(folded);
  endfunction

  // ==========================================================================
  // Run flags
  // ==========================================================================

  tcd_sync u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (run_flag),
    .sync_out (run_sync)
  );

  tcd_sync u_mature_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (run_mature),
    .sync_out (mature_sync)
  );

  // ==========================================================================
  // Seek
  // ==========================================================================

  // R0 is taken on this clock while the run flag is not yet seen and held
  // while it is. The core side writes R0 a core period before it raises the
  // flag and holds it while the flag is high, so the edge at which run_sync
  // rises has loaded the settled value, and the seek below is timed on
  // rx_clk alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_start <= COUNT_W'(COUNT_FIRST);
    else if (!run_sync)
      held_start <= output_start;
  end

  // Distance from R0 to the output edge of a read addressed now, modulo the
  // count span
  assign raw_distance = DISTANCE_W'(count) + DISTANCE_W'(LEAD) - DISTANCE_W'(held_start);

  always_comb begin
    if (raw_distance < 0)
      distance = COUNT_W'(raw_distance + DISTANCE_W'(COUNT_SPAN));
    else if (raw_distance >= DISTANCE_W'(COUNT_SPAN))
      distance = COUNT_W'(raw_distance - DISTANCE_W'(COUNT_SPAN));
    else
      distance = COUNT_W'(raw_distance);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      parity <= 1'b0;
    else if (run_sync)
      parity <= run_parity;
  end

  // The span is a multiple of 768, so the distance modulo 768 is
  // 256 * (bits 15:8 mod 3) + bits 7:0. Counted in units of 32 (coarse
  // phase, 0 to 23), block k mod 8 starts at 3k with bits 4:0 zero.
  assign residue      = residue3(distance[15:8]);
  assign coarse_phase = {residue, distance[7:5]};

  always_comb begin
    boundary_phase = 1'b1;
    case (coarse_phase)
      5'd0:    boundary_block = 3'd0;
      5'd3:    boundary_block = 3'd1;
      5'd6:    boundary_block = 3'd2;
      5'd9:    boundary_block = 3'd3;
      5'd12:   boundary_block = 3'd4;
      5'd15:   boundary_block = 3'd5;
      5'd18:   boundary_block = 3'd6;
      5'd21:   boundary_block = 3'd7;
      default: begin
        boundary_block = 3'd0;
        boundary_phase = 1'b0;
      end
    endcase
  end

  assign boundary = boundary_phase & (distance[4:0] == '0);

  // Before maturity the distance is short and its sign tells whether the
  // block lies in the run; a mature run takes any block start
  assign in_run = mature_sync | (distance < COUNT_W'(HALF_SPAN));
  assign hit    = run_sync & ~running & ~tag_fault & boundary & in_run;

  // ==========================================================================
  // Reads
  // ==========================================================================

  assign block_end    = index == INDEX_W'(DECIDED - 1);
  assign read[0]      = running & ~block[0];
  assign read[1]      = running & block[0];
  assign read_address = {block[1], index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      block   <= '0;
      index   <= '0;
    end else if (!run_sync | mismatch) begin
      running <= 1'b0;
    end else if (hit) begin
      running <= 1'b1;
      block   <= boundary_block;
      index   <= '0;
    end else if (running) begin
      block   <= block + 3'(block_end);
      index   <= block_end ? '0 : index + 1'b1;
    end
  end

  // Read pipeline, level with the capture row of the macro wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_block <= '0;
      data_valid <= 1'b0;
      data_block <= '0;
    end else begin
      read_valid <= running & run_sync & ~mismatch;
      read_block <= block;
      data_valid <= read_valid & run_sync & ~mismatch;
      data_block <= read_block;
    end
  end

  // ==========================================================================
  // Tag check
  // ==========================================================================

  assign word           = read_data[data_block[0]];
  assign tag_ok         = word[15:12] == {parity, data_block};
  assign mismatch       = data_valid & run_sync & ~tag_fault & ~tag_ok;
  assign decision_valid = data_valid & run_sync & ~tag_fault & tag_ok;
  assign decision_data  = word[DECISION_W-1:0];

  // A wrong tag ends the output until the run flag falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tag_fault <= 1'b0;
    else if (!run_sync)
      tag_fault <= 1'b0;
    else if (mismatch)
      tag_fault <= 1'b1;
  end

endmodule
