// ============================================================================
// tcd_slicer.sv -- tentative PAM5 slicer with own-decision feedback
// ============================================================================

module tcd_slicer
  import tcd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      sample_valid,
  input  logic                      sample_first,
  input  logic [PAIRS*SAMPLE_W-1:0] sample_data,
  input  logic [TAPSET_W-1:0]       taps,

  output logic [SEED_W-1:0]         seed
);

  localparam int SUM_W     = 12;
  localparam int PRODUCT_W = TAP_W + 2;

  logic [SEED_W-1:0]     history;
  logic [DECISION_W-1:0] decision;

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

  // History is zero before the first sample of a run
  assign seed = sample_first ? '0 : history;

  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    logic [TAP_W*TAPS-1:0]   pair_taps;
    logic [LEVEL_W*TAPS-1:0] pair_history;

    for (genvar k = 0; k < TAPS; k++) begin : gen_delay
      assign pair_taps[TAP_W*k +: TAP_W]        = taps[TAP_W*(p*TAPS + k) +: TAP_W];
      assign pair_history[LEVEL_W*k +: LEVEL_W] = seed[DECISION_W*k + LEVEL_W*p +: LEVEL_W];
    end

    assign decision[LEVEL_W*p +: LEVEL_W] = slice(sample_data[SAMPLE_W*p +: SAMPLE_W], pair_taps, pair_history);
  end

  // Decision history, one delay per 12-bit word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history <= '0;
    else if (sample_valid)
      history <= SEED_W'({seed, decision});
  end

endmodule
