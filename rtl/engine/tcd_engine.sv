// ============================================================================
// tcd_engine.sv -- trellis decoding engine partition
// ============================================================================

module tcd_engine
  import tcd_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  input  logic                          win_valid,
  input  logic                          win_first,
  input  logic [PAIRS*SAMPLE_W-1:0]     win_data,
  input  logic [SEED_W-1:0]             win_seed,

  output logic                          dec_valid,
  output logic                          dec_last,
  output logic [DECISION_W-1:0]         dec_data,

  input  logic [TAPSET_W-1:0]           ctl_taps,
  input  logic [4:0]                    ctl_warmup,
  input  logic [4:0]                    ctl_tail,
  input  logic                          ctl_enable,

  output logic                          sts_overrun,

  input  logic                          mbist_en,
  input  logic [7:0]                    mbist_addr,
  input  logic                          mbist_data,
  input  logic                          mbist_write,
  input  logic                          mbist_read,
  input  logic                          mbist_port,
  output logic [2:0]                    mbist_fail,

  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  input  logic [ENGINE_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          test_mode,
  output logic [ENGINE_CHAINS-1:0]      scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // BIST enable
  // ==========================================================================

  // Every use in the engine takes this copy, so the pin sees one flip-flop
  // and the top times it like any other input.
  logic bist_enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= mbist_en;
    end
  end

  // ==========================================================================
  // Block sequencing
  // ==========================================================================

  logic                                          run;
  logic                                          output_enable;
  logic [PAIRS-1:0][TAPS-1:0][TAP_W-1:0]         taps;
  logic [TAPS-1:0][DECISION_W-1:0]               seed;
  logic                                          sample_write;
  logic [7:0]                                    sample_write_address;
  logic [PAIRS*SAMPLE_W-1:0]                     sample_write_data;
  logic                                          sample_read;
  logic [7:0]                                    sample_read_address;
  logic                                          recursion_start;
  logic                                          stage1_enable;
  logic                                          stage2_enable;
  logic                                          stage3_enable;
  logic [7:0]                                    survivor_write_address;
  logic                                          survivor_write_used;
  logic                                          traceback_search;
  logic                                          traceback_start;
  logic [4:0]                                    traceback_warmup;
  logic [4:0]                                    traceback_tail;
  logic                                          traceback_half;
  logic                                          traceback_done;
  logic                                          traced_half;

  tcd_engine_control u_control (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .win_valid              (win_valid),
    .win_first              (win_first),
    .win_data               (win_data),
    .win_seed               (win_seed),
    .ctl_taps               (ctl_taps),
    .ctl_warmup             (ctl_warmup),
    .ctl_tail               (ctl_tail),
    .ctl_enable             (ctl_enable),
    .mbist_en               (bist_enable),
    .run                    (run),
    .output_enable          (output_enable),
    .taps                   (taps),
    .seed                   (seed),
    .sample_write           (sample_write),
    .sample_write_address   (sample_write_address),
    .sample_write_data      (sample_write_data),
    .sample_read            (sample_read),
    .sample_read_address    (sample_read_address),
    .recursion_start        (recursion_start),
    .stage1_enable          (stage1_enable),
    .stage2_enable          (stage2_enable),
    .stage3_enable          (stage3_enable),
    .survivor_write_address (survivor_write_address),
    .survivor_write_used    (survivor_write_used),
    .traceback_search       (traceback_search),
    .traceback_start        (traceback_start),
    .traceback_warmup       (traceback_warmup),
    .traceback_tail         (traceback_tail),
    .traceback_half         (traceback_half),
    .traceback_done         (traceback_done),
    .traced_half            (traced_half),
    .sts_overrun            (sts_overrun)
  );

  // ==========================================================================
  // Sample buffer
  // ==========================================================================

  logic [PAIRS-1:0][SAMPLE_W-1:0] sample;

  tcd_sample_ram u_sample_ram (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .write         (sample_write),
    .write_address (sample_write_address),
    .write_data    (sample_write_data),
    .read          (sample_read),
    .read_address  (sample_read_address),
    .read_data     (sample),
    .mbist_en      (bist_enable),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_port    (mbist_port),
    .mbist_fail    (mbist_fail[0])
  );

  // ==========================================================================
  // Recursion
  // ==========================================================================

  logic [STATES-1:0][PAIRS-1:0]                  a_negative;
  logic [STATES-1:0][PAIRS-1:0]                  b_negative;
  logic [STATES-1:0][PAIRS-1:0]                  b_nonzero;
  logic [STATES-1:0][3:0][BRANCH_METRIC_W-1:0]   branch_metric;
  logic [STATES-1:0][3:0]                        branch_type;
  logic [STATES-1:0][METRIC_W-1:0]               path_metric;
  logic [STATES-1:0][TAPS-1:0][DECISION_W-1:0]   history;
  logic [STATES-1:0][1:0]                        predecessor;

  tcd_branch_unit u_branch_unit (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .cancel_enable (stage1_enable),
    .slice_enable  (stage2_enable),
    .sample        (sample),
    .taps          (taps),
    .history       (history),
    .a_negative    (a_negative),
    .b_negative    (b_negative),
    .b_nonzero     (b_nonzero),
    .branch_metric (branch_metric),
    .branch_type   (branch_type)
  );

  tcd_acs_unit u_acs_unit (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .start          (recursion_start),
    .prepare_enable (stage1_enable),
    .select_enable  (stage3_enable),
    .seed           (seed),
    .a_negative     (a_negative),
    .b_negative     (b_negative),
    .b_nonzero      (b_nonzero),
    .branch_metric  (branch_metric),
    .branch_type    (branch_type),
    .path_metric    (path_metric),
    .history        (history),
    .predecessor    (predecessor)
  );

  // ==========================================================================
  // Survivors and traceback
  // ==========================================================================

  logic [STATES-1:0][DECISION_W-1:0]     latest_decision;
  logic                                  read_request;
  logic [7:0]                            read_address;
  logic                                  read_grant;
  logic [STATES-1:0][SURVIVOR_W-1:0]     read_data;

  // History delay 1 holds the surviving branch's decisions
  for (genvar state = 0; state < STATES; state++) begin : g_latest
    assign latest_decision[state] = history[state][0];
  end

  tcd_survivor_store u_survivor_store (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .run            (run),
    .write_request  (stage3_enable),
    .write_address  (survivor_write_address),
    .write_used     (survivor_write_used),
    .write_decision (latest_decision),
    .write_index    (predecessor),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .mbist_en       (bist_enable),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_write    (mbist_write),
    .mbist_read     (mbist_read),
    .mbist_fail     (mbist_fail[2:1])
  );

  tcd_traceback u_traceback (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .run           (run),
    .output_enable (output_enable),
    .path_metric   (path_metric),
    .search        (traceback_search),
    .start         (traceback_start),
    .start_half    (traceback_half),
    .start_warmup  (traceback_warmup),
    .start_tail    (traceback_tail),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .done          (traceback_done),
    .half          (traced_half),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_data      (dec_data)
  );

endmodule
