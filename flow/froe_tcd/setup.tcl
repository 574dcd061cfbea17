# ============================================================================
# setup.tcl -- froe_tcd inputs, views and layers
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl

set design     froe_tcd
set layout_dir $::env(LAYOUT_DIR)
set netlist    $::env(LAYOUT_NETLIST)
set sdc_file   $::env(LAYOUT_SDC)
set engine_dir $::env(ENGINE_LAYOUT_DIR)
set corner     slow

set engine_block  tcd_engine
set reorder_macro RM_IHPSG13_2P_256x16_c2_bm_bist
set memories      [list $reorder_macro]

set routing_layers Metal1-TopMetal2

file mkdir $layout_dir
read_kit_liberty $corner $memories
read_liberty $engine_dir/${engine_block}_$corner.lib
