# ============================================================================
# eco.tcl -- tcd_engine timing repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scenes.tcl
set ::clock_tree_built 1
open_stage route
define_kit_scenes {slow fast} $memories
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef

foreach scene {slow fast} {
  puts "Scene $scene before repair"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as routed, to find the nets whose pins change
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::hold_margin
detailed_placement

# Wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

set_thread_count 8
detailed_route -or_seed 1 -output_drc $layout_dir/eco_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas
drt::check_drc -output_file $layout_dir/eco_check.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
foreach scene {slow fast} {
  puts "Scene $scene after repair"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_design_area
