# ============================================================================
# route.tcl -- tcd_engine global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scenes.tcl
set ::clock_tree_built 1
open_stage cts
define_kit_scenes {slow fast} $memories

# The tracks are the kit's cell grid, made with the floorplan
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# No layer adjustment: with any, the port wires along the east edge
# overflow their gcells
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose

# Repair on the routes, which read slower than the placement estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion.rpt

estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts "Scene $scene at global route"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min

# Detailed routing starts only from timing that is near closed
if {[worst_slack -max] < -0.2 || [worst_slack -min] < 0.0} {
  error "timing too far off for detailed routing"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A fixed thread count and seed keep the wires the same from run to run
set_thread_count 8
detailed_route -or_seed 1 -output_drc $layout_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: the decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Parasitics extraction drops the router's patches, so the database is
# written first
save_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas
drt::check_drc -output_file $layout_dir/route_check.rpt
report_design_area
