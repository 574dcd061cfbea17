// ============================================================================
// tcd_branch_unit.sv -- feedback cancellation and branch metrics
// ============================================================================

module tcd_branch_unit
  import tcd_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       test_mode,

  input  logic                                       cancel_enable,
  input  logic                                       slice_enable,

  input  logic [PAIRS-1:0][SAMPLE_W-1:0]             sample,
  input  logic [PAIRS-1:0][TAPS-1:0][TAP_W-1:0]      taps,
  input  logic [STATES-1:0][TAPS-1:0][DECISION_W-1:0] history,

  output logic [STATES-1:0][PAIRS-1:0]               a_negative,
  output logic [STATES-1:0][PAIRS-1:0]               b_negative,
  output logic [STATES-1:0][PAIRS-1:0]               b_nonzero,
  output logic [STATES-1:0][3:0][BRANCH_METRIC_W-1:0] branch_metric,
  output logic [STATES-1:0][3:0]                     branch_type
);

  // Wide enough for a sample less three tap products
  localparam int SUM_W = SAMPLE_W + 3;

  localparam int UNIT_METRIC_W = 5;

  // ==========================================================================
  // Stage 1: feedback cancellation
  // ==========================================================================

  logic                                         cancel_clk;
  logic [PAIRS-1:0][TAPS-1:0][SUM_W-1:0]        tap_wide;
  logic [PAIRS-1:0][TAPS-1:0][SUM_W-1:0]        tap_negated;
  logic [STATES-1:0][PAIRS-1:0][SUM_W-1:0]      feedback_sum;
  logic [STATES-1:0][PAIRS-1:0][SAMPLE_W-1:0]   feedback_free;

  function automatic logic [SUM_W-1:0] feedback_term(
    input logic [LEVEL_W-1:0] level,
    input logic [SUM_W-1:0]   tap,
    input logic [SUM_W-1:0]   negated
  );
    case (level)
      3'b001:  return negated;
      3'b010:  return negated << 1;
      3'b111:  return tap;
      3'b110:  return tap << 1;
      default: return '0;
    endcase
  endfunction

  // Tap multiples, shared by all states
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_tap_pair
    for (genvar delay = 0; delay < TAPS; delay++) begin : g_tap_delay
      assign tap_wide[pair][delay]    = SUM_W'(signed'(taps[pair][delay]));
      assign tap_negated[pair][delay] = -tap_wide[pair][delay];
    end
  end

  // z = y - sum of t * h, clamped to a sample
  for (genvar state = 0; state < STATES; state++) begin : g_cancel_state
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_cancel_pair
      always_comb begin
        feedback_sum[state][pair] = SUM_W'(signed'(sample[pair]));
        for (int delay = 0; delay < TAPS; delay++) begin
          feedback_sum[state][pair] += feedback_term(
            history[state][delay][LEVEL_W*pair +: LEVEL_W],
            tap_wide[pair][delay],
            tap_negated[pair][delay]);
        end
      end
    end
  end

  tcd_clock_gate u_gate_cancel (
    .clk         (clk),
    .enable      (cancel_enable),
    .test_enable (test_mode),
    .gated_clk   (cancel_clk)
  );

  // Clamping to the sample range changes no decision or 1D metric, since
  // every metric beyond it is already saturated.
  // No reset: written in stage 1 before stage 2 reads it.
  for (genvar state = 0; state < STATES; state++) begin : g_clamp_state
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_clamp_pair
      logic [SUM_W-1:0] sum;
      logic             high;
      logic             low;

      assign sum  = feedback_sum[state][pair];
      assign low  = sum[SUM_W-1] & ~&sum[SUM_W-2:SAMPLE_W-1];
      assign high = ~sum[SUM_W-1] & |sum[SUM_W-2:SAMPLE_W-1];

      always_ff @(posedge cancel_clk) begin
        if (low) begin
          feedback_free[state][pair] <= {1'b1, {(SAMPLE_W - 1){1'b0}}};
        end else if (high) begin
          feedback_free[state][pair] <= {1'b0, {(SAMPLE_W - 1){1'b1}}};
        end else begin
          feedback_free[state][pair] <= sum[SAMPLE_W-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 2: 1D slicing and branch metrics
  // ==========================================================================

  logic                                              slice_clk;
  logic [STATES-1:0][PAIRS-1:0]                      a_negative_next;
  logic [STATES-1:0][PAIRS-1:0]                      b_negative_next;
  logic [STATES-1:0][PAIRS-1:0]                      b_nonzero_next;
  logic [STATES-1:0][PAIRS-1:0][UNIT_METRIC_W-1:0]   a_metric;
  logic [STATES-1:0][PAIRS-1:0][UNIT_METRIC_W-1:0]   b_metric;
  logic [STATES-1:0][3:0][BRANCH_METRIC_W-1:0]       branch_metric_next;
  logic [STATES-1:0][3:0]                            branch_type_next;

  // min(|error|, 63) >> 1
  function automatic logic [UNIT_METRIC_W-1:0] unit_metric(input logic [SAMPLE_W:0] error);
    logic [SAMPLE_W:0] magnitude;
    magnitude = error[SAMPLE_W] ? -error : error;
    if (magnitude > 63) begin
      return '1;
    end
    return magnitude[UNIT_METRIC_W:1];
  endfunction

  for (genvar state = 0; state < STATES; state++) begin : g_slice_state
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_slice_pair
      logic [SAMPLE_W:0] z;
      logic [SAMPLE_W:0] a_error;
      logic [SAMPLE_W:0] b_error;
      logic              b_high;
      logic              b_low;

      assign z = {feedback_free[state][pair][SAMPLE_W-1], feedback_free[state][pair]};

      // Subset A: +1 for z >= 0
      assign a_negative_next[state][pair] = z[SAMPLE_W];
      assign a_error = z[SAMPLE_W] ? z + 9'sd32 : z - 9'sd32;
      assign a_metric[state][pair] = unit_metric(a_error);

      // Subset B: +-2 beyond +-32, else 0
      assign b_high = signed'(z) > 9'sd32;
      assign b_low  = signed'(z) < -9'sd32;
      assign b_negative_next[state][pair] = b_low;
      assign b_nonzero_next[state][pair]  = b_high | b_low;
      assign b_error = b_high ? z - 9'sd64 : (b_low ? z + 9'sd64 : z);
      assign b_metric[state][pair] = unit_metric(b_error);
    end

    // Sums over pairs A, B and over pairs C, D, indexed by the pairs in B
    logic [3:0][UNIT_METRIC_W:0] low_sum;
    logic [3:0][UNIT_METRIC_W:0] high_sum;

    for (genvar pattern = 0; pattern < 4; pattern++) begin : g_pair_sum
      assign low_sum[pattern] =
          (pattern[0] ? {1'b0, b_metric[state][0]} : {1'b0, a_metric[state][0]})
        + (pattern[1] ? {1'b0, b_metric[state][1]} : {1'b0, a_metric[state][1]});
      assign high_sum[pattern] =
          (pattern[0] ? {1'b0, b_metric[state][2]} : {1'b0, a_metric[state][2]})
        + (pattern[1] ? {1'b0, b_metric[state][3]} : {1'b0, a_metric[state][3]});
    end

    // Branch j of a state sends subset 2j + c0, and type 1 wins only if smaller
    for (genvar branch = 0; branch < 4; branch++) begin : g_branch
      localparam logic [3:0] TYPE0 = SUBSET_B[2 * branch + state % 2];
      localparam logic [3:0] TYPE1 = ~TYPE0;

      logic [BRANCH_METRIC_W-1:0] type0_metric;
      logic [BRANCH_METRIC_W-1:0] type1_metric;

      assign type0_metric = BRANCH_METRIC_W'(low_sum[TYPE0[1:0]]) + BRANCH_METRIC_W'(high_sum[TYPE0[3:2]]);
      assign type1_metric = BRANCH_METRIC_W'(low_sum[TYPE1[1:0]]) + BRANCH_METRIC_W'(high_sum[TYPE1[3:2]]);

      assign branch_type_next[state][branch]   = type1_metric < type0_metric;
      assign branch_metric_next[state][branch] = branch_type_next[state][branch] ? type1_metric : type0_metric;
    end
  end

  tcd_clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (test_mode),
    .gated_clk   (slice_clk)
  );

  // No reset: written in stage 2 before stage 3 reads it
  always_ff @(posedge slice_clk) begin
    a_negative    <= a_negative_next;
    b_negative    <= b_negative_next;
    b_nonzero     <= b_nonzero_next;
    branch_metric <= branch_metric_next;
    branch_type   <= branch_type_next;
  end

endmodule
