# ============================================================================
# place.tcl -- froe_tcd scan chains and placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
open_stage grid
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Engine chains
# ----------------------------------------------------------------------------

# Engine k's chains leave on scan_out[4k+3:4k], which the RTL ties low
set block [ord::get_db_block]
foreach engine [instances_of $engine_block] {
  set first [[[$engine findITerm "scan_in\[0\]"] getNet] getBTerms]
  regexp {\[(\d+)\]} [[lindex $first 0] getName] -> base
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_out\[[expr {$base + $chain}]\]"]
    drive_port $port [output_net [$engine findITerm "scan_out\[$chain\]"]]
  }
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

global_placement -density 0.6

set chain_file $layout_dir/scan_chains.txt
file delete $chain_file
stitch_scan_chains core_clk {16 17 18 19} $chain_file
stitch_scan_chains rx_clk {20} $chain_file
if {[llength [unchained_flops]] > 0} {
  error "flops outside every chain: [lrange [unchained_flops] 0 9]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.6

# The south-end region has done its work. Legalization keeps every cell
# outside its group out of it, port buffers and repeaters too, which left
# the south ports' buffers 200 um from their pins, so it is removed here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
improve_placement
check_placement

save_stage place
write_verilog $layout_dir/$design.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Functional mode: the flow constraints leave the test inputs free
set_case_analysis 0 [get_ports {scan_en test_mode mbist_en}]
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 3 -format end
report_design_area

global_route -allow_congestion -verbose
