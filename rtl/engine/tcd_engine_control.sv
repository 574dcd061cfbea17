// ============================================================================
// tcd_engine_control.sv -- block sequencing and forward pass timing
// ============================================================================

module tcd_engine_control
  import tcd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  input  logic                                   win_valid,
  input  logic                                   win_first,
  input  logic [PAIRS*SAMPLE_W-1:0]              win_data,
  input  logic [SEED_W-1:0]                      win_seed,
  input  logic [TAPSET_W-1:0]                    ctl_taps,
  input  logic [4:0]                             ctl_warmup,
  input  logic [4:0]                             ctl_tail,
  input  logic                                   ctl_enable,
  input  logic                                   mbist_en,

  output logic                                   run,
  output logic                                   output_enable,
  output logic [TAPSET_W-1:0]                    taps,
  output logic [SEED_W-1:0]                      seed,

  output logic                                   sample_write,
  output logic [7:0]                             sample_write_address,
  output logic [PAIRS*SAMPLE_W-1:0]              sample_write_data,
  output logic                                   sample_read,
  output logic [7:0]                             sample_read_address,

  output logic                                   recursion_start,
  output logic                                   stage1_enable,
  output logic                                   stage2_enable,
  output logic                                   stage3_enable,
  output logic [7:0]                             survivor_write_address,
  output logic                                   survivor_write_used,

  output logic                                   traceback_search,
  output logic                                   traceback_start,
  output logic [4:0]                             traceback_warmup,
  output logic [4:0]                             traceback_tail,
  output logic                                   traceback_half,
  input  logic                                   traceback_done,
  input  logic                                   traced_half,

  output logic                                   sts_overrun
);

  localparam int INDEX_W = 7;

  // ==========================================================================
  // Block acceptance
  // ==========================================================================

  logic                       next_half;
  logic [1:0]                 half_busy;
  logic                       forward_busy;
  logic                       block_arrival;
  logic                       block_start;
  logic [INDEX_W-1:0]         block_last;

  // Intake and output stop at the first edge with ctl_enable low. The
  // registered copy clears the rest a cycle later, away from the port timing.
  assign output_enable = ctl_enable & ~mbist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= output_enable;
    end
  end

  assign block_arrival = output_enable & run & win_valid & win_first;
  assign block_start   = block_arrival & ~half_busy[next_half] & ~forward_busy;
  assign block_last    = INDEX_W'(ctl_warmup) + INDEX_W'(ctl_tail) + INDEX_W'(DECIDED - 1);

  // A refused block is dropped whole, so the work in flight completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_overrun <= 1'b0;
    end else begin
      sts_overrun <= block_arrival & ~block_start;
    end
  end

  // Half state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_half <= 1'b0;
      half_busy <= '0;
    end else if (!run) begin
      next_half <= 1'b0;
      half_busy <= '0;
    end else begin
      if (block_start) begin
        next_half            <= ~next_half;
        half_busy[next_half] <= 1'b1;
      end
      if (traceback_done) begin
        half_busy[traced_half] <= 1'b0;
      end
    end
  end

  // W and T of each half
  logic [1:0][4:0] warmup_half;
  logic [1:0][4:0] tail_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup_half <= '0;
      tail_half   <= '0;
    end else if (block_start) begin
      warmup_half[next_half] <= ctl_warmup;
      tail_half[next_half]   <= ctl_tail;
    end
  end

  // Taps and seed
  logic config_clk;

  tcd_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // No reset: loaded at every block start before the recursion reads them
  always_ff @(posedge config_clk) begin
    taps <= ctl_taps;
    seed <= win_seed;
  end

  // ==========================================================================
  // Sample buffer writes
  // ==========================================================================

  logic                 forward_half;
  logic [INDEX_W-1:0]   last_index;
  logic                 fill_active;
  logic [INDEX_W-1:0]   fill_index;
  logic                 fill_write;
  logic                 sample_write_next;
  logic                 input_clk;

  assign fill_write        = output_enable & run & win_valid & ~win_first & fill_active;
  assign sample_write_next = block_start | fill_write;

  // Half and length of the block in the forward pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_half <= 1'b0;
      last_index   <= '0;
    end else if (block_start) begin
      forward_half <= next_half;
      last_index   <= block_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_index  <= '0;
    end else if (!run) begin
      fill_active <= 1'b0;
    end else if (block_start) begin
      fill_active <= 1'b1;
      fill_index  <= INDEX_W'(1);
    end else if (fill_write) begin
      fill_index <= fill_index + 1'b1;
      if (fill_index == last_index) begin
        fill_active <= 1'b0;
      end
    end
  end

  // No reset on the sample buffer's strobes and addresses, as in the
  // survivor store: they fall through run at the first edge after a reset
  always_ff @(posedge clk) begin
    sample_write <= sample_write_next;
    if (block_start) begin
      sample_write_address <= {next_half, INDEX_W'(0)};
    end else if (fill_write) begin
      sample_write_address <= {forward_half, fill_index};
    end
  end

  tcd_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (sample_write_next),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  // No reset: written to the buffer only with sample_write
  always_ff @(posedge input_clk) begin
    sample_write_data <= win_data;
  end

  // ==========================================================================
  // Forward pass
  // ==========================================================================

  // One symbol every three cycles, read from the buffer two cycles after the
  // block's first sample. Samples arrive at 1.07 cycles each at divider 15 and
  // 1.23 at 13, so every read finds its sample written and the pass takes the
  // same cycles at both.

  logic                 issue_active;
  logic [1:0]           issue_phase;
  logic [INDEX_W-1:0]   issue_index;
  logic                 issue_now;
  logic                 read_last;
  logic                 macro_token;
  logic                 macro_last;
  logic                 capture_token;
  logic                 capture_last;
  logic                 stage1_token;
  logic                 stage1_last;
  logic                 stage2_token;
  logic                 stage2_last;
  logic                 forward_last;
  logic [INDEX_W-1:0]   write_index;

  assign issue_now = issue_active & (issue_phase == 2'd0);

  // Read issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_phase  <= '0;
      issue_index  <= '0;
    end else if (!run) begin
      issue_active <= 1'b0;
    end else if (block_start) begin
      issue_active <= 1'b1;
      issue_phase  <= '0;
      issue_index  <= '0;
    end else if (issue_active) begin
      issue_phase <= (issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1;
      if (issue_now) begin
        issue_index <= issue_index + 1'b1;
        if (issue_index == last_index) begin
          issue_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else if (issue_now) begin
      read_last <= issue_index == last_index;
    end
  end

  always_ff @(posedge clk) begin
    sample_read <= run & ~mbist_en & issue_now;
    if (issue_now) begin
      sample_read_address <= {forward_half, issue_index};
    end
  end

  // Stage tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recursion_start <= 1'b0;
      macro_token     <= 1'b0;
      macro_last      <= 1'b0;
      capture_token   <= 1'b0;
      capture_last    <= 1'b0;
      stage1_token    <= 1'b0;
      stage1_last     <= 1'b0;
      stage2_token    <= 1'b0;
      stage2_last     <= 1'b0;
    end else if (!run) begin
      recursion_start <= 1'b0;
      macro_token     <= 1'b0;
      capture_token   <= 1'b0;
      stage1_token    <= 1'b0;
      stage2_token    <= 1'b0;
    end else begin
      recursion_start <= block_start;
      macro_token     <= sample_read;
      macro_last      <= read_last;
      capture_token   <= macro_token;
      capture_last    <= macro_last;
      stage1_token    <= capture_token;
      stage1_last     <= capture_last;
      stage2_token    <= stage1_token;
      stage2_last     <= stage1_last;
    end
  end

  assign stage1_enable = capture_token;
  assign stage2_enable = stage1_token;
  assign stage3_enable = stage2_token;
  assign forward_last  = stage2_token & stage2_last;

  // Busy from block start to the last survivor word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_busy <= 1'b0;
    end else if (!run) begin
      forward_busy <= 1'b0;
    end else if (block_start) begin
      forward_busy <= 1'b1;
    end else if (forward_last) begin
      forward_busy <= 1'b0;
    end
  end

  // Survivor write address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (block_start) begin
      write_index <= '0;
    end else if (stage3_enable) begin
      write_index <= write_index + 1'b1;
    end
  end

  assign survivor_write_address = {forward_half, write_index};

  // The traceback reads the block's words down to index W, so the W
  // warm-up symbols' words are never read. Their write cycles keep the
  // forward pass's slot in the survivor macros, and the macros stay
  // unselected in them.
  assign survivor_write_used = write_index >= INDEX_W'(warmup_half[forward_half]);

  // ==========================================================================
  // Traceback start
  // ==========================================================================

  // The best state is searched as the forward pass ends, while the final
  // metrics stand, and the reads wait another 3 * (32 - W - T) cycles, so
  // every traceback starts in cycle 386 after its block start, as at
  // W = T = 16. An earlier start for a short block would let its decisions
  // overwrite a reorder slot before the block four earlier is read out.
  // The next forward pass ends at least 291 cycles later and a traceback
  // takes under 180, so searches and tracebacks never queue.

  logic [6:0] wait_cycles;
  logic       waiting;
  logic [6:0] wait_count;
  logic       wait_half;

  assign wait_cycles = 7'(3) * (7'(2 * EDGE_MAX) - 7'(warmup_half[forward_half])
                                                 - 7'(tail_half[forward_half]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
      wait_half  <= 1'b0;
    end else if (!run) begin
      waiting <= 1'b0;
    end else if (forward_last) begin
      waiting    <= wait_cycles != '0;
      wait_count <= wait_cycles;
      wait_half  <= forward_half;
    end else if (waiting) begin
      wait_count <= wait_count - 1'b1;
      if (wait_count == 7'd1) begin
        waiting <= 1'b0;
      end
    end
  end

  assign traceback_search = run & forward_last;
  assign traceback_start  = run & (forward_last ? wait_cycles == '0 : waiting & (wait_count == 7'd1));
  assign traceback_half   = waiting ? wait_half : forward_half;
  assign traceback_warmup = warmup_half[traceback_half];
  assign traceback_tail   = tail_half[traceback_half];

endmodule
