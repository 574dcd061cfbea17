# ============================================================================
# check_liberty.tcl -- a block's timing view and hand-off SDC
# ============================================================================

# The flat side writes the layout's port slacks and clock periods to
# LIBCHECK_TABLE. The view side times the view alike and compares its slacks
# with that table (LIBCHECK_AGAINST). The sdc side reads one mode's hand-off
# SDC (LIBCHECK_MODE_SDC) on the level's netlists.

source flow/lib/kit.tcl

set top    $::env(LIBCHECK_TOP)
set side   $::env(LIBCHECK_SIDE)
set corner $::env(LIBCHECK_CORNER)

proc fail {message} {
  puts "LIBERTY ERROR: $message"
  exit 1
}

foreach netlist $::env(LIBCHECK_NETLISTS) {
  if {![file exists $netlist]} {
    fail "missing $netlist"
  }
}

# ----------------------------------------------------------------------------
# Hand-off SDC of one mode
# ----------------------------------------------------------------------------

# The chip reads these files without the sign-off environment, so anything
# sourced from /opt/signoff is an error here. The SDC must read without a
# warning, and give every port a delay but the asynchronous inputs
# (LIBCHECK_ASYNC). Inner endpoints that a mode stops are left to sign-off.
# Blocks are read as their timing views (LIBCHECK_LIBS), as sign-off reads
# them, so that their pins are leaf pins.
if {$side eq "sdc"} {
  set sdc $::env(LIBCHECK_MODE_SDC)
  set mode [file rootname [file tail $sdc]]
  if {![file exists $sdc]} {
    fail "missing $sdc"
  }
  read_kit_liberty $corner $::env(LIBCHECK_MEMORIES)
  foreach library $::env(LIBCHECK_LIBS) {
    read_liberty $library
  }
  foreach netlist $::env(LIBCHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top

  rename ::source ::libcheck_source
  proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[string match /opt/signoff/* $file]} {
      error "sources $file, which the chip does not have"
    }
    uplevel 1 [list ::libcheck_source {*}$args]
  }
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      fail "$command is defined before the SDC is read"
    }
  }

  set ::view_corner $corner
  if {[catch {with_output_to_variable messages {read_sdc $sdc}} message]} {
    fail "$top $mode $corner: $message"
  }
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      fail "$top $mode $corner: $line"
    }
  }
  if {[llength [all_clocks]] == 0} {
    fail "$top $mode $corner: no clock"
  }

  # The timer's own notes on the views ([WARNING STA-...]) are shown, not judged
  with_output_to_variable report {check_setup -verbose -no_input_delay -unconstrained_endpoints}
  puts $report
  set heading ""
  foreach line [split $report \n] {
    set item [string trim $line]
    if {$item eq "" || [string match {\[*} $item]} {
      continue
    } elseif {[regexp {^Warning: (.*)} $line -> heading]} {
      continue
    } elseif {[regexp {missing set_input_delay} $heading] && $item in $::env(LIBCHECK_ASYNC)} {
      continue
    } elseif {[regexp {unconstrained endpoint} $heading] && [string first / $item] >= 0} {
      continue
    }
    fail "$top $mode $corner: check_setup: $heading $item"
  }
  puts "LIBERTY SDC PASS: $top $mode $corner"
  exit
}

# ----------------------------------------------------------------------------
# Timing view against flat timing
# ----------------------------------------------------------------------------

set view   $::env(LIBCHECK_VIEW)
set table  $::env(LIBCHECK_TABLE)
set limit  0.020

# Boundary of both sides
set input_slew  0.1
set output_load 0.010

foreach file [list $view $::env(LIBCHECK_SDC)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file delete -force $table

# ----------------------------------------------------------------------------
# Ports and clocks of the view
# ----------------------------------------------------------------------------

# Each data port with its clocks
set port_clock {}
set in [open $view]
set pin ""
foreach line [split [read $in] \n] {
  if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
    continue
  } elseif {$pin ne "" && [regexp {related_pin : "([^"]+)"} $line -> clock] && $pin ne $clock} {
    dict lappend port_clock $pin $clock
  }
}
close $in
set clocks {}
dict for {pin related} $port_clock {
  dict set port_clock $pin [lsort -unique $related]
  lappend clocks {*}$related
}
set clocks [lsort -unique $clocks]
if {[llength $clocks] == 0} {
  fail "$view has no clocked port"
}

# On-chip variation derates of the SDC and the files that it sources
proc sdc_derates {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      lappend lines [string trim $line]
    } elseif {[regexp {source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend lines {*}[sdc_derates [file join [file dirname $file] $name]]
    }
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The view stands alone in a wrapper with the block's ports
proc write_wrapper {netlist module file} {
  set in [open $netlist]
  set text [read $in]
  close $in
  set start [string first "module $module (" $text]
  if {$start < 0} {
    fail "no module $module in $netlist"
  }
  set header [string range $text $start [string first ";" $text $start]]
  set declarations {}
  set connections {}
  foreach line [lrange [split [string range $text $start end] \n] 1 end] {
    if {[regexp {^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    } elseif {[llength $declarations] > 0 && ![regexp {^\s*(\S+,|\S+\);)?\s*$} $line]} {
      break
    }
  }
  set out [open $file w]
  puts $out [string map [list "module $module (" "module libcheck_view ("] $header]
  puts $out [join $declarations \n]
  puts $out "  $module u_view ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
}

if {$side eq "view"} {
  read_liberty $view
  set wrapper [file rootname $table].v
  write_wrapper [lindex $::env(LIBCHECK_NETLISTS) 0] $top $wrapper
  read_verilog $wrapper
  link_design libcheck_view

  # The layout's clock periods, and the SDC's derates, which the reader
  # applies to the view's delay arcs as the top does
  set against $::env(LIBCHECK_AGAINST)
  if {![file exists $against]} {
    fail "missing flat table $against"
  }
  set in [open $against]
  set flat_slacks {}
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq "clock"} {
      create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
    } elseif {[llength $line] == 3} {
      dict set flat_slacks [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $in
  set_propagated_clock [all_clocks]
  foreach line [sdc_derates $::env(LIBCHECK_SDC)] {
    eval $line
  }
} else {
  read_kit_liberty $corner $::env(LIBCHECK_MEMORIES)
  foreach netlist $::env(LIBCHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
  foreach entry $::env(LIBCHECK_PARASITICS) {
    lassign [split $entry =] instance spef
    if {![file exists $spef]} {
      fail "missing parasitics $spef"
    }
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }

  # Every driven net carries parasitics, but for drivers left open
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    fail "$unannotated drivers without parasitics"
  }

  # The SDC that the view was written from, without its driving cells
  set ::sdc_views 1
  set ::clock_tree_built 1
  read_sdc $::env(LIBCHECK_SDC)
  set_propagated_clock [all_clocks]

  # The view leaves out the ports' set_max_delay bounds
  unset_path_exceptions -setup -from [all_inputs]
  unset_path_exceptions -setup -to [all_outputs]

  # Hold exceptions that the SDC sets -to a block's pins end at those pins
  # only where the block is a view. Here the pins are hierarchical and the
  # paths run on into the block, so the same paths are dropped through them.
  if {[info exists ::env(LIBCHECK_HOLD_THROUGH)] && $::env(LIBCHECK_HOLD_THROUGH) ne ""} {
    set pins [get_pins $::env(LIBCHECK_HOLD_THROUGH)]
    if {[llength $pins] == 0} {
      fail "no pin matches $::env(LIBCHECK_HOLD_THROUGH)"
    }
    set_false_path -hold -through $pins
  }
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

# Crossings are bounded apart from the view's arcs, so only paths within
# one clock are compared
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}
set_clock_uncertainty 0 [all_clocks]
set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]

# Ports that the view leaves unclocked are timed against every clock, so
# that a path the view lacks still shows
set data_ports {}
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $object]
  if {$port in $clocks} {
    continue
  }
  lappend data_ports $port
  set against [expr {[dict exists $port_clock $port] ? [dict get $port_clock $port] : $clocks}]
  set add {}
  foreach clock $against {
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $object
    } else {
      set_output_delay 0 -clock $clock {*}$add $object
    }
    set add -add_delay
  }
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# With every port delay at zero and both sides on the same periods, a
# difference in slack is the difference in setup, hold or clock-to-output
proc slack_of {object property} {
  set slack [get_property $object $property]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return "-"
  }
  return [format %.4f $slack]
}

set slacks {}
foreach port [lsort $data_ports] {
  set object [get_ports $port]
  dict set slacks $port [list [slack_of $object slack_max] [slack_of $object slack_min]]
}
set out [open $table w]
foreach clock $clocks {
  puts $out [list clock $clock [get_property [get_clocks $clock] period]]
}
dict for {port row} $slacks {
  puts $out [list $port {*}$row]
}
close $out
puts "LIBERTY TABLE: $side $corner, [dict size $slacks] ports"
if {$side eq "flat"} {
  exit
}

# ----------------------------------------------------------------------------
# Comparison with the flat timing
# ----------------------------------------------------------------------------

set faults {}
set worst {0 "" ""}
set compared 0
set report [open [file rootname $table].diff w]
puts $report [format "%-24s %-5s %9s %9s %8s" port check view flat difference]
# LIBCHECK_PORTS, where given, narrows the comparison to ports that match it
set compared_ports [expr {[info exists ::env(LIBCHECK_PORTS)] ? $::env(LIBCHECK_PORTS) : "*"}]
foreach port [lsort $data_ports] {
  if {![string match $compared_ports $port]} {
    continue
  }
  if {![dict exists $flat_slacks $port]} {
    lappend faults "$port is missing from the flat table"
    continue
  }
  foreach kind {setup hold} modelled [dict get $slacks $port] flat [dict get $flat_slacks $port] {
    if {$flat eq "-" && $modelled eq "-"} {
      continue
    }
    if {$flat eq "-" || $modelled eq "-"} {
      lappend faults "$port $kind: view slack $modelled, flat $flat"
      continue
    }
    set difference [expr {$flat - $modelled}]
    incr compared
    puts $report [format "%-24s %-5s %9.4f %9.4f %+8.4f" $port $kind $modelled $flat $difference]
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference $port $kind]
    }
    if {abs($difference) > $limit} {
      lappend faults [format "%s %s: view slack %.4f, flat %.4f ns" $port $kind $modelled $flat]
    }
  }
}
close $report

# A positive difference is time that the view takes away from the top
lassign $worst difference port kind
puts [format "LIBERTY %s %s: %d port checks, largest difference %+.4f ns at %s (%s)" \
  $top $corner $compared $difference $port $kind]
foreach fault [lrange $faults 0 9] {
  puts "LIBERTY ERROR: $fault"
}
if {[llength $faults] > 0 || $compared == 0} {
  puts "LIBERTY FAIL: $top $corner: [llength $faults] port checks off by more than $limit ns or missing"
  exit 1
}
puts "LIBERTY PASS: $top $corner"
