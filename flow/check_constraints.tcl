# ============================================================================
# check_constraints.tcl -- placed layout against its constraints and supplies
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl

set layout   $::env(CHECK_LAYOUT)
set sdc      $::env(CHECK_SDC)
set memories $::env(CHECK_MEMORIES)

set failures 0
proc item {name ok detail} {
  puts [format "%-6s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_kit_liberty slow $memories
read_db $layout

# ----------------------------------------------------------------------------
# Object queries that match nothing
# ----------------------------------------------------------------------------

# Every query of an SDC is counted while it is read. A query with -quiet is
# allowed to come back empty, any other empty result is a constraint that
# matches nothing.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set mode [file rootname [file tail $sdc]]
set ::clock_tree_built 0
read_sdc $sdc
item "$mode queries" [expr {[llength $empty_queries] == 0}] \
  "[llength $empty_queries] empty: [lrange $empty_queries 0 4]"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
puts $report
set unconstrained [regexp -all -line {^\s+\S} $report]
item "$mode endpoints" [expr {$unconstrained == 0}] \
  "$unconstrained unconstrained endpoint lines"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    lappend illegal [$inst getName]
  }
}
item "macros fixed in core" [expr {[llength $illegal] == 0}] "[llength $illegal] illegal: $illegal"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend open_pins "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
item "supply pins connected" [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] open: [lrange $open_pins 0 4]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  item "grid $net" $ok [expr {$ok ? "connected" : $message}]
}

puts "$failures failures"
exit [expr {$failures > 0}]
