// ============================================================================
// tcd_metal_revision.sv -- metal revision from tie cell pairs
// ============================================================================

module tcd_metal_revision (
  output logic [3:0] metal_revision
);

  // These cells are kept through synthesis and placed side by side in the
  // layout, so a change on one metal or via layer moves a buffer's input from
  // its tie-low cell to the tie-high cell and flips that bit.

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] tie_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] tie_low;

  // Bit 0
  (* dont_touch = "true" *)
  sg13g2_tiehi u_high0 (
    .L_HI (tie_high[0])
  );

  (* dont_touch = "true" *)
  sg13g2_tielo u_low0 (
    .L_LO (tie_low[0])
  );

  (* dont_touch = "true" *)
  sg13g2_buf_1 u_bit0 (
    .A (tie_low[0]),
    .X (metal_revision[0])
  );

  // Bit 1
  (* dont_touch = "true" *)
  sg13g2_tiehi u_high1 (
    .L_HI (tie_high[1])
  );

  (* dont_touch = "true" *)
  sg13g2_tielo u_low1 (
    .L_LO (tie_low[1])
  );

  (* dont_touch = "true" *)
  sg13g2_buf_1 u_bit1 (
    .A (tie_low[1]),
    .X (metal_revision[1])
  );

  // Bit 2
  (* dont_touch = "true" *)
  sg13g2_tiehi u_high2 (
    .L_HI (tie_high[2])
  );

  (* dont_touch = "true" *)
  sg13g2_tielo u_low2 (
    .L_LO (tie_low[2])
  );

  (* dont_touch = "true" *)
  sg13g2_buf_1 u_bit2 (
    .A (tie_low[2]),
    .X (metal_revision[2])
  );

  // Bit 3
  (* dont_touch = "true" *)
  sg13g2_tiehi u_high3 (
    .L_HI (tie_high[3])
  );

  (* dont_touch = "true" *)
  sg13g2_tielo u_low3 (
    .L_LO (tie_low[3])
  );

  (* dont_touch = "true" *)
  sg13g2_buf_1 u_bit3 (
    .A (tie_low[3]),
    .X (metal_revision[3])
  );

endmodule
