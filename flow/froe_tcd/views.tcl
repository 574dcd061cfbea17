# ============================================================================
# views.tcl -- froe_tcd abstract and timing view of one corner
# ============================================================================

# setup.tcl loads the slow Liberty, so this session loads its own corner
# alone. With two corners loaded, every view would get the slow
# clock-to-output.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/antenna.tcl

set design       froe_tcd
set layout_dir   $::env(LAYOUT_DIR)
set sdc_file     $::env(LAYOUT_SDC)
set engine_dir   $::env(ENGINE_LAYOUT_DIR)
set final_stage  $::env(LAYOUT_FINAL)
set corner       $::env(LAYOUT_CORNER)
set views_dir    $::env(VIEWS_DIR)
set spef_file    $::env(VIEWS_SPEF)
set engine_block tcd_engine
set memories     [list RM_IHPSG13_2P_256x16_c2_bm_bist]

file mkdir $views_dir

# ----------------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------------

read_kit_liberty $corner $memories
read_liberty $engine_dir/${engine_block}_$corner.lib
read_db $layout_dir/$final_stage.odb

# The corner's hand-off parasitics, with the sign-off extraction's corner
# RC. The flow's own extraction is nominal at every corner, which put the
# engine's slow view 0.24 ns early on its outputs.
read_spef $spef_file

# The driving cells name a slow-corner buffer, which would be counted into
# every arc of the view
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
report_clock_latency -clock {core_clk rx_clk}

# Mean clock arrivals for the hand-off SDC: the early and late arrival of
# the register that the port delays count from. The clock pins get the
# SDC's driver first, as outside the views, so this comes after the view.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk rx_clk}]
set out [open $layout_dir/${design}_$corner.arrival w]
foreach clock {core_clk rx_clk} {
  set words [at_mean_arrival $clock]
  if {[lindex $words 2] ne "-reference_pin"} {
    error "$clock has no built tree"
  }
  set pin [lindex $words 3]
  puts $out [list $clock [get_full_name $pin] [format %.4f [get_property $pin arrival_min_rise]] \
    [format %.4f [get_property $pin arrival_max_rise]]]
}
close $out

if {$corner ne "slow"} {
  exit
}

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

set missing [pins_without_antenna $views_dir/$design.lef]
if {[llength $missing] > 0} {
  error "[llength $missing] signal pins without antenna areas: [lrange $missing 0 9]"
}
