// ============================================================================
// tcd_input_stage.sv -- FFE registers, run control and time base
// ============================================================================

module tcd_input_stage
  import tcd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      ffe_valid,
  input  logic [PAIRS*SAMPLE_W-1:0] ffe_data,

  input  logic                      restart,
  input  logic                      bist_request,
  input  logic [4:0]                run_warmup,
  input  logic [3:0]                clock_divider,
  input  logic [COUNT_W-1:0]        count,

  output logic                      sample_valid,
  output logic                      sample_first,
  output logic                      next_valid,
  output logic                      next_first,
  output logic [PAIRS*SAMPLE_W-1:0] sample_data,
  output logic                      run_active,
  output logic [3:0]                ctl_enable,
  output logic                      gap,

  output logic [COUNT_W-1:0]        output_start,
  output logic                      run_parity,
  output logic                      run_flag,
  output logic                      run_mature
);

  // Quiet loads count from the cycle after the event to the first cycle that
  // may take a sample: a gap at edge g opens g + 16, the restart pulse of
  // cycle c + 1 opens c + 16, mbist_en low from b (seen in cycle b + 1) opens
  // b + 16, and a reset whose synchronizer releases at edge r + 2 opens r + 64.
  localparam int QUIET_W       = 6;
  localparam int QUIET_RESET   = 63;
  localparam int QUIET_GAP     = 15;
  localparam int QUIET_RESTART = 14;
  localparam int QUIET_BIST    = 15;

  // Legal low cycles are 15 or 16 edges apart at divider 15, 5 or 6 at 13
  localparam int GAP_SPAN_15   = 11;
  localparam int GAP_SPAN_13   = 4;

  // The first low ffe_valid cycle of a run, at edge L, follows a core edge
  // (L - 3) that falls less than 0.5 ns (divider 15) or 1.5 ns (divider 13)
  // before a receive edge. The count synchronizer takes the count of that
  // receive edge at edge L + 5 (3.5 to 4 ns after it) at divider 15 and at
  // edge L - 1 (3.5 to 5 ns after it, 3 ns or more before the next) at 13.
  // The decoded count arrives four edges later, at the edge after the one
  // at which the sample of that receive edge transfers. The stamp takes it
  // there, together with the sample index of the edge before, and the
  // start step forms R0 from both one edge later.
  localparam int STEP_W        = 4;
  localparam int STAMP_STEP_15 = 8;
  localparam int START_STEP_15 = 9;
  localparam int FLAG_STEP_15  = 10;
  localparam int STAMP_STEP_13 = 2;
  localparam int START_STEP_13 = 3;
  localparam int FLAG_STEP_13  = 4;

  // Sample s has receive count N - m + s, where m is the index of the
  // sample of the receive edge that counts N, which the stamp step reads as
  // the index of the next sample. The PCS takes a decision at the receive
  // edge whose count is that value plus the latency, so R0, the count of the
  // first decided sample W, is N - m + W + LATENCY.
  localparam int SUM_W         = COUNT_W + 2;
  localparam int MATURE_FIRST  = 256;
  localparam int MATURE_LAST   = COUNT_SPAN / 2 - 1;

  logic                      run_fast;
  logic                      fast;
  logic [3:0]                gap_span;
  logic [STEP_W-1:0]         stamp_step;
  logic [STEP_W-1:0]         start_step;
  logic [STEP_W-1:0]         flag_step;

  logic                      ffe_valid_q;
  logic [PAIRS*SAMPLE_W-1:0] ffe_data_q;
  logic [QUIET_W-1:0]        quiet;
  logic [QUIET_W-1:0]        quiet_next;
  logic [3:0]                low_window;
  logic                      low_in_run;
  logic                      gap_now;
  logic                      run_end;
  logic                      run_start;
  logic                      take;

  logic [COUNT_W-1:0]        count_previous;
  logic                      count_alive;
  logic [STEP_W-1:0]         measure_step;
  logic                      measured;
  logic                      measure_go;
  logic [COUNT_W-1:0]        sample_count;
  logic [COUNT_W-1:0]        stamp_index;
  logic signed [SUM_W-1:0]   stamp_sum;
  logic signed [SUM_W-1:0]   start_sum;
  logic [COUNT_W-1:0]        start_wrapped;
  logic signed [SUM_W-1:0]   distance;
  logic signed [SUM_W-1:0]   distance_wrapped;
  logic                      mature_now;
  logic                      mature_seen;

  // ==========================================================================
  // FFE registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_valid_q <= 1'b0;
      ffe_data_q  <= '0;
    end else begin
      ffe_valid_q <= ffe_valid;
      ffe_data_q  <= ffe_data;
    end
  end

  // ==========================================================================
  // Divider of the run
  // ==========================================================================

  // Taken with the run's first sample, when the window unit takes W and T.
  // Outside a run and in the run's first cycle the gap window follows the
  // register directly, as no measurement step has begun yet.
  assign fast = (run_active & ~sample_first) ? run_fast : (clock_divider == DIVIDER_FAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run_fast <= 1'b0;
    else if (sample_first)
      run_fast <= clock_divider == DIVIDER_FAST;
  end

  assign gap_span   = fast     ? 4'(GAP_SPAN_13)        : 4'(GAP_SPAN_15);
  assign stamp_step = run_fast ? STEP_W'(STAMP_STEP_13) : STEP_W'(STAMP_STEP_15);
  assign start_step = run_fast ? STEP_W'(START_STEP_13) : STEP_W'(START_STEP_15);
  assign flag_step  = run_fast ? STEP_W'(FLAG_STEP_13)  : STEP_W'(FLAG_STEP_15);

  // ==========================================================================
  // Run start and end
  // ==========================================================================

  assign low_in_run = run_active & ~ffe_valid_q;
  assign gap_now    = low_in_run & (low_window != '0);
  assign run_end    = run_active & (gap_now | restart | bist_request);
  assign run_start  = ~run_active & ffe_valid_q & (quiet == '0) & (low_window == '0) & ~restart & ~bist_request;
  assign take       = ffe_valid_q & ((run_active & ~run_end) | run_start);

  // Quiet period, the later of overlapping ones
  always_comb begin
    quiet_next = (quiet == '0) ? '0 : quiet - 1'b1;
    if (bist_request && quiet_next < QUIET_W'(QUIET_BIST))
      quiet_next = QUIET_W'(QUIET_BIST);
    else if (gap_now && quiet_next < QUIET_W'(QUIET_GAP))
      quiet_next = QUIET_W'(QUIET_GAP);
    else if (restart && quiet_next < QUIET_W'(QUIET_RESTART))
      quiet_next = QUIET_W'(QUIET_RESTART);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet        <= QUIET_W'(QUIET_RESET);
      run_active   <= 1'b0;
      ctl_enable   <= '0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      gap          <= 1'b0;
    end else begin
      quiet        <= quiet_next;
      run_active   <= (run_active & ~run_end) | run_start;
      ctl_enable   <= {4{quiet_next == '0}};
      sample_valid <= take;
      sample_first <= run_start;
      gap          <= gap_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_data <= '0;
    else if (take)
      sample_data <= ffe_data_q;
  end

  // The slicer keeps its own copies of sample_valid and sample_first
  assign next_valid = take;
  assign next_first = run_start;

  // Gap window, loaded by every low cycle, in a run or out of one. A low
  // while it is open is a gap in a run. A run starts only while it is
  // closed, G edges or more after the last low, so that the first low of a
  // run is never the second of a pair and a low before the run, such as a
  // sample lost in the quiet period, only delays the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      low_window <= '0;
    else if (!ffe_valid_q)
      low_window <= gap_span;
    else if (low_window != '0)
      low_window <= low_window - 1'b1;
  end

  // ==========================================================================
  // Time base
  // ==========================================================================

  // Count advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_previous <= COUNT_W'(COUNT_FIRST);
      count_alive    <= 1'b0;
    end else begin
      count_previous <= count;
      count_alive    <= count_alive | (count != count_previous);
    end
  end

  // Measurement steps
  assign measure_go = low_in_run & ~run_end & count_alive & ~measured & (measure_step == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_step <= '0;
      measured     <= 1'b0;
    end else if (run_start | run_end) begin
      measure_step <= '0;
      measured     <= 1'b0;
    end else if (measure_go) begin
      measure_step <= STEP_W'(1);
    end else if (measure_step == flag_step) begin
      measure_step <= '0;
      measured     <= 1'b1;
    end else if (measure_step != '0) begin
      measure_step <= measure_step + 1'b1;
    end
  end

  // Index of the next sample, kept until the measurement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= '0;
    else if (run_start)
      sample_count <= COUNT_W'(1);
    else if (take & ~measured)
      sample_count <= sample_count + 1'b1;
  end

  // Output start R0, the constant part added at the stamp step
  assign start_sum = stamp_sum - SUM_W'(stamp_index);

  always_comb begin
    if (start_sum > SUM_W'(COUNT_LAST))
      start_wrapped = COUNT_W'(start_sum - SUM_W'(COUNT_SPAN));
    else if (start_sum < SUM_W'(COUNT_FIRST))
      start_wrapped = COUNT_W'(start_sum + SUM_W'(COUNT_SPAN));
    else
      start_wrapped = COUNT_W'(start_sum);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_sum    <= SUM_W'(COUNT_FIRST + LATENCY);
      stamp_index  <= '0;
      output_start <= COUNT_W'(COUNT_FIRST);
    end else begin
      if (measure_step == stamp_step) begin
        stamp_sum   <= SUM_W'(count) + SUM_W'(run_warmup) + SUM_W'(LATENCY);
        stamp_index <= sample_count;
      end
      if (measure_step == start_step)
        output_start <= start_wrapped;
    end
  end

  // A run is mature once the count is well past R0. The read side then takes
  // any block start when it rejoins, because a long run may have wrapped the
  // count since R0.
  assign distance = SUM_W'(count) - SUM_W'(output_start);

  always_comb begin
    if (distance < 0)
      distance_wrapped = distance + SUM_W'(COUNT_SPAN);
    else
      distance_wrapped = distance;
  end

  assign mature_now = (distance_wrapped >= SUM_W'(MATURE_FIRST)) & (distance_wrapped <= SUM_W'(MATURE_LAST));

  // The compare is taken one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mature_seen <= 1'b0;
    else
      mature_seen <= mature_now;
  end

  // Held data and flags for the read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_parity <= 1'b0;
      run_flag   <= 1'b0;
      run_mature <= 1'b0;
    end else begin
      run_parity <= run_parity ^ run_start;
      run_flag   <= ~run_end & (run_flag | (measure_step == flag_step));
      run_mature <= ~run_end & run_flag & (run_mature | mature_seen);
    end
  end

endmodule
