// ============================================================================
// tcd_traceback.sv -- best state search and decision output
// ============================================================================

module tcd_traceback
  import tcd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic                                   run,
  input  logic                                   output_enable,

  input  logic [STATES-1:0][METRIC_W-1:0]        path_metric,

  input  logic                                   search,
  input  logic                                   start,
  input  logic                                   start_half,
  input  logic [4:0]                             start_warmup,
  input  logic [4:0]                             start_tail,

  output logic                                   read_request,
  output logic [7:0]                             read_address,
  input  logic                                   read_grant,
  input  logic [STATES-1:0][SURVIVOR_W-1:0]      read_data,

  output logic                                   done,
  output logic                                   half,

  output logic                                   dec_valid,
  output logic                                   dec_last,
  output logic [DECISION_W-1:0]                  dec_data
);

  localparam int INDEX_W = 7;

  // ==========================================================================
  // Best state search
  // ==========================================================================

  // The final metrics stand from the search edge until the next block
  // start. Three compare levels, one per cycle, give the state a cycle
  // before the first read word is used, also when the reads start with the
  // search.

  logic                                   search_clk;
  logic [2:0]                             search_token;
  logic [3:0][METRIC_W-1:0]               level1_metric;
  logic [3:0]                             level1_odd;
  logic [1:0][METRIC_W-1:0]               level2_metric;
  logic [1:0][1:0]                        level2_state;
  logic [2:0]                             best_state;

  // b replaces a only when strictly smaller, so the lower index wins a tie
  function automatic logic smaller(input logic [METRIC_W-1:0] b, input logic [METRIC_W-1:0] a);
    logic [METRIC_W-1:0] difference;
    difference = b - a;
    return difference[METRIC_W-1];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_token <= '0;
    end else begin
      search_token <= {search_token[1:0], search};
    end
  end

  tcd_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (|search_token),
    .test_enable (test_mode),
    .gated_clk   (search_clk)
  );

  // Each level keeps only the index bits that it decides.
  // No reset: each level is written before the next one reads it.
  always_ff @(posedge search_clk) begin
    if (search_token[0]) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (smaller(path_metric[2 * pair + 1], path_metric[2 * pair])) begin
          level1_metric[pair] <= path_metric[2 * pair + 1];
          level1_odd[pair]    <= 1'b1;
        end else begin
          level1_metric[pair] <= path_metric[2 * pair];
          level1_odd[pair]    <= 1'b0;
        end
      end
    end
    if (search_token[1]) begin
      for (int group = 0; group < 2; group++) begin
        if (smaller(level1_metric[2 * group + 1], level1_metric[2 * group])) begin
          level2_metric[group] <= level1_metric[2 * group + 1];
          level2_state[group]  <= {1'b1, level1_odd[2 * group + 1]};
        end else begin
          level2_metric[group] <= level1_metric[2 * group];
          level2_state[group]  <= {1'b0, level1_odd[2 * group]};
        end
      end
    end
    if (search_token[2]) begin
      if (smaller(level2_metric[1], level2_metric[0])) begin
        best_state <= {1'b1, level2_state[1]};
      end else begin
        best_state <= {1'b0, level2_state[0]};
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Words are read from the block's last symbol down to its first decided
  // one. Addresses do not depend on read data, so reads run ahead of the
  // state recursion by the three-cycle read pipeline.

  logic [INDEX_W-1:0]    index;
  logic [4:0]            index_low;
  logic [INDEX_W-1:0]    index_decided;
  logic                  issuing;
  logic [2:0]            pipe_valid;
  logic [2:0]            pipe_decided;
  logic [2:0]            pipe_last;

  assign read_request = issuing;
  assign read_address = {half, index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half          <= 1'b0;
      index         <= '0;
      index_low     <= '0;
      index_decided <= '0;
      issuing       <= 1'b0;
    end else if (!run) begin
      issuing <= 1'b0;
    end else if (start) begin
      half          <= start_half;
      index         <= INDEX_W'(start_warmup) + INDEX_W'(start_tail) + INDEX_W'(DECIDED - 1);
      index_low     <= start_warmup;
      index_decided <= INDEX_W'(start_warmup) + INDEX_W'(DECIDED - 1);
      issuing       <= 1'b1;
    end else if (read_grant) begin
      index <= index - 1'b1;
      if (index == INDEX_W'(index_low)) begin
        issuing <= 1'b0;
      end
    end
  end

  // Grant, macro read, capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid   <= '0;
      pipe_decided <= '0;
      pipe_last    <= '0;
    end else if (!run) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid   <= {pipe_valid[1:0], read_grant};
      pipe_decided <= {pipe_decided[1:0], index <= index_decided};
      pipe_last    <= {pipe_last[1:0], index == INDEX_W'(index_low)};
    end
  end

  // ==========================================================================
  // State recursion and output
  // ==========================================================================

  logic                    first;
  logic [2:0]              state;
  logic [2:0]              state_now;
  // Bits 15:14 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SURVIVOR_W-1:0]   entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    step;
  logic                    output_now;

  assign step       = pipe_valid[2];
  assign output_now = step & pipe_decided[2];
  assign state_now  = first ? best_state : state;
  assign entry      = read_data[state_now];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      state <= '0;
      done  <= 1'b0;
    end else if (!run) begin
      first <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= step & pipe_last[2];
      if (start) begin
        first <= 1'b1;
      end else if (step) begin
        first <= 1'b0;
      end
      if (step) begin
        state <= {state_now[0], entry[1:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last  <= 1'b0;
      dec_data  <= '0;
    end else begin
      dec_valid <= output_enable & run & output_now;
      dec_last  <= output_enable & run & output_now & pipe_last[2];
      dec_data  <= (output_enable & run & output_now) ? entry[DECISION_W+1:2] : '0;
    end
  end

endmodule
