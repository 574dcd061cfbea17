// ============================================================================
// tcd_registers.sv -- register map, sticky errors and tap sets
// ============================================================================

module tcd_registers
  import tcd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                request,
  input  logic [3:0]          request_command,
  input  logic [11:0]         request_address,
  input  logic [15:0]         request_data,
  output logic [3:0]          response_code,
  output logic [15:0]         response_data,

  input  logic                run_active,
  input  logic                gap,
  input  logic [3:0]          engine_overrun,
  input  logic                write_collision,
  input  logic                pcs_active,
  input  logic                tag_fault,
  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic                bist_fail,
  input  logic [13:0]         bist_result,
  input  logic                bist_result_done,
  input  logic [3:0]          metal_revision,

  output logic [4:0]          window_warmup,
  output logic [4:0]          window_tail,
  output logic [TAPSET_W-1:0] pending_taps,
  output logic [3:0]          clock_divider,
  output logic                restart
);

  localparam int          TAP_REGISTERS    = 2 * TAPS;
  localparam int          COMMIT_DELAY     = 4;

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL  = 12'h001;
  localparam logic [11:0] ADDRESS_WINDOW   = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h003;
  localparam logic [11:0] ADDRESS_ERRORS   = 12'h004;
  localparam logic [11:0] ADDRESS_BIST     = 12'h005;
  localparam logic [11:0] ADDRESS_REVISION = 12'h006;
  localparam logic [11:0] ADDRESS_LATENCY  = 12'h007;
  localparam logic [11:0] ADDRESS_CLOCK    = 12'h008;
  localparam logic [11:0] ADDRESS_TAP      = 12'h010;

  localparam logic [3:0]  COMMAND_WRITE    = 4'd1;
  localparam logic [3:0]  COMMAND_READ     = 4'd2;

  localparam logic [3:0]  CODE_DONE        = 4'd0;
  localparam logic [3:0]  CODE_COMMAND     = 4'd1;
  localparam logic [3:0]  CODE_ADDRESS     = 4'd2;
  localparam logic [3:0]  CODE_RANGE       = 4'd3;
  localparam logic [3:0]  CODE_READ_ONLY   = 4'd4;

  localparam logic [15:0] ID_VALUE         = {12'h7C0, 4'(TAPS)};
  localparam logic [7:0]  BASE_REVISION    = 8'd5;

  // Fixed latency of the decoder in rx_clk cycles, from the edge at which
  // the FFE takes a sample to the edge at which the PCS takes its decision
  // from pcs_data (interface specification, section 7), for the timestamp
  // correction of PTP. Added on metal in release 1.2.
  localparam logic [15:0] LATENCY_VALUE    = 16'd544;

  // Error bits
  localparam int          ERROR_GAP        = 0;
  localparam int          ERROR_TAG        = 1;
  localparam int          ERROR_OVERRUN    = 2;
  localparam int          ERROR_COMMAND    = 3;

  logic                     is_write;
  logic                     is_read;
  logic                     select_id;
  logic                     select_control;
  logic                     select_window;
  logic                     select_status;
  logic                     select_errors;
  logic                     select_bist;
  logic                     select_revision;
  logic                     select_latency;
  logic                     select_clock;
  logic [TAP_REGISTERS-1:0] select_tap;
  logic                     known_address;
  logic                     window_range;
  logic                     divider_range;
  logic                     write_done;
  logic [15:0]              read_value;
  logic [15:0]              tap_value;
  logic [15:0]              status_value;

  logic [TAPSET_W-1:0]      shadow_taps;
  logic [COMMIT_DELAY-1:0]  commit_pipe;
  logic                     pending_clk;
  logic [3:0]               errors;
  logic [3:0]               error_events;
  logic [3:0]               error_clear;
  logic                     pcs_active_sync;
  logic                     tag_fault_sync;
  logic                     tag_fault_seen;
  logic                     overrun_seen;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  assign is_write        = request_command == COMMAND_WRITE;
  assign is_read         = request_command == COMMAND_READ;
  assign select_id       = request_address == ADDRESS_ID;
  assign select_control  = request_address == ADDRESS_CONTROL;
  assign select_window   = request_address == ADDRESS_WINDOW;
  assign select_status   = request_address == ADDRESS_STATUS;
  assign select_errors   = request_address == ADDRESS_ERRORS;
  assign select_bist     = request_address == ADDRESS_BIST;
  assign select_revision = request_address == ADDRESS_REVISION;
  assign select_latency  = request_address == ADDRESS_LATENCY;
  assign select_clock    = request_address == ADDRESS_CLOCK;

  for (genvar i = 0; i < TAP_REGISTERS; i++) begin : gen_select
    assign select_tap[i] = request_address == ADDRESS_TAP + 12'(i);
  end

  assign known_address = select_id | select_control | select_window | select_status | select_errors | select_bist | select_revision |
                         select_latency | select_clock | (|select_tap);
  assign window_range  = (request_data[4:0] > 5'(EDGE_MAX)) | (request_data[12:8] > 5'(EDGE_MAX));
  assign divider_range = (request_data[3:0] != DIVIDER_SLOW) & (request_data[3:0] != DIVIDER_FAST);

  always_comb begin
    if (!is_write && !is_read)
      response_code = CODE_COMMAND;
    else if (!known_address)
      response_code = CODE_ADDRESS;
    else if (is_write && ((select_window && window_range) || (select_clock && divider_range)))
      response_code = CODE_RANGE;
    else if (is_write && (select_id || select_status || select_bist || select_revision || select_latency))
      response_code = CODE_READ_ONLY;
    else
      response_code = CODE_DONE;
  end

  assign write_done = request & is_write & (response_code == CODE_DONE);

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign status_value = {11'd0, bist_fail, bist_done, bist_busy, pcs_active_sync, run_active};

  always_comb begin
    tap_value = '0;
    for (int i = 0; i < TAP_REGISTERS; i++)
      tap_value = tap_value | (select_tap[i] ? shadow_taps[16*i +: 16] : 16'd0);
  end

  always_comb begin
    read_value = tap_value;
    if (select_id)
      read_value = ID_VALUE;
    if (select_window)
      read_value = {3'd0, window_tail, 3'd0, window_warmup};
    if (select_status)
      read_value = status_value;
    if (select_errors)
      read_value = {12'd0, errors};
    if (select_bist)
      read_value = {bist_result_done, 1'b0, bist_result};
    if (select_revision)
      read_value = {BASE_REVISION, 4'd0, metal_revision};
    if (select_latency)
      read_value = LATENCY_VALUE;
    if (select_clock)
      read_value = {12'd0, clock_divider};
  end

  assign response_data = (is_read && response_code == CODE_DONE) ? read_value : 16'd0;

  // ==========================================================================
  // Window, clock and control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_warmup <= 5'(EDGE_MAX);
      window_tail   <= 5'(EDGE_MAX);
    end else if (write_done & select_window) begin
      window_warmup <= request_data[4:0];
      window_tail   <= request_data[12:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clock_divider <= DIVIDER_SLOW;
    else if (write_done & select_clock)
      clock_divider <= request_data[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart     <= 1'b0;
      commit_pipe <= '0;
    end else begin
      restart     <= write_done & select_control & request_data[0];
      commit_pipe <= {commit_pipe[COMMIT_DELAY-2:0], write_done & select_control & request_data[1]};
    end
  end

  // ==========================================================================
  // Tap sets
  // ==========================================================================

  // The tap gates stay open in reset: both sets must read zero afterwards,
  // and a reset held from power-up shows no edge in a random-start simulation
  for (genvar i = 0; i < TAP_REGISTERS; i++) begin : gen_shadow
    logic        shadow_clk;
    logic [15:0] shadow_word;

    tcd_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((write_done & select_tap[i]) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n)
        shadow_word <= '0;
      else
        shadow_word <= request_data;
    end

    assign shadow_taps[16*i +: 16] = shadow_word;
  end

  // The commit reaches the pending set at edge c + 5, c being the transfer of
  // its second word. Blocks whose first sample transfers up to c + 3 keep the
  // old taps and later ones take the new, inside the window of c + 2 to c + 8.
  // The next request writes a shadow register at c + 6 at the earliest, so the
  // copy is still the one of the commit.
  tcd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_pipe[COMMIT_DELAY-1] | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n)
      pending_taps <= '0;
    else
      pending_taps <= shadow_taps;
  end

  // ==========================================================================
  // Status and errors
  // ==========================================================================

  tcd_sync u_pcs_active_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pcs_active),
    .sync_out (pcs_active_sync)
  );

  tcd_sync u_tag_fault_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tag_fault),
    .sync_out (tag_fault_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_fault_seen <= 1'b0;
      overrun_seen   <= 1'b0;
    end else begin
      tag_fault_seen <= tag_fault_sync;
      overrun_seen   <= (|engine_overrun) | write_collision;
    end
  end

  always_comb begin
    error_events                = '0;
    error_events[ERROR_GAP]     = gap;
    error_events[ERROR_TAG]     = tag_fault_sync & ~tag_fault_seen;
    error_events[ERROR_OVERRUN] = overrun_seen;
    error_events[ERROR_COMMAND] = request & (response_code != CODE_DONE);
  end

  assign error_clear = (write_done & select_errors) ? request_data[3:0] : 4'd0;

  // An event beats a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      errors <= '0;
    else
      errors <= (errors & ~error_clear) | error_events;
  end

endmodule
