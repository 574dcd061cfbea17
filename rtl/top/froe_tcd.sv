// ============================================================================
// froe_tcd.sv -- four-engine trellis decoder, top level
// ============================================================================

module froe_tcd
  import tcd_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      rx_clk,
  input  logic                      rx_rst_n,

  input  logic                      ffe_valid,
  input  logic [PAIRS*SAMPLE_W-1:0] ffe_data,

  output logic                      pcs_valid,
  output logic [DECISION_W-1:0]     pcs_data,

  input  logic                      cfg_in_valid,
  output logic                      cfg_in_ready,
  input  logic [15:0]               cfg_in_data,
  output logic                      cfg_out_valid,
  input  logic                      cfg_out_ready,
  output logic [15:0]               cfg_out_data,

  input  logic                      mbist_en,
  output logic                      mbist_done,
  output logic                      mbist_fail,

  input  logic                      scan_en,
  input  logic                      test_mode,
  // Top chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]         scan_out
);

  // Resets
  logic                       core_reset_n;
  logic [3:0]                 engine_reset_n;
  logic                       rx_reset_n;
  logic                       count_reset_n;

  // Sample stream
  logic                       restart;
  logic                       bist_request;
  logic [COUNT_W-1:0]         core_count;
  logic [COUNT_W-1:0]         rx_count;
  logic                       sample_valid;
  logic                       sample_first;
  logic [PAIRS*SAMPLE_W-1:0]  sample_data;
  logic                       run_active;
  logic [3:0]                 ctl_enable;
  logic                       gap;
  logic [COUNT_W-1:0]         output_start;
  logic                       run_parity;
  logic                       run_flag;
  logic                       run_mature;

  // Windows
  logic [4:0]                 window_warmup;
  logic [4:0]                 window_tail;
  logic [TAPSET_W-1:0]        pending_taps;
  logic [3:0]                 clock_divider;
  logic                       next_valid;
  logic                       next_first;
  logic                       next_zero;
  logic [SEED_W-1:0]          slicer_seed;
  logic [3:0]                 win_valid;
  logic [3:0]                 win_first;
  logic [3:0][PAIRS*SAMPLE_W-1:0] win_data;
  logic [3:0][SEED_W-1:0]     win_seed;
  logic [3:0][TAPSET_W-1:0]   ctl_taps;
  logic [4:0]                 ctl_warmup;
  logic [3:0][4:0]            engine_warmup;
  logic [3:0][4:0]            engine_tail;

  // Engines
  logic [3:0]                 dec_valid;
  logic [3:0]                 dec_last;
  logic [3:0][DECISION_W-1:0] dec_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]            engine_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                 engine_overrun;
  logic [11:0]                engine_bist_fail;
  logic [11:0]                engine_fail_held;

  // Configuration
  logic                       request;
  logic [3:0]                 request_command;
  logic [11:0]                request_address;
  logic [15:0]                request_data;
  logic [3:0]                 response_code;
  logic [15:0]                response_data;
  logic [3:0]                 metal_revision;

  // BIST
  logic                       bist_clk;
  logic                       bist_active;
  logic                       bist_busy;
  logic                       bist_mode;
  logic [7:0]                 bist_address;
  logic                       bist_data;
  logic                       bist_write;
  logic                       bist_read;
  logic                       bist_port;
  logic [5:0]                 spine_mode;
  logic [5:0][7:0]            spine_address;
  logic [5:0]                 spine_data;
  logic [5:0]                 spine_write;
  logic [5:0]                 spine_read;
  logic [5:0]                 spine_port;
  logic [1:0]                 reorder_bist_fail;
  logic [1:0]                 reorder_fail_held;
  logic [13:0]                bist_result;
  logic                       bist_result_done;

  // Reorder buffer
  logic [1:0]                 reorder_write;
  logic [1:0][7:0]            reorder_write_address;
  logic [1:0][15:0]           reorder_write_data;
  logic                       write_collision;
  logic [1:0]                 reorder_read;
  logic [7:0]                 reorder_read_address;
  logic [1:0][15:0]           reorder_read_data;
  logic                       decision_valid;
  logic [DECISION_W-1:0]      decision_data;
  logic                       tag_fault;

  assign scan_out = '0;

  // ==========================================================================
  // Resets and mode
  // ==========================================================================

  tcd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Each engine's reset leaves one core edge after the top's from a stage
  // beside the engine, so that the release does not cross the die through
  // the top's reset tree inside the engine's recovery budget. The engines
  // stay idle far longer than one edge after a reset. In test mode the
  // stage is bypassed, as the synchronizer is.
  for (genvar e = 0; e < 4; e++) begin : gen_engine_reset
    logic stage;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n)
        stage <= 1'b0;
      else
        stage <= 1'b1;
    end

    sg13g2_mux2_1 u_bypass (
      .A0 (stage),
      .A1 (core_reset_n),
      .S  (test_mode),
      .X  (engine_reset_n[e])
    );
  end

  tcd_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  // The receive count is cleared by the core reset only
  tcd_reset_sync u_count_reset (
    .clk       (rx_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (count_reset_n)
  );

  tcd_sync u_bist_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (mbist_en),
    .sync_out (bist_request)
  );

  // ==========================================================================
  // Input, windows and slicer
  // ==========================================================================

  tcd_rx_count u_rx_count (
    .rx_clk      (rx_clk),
    .count_rst_n (count_reset_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .rx_count    (rx_count),
    .core_count  (core_count)
  );

  tcd_input_stage u_input_stage (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ffe_valid     (ffe_valid),
    .ffe_data      (ffe_data),
    .restart       (restart),
    .bist_request  (bist_request),
    .run_warmup    (ctl_warmup),
    .clock_divider (clock_divider),
    .count         (core_count),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .next_valid    (next_valid),
    .next_first    (next_first),
    .sample_data   (sample_data),
    .run_active    (run_active),
    .ctl_enable    (ctl_enable),
    .gap           (gap),
    .output_start  (output_start),
    .run_parity    (run_parity),
    .run_flag      (run_flag),
    .run_mature    (run_mature)
  );

  tcd_window_unit u_window_unit (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_data   (sample_data),
    .window_warmup (window_warmup),
    .window_tail   (window_tail),
    .pending_taps  (pending_taps),
    .slicer_seed   (slicer_seed),
    .next_zero     (next_zero),
    .ctl_warmup    (ctl_warmup),
    .win_valid     (win_valid),
    .win_first     (win_first),
    .win_data      (win_data),
    .win_seed      (win_seed),
    .ctl_taps      (ctl_taps),
    .engine_warmup (engine_warmup),
    .engine_tail   (engine_tail)
  );

  tcd_slicer u_slicer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .next_valid   (next_valid),
    .next_first   (next_first),
    .next_zero    (next_zero),
    .sample_data  (sample_data),
    .pending_taps (pending_taps),
    .seed         (slicer_seed)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  tcd_engine u_engine0 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_reset_n[0]),
    .win_valid   (win_valid[0]),
    .win_first   (win_first[0]),
    .win_data    (win_data[0]),
    .win_seed    (win_seed[0]),
    .dec_valid   (dec_valid[0]),
    .dec_last    (dec_last[0]),
    .dec_data    (dec_data[0]),
    .ctl_taps    (ctl_taps[0]),
    .ctl_warmup  (engine_warmup[0]),
    .ctl_tail    (engine_tail[0]),
    .ctl_enable  (ctl_enable[0]),
    .sts_overrun (engine_overrun[0]),
    .mbist_en    (spine_mode[0]),
    .mbist_addr  (spine_address[0]),
    .mbist_data  (spine_data[0]),
    .mbist_write (spine_write[0]),
    .mbist_read  (spine_read[0]),
    .mbist_port  (spine_port[0]),
    .mbist_fail  (engine_bist_fail[2:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (engine_scan_out[0])
  );

  tcd_engine u_engine1 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_reset_n[1]),
    .win_valid   (win_valid[1]),
    .win_first   (win_first[1]),
    .win_data    (win_data[1]),
    .win_seed    (win_seed[1]),
    .dec_valid   (dec_valid[1]),
    .dec_last    (dec_last[1]),
    .dec_data    (dec_data[1]),
    .ctl_taps    (ctl_taps[1]),
    .ctl_warmup  (engine_warmup[1]),
    .ctl_tail    (engine_tail[1]),
    .ctl_enable  (ctl_enable[1]),
    .sts_overrun (engine_overrun[1]),
    .mbist_en    (spine_mode[1]),
    .mbist_addr  (spine_address[1]),
    .mbist_data  (spine_data[1]),
    .mbist_write (spine_write[1]),
    .mbist_read  (spine_read[1]),
    .mbist_port  (spine_port[1]),
    .mbist_fail  (engine_bist_fail[5:3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (engine_scan_out[1])
  );

  tcd_engine u_engine2 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_reset_n[2]),
    .win_valid   (win_valid[2]),
    .win_first   (win_first[2]),
    .win_data    (win_data[2]),
    .win_seed    (win_seed[2]),
    .dec_valid   (dec_valid[2]),
    .dec_last    (dec_last[2]),
    .dec_data    (dec_data[2]),
    .ctl_taps    (ctl_taps[2]),
    .ctl_warmup  (engine_warmup[2]),
    .ctl_tail    (engine_tail[2]),
    .ctl_enable  (ctl_enable[2]),
    .sts_overrun (engine_overrun[2]),
    .mbist_en    (spine_mode[2]),
    .mbist_addr  (spine_address[2]),
    .mbist_data  (spine_data[2]),
    .mbist_write (spine_write[2]),
    .mbist_read  (spine_read[2]),
    .mbist_port  (spine_port[2]),
    .mbist_fail  (engine_bist_fail[8:6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (engine_scan_out[2])
  );

  tcd_engine u_engine3 (
    .core_clk    (core_clk),
    .core_rst_n  (engine_reset_n[3]),
    .win_valid   (win_valid[3]),
    .win_first   (win_first[3]),
    .win_data    (win_data[3]),
    .win_seed    (win_seed[3]),
    .dec_valid   (dec_valid[3]),
    .dec_last    (dec_last[3]),
    .dec_data    (dec_data[3]),
    .ctl_taps    (ctl_taps[3]),
    .ctl_warmup  (engine_warmup[3]),
    .ctl_tail    (engine_tail[3]),
    .ctl_enable  (ctl_enable[3]),
    .sts_overrun (engine_overrun[3]),
    .mbist_en    (spine_mode[3]),
    .mbist_addr  (spine_address[3]),
    .mbist_data  (spine_data[3]),
    .mbist_write (spine_write[3]),
    .mbist_read  (spine_read[3]),
    .mbist_port  (spine_port[3]),
    .mbist_fail  (engine_bist_fail[11:9]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (engine_scan_out[3])
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  tcd_packet_decoder u_packet_decoder (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .request         (request),
    .request_command (request_command),
    .request_address (request_address),
    .request_data    (request_data),
    .response_code   (response_code),
    .response_data   (response_data)
  );

  tcd_metal_revision u_metal_revision (
    .metal_revision (metal_revision)
  );

  tcd_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .request          (request),
    .request_command  (request_command),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_code    (response_code),
    .response_data    (response_data),
    .run_active       (run_active),
    .gap              (gap),
    .engine_overrun   (engine_overrun),
    .write_collision  (write_collision),
    .pcs_active       (pcs_valid),
    .tag_fault        (tag_fault),
    .bist_busy        (bist_busy),
    .bist_done        (mbist_done),
    .bist_fail        (mbist_fail),
    .bist_result      (bist_result),
    .bist_result_done (bist_result_done),
    .metal_revision   (metal_revision),
    .window_warmup    (window_warmup),
    .window_tail      (window_tail),
    .pending_taps     (pending_taps),
    .clock_divider    (clock_divider),
    .restart          (restart)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  // The controller runs from the request to its return to idle, and in
  // reset so that a reset without an edge still clears it
  tcd_clock_gate u_bist_gate (
    .clk         (core_clk),
    .enable      (bist_request | bist_active | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  tcd_bist_controller u_bist_controller (
    .clk          (bist_clk),
    .rst_n        (core_reset_n),
    .request      (bist_request),
    .engine_fail  (engine_fail_held),
    .reorder_fail (reorder_fail_held),
    .active       (bist_active),
    .busy         (bist_busy),
    .bist_mode    (bist_mode),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_port    (bist_port),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .result       (bist_result),
    .result_done  (bist_result_done)
  );

  // The fail flags are taken beside each engine and collar one edge after
  // they are set, so that the flags' wire to the controller is a whole
  // cycle. The last flag is set five edges after the last strobe and taken
  // here at six, before the controller reads the flags at seven.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      engine_fail_held  <= '0;
      reorder_fail_held <= '0;
    end else begin
      engine_fail_held  <= engine_bist_fail;
      reorder_fail_held <= reorder_bist_fail;
    end
  end

  // One stage on the free-running clock at the spine, ahead of every macro
  // and engine. The controller's own clock stops two edges after the
  // request falls, before bist_mode could be seen low through a stage on
  // it. Each collar and engine compares against its own delayed strobes,
  // so the extra edge shifts the compare with the access. The stage has one
  // copy for each engine (0 to 3) and each reorder collar (4, 5), placed
  // beside it, so that the wide BIST fanout stays out of the engines' input
  // budget.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      spine_mode    <= '0;
      spine_address <= '0;
      spine_data    <= '0;
      spine_write   <= '0;
      spine_read    <= '0;
      spine_port    <= '0;
    end else begin
      spine_mode    <= {6{bist_mode}};
      spine_address <= {6{bist_address}};
      spine_data    <= {6{bist_data}};
      spine_write   <= {6{bist_write}};
      spine_read    <= {6{bist_read}};
      spine_port    <= {6{bist_port}};
    end
  end

  // ==========================================================================
  // Reorder buffer and output
  // ==========================================================================

  tcd_reorder_write u_reorder_write (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .write_enable  (run_active),
    .run_parity    (run_parity),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_data      (dec_data),
    .write         (reorder_write),
    .write_address (reorder_write_address),
    .write_data    (reorder_write_data),
    .collision     (write_collision)
  );

  tcd_reorder_ram u_reorder_ram0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_reset_n),
    .test_mode     (test_mode),
    .write         (reorder_write[0]),
    .write_address (reorder_write_address[0]),
    .write_data    (reorder_write_data[0]),
    .read          (reorder_read[0]),
    .read_address  (reorder_read_address),
    .read_data     (reorder_read_data[0]),
    .bist_mode     (spine_mode[4]),
    .bist_address  (spine_address[4]),
    .bist_data     (spine_data[4]),
    .bist_write    (spine_write[4]),
    .bist_read     (spine_read[4]),
    .bist_port     (spine_port[4]),
    .bist_fail     (reorder_bist_fail[0])
  );

  tcd_reorder_ram u_reorder_ram1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_reset_n),
    .test_mode     (test_mode),
    .write         (reorder_write[1]),
    .write_address (reorder_write_address[1]),
    .write_data    (reorder_write_data[1]),
    .read          (reorder_read[1]),
    .read_address  (reorder_read_address),
    .read_data     (reorder_read_data[1]),
    .bist_mode     (spine_mode[5]),
    .bist_address  (spine_address[5]),
    .bist_data     (spine_data[5]),
    .bist_write    (spine_write[5]),
    .bist_read     (spine_read[5]),
    .bist_port     (spine_port[5]),
    .bist_fail     (reorder_bist_fail[1])
  );

  tcd_reorder_read u_reorder_read (
    .clk            (rx_clk),
    .rst_n          (rx_reset_n),
    .run_flag       (run_flag),
    .run_mature     (run_mature),
    .output_start   (output_start),
    .run_parity     (run_parity),
    .count          (rx_count),
    .read           (reorder_read),
    .read_address   (reorder_read_address),
    .read_data      (reorder_read_data),
    .decision_valid (decision_valid),
    .decision_data  (decision_data),
    .tag_fault      (tag_fault)
  );

  tcd_output_stage u_output_stage (
    .clk            (rx_clk),
    .rst_n          (rx_reset_n),
    .decision_valid (decision_valid),
    .decision_data  (decision_data),
    .pcs_valid      (pcs_valid),
    .pcs_data       (pcs_data)
  );

endmodule
