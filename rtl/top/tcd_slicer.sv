// ============================================================================
// tcd_slicer.sv -- tentative PAM5 slicer with own-decision feedback
// ============================================================================

module tcd_slicer
  import tcd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      next_valid,
  input  logic                      next_first,
  input  logic                      next_zero,
  input  logic [PAIRS*SAMPLE_W-1:0] sample_data,
  input  logic [TAPSET_W-1:0]       pending_taps,

  output logic [SEED_W-1:0]         seed
);

  localparam int SUM_W     = 12;
  localparam int PRODUCT_W = TAP_W + 2;

  logic [SEED_W-1:0]     history;
  logic [DECISION_W-1:0] decision;
  logic [PAIRS-1:0]      valid_copy;
  logic [PAIRS-1:0]      first_copy;
  logic [PAIRS-1:0]      zero_copy;
  logic [PAIRS-1:0]      block_start;
  logic                  taps_clk;
  logic [TAPSET_W-1:0]   held_taps;
  logic [TAPSET_W-1:0]   taps;

  // Tap times level, the level being one of -2 to +2
  function automatic logic signed [PRODUCT_W-1:0] tap_product(
    input logic signed [TAP_W-1:0] tap,
    input logic        [LEVEL_W-1:0] level
  );
    logic signed [PRODUCT_W-1:0] single;
    single = PRODUCT_W'(tap);
    case (level)
      3'b001:  tap_product = single;
      3'b010:  tap_product = single <<< 1;
      3'b111:  tap_product = -single;
      3'b110:  tap_product = -(single <<< 1);
      default: tap_product = '0;
    endcase
  endfunction

  // One pair: subtract the feedback, round to the nearest level and clamp
  function automatic logic [LEVEL_W-1:0] slice(
    input logic [SAMPLE_W-1:0]     sample,
    input logic [TAP_W*TAPS-1:0]   pair_taps,
    input logic [LEVEL_W*TAPS-1:0] pair_history
  );
    logic signed [SUM_W-1:0] sum;
    logic signed [SUM_W-6:0] level;
    sum = SUM_W'($signed(sample)) + SUM_W'(16);
    for (int k = 0; k < TAPS; k++)
      sum = sum - SUM_W'(tap_product(pair_taps[TAP_W*k +: TAP_W], pair_history[LEVEL_W*k +: LEVEL_W]));
    level = sum[SUM_W-1:5];
    if (level > 2)
      slice = 3'b010;
    else if (level < -2)
      slice = 3'b110;
    else
      slice = level[LEVEL_W-1:0];
  endfunction

  // ==========================================================================
  // Sample strobes
  // ==========================================================================

  // Copies of the input stage's sample_valid and sample_first and of the
  // window unit's block position, one set per pair, loaded at the same edges
  // as the originals. They sit beside the slicer so that the history enable
  // and the tap select do not cross the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_copy <= '0;
      first_copy <= '0;
      zero_copy  <= '1;
    end else begin
      valid_copy <= {PAIRS{next_valid}};
      first_copy <= {PAIRS{next_first}};
      zero_copy  <= {PAIRS{next_zero}};
    end
  end

  assign block_start = valid_copy & (first_copy | zero_copy);

  // ==========================================================================
  // Taps
  // ==========================================================================

  // The block's taps, committed at its start together with ctl_taps. The
  // block's first sample takes the pending taps directly.
  tcd_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (block_start[0]),
    .test_enable (test_mode),
    .gated_clk   (taps_clk)
  );

  // No reset: loaded at every block start, before it is read
  always_ff @(posedge taps_clk)
    held_taps <= pending_taps;

  // ==========================================================================
  // Decisions
  // ==========================================================================

  // History is zero before the first sample of a run
  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    logic [TAP_W*TAPS-1:0]   pair_taps;
    logic [LEVEL_W*TAPS-1:0] pair_history;

    for (genvar k = 0; k < TAPS; k++) begin : gen_delay
      assign taps[TAP_W*(p*TAPS + k) +: TAP_W] = block_start[p] ? pending_taps[TAP_W*(p*TAPS + k) +: TAP_W]
                                                                : held_taps[TAP_W*(p*TAPS + k) +: TAP_W];
      assign seed[DECISION_W*k + LEVEL_W*p +: LEVEL_W] = first_copy[p] ? '0
                                                                       : history[DECISION_W*k + LEVEL_W*p +: LEVEL_W];
      assign pair_taps[TAP_W*k +: TAP_W]        = taps[TAP_W*(p*TAPS + k) +: TAP_W];
      assign pair_history[LEVEL_W*k +: LEVEL_W] = seed[DECISION_W*k + LEVEL_W*p +: LEVEL_W];
    end

    assign decision[LEVEL_W*p +: LEVEL_W] = slice(sample_data[SAMPLE_W*p +: SAMPLE_W], pair_taps, pair_history);

    // Decision history, one delay per 12-bit word
    logic [TAPS-1:0][LEVEL_W-1:0] pair_store;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pair_store <= '0;
      else if (valid_copy[p])
        pair_store <= {pair_history[LEVEL_W*(TAPS-1)-1:0], decision[LEVEL_W*p +: LEVEL_W]};
    end

    for (genvar k = 0; k < TAPS; k++) begin : gen_store
      assign history[DECISION_W*k + LEVEL_W*p +: LEVEL_W] = pair_store[k];
    end
  end

endmodule
