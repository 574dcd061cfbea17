# ============================================================================
# check_floorplan.tcl -- placed engine against its floorplan and scan plan
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl

set layout $::env(CHECK_LAYOUT)
set survivor_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set sample_macro   RM_IHPSG13_2P_256x32_c2_bm_bist

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_kit_lef [list $survivor_macro $sample_macro]
  read_def $layout
}
set block [ord::get_db_block]

set failures 0
proc item {name ok detail} {
  puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

proc overlap? {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_of [$block getDieArea]]  die_llx die_lly die_urx die_ury
lassign [box_of [$block getCoreArea]] core_llx core_lly core_urx core_ury

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The routed layout must sit at the specification's 54%; a placed one only
# within reach of it, ahead of the tree, repair and diodes
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
  item utilization [expr {$utilization >= 53.5 && $utilization <= 54.5}] \
    [format "%.2f%% of the core (routed, 54 within 0.5)" $utilization]
} else {
  item utilization [expr {$utilization >= 48 && $utilization <= 58}] \
    [format "%.1f%% of the core (placed, 48 to 58)" $utilization]
}
set die_area [expr {($die_urx - $die_llx) * ($die_ury - $die_lly)}]
item die_area [expr {$die_area <= 1094000}] [format "%.0f um2 (at most 1,094,000)" $die_area]

set aspect [expr {($die_urx - $die_llx) / ($die_ury - $die_lly)}]
item aspect [expr {abs($aspect / 1.6 - 1) <= 0.02}] \
  [format "%.3f : 1 (1.6 within 2%%), die %.2f x %.2f um" $aspect \
    [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Side of the macro that its signal pins face
proc pin_side {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
  }
  lassign [instance_box $inst] llx lly urx ury
  set gaps [list \
    west  [expr {[tcl::mathfunc::max {*}$xs] - $llx}] \
    east  [expr {$urx - [tcl::mathfunc::min {*}$xs]}] \
    south [expr {[tcl::mathfunc::max {*}$ys] - $lly}] \
    north [expr {$ury - [tcl::mathfunc::min {*}$ys]}]]
  return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

set survivors {}
foreach inst [instances_of $survivor_macro] {
  lappend survivors [list [lindex [instance_box $inst] 1] $inst]
}
set survivors [lmap pair [lsort -real -decreasing -index 0 $survivors] {lindex $pair 1}]
set sample [instances_of $sample_macro]
item macros [expr {[llength $survivors] == 2 && [llength $sample] == 1}] \
  "[llength $survivors] survivor and [llength $sample] sample buffer macros"

if {[llength $survivors] == 2 && [llength $sample] == 1} {
  lassign $survivors north south
  lassign [instance_box $north] llx lly urx ury
  item "survivor north-west" [expr {[$north getOrient] eq "R0" && [pin_side $north] eq "south" \
      && [near $llx $core_llx] && [near $ury $core_ury]}] \
    "[$north getName] [$north getOrient], pins [pin_side $north], at $llx $lly"

  lassign [instance_box $south] llx lly urx ury
  item "survivor south-west" [expr {[$south getOrient] eq "MX" && [pin_side $south] eq "north" \
      && [near $llx $core_llx] && [near $lly $core_lly]}] \
    "[$south getName] [$south getOrient], pins [pin_side $south], at $llx $lly"

  lassign [instance_box $sample] llx lly urx ury
  set inset [expr {$die_urx - $urx}]
  item "sample buffer east" [expr {[pin_side $sample] eq "west" && [near $ury $core_ury] \
      && $inset >= 20 && $inset < 20.5}] \
    [format "%s %s, pins %s, %.2f um in from the east edge, top at %.2f" \
      [$sample getName] [$sample getOrient] [pin_side $sample] $inset $ury]
}

# Keep-outs reach 10 um past every macro side that is not on the core edge,
# and hold no cell
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_of [$blockage getBBox]]
}
foreach macro $macros {
  lassign [instance_box $macro] llx lly urx ury
  set sides {}
  if {![near $llx $core_llx]} { lappend sides west  [list [expr {$llx - 10}] $lly $llx $ury] }
  if {![near $lly $core_lly]} { lappend sides south [list $llx [expr {$lly - 10}] $urx $lly] }
  if {![near $urx $core_urx]} { lappend sides east  [list $urx $lly [expr {$urx + 10}] $ury] }
  if {![near $ury $core_ury]} { lappend sides north [list $llx $ury $urx [expr {$ury + 10}]] }
  set open {}
  foreach {side strip} $sides {
    lassign $strip sx0 sy0 sx1 sy1
    set covered 0
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $sx0 + 0.01 && $by0 <= $sy0 + 0.01 && $bx1 >= $sx1 - 0.01 && $by1 >= $sy1 - 0.01} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open $side
    }
  }
  item "halo [$macro getName]" [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "no 10 um keep-out on $open" : "10 um keep-out on [dict keys $sides]"}]
}
set intruders {}
foreach inst $cells {
  foreach box $blockages {
    if {[overlap? [instance_box $inst] $box]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
item "keep-outs empty" [expr {[llength $blockages] > 0 && [llength $intruders] == 0}] \
  "[llength $blockages] keep-outs, [llength $intruders] cells in them [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set stray {}
set first_top -1e9
set other_bottom 1e9
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [microns [$box xMax]]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![near $x $die_urx] \
      || $y < $die_lly || $y > $die_lly + 170} {
    lappend stray $name
  }
  if {[string match win_* $name] || [string match dec_* $name] || $name eq "core_clk"} {
    set first_top [expr {max($first_top, $y)}]
  } else {
    set other_bottom [expr {min($other_bottom, $y)}]
  }
}
item "ports east south" [expr {[llength $stray] == 0}] \
  "$ports ports, [llength $stray] off the south 170 um of the east edge [lrange $stray 0 4]"
item "ports order" [expr {$first_top < $other_bottom}] \
  [format "win_, dec_, core_clk up to %.2f um, the rest from %.2f um" $first_top $other_bottom]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next chain element from a net: the one scan input or scan output port
# behind it, through buffers and inverters
proc chain_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[scan_flop? $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_successors [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chained {}
set lengths {}
for {set index 0} {$index < 4} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set flops {}
  set clocks {}
  set end ""
  set problem ""
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL" && $problem eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] successors after [llength $flops] flops"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    lappend flops $next
    dict set clocks [clock_root [$next findITerm CLK]] 1
    set net [[$next findITerm Q] getNet]
  }
  if {$net eq "NULL" && $problem eq ""} {
    set problem "open after [llength $flops] flops"
  }
  set last [lindex $flops end]
  set ok [expr {$problem eq "" && $end eq "scan_out\[$index\]" && [llength $flops] > 0 \
    && [llength $flops] <= 1000 && [dict keys $clocks] eq "core_clk" \
    && ![synchronizer_first? $last]}]
  item "chain $index" $ok [expr {$problem ne "" ? $problem : \
    "[llength $flops] flops, clocks [dict keys $clocks], ends [expr {$last eq "" ? "-" : [$last getName]}] to $end"}]
  lappend lengths [llength $flops]
  lappend chained {*}$flops
}

set scan_flops 0
foreach inst $cells {
  if {[scan_flop? $inst]} {
    incr scan_flops
  }
}
set all_flops 0
foreach inst $cells {
  if {[dict exists $scan_twins [[$inst getMaster] getName]] || [scan_flop? $inst]} {
    incr all_flops
  }
}
item "chains cover flops" [expr {[llength [lsort -unique $chained]] == $all_flops}] \
  "[llength [lsort -unique $chained]] of $all_flops flip-flops chained, $scan_flops scan twins"
item "chains balanced" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "lengths $lengths"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set setup [open $flow_dir/tcd_engine/setup.tcl]
regexp -line {^set routing_layers\s+(\S+)} [read $setup] -> flow_layers
close $setup
item "flow routing layers" [expr {$flow_layers eq "Metal1-TopMetal1"}] "setup.tcl sets $flow_layers"

set tech [ord::get_db_tech]
set low  [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {[file extension $layout] eq ".odb"} {
  set names [lmap level [list $low $high] {
    expr {[$tech findRoutingLayer $level] eq "NULL" ? "none" : [[$tech findRoutingLayer $level] getName]}}]
  item "routing layers" [expr {$names eq {Metal1 TopMetal1}}] "database holds [join $names -]"
} else {
  puts "NOTE   routing layers         a DEF does not record them; the flow setting above stands"
}

puts "$failures item(s) failed"
exit [expr {$failures > 0}]
