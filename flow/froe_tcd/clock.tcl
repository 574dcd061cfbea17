# ============================================================================
# clock.tcl -- froe_tcd clock trunks, trees and repair behind them
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
open_stage place
define_top_scenes {slow fast}
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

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
# Trunk procedures
# ----------------------------------------------------------------------------

set trunk_cell sg13g2_buf_16
set tap_cell   sg13g2_buf_8
set delay_cell sg13g2_buf_4
set trunk_buffers {}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One buffer of the given cell in front of the load pins, at a point
proc add_buffer {cell name loads point} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
    -load_pins [get_pins $loads] -location $point -buffer_name $name -net_name $name]]
  lappend ::trunk_buffers $buffer
  return $buffer
}

# A chain of trunk buffers, the first at the first point in front of the
# loads, each next one in front of the one before; returns the last
proc add_trunk {name loads points} {
  foreach point $points {
    set buffer [add_buffer $::trunk_cell $name $loads $point]
    set loads [list [$buffer getName]/A]
  }
  return $buffer
}

# Clock pins left on a net
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  return $loads
}

# Trunks and taps at twice the minimum width and spacing, set before any
# delay is measured, since the wider wires are faster
proc assign_trunk_rule {} {
  foreach buffer $::trunk_buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_double -net [$net getName]
      }
    }
  }
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# core_clk trunk
# ----------------------------------------------------------------------------

# The engine clock pins lie symmetric about the die centre, two on each
# side of the spine, so one buffer per side serves a column of engines.
set engine_pins {}
set sum_x 0.0
set sum_y 0.0
foreach engine [instances_of $engine_block] {
  set pin [$engine findITerm core_clk]
  lassign [pin_centre $pin] x y
  lappend engine_pins [list $pin $x $y]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $engine_pins]}]
set centre_y [expr {$sum_y / [llength $engine_pins]}]

set branch_inset 20.0
foreach side {west east} {
  set loads {}
  foreach item $engine_pins {
    lassign $item pin x y
    if {($side eq "west") == ($x < $centre_x)} {
      lappend loads [pin_name $pin]
      set branch_x [expr {$side eq "west" ? $x + $branch_inset : $x - $branch_inset}]
    }
  }
  set branch($side) [add_trunk clk_$side $loads [list [list $branch_x $centre_y]]]
}

# The top's own sinks hang on two taps at the centre: one for registers and
# macros, one for the clock gates, so that each gated branch can be delayed
# on its own to meet the engines.
set core_net [[$block findBTerm core_clk] getNet]
set gates {}
set registers {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $branch(west) || $inst eq $branch(east)} {
    continue
  }
  if {[is_clock_gate $inst]} {
    lappend gates [pin_name $iterm]
  } else {
    lappend registers [pin_name $iterm]
  }
}
set tap(core) [add_buffer $tap_cell clk_core_tap $registers [list $centre_x [expr {$centre_y - 10}]]]
set gate_tap(core) [add_buffer $tap_cell clk_core_gates $gates [list $centre_x [expr {$centre_y + 10}]]]

set centre [add_trunk clk_centre \
  [clock_loads $core_net] [list [list $centre_x $centre_y]]]

# Up the spine from the pin, with a buffer on each side of the reorder
# macro that stands across the centre line
lassign [pin_centre [lindex [[$block findBTerm core_clk] getBPins] 0]] port_x port_y
set clearance 15.0
set spine_points {}
foreach macro [instances_of $reorder_macro] {
  lassign [instance_box $macro] llx lly urx ury
  if {$llx < $centre_x && $urx > $centre_x && $ury < $centre_y} {
    lappend spine_points [list $centre_x [expr {$ury + $clearance}]] \
                         [list $centre_x [expr {$lly - $clearance}]]
  }
}
set core_lly [microns [[$block getCoreArea] yMin]]

# The first buffer is shifted west so that its input lies over the port.
# With the pin offset from the port, the router jogged 10.56 um on Metal5
# at the default width, since it tapers the wire that leaves a pin.
set input_box [[[[ord::get_db] findMaster $trunk_cell] findMTerm A] getBBox]
set input_offset [microns [expr {([$input_box xMin] + [$input_box xMax]) / 2}]]
set first_x [expr {round(($port_x - $input_offset) / $site_width) * $site_width}]
lappend spine_points [list $first_x [expr {$core_lly + 2 * $row_height}]]
add_trunk clk_spine [clock_loads $core_net] $spine_points

# ----------------------------------------------------------------------------
# rx_clk trunk
# ----------------------------------------------------------------------------

# From the east edge along the east channel to the spine, where the read
# side, its synchronizers and the output stage are
set rx_net [[$block findBTerm rx_clk] getNet]
lassign [pin_centre [lindex [[$block findBTerm rx_clk] getBPins] 0]] rx_x rx_y
set gates {}
set registers {}
foreach load [clock_loads $rx_net] {
  if {[is_clock_gate [$block findInst [file dirname $load]]]} {
    lappend gates $load
  } else {
    lappend registers $load
  }
}
set rx_tap_x [expr {$centre_x + ($rx_x > $centre_x ? 1 : -1) * 150.0}]
set tap(rx) [add_buffer $tap_cell clk_rx_tap $registers [list $rx_tap_x [expr {$rx_y - 10}]]]
set gate_tap(rx) [add_buffer $tap_cell clk_rx_gates $gates [list $rx_tap_x [expr {$rx_y + 10}]]]

# Repeaters at most 450 um apart, the last one at the pin
set trunk_reach 450.0
set length [expr {abs($rx_x - $rx_tap_x)}]
set count [expr {int(ceil($length / $trunk_reach))}]
set rx_points {}
for {set step 1} {$step <= $count} {incr step} {
  set x [expr {$rx_tap_x + ($rx_x - $rx_tap_x) * $step / $count}]
  lappend rx_points [list [expr {$step == $count ? $x - 10 : $x}] $rx_y]
}
add_trunk clk_rx [clock_loads $rx_net] $rx_points

detailed_placement
create_ndr -name clock_double -width *2 -spacing *2
assign_trunk_rule
foreach buffer $trunk_buffers {
  lassign [$buffer getLocation] x y
  puts [format "Trunk %-20s %-14s at %8.2f %8.2f um" [$buffer getName] \
    [[$buffer getMaster] getName] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder works below the taps and the clock gates only; the
# trunks stay as placed. The kit's Liberty allows a fanout of 8, on clock
# nets too. Leaves take 7, so that a flop added on metal beside a spare
# group finds a leaf with room. CTS_ARGS bounds the skew that the tree
# builder may spend on timing.
set tree_nets {}
foreach root [list $tap(core) $gate_tap(core) $tap(rx) $gate_tap(rx)] {
  lappend tree_nets [[[$root findITerm X] getNet] getName]
}
set clock_gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend clock_gates $inst
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 7 -apply_ndr none {*}$::env(CTS_ARGS)
report_spare_leaves

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The engine views hold their internal insertion as a clock tree path from
# the clock pin. The top's registers and macros are delayed to the engines'
# registers: pin arrival plus that insertion, at the slow corner.
proc view_insertion {lib_file type slew} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set arc [string first "timing_type : $type;" $text]
  set values [quoted_after $text [string first "values(" $text $arc]]
  set start [expr {[string first "cell_rise(" $text $arc] + 10}]
  set template [string range $text $start [expr {[string first ")" $text $start] - 1}]]
  set index [quoted_after $text [string first "index_1(" $text [string first "lu_table_template($template)" $text]]]

  # Linear between the two nearest table points
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Comma list between the next pair of double quotes
proc quoted_after {text start} {
  set first [expr {[string first "\"" $text $start] + 1}]
  set last [expr {[string first "\"" $text $first] - 1}]
  return [split [string range $text $first $last] ,]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Tap or clock gate whose tree holds a clock pin, up through the tree's
# buffers and inverters
proc tree_root {iterm roots} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || $driver in $roots} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc root_input {root} {
  return [$root findITerm [expr {[is_clock_gate $root] ? "CLK" : "A"}]]
}

# Port budgets count from the mean register arrival, which the tree has
# just set, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set view_slow $engine_dir/${engine_block}_slow.lib
set engine_latest {}
foreach item $engine_pins {
  set pin [pin_name [lindex $item 0]]
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  set slew [get_property [get_pins $pin] slew_max_rise]
  lappend engine_latest [expr {$arrival + [view_insertion $view_slow max_clock_tree_path $slew]}]
  puts [format "Engine pin %-18s trunk %.3f ns  slew %.3f ns" $pin $arrival $slew]
}
set target(core_clk) [expr {[tcl::mathop::+ {*}$engine_latest] / [llength $engine_latest]}]
puts [format "Engine registers at %.3f ns on average, view insertion included" $target(core_clk)]

# Clock pins of the top's registers and macros, grouped by the root of
# their tree
set roots [concat [list $tap(core) $tap(rx)] $clock_gates]
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_block || [is_clock_gate $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [regexp {^(CLK|[AB]_CLK|[AB]_BIST_CLK)$} [[$iterm getMTerm] getName]]} {
      set root [tree_root $iterm $roots]
      if {$root ne ""} {
        dict lappend groups [$root getName] [pin_name $iterm]
      }
    }
  }
}

# rx_clk has no engine to meet: its groups meet the latest of them
set target(rx_clk) 0.0
dict for {name pins} $groups {
  if {[clock_root [root_input [$block findInst $name]]] eq "rx_clk"} {
    set target(rx_clk) [expr {max($target(rx_clk), [mean_arrival $pins])}]
  }
}

# Buffers go in front of each tap or gate until its sinks' mean arrival
# lies within half a buffer of the target
dict for {name pins} $groups {
  set input [root_input [$block findInst $name]]
  set clock [clock_root $input]
  set before [mean_arrival $pins]
  set step 0.1
  set added 0
  while {$target($clock) - [mean_arrival $pins] > $step / 2 && $added < 20} {
    set last [mean_arrival $pins]
    add_buffer $delay_cell clk_delay [list [pin_name $input]] [pin_centre $input]
    estimate_parasitics -placement
    set step [expr {max(0.02, [mean_arrival $pins] - $last)}]
    incr added
  }
  puts [format "Balance %-8s %-44s %4d sinks  %.3f -> %.3f ns  target %.3f ns  %2d buffers" \
    $clock $name [llength $pins] $before [mean_arrival $pins] $target($clock) $added]
}
detailed_placement
assign_trunk_rule
set_dont_touch [get_cells [lmap buffer $trunk_buffers {$buffer getName}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The balanced taps moved the mean register arrival, so the port budgets
# are set again
read_sdc $sdc_file

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05

# Hold margin of flow/lib/kit.tcl
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Insertion from the core_clk pin at the slow corner: the engines'
# registers by their pin arrival and view, the top's by its own tree
estimate_parasitics -placement
set earliest 1e9
set latest 0.0
foreach item $engine_pins {
  set pin [pin_name [lindex $item 0]]
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  set slew [get_property [get_pins $pin] slew_max_rise]
  set low [expr {$arrival + [view_insertion $view_slow min_clock_tree_path $slew]}]
  set high [expr {$arrival + [view_insertion $view_slow max_clock_tree_path $slew]}]
  set earliest [expr {min($earliest, $low)}]
  set latest [expr {max($latest, $high)}]
  puts [format "Trunk delay to %-18s %.3f ns, engine registers %.3f to %.3f ns" $pin $arrival $low $high]
}
dict for {name pins} $groups {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  if {[clock_root [root_input [$block findInst $name]]] eq "core_clk"} {
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  puts [format "Tree %-44s %4d sinks  %.3f to %.3f ns, mean %.3f ns" $name [llength $pins] \
    $low $high [mean_arrival $pins]]
}
puts [format "core_clk insertion estimate %.3f to %.3f ns, skew %.3f ns" $earliest $latest \
  [expr {$latest - $earliest}]]
report_clock_latency -clock core_clk -scenes slow
report_clock_latency -clock rx_clk -scenes slow
foreach scene {slow fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
