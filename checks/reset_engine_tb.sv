// ============================================================================
// reset_engine_tb.sv -- four-state reset check of tcd_engine
// ============================================================================

`timescale 1ns/1ps

module reset_engine_tb;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        win_valid = 1'b0;
  logic        win_first = 1'b0;
  logic [31:0] win_data = '0;
  logic [23:0] win_seed = '0;
  logic        dec_valid;
  logic        dec_last;
  logic [11:0] dec_data;
  logic [63:0] ctl_taps = '0;
  logic [4:0]  ctl_warmup = 5'd16;
  logic [4:0]  ctl_tail = 5'd16;
  logic        ctl_enable = 1'b0;
  logic        sts_overrun;
  logic        mbist_en = 1'b0;
  logic [7:0]  mbist_addr = '0;
  logic        mbist_data = 1'b0;
  logic        mbist_write = 1'b0;
  logic        mbist_read = 1'b0;
  logic        mbist_port = 1'b0;
  logic [2:0]  mbist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  tcd_engine dut (.*);

  // Clock
  // It starts after the reset is asserted, so only the asynchronous clears
  // can make the outputs known at the first check.
  initial begin
    #10;
    forever #3.75 core_clk = ~core_clk;
  end

  // Control outputs
  localparam int CONTROLS = 6;

  wire [CONTROLS-1:0] controls = {dec_valid, dec_last, sts_overrun, mbist_fail};

  string names [CONTROLS] = '{
    "dec_valid", "dec_last", "sts_overrun", "mbist_fail[2]", "mbist_fail[1]", "mbist_fail[0]"
  };

  // Checks
  bit checking = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  string phase = "reset from an unknown start";

  task automatic sample();
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
        if (unknown[i] == 0)
          $display("RESET %s unknown at %0.1f ns (%s)", names[i], $realtime, phase);
        unknown[i]++;
      end
    end
  endtask

  always @(core_clk)
    if (checking) begin
      #1;
      sample();
    end

  // Reset from unknown at time 0, then the run enable as the window unit gives it
  initial begin
    core_rst_n = 1'b0;
    #1;
    checking = 1'b1;
    sample();
    #39;
    core_rst_n = 1'b1;
    #100;
    ctl_enable = 1'b1;
    #1000;

    phase = "reset while enabled";
    core_rst_n = 1'b0;
    #32;
    core_rst_n = 1'b1;
    #1000;

    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (unknown[i] != 0) begin
        $display("RESET %s unknown in %0d of %0d samples", names[i], unknown[i], samples);
        failed++;
      end
    if (failed != 0) begin
      $display("RESET FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
      $error("reset check failed");
    end else
      $display("RESET PASS: %0d control outputs known in %0d samples", CONTROLS, samples);
  endtask

endmodule
