# ============================================================================
# setup.tcl -- tcd_engine inputs, views and layers
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl

set design     tcd_engine
set layout_dir $::env(LAYOUT_DIR)
set netlist    $::env(LAYOUT_NETLIST)
set sdc_file   $::env(LAYOUT_SDC)
set corner     [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]

set survivor_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set sample_macro   RM_IHPSG13_2P_256x32_c2_bm_bist
set memories       [list $survivor_macro $sample_macro]

set routing_layers Metal1-TopMetal1

file mkdir $layout_dir
read_kit_liberty $corner $memories
