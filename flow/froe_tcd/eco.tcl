# ============================================================================
# eco.tcl -- froe_tcd timing repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
open_stage route
define_top_scenes {slow fast}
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

# The metal revision bridges are drawn by hand, and held as special wiring,
# which the router leaves alone, through every detailed route
draw_revision_special

set_thread_count 8
detailed_route -or_seed 1 -output_drc $layout_dir/eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -or_seed 1 -output_drc $layout_dir/eco_drc.rpt -verbose 1
}

# Sign-off's antenna check read 203 against the limit of 200 on a net into
# an engine's ctl_taps pin that this check passed, so nets within the
# margin are repaired too, by jumpers or diodes, and routed once more
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route -or_seed 1 -output_drc $layout_dir/eco_drc.rpt -verbose 1
route_revision_wires

# The Metal2 blockages over the unused revision bridges served the router
# alone. Left in the final layout, they touch the vias of the bridges in
# use, which sign-off's routing check reads as shorts with an obstruction
# (12 on the first run with them). A later change on metal that runs the
# router puts them back first (reserve_revision_bridges).
set revision_cells {}
for {set bit 0} {$bit < $::revision_bits} {incr bit} {
  foreach prefix {u_high u_low u_bit} {
    lappend revision_cells [[ord::get_db_block] findInst u_metal_revision.$prefix$bit]
  }
}
set revision_xs {}
set revision_ys {}
foreach inst $revision_cells {
  set box [$inst getBBox]
  lappend revision_xs [$box xMin] [$box xMax]
  lappend revision_ys [$box yMin] [$box yMax]
}
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal2" && [$obstruction getInstance] eq "NULL" &&
      [$box xMin] >= [tcl::mathfunc::min {*}$revision_xs] &&
      [$box xMax] <= [tcl::mathfunc::max {*}$revision_xs] &&
      [$box yMin] >= [tcl::mathfunc::min {*}$revision_ys] &&
      [$box yMax] <= [tcl::mathfunc::max {*}$revision_ys]} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
if {$released != 2 * $::revision_bits} {
  error "revision bridges: $released Metal2 blockages found, [expr {2 * $::revision_bits}] expected"
}
puts "Revision bridges: $released Metal2 blockages removed after the last route"

# ----------------------------------------------------------------------------
# Reorder macro pin pairs
# ----------------------------------------------------------------------------

# The reorder macro's LEF shows each pin as a small square at its edge and
# leaves a band behind it open, where the GDS carries the pin's metal on.
# Where the router joins two pins of one net side by side, a wire that ends
# in that band leaves a notch against the next pin's metal (rule M2.b) that
# only the GDS shows. The gap between such pins is filled with metal of
# their net, out to the spacing rule from the LEF's obstructions.
set patches 0
foreach macro [instances_of $reorder_macro] {
  set transform [$macro getTransform]
  lassign [instance_box $macro] macro_llx - macro_urx
  set obstructions {}
  foreach box [[$macro getMaster] getObstructions] {
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    lappend obstructions [list [$box getTechLayer] $rect]
  }
  foreach low [$macro getITerms] {
    set net [$low getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach high [$macro getITerms] {
      set low_box [$low getBBox]
      set high_box [$high getBBox]
      set layer [[lindex [[lindex [[$low getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set gap [expr {[$high_box yMin] - [$low_box yMax]}]
      if {[$high getNet] ne $net || [$high_box xMin] != [$low_box xMin] ||
          $gap <= 0 || $gap >= 2 * [$layer getSpacing]} {
        continue
      }

      # Pins on the east edge open to the west, and the other way round
      set spacing [$layer getSpacing]
      set inward_west [expr {[microns [$low_box xMax]] > ($macro_llx + $macro_urx) / 2}]
      set inner {}
      foreach item $obstructions {
        lassign $item obs_layer rect
        if {$obs_layer ne $layer || [$rect yMax] <= [$low_box yMin] || [$rect yMin] >= [$high_box yMax]} {
          continue
        }
        if {$inward_west && [$rect xMax] <= [$low_box xMin]} {
          lappend inner [$rect xMax]
        } elseif {!$inward_west && [$rect xMin] >= [$low_box xMax]} {
          lappend inner [$rect xMin]
        }
      }
      set x0 [$low_box xMin]
      set x1 [$low_box xMax]
      if {$inner ne "" && $inward_west} {
        set x0 [expr {min($x0, [tcl::mathfunc::max {*}$inner] + $spacing)}]
      } elseif {$inner ne ""} {
        set x1 [expr {max($x1, [tcl::mathfunc::min {*}$inner] - $spacing)}]
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $layer $x0 [$low_box yMax] $x1 [$high_box yMin] DRCFILL
      incr patches
    }
  }
}
puts "Pin pair patches: $patches"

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
