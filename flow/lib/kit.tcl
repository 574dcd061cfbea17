# ============================================================================
# kit.tcl -- IHP SG13G2 views, tracks and scan twins
# ============================================================================

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Liberty names per corner: cells, memories
set kit_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Flip-flops and their scan twins
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Hold margin of every hold repair of both levels, in ns. The kit's SRAMs
# ask up to 0.64 ns of hold at the fast corner, from tables in which the
# figure falls by 0.3 ns and more across the transitions at the pin, so the
# hold that an SRAM input keeps moves with each change of its wire and load:
# in the first routed engine, repair on the global routes met this margin
# and the detailed wires took 0.09 ns of it back. The flat timing check asks
# the same figure at every SRAM input at the fast corner in every mode, on
# sign-off's extraction.
set hold_margin 0.1

set row_height 3.78
set site_width 0.48

proc read_kit_lef {memories} {
  read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach memory $memories {
    read_lef $::kit_dir/sg13g2_sram/lef/$memory.lef
  }
}

proc read_kit_liberty {corner memories} {
  lassign [dict get $::kit_corners $corner] cells suffix
  read_liberty $::kit_dir/sg13g2_stdcell/lib/$cells.lib
  foreach memory $memories {
    read_liberty $::kit_dir/sg13g2_sram/lib/${memory}_$suffix.lib
  }
}

# Metal1 to Metal5 on the cell grid, 0.48 um across and 0.42 um up
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
