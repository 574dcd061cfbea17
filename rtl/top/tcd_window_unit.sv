// ============================================================================
// tcd_window_unit.sv -- block cutting, engine strobes, taps and seeds
// ============================================================================

module tcd_window_unit
  import tcd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      sample_valid,
  input  logic                      sample_first,
  input  logic [PAIRS*SAMPLE_W-1:0] sample_data,
  input  logic [4:0]                window_warmup,
  input  logic [4:0]                window_tail,
  input  logic [TAPSET_W-1:0]       pending_taps,
  input  logic [SEED_W-1:0]         slicer_seed,
  output logic                      next_zero,

  output logic [4:0]                ctl_warmup,

  output logic [3:0]                win_valid,
  output logic [3:0]                win_first,
  output logic [3:0][PAIRS*SAMPLE_W-1:0] win_data,
  output logic [3:0][SEED_W-1:0]    win_seed,
  output logic [3:0][TAPSET_W-1:0]  ctl_taps,
  output logic [3:0][4:0]           engine_warmup,
  output logic [3:0][4:0]           engine_tail
);

  localparam int ENGINES    = 4;
  localparam int POSITION_W = 7;

  logic [POSITION_W-1:0] position;
  logic [1:0]            engine;
  logic                  overlap_open;
  logic [POSITION_W-1:0] current_position;
  logic [1:0]            current_engine;
  logic [1:0]            previous_engine;
  logic                  current_overlap;
  logic [POSITION_W-1:0] overlap_length;
  logic                  in_overlap;
  logic                  block_start;
  logic                  block_end;
  logic                  taps_clk;
  logic [4:0]            ctl_tail;

  // ==========================================================================
  // Block cutting
  // ==========================================================================

  // Place of this sample; the first sample of a run starts block 0
  assign current_position = sample_first ? '0 : position;
  assign current_engine   = sample_first ? '0 : engine;
  assign current_overlap  = ~sample_first & overlap_open;
  assign previous_engine  = current_engine - 1'b1;
  assign overlap_length   = POSITION_W'(ctl_warmup) + POSITION_W'(ctl_tail);
  assign in_overlap       = current_overlap & (current_position < overlap_length);
  assign block_start      = sample_valid & (current_position == '0);
  assign block_end        = current_position == POSITION_W'(DECIDED - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position     <= '0;
      engine       <= '0;
      overlap_open <= 1'b0;
    end else if (sample_valid) begin
      position     <= block_end ? '0 : current_position + 1'b1;
      engine       <= current_engine + 2'(block_end);
      overlap_open <= current_overlap | block_end;
    end
  end

  // The buses to the engines leave from one copy of each register per
  // engine, placed beside it, so that no broadcast wire crosses the die
  // inside the engine's input budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      win_data <= '0;
    else if (sample_valid)
      win_data <= {ENGINES{sample_data}};
  end

  // Engine strobes: the block's own engine, and the previous block's engine
  // during the overlap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= '0;
      win_first <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        win_valid[e] <= sample_valid & ((current_engine == 2'(e)) | (in_overlap & (previous_engine == 2'(e))));
        win_first[e] <= block_start & (current_engine == 2'(e));
      end
    end
  end

  // Window sizes, fixed for the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_warmup    <= 5'(EDGE_MAX);
      ctl_tail      <= 5'(EDGE_MAX);
      engine_warmup <= {ENGINES{5'(EDGE_MAX)}};
      engine_tail   <= {ENGINES{5'(EDGE_MAX)}};
    end else if (sample_valid & sample_first) begin
      ctl_warmup    <= window_warmup;
      ctl_tail      <= window_tail;
      engine_warmup <= {ENGINES{window_warmup}};
      engine_tail   <= {ENGINES{window_tail}};
    end
  end

  // ==========================================================================
  // Taps and seed
  // ==========================================================================

  tcd_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (test_mode),
    .gated_clk   (taps_clk)
  );

  // No reset: loaded at every block start, before the engines and the
  // slicer read them
  always_ff @(posedge taps_clk) begin
    ctl_taps <= {ENGINES{pending_taps}};
    win_seed <= {ENGINES{slicer_seed}};
  end

  // The slicer keeps its own copy of the block position, loaded from this
  assign next_zero = sample_valid ? block_end : (position == '0);

endmodule
