// ============================================================================
// chip_monitor.sv -- resets and BIST results at the chip's pins
// ============================================================================

`timescale 1ns/1ps

module chip_monitor;

  int   tests   = 0;
  int   failing = 0;
  logic done_before = 1'b0;
  bit   released = 1'b0;

  // First release of both resets, before which every register is held clear
  always @(posedge tcd_tb.core_rst_n or posedge tcd_tb.rx_rst_n)
    if (!released && tcd_tb.core_rst_n === 1'b1 && tcd_tb.rx_rst_n === 1'b1) begin
      released = 1'b1;
      $display("CHIP RESET released at %0d ps", $rtoi($realtime * 1000.0));
    end

  // Each assertion of either reset
  always @(negedge tcd_tb.core_rst_n)
    $display("CHIP RESET core_rst_n asserted at %0d ps", $rtoi($realtime * 1000.0 + 0.5));

  always @(negedge tcd_tb.rx_rst_n)
    $display("CHIP RESET rx_rst_n asserted at %0d ps", $rtoi($realtime * 1000.0 + 0.5));

  // Sampled at the rising edge, a whole period after the registers that
  // drive both pins changed them. At the slow corner the pins settle about
  // 3.6 ns after the edge, after the falling edge at 6.5 ns.
  always @(posedge tcd_tb.core_clk) begin
    if (tcd_tb.mbist_done === 1'b1 && done_before !== 1'b1) begin
      tests++;
      if (tcd_tb.mbist_fail !== 1'b0)
        failing++;
      $display("CHIP BIST test %0d done at %0.1f ns, mbist_fail %b", tests, $realtime, tcd_tb.mbist_fail);
    end
    done_before = tcd_tb.mbist_done;
  end

  final
    $display("CHIP BIST %0d tests, %0d failing, %0d macro models", tests, failing, tcd_case_pkg::fault_models);

endmodule

bind tcd_tb chip_monitor u_chip_monitor ();
