# ============================================================================
# route.tcl -- froe_tcd engine pin diodes, global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
open_stage cts
define_top_scenes {slow fast}
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Engine pin diodes
# ----------------------------------------------------------------------------

# The engine's abstract tells the router little of the gates behind its
# pins, so nets across its edge can break the antenna rule in the GDS while
# check_antennas passes. A diode is put beside each engine input, on the
# spine side of the halo, and beside each gate that an engine output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [microns [$diode_master getWidth]]
set halo 5.0
set diodes 0

proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "engine_diode_$::diodes"]
  $diode setLocation [dbu $x] [dbu [expr {floor($y / $::row_height) * $::row_height}]]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}

foreach engine [instances_of $engine_block] {
  lassign [instance_box $engine] engine_llx - engine_urx
  set engine_x [expr {($engine_llx + $engine_urx) / 2}]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[microns [$box xMin]] > $engine_x} {
        add_diode $net [expr {$engine_urx + $halo + 1.0}] $y
      } else {
        add_diode $net [expr {$engine_llx - $halo - 1.0 - $diode_width}] $y
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $engine} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net [microns $x] [microns $y]
        }
      }
    }
  }
}
puts "Engine pin diodes: $diodes"

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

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

# Detailed routing starts only from timing that is near closed. Setup is
# judged with the test inputs at 0, as in the functional mode.
set test_inputs [get_ports {scan_en test_mode mbist_en}]
set hold_slack [worst_slack -min]
set_case_analysis 0 $test_inputs
set setup_slack [worst_slack -max]
unset_case_analysis $test_inputs
puts [format "Functional setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < -0.2 || $hold_slack < 0.0} {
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

# The metal revision bridges are drawn by hand, and held as special wiring,
# which the router leaves alone, through every detailed route
draw_revision_special

# A fixed thread count and seed keep the wires the same from run to run
set_thread_count 8
detailed_route -or_seed 1 -output_drc $layout_dir/route_drc.rpt -verbose 1

# Long wires to the ports can still break the antenna rule once routed in
# detail: diodes and a further route, three rounds at most
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -or_seed 1 -output_drc $layout_dir/route_drc.rpt -verbose 1
}

# The router's report always holds the revision bridges against their
# blockages, which are taken out below. Any other fault left open is routed
# again from the wires in place, two rounds at most.
proc route_faults {report} {
  set faults 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:} $line] && ![regexp {net:u_metal_revision\S* obstruction:} $line]} {
      incr faults
    }
  }
  close $channel
  return $faults
}
for {set round 0} {$round < 2 && [route_faults $layout_dir/route_drc.rpt] > 0} {incr round} {
  puts "Route faults besides the revision bridges: [route_faults $layout_dir/route_drc.rpt]"
  detailed_route -or_seed 1 -output_drc $layout_dir/route_drc.rpt -verbose 1
}
route_revision_wires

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
