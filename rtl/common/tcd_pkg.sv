// ============================================================================
// tcd_pkg.sv -- shared sizes of the decoder
// ============================================================================

package tcd_pkg;

  // Sizing
  parameter int TAPS          = 2;
  parameter int PAIRS         = 4;
  parameter int STATES        = 8;
  parameter int DECIDED       = 96;
  parameter int EDGE_MAX      = 16;

  // Widths
  parameter int SAMPLE_W      = 8;
  parameter int LEVEL_W       = 3;
  parameter int DECISION_W    = PAIRS * LEVEL_W;
  parameter int SEED_W        = DECISION_W * TAPS;
  parameter int TAP_W         = 8;
  parameter int TAPSET_W      = TAP_W * PAIRS * TAPS;
  parameter int METRIC_W      = 10;
  parameter int COUNT_W       = 16;

  // Trellis
  parameter int BRANCH_METRIC_W = 7;
  parameter int SURVIVOR_W      = 16;

  // Pairs in subset B for type 0 of subsets D0 to D7, pair A in bit 0
  parameter logic [7:0][PAIRS-1:0] SUBSET_B = {
    4'b0010, 4'b1010, 4'b1110, 4'b0110, 4'b0100, 4'b1100, 4'b1000, 4'b0000
  };

  // Scan
  parameter int ENGINE_CHAINS = 4;
  parameter int TOP_CHAINS    = 5;
  parameter int SCAN_W        = 4 * ENGINE_CHAINS + TOP_CHAINS;

  // Latency in rx_clk cycles
  parameter int LATENCY       = 544;

  // Dividers of the 2 GHz synthesizer for core_clk, 7.5 and 6.5 ns
  parameter logic [3:0] DIVIDER_SLOW = 4'd15;
  parameter logic [3:0] DIVIDER_FAST = 4'd13;

  // Receive-cycle count range. The count wraps after 65,280 cycles, a whole
  // number of eight-block periods (768 cycles), so block positions survive
  // the wrap, and its Gray code still changes one bit there.
  parameter int COUNT_FIRST   = 128;
  parameter int COUNT_LAST    = 65407;
  parameter int COUNT_SPAN    = COUNT_LAST - COUNT_FIRST + 1;

endpackage
