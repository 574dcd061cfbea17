# ============================================================================
# flat_timing.tcl -- flat timing across both levels, one mode and corner
# ============================================================================

source flow/lib/kit.tcl

set top      $::env(FLAT_TOP)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set result   $::env(FLAT_RESULT)

# Limits of the flat core_clk tree at the slow corner
set insertion_limit 5.1
set skew_limit      0.8

file delete -force $result

proc fail {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach netlist [regexp -all -inline {\S+} $::env(FLAT_NETLISTS)] {
  if {![file exists $netlist]} {
    fail "missing netlist $netlist"
  }
}

# Parasitics: INSTANCE=FILE, the top's own with an empty instance
lassign [dict get $kit_corners $corner] cells
set extraction [string map {sg13g2_stdcell_ {}} $cells]
set parasitics {}
foreach entry [regexp -all -inline {\S+} $::env(FLAT_PARASITICS)] {
  lassign [split $entry =] instance pattern
  set spef [string map [list @CORNER@ $extraction] $pattern]
  if {![file exists $spef]} {
    fail "missing parasitics $spef"
  }
  lappend parasitics $instance $spef
}

read_kit_liberty $corner $::env(FLAT_MEMORIES)
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Each copy of a block gets its own run's parasitics under its instance name.
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# The SDC takes its port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc

# Every driven net must carry extracted parasitics. Drivers whose output is
# left open (spare buffers) have no net to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set out [open $result w]

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check paths"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts $out [format "%-6s %-5s %-6s %8.3f  %s" $mode $corner $check $slack $endpoint]
}

# ----------------------------------------------------------------------------
# core_clk tree, from the core_clk pin to every register and macro clock pin
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  set sinks [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
  foreach memory $::env(FLAT_MEMORIES) {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $memory"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
          lappend sinks $pin
        }
      }
    }
  }

  set clocked 0
  set unclocked 0
  set latest {}
  set middle_low {}
  set middle_high {}
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || "core_clk" ni [get_name $clocks]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      incr unclocked
      continue
    }
    incr clocked
    set middle [expr {($late + $early) / 2}]
    set name [get_full_name $pin]
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$middle_low eq "" || $middle < [lindex $middle_low 0]} {
      set middle_low [list $middle $name]
    }
    if {$middle_high eq "" || $middle > [lindex $middle_high 0]} {
      set middle_high [list $middle $name]
    }
  }
  if {$clocked == 0} {
    fail "no core_clk sinks"
  }

  # Skew is taken between the midpoints of early and late arrival, so the
  # derates do not count as skew.
  set skew [expr {[lindex $middle_high 0] - [lindex $middle_low 0]}]
  puts $out [format "%-6s %-5s %-6s %8.3f  %s (%d sinks, %d stopped in this mode)" \
    $mode $corner insert [lindex $latest 0] [lindex $latest 1] $clocked $unclocked]
  puts $out [format "%-6s %-5s %-6s %8.3f  %s to %s" \
    $mode $corner skew $skew [lindex $middle_low 1] [lindex $middle_high 1]]
}

close $out

# Named boundary pins: the worst setup and hold paths through them, as
# ordinary timed paths of the flat design
set through_modes [expr {[info exists ::env(FLAT_THROUGH_MODES)] ? $::env(FLAT_THROUGH_MODES) : $mode}]
if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne "" && $mode in $through_modes} {
  set out [open $result a]
  foreach pattern $::env(FLAT_THROUGH) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      fail "no pin matches $pattern"
    }
    foreach {check side} {through-setup max through-hold min} {
      set paths [find_timing_paths -path_delay $side -through $pins -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        fail "no $side path through $pattern"
      }
      set worst [lindex $paths 0]
      puts $out [format "%-6s %-5s %-13s %8.3f  %s to %s" $mode $corner $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $out
}

# A speed survey lists every failing setup endpoint with its worst path
if {[info exists ::env(FLAT_FAILING)] && $::env(FLAT_FAILING) ne ""} {
  set listing [open $::env(FLAT_FAILING) w]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -sort_by_slack \
                  -group_path_count 200000 -endpoint_path_count 1] {
    puts $listing [format "%8.3f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $listing
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed {}
set in [open $result]
foreach line [split [read $in] \n] {
  if {[llength $line] < 4} {
    continue
  }
  lassign $line - - figure value
  if {$figure in {setup hold} && $value < 0} {
    lappend failed "$figure slack $value ns"
  }
  if {$figure eq "insert" && $value > $insertion_limit} {
    lappend failed "insertion delay $value ns over $insertion_limit"
  }
  if {$figure eq "skew" && $value > $skew_limit} {
    lappend failed "skew $value ns over $skew_limit"
  }
}
close $in

if {[llength $failed] > 0} {
  puts "FLAT FAIL: $mode $corner: [join $failed {, }]"
  exit 1
}
puts "FLAT PASS: $mode $corner"
