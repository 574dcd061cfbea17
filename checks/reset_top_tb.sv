// ============================================================================
// reset_top_tb.sv -- four-state reset check of froe_tcd
// ============================================================================

`timescale 1ns/1ps

module reset_top_tb;

  // Ports
  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n;
  logic        rx_rst_n;
  logic        ffe_valid = 1'b0;
  logic [31:0] ffe_data = '0;
  logic        pcs_valid;
  logic [11:0] pcs_data;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [15:0] cfg_in_data = '0;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b1;
  logic [15:0] cfg_out_data;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  froe_tcd dut (.*);

  // Clocks
  // Both start after the resets are asserted, so only the asynchronous
  // clears can make the outputs known at the first check.
  initial begin
    #10;
    forever #3.75 core_clk = ~core_clk;
  end

  initial begin
    #10.3;
    forever #4.0 rx_clk = ~rx_clk;
  end

  // Control outputs
  localparam int CONTROLS = 17;

  wire [CONTROLS-1:0] controls = {
    cfg_in_ready, cfg_out_valid, pcs_valid, mbist_done, mbist_fail,
    dut.u_engine0.dec_valid, dut.u_engine0.dec_last, dut.u_engine0.sts_overrun,
    dut.u_engine1.dec_valid, dut.u_engine1.dec_last, dut.u_engine1.sts_overrun,
    dut.u_engine2.dec_valid, dut.u_engine2.dec_last, dut.u_engine2.sts_overrun,
    dut.u_engine3.dec_valid, dut.u_engine3.dec_last, dut.u_engine3.sts_overrun
  };

  string names [CONTROLS] = '{
    "cfg_in_ready", "cfg_out_valid", "pcs_valid", "mbist_done", "mbist_fail",
    "u_engine0.dec_valid", "u_engine0.dec_last", "u_engine0.sts_overrun",
    "u_engine1.dec_valid", "u_engine1.dec_last", "u_engine1.sts_overrun",
    "u_engine2.dec_valid", "u_engine2.dec_last", "u_engine2.sts_overrun",
    "u_engine3.dec_valid", "u_engine3.dec_last", "u_engine3.sts_overrun"
  };

  // Checks
  bit checking = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];

  task automatic sample(string phase);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
        if (unknown[i] == 0)
          $display("RESET %s unknown at %0.1f ns (%s)", names[i], $realtime, phase);
        unknown[i]++;
      end
    end
  endtask

  string phase = "both resets from an unknown start";

  always @(core_clk or rx_clk)
    if (checking) begin
      #1;
      sample(phase);
    end

  // Resets
  // They fall from unknown at time 0, and each is held for the minimum of
  // four rx_clk periods.
  initial begin
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #1;
    checking = 1'b1;
    sample(phase);
    #39;
    core_rst_n = 1'b1;
    #3;
    rx_rst_n = 1'b1;
    #2000;

    phase = "core_rst_n alone";
    core_rst_n = 1'b0;
    #32;
    core_rst_n = 1'b1;
    #1500;

    phase = "rx_rst_n alone";
    rx_rst_n = 1'b0;
    #32;
    rx_rst_n = 1'b1;
    #1500;

    phase = "both resets, overlapping";
    core_rst_n = 1'b0;
    #10;
    rx_rst_n = 1'b0;
    #40;
    core_rst_n = 1'b1;
    #5;
    rx_rst_n = 1'b1;
    #1500;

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
