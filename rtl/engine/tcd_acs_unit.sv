// ============================================================================
// tcd_acs_unit.sv -- add, compare, select and survivor histories
// ============================================================================

module tcd_acs_unit
  import tcd_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        test_mode,

  input  logic                                        start,
  input  logic                                        prepare_enable,
  input  logic                                        select_enable,
  input  logic [TAPS-1:0][DECISION_W-1:0]             seed,

  input  logic [STATES-1:0][PAIRS-1:0]                a_negative,
  input  logic [STATES-1:0][PAIRS-1:0]                b_negative,
  input  logic [STATES-1:0][PAIRS-1:0]                b_nonzero,
  input  logic [STATES-1:0][3:0][BRANCH_METRIC_W-1:0] branch_metric,
  input  logic [STATES-1:0][3:0]                      branch_type,

  output logic [STATES-1:0][METRIC_W-1:0]             path_metric,
  output logic [STATES-1:0][TAPS-1:0][DECISION_W-1:0] history,
  output logic [STATES-1:0][1:0]                      predecessor
);

  // Candidate pairs (low, high) in compare order
  localparam int COMPARES = 6;
  localparam logic [COMPARES-1:0][1:0] LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [COMPARES-1:0][1:0] HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  // ==========================================================================
  // Path metric differences
  // ==========================================================================

  // Every state's predecessors are 4*s'[0] + c, so the states of one parity
  // share these differences. They are taken in the stage 1 cycle, while the
  // path metrics stand still, to keep one adder out of the compare.

  logic                                         prepare_clk;
  logic [1:0][COMPARES-1:0][METRIC_W-1:0]       metric_difference;

  tcd_clock_gate u_gate_prepare (
    .clk         (clk),
    .enable      (prepare_enable),
    .test_enable (test_mode),
    .gated_clk   (prepare_clk)
  );

  // No reset: written in stage 1 before stage 3 reads it
  for (genvar group = 0; group < 2; group++) begin : g_difference_group
    for (genvar compare = 0; compare < COMPARES; compare++) begin : g_difference
      always_ff @(posedge prepare_clk) begin
        metric_difference[group][compare] <= path_metric[4 * group + HIGH[compare]]
                                           - path_metric[4 * group + LOW[compare]];
      end
    end
  end

  // ==========================================================================
  // Add, compare, select
  // ==========================================================================

  logic                                          recursion_clk;
  logic [STATES-1:0][METRIC_W-1:0]               metric_next;
  logic [STATES-1:0][TAPS-1:0][DECISION_W-1:0]   history_next;
  logic [STATES-1:0][1:0]                        predecessor_next;

  for (genvar target = 0; target < STATES; target++) begin : g_target
    localparam int GROUP = target % 2;

    logic [3:0][BRANCH_METRIC_W-1:0]  candidate_branch;
    logic [3:0][METRIC_W-1:0]         candidate_metric;
    logic [3:0][DECISION_W-1:0]       candidate_decision;
    logic [COMPARES-1:0]              beaten;
    logic [3:0]                       winner;

    // Candidates from predecessor p = 4*s'[0] + c
    for (genvar candidate = 0; candidate < 4; candidate++) begin : g_candidate
      localparam int SOURCE = 4 * GROUP + candidate;
      localparam int U7     = ((target >> 2) & 1) ^ ((candidate >> 1) & 1);
      localparam int U6     = ((target >> 1) & 1) ^ (candidate & 1);
      localparam int BRANCH = 2 * U7 + U6;
      localparam int SUBSET = 2 * BRANCH + (candidate & 1);

      logic [PAIRS-1:0] b_pairs;

      assign candidate_branch[candidate] = branch_metric[SOURCE][BRANCH];
      assign candidate_metric[candidate] = path_metric[SOURCE] + METRIC_W'(candidate_branch[candidate]);
      assign b_pairs = SUBSET_B[SUBSET] ^ {PAIRS{branch_type[SOURCE][BRANCH]}};

      for (genvar pair = 0; pair < PAIRS; pair++) begin : g_decision
        always_comb begin
          if (!b_pairs[pair]) begin
            candidate_decision[candidate][LEVEL_W*pair +: LEVEL_W] =
              a_negative[SOURCE][pair] ? 3'b111 : 3'b001;
          end else if (!b_nonzero[SOURCE][pair]) begin
            candidate_decision[candidate][LEVEL_W*pair +: LEVEL_W] = 3'b000;
          end else begin
            candidate_decision[candidate][LEVEL_W*pair +: LEVEL_W] =
              b_negative[SOURCE][pair] ? 3'b110 : 3'b010;
          end
        end
      end
    end

    // High beats low when bit 9 of (candidate high - candidate low) is set
    for (genvar compare = 0; compare < COMPARES; compare++) begin : g_compare
      logic [METRIC_W-1:0] difference;

      assign difference = metric_difference[GROUP][compare]
                        + METRIC_W'(candidate_branch[HIGH[compare]])
                        - METRIC_W'(candidate_branch[LOW[compare]]);
      assign beaten[compare] = difference[METRIC_W-1];
    end

    // Smallest candidate, lowest c on a tie
    assign winner[0] = ~beaten[0] & ~beaten[1] & ~beaten[2];
    assign winner[1] =  beaten[0] & ~beaten[3] & ~beaten[4];
    assign winner[2] =  beaten[1] &  beaten[3] & ~beaten[5];
    assign winner[3] =  beaten[2] &  beaten[4] &  beaten[5];

    always_comb begin
      metric_next[target]  = '0;
      history_next[target] = '0;
      for (int candidate = 0; candidate < 4; candidate++) begin
        if (winner[candidate]) begin
          metric_next[target]     |= candidate_metric[candidate];
          history_next[target][0] |= candidate_decision[candidate];
          for (int delay = 1; delay < TAPS; delay++) begin
            history_next[target][delay] |= history[4 * GROUP + candidate][delay - 1];
          end
        end
      end
    end

    assign predecessor_next[target] = {winner[3] | winner[2], winner[3] | winner[1]};
  end

  tcd_clock_gate u_gate_recursion (
    .clk         (clk),
    .enable      (select_enable | start),
    .test_enable (test_mode),
    .gated_clk   (recursion_clk)
  );

  // A survivor entry is the predecessor index with history delay 1.
  // No reset: a block start loads metrics and histories before stage 1
  // reads them, and a survivor word is written only after its stage 3.
  always_ff @(posedge recursion_clk) begin
    predecessor <= predecessor_next;
    if (start) begin
      path_metric <= '0;
      history     <= {STATES{seed}};
    end else begin
      path_metric <= metric_next;
      history     <= history_next;
    end
  end

endmodule
