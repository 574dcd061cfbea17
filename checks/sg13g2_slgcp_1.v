// ============================================================================
// sg13g2_slgcp_1.v -- clock gate model beside the Liberty models
// ============================================================================

// The Liberty read leaves out integrated clock gates. The enable latch is
// open while CLK is low and takes GATE or the test enable SCE.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
