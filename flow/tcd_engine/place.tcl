# ============================================================================
# place.tcl -- tcd_engine scan chains and placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
open_stage grid
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A first placement gives the flops the places that order the chains
global_placement -density 0.6

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups on an even grid, at most 230 by 188 um apart, so that no site is
# more than about 150 um from one: over the band between the survivor
# macros, and over the strips north and south of the sample buffer
lassign [instances_of $survivor_macro] survivor0 survivor1
lassign [halo_box $survivor0] - north_lly north_urx -
lassign [halo_box $survivor1] - - south_urx south_ury
lassign [halo_box [instances_of $sample_macro]] sample_llx sample_lly - -
set core [[ord::get_db_block] getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_llx core_lly core_urx core_ury

set spare_points [concat \
  [grid_points [list $core_llx $south_ury $sample_llx $north_lly] 230 188] \
  [grid_points [list $north_urx $north_lly $sample_llx $core_ury] 230 188] \
  [grid_points [list $south_urx $core_lly $core_urx $sample_lly] 230 188]]
set group 0
foreach point $spare_points {
  spare_group [format spare_g%02d $group] {*}$point core_clk
  incr group
}
global_connect
report_spares
lassign [spare_reach] reach reach_x reach_y
puts [format "Spare groups: %d, farthest site %.0f um from a group, at %.0f %.0f um" \
  $group $reach $reach_x $reach_y]
if {$reach > 160} {
  error "spare groups leave a site $reach um from the nearest"
}

# Chains, the spare flops among them
set chain_file $layout_dir/scan_chains.txt
file delete $chain_file
stitch_scan_chains core_clk {0 1 2 3} $chain_file
if {[llength [unchained_flops]] > 0} {
  error "flops outside every chain: [lrange [unchained_flops] 0 9]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synthesis buffered the nets before the cells had places, so its buffers
# go and repair_design buffers again from the placed wires
remove_buffers

puts "Tie cells: [share_tie_cells 30 8] shared by nearby loads"
global_connect
global_placement -timing_driven -routability_driven -density 0.6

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
