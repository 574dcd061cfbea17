# ============================================================================
# clock.tcl -- tcd_engine clock tree and repair behind it
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scenes.tcl
open_stage place
define_kit_scenes {slow fast} $memories
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# Repair may otherwise hang new buffers, or a register, on a port's own
# net beside its buffer, so the nets between ports and their buffers stay
# as they are. The clock ports are left to the tree.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8, on clock nets too. CTS_ARGS bounds
# the skew that the tree builder may spend on timing.
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$::env(CTS_ARGS)

# Trunk at twice the minimum width and spacing, down two levels from the pin
create_ndr -name clock_double -width *2 -spacing *2
foreach net [clock_levels core_clk 2] {
  assign_ndr -ndr clock_double -net [$net getName]
  puts "Clock rule clock_double on [$net getName]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the tree has
# just set, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05

# Hold into the SRAMs needs 0.1 ns more than the Liberty asks
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -clock core_clk -scenes slow
report_clock_skew -clock core_clk -scenes slow
foreach scene {slow fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
