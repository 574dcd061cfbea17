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

# Outputs at their reset values after an assertion at the pins, at the slow
# corner (interface, section 6.4)
set reset_clear_limit 4.5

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

# ----------------------------------------------------------------------------
# Hold into the SRAMs, at the fast corner
# ----------------------------------------------------------------------------

# The worst hold slack at each SRAM's timed inputs, against the hold margin
# that every repair of the flow keeps (flow/lib/kit.tcl), listed by instance
# in sram_hold_MODE_fast.txt. Pins without a hold check (supplies, delay
# settings) are left out, and an SRAM with no timed input fails.
if {$corner eq "fast"} {
  set sram_result [file join [file dirname $result] sram_hold_${mode}_$corner.txt]
  file delete -force $sram_result
  set sram_pins {}
  set instances {}
  foreach memory $::env(FLAT_MEMORIES) {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $memory"] {
      lappend instances [get_full_name $cell]
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          lappend sram_pins $pin
        }
      }
    }
  }
  if {[llength $instances] == 0} {
    fail "no SRAM of $::env(FLAT_MEMORIES)"
  }
  set paths [find_timing_paths -path_delay min -to $sram_pins -sort_by_slack \
               -group_path_count [llength $sram_pins] -endpoint_path_count 1]
  set worst_by_instance {}
  set timed 0
  foreach path $paths {
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    set instance [join [lrange [split $pin /] 0 end-1] /]
    incr timed
    if {![dict exists $worst_by_instance $instance] || $slack < [lindex [dict get $worst_by_instance $instance] 0]} {
      dict set worst_by_instance $instance [list $slack $pin [get_full_name [get_property $path startpoint]]]
    }
  }
  set out [open $sram_result w]
  puts $out "# mode corner instance slack margin pin startpoint (ns), $timed timed pins"
  foreach instance [lsort $instances] {
    if {![dict exists $worst_by_instance $instance]} {
      close $out
      fail "SRAM $instance has no timed input in $mode"
    }
    lassign [dict get $worst_by_instance $instance] slack pin startpoint
    puts $out [format "%-6s %-5s %-40s %8.3f %6.3f  %s %s" $mode $corner $instance $slack $::hold_margin $pin $startpoint]
  }
  close $out

  # The worst of them joins the result, for the verdict
  set out [open $result a]
  set worst {}
  dict for {instance entry} $worst_by_instance {
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
      set worst $entry
    }
  }
  puts $out [format "%-6s %-5s %-9s %8.3f  %s from %s (%d SRAMs, %d timed pins)" $mode $corner sram-hold \
    [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [llength $instances] $timed]
  close $out
}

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

# Endpoint classes of the speed survey: the worst setup slack into each and
# the number of failing endpoints, a record for the release notes
if {[info exists ::env(FLAT_CLASSES)] && $::env(FLAT_CLASSES) ne ""} {
  if {[catch {open $::env(FLAT_CLASSES)} in]} {
    fail "no class list $::env(FLAT_CLASSES)"
  }
  set class_lines [split [read $in] \n]
  close $in
  set out [open [file join [file dirname $result] classes_${mode}_${corner}.txt] w]
  foreach line $class_lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set patterns [lassign $line name option]
    if {$option eq "-to"} {
      set objects [get_cells -quiet $patterns]
    } elseif {$option eq "-through"} {
      set objects [get_pins -quiet $patterns]
    } else {
      fail "unparsed class line '$line'"
    }
    if {[llength $objects] == 0} {
      fail "class $name matches nothing"
    }
    set paths [find_timing_paths -path_delay max $option $objects -sort_by_slack \
                 -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "class $name has no timed path"
    }
    set failing 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr failing
      }
    }
    set worst [lindex $paths 0]
    puts $out [format "%-6s %-5s %-17s %5d %5d %8.3f  %s to %s" $mode $corner $name [llength $paths] $failing \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Engine boundary against the engine's port budgets
# ----------------------------------------------------------------------------

# Engine pin classes and the top's share of the period for each, before the
# pin for inputs and after it for outputs, as the engine's constraints set them
set boundary_classes {
  input  window     0.4 {win_valid win_first win_data* win_seed*}
  input  control    0.4 {ctl_taps* ctl_warmup* ctl_tail* ctl_enable}
  input  bist       0.4 {mbist_addr* mbist_data mbist_write mbist_read mbist_port}
  input  mbist_en   0.6 mbist_en
  input  core_rst_n 0.5 core_rst_n
  input  scan       0.6 scan_in*
  output control    0.4 sts_overrun
  output decision   0.4 {dec_valid dec_last dec_data*}
  output bist       0.4 mbist_fail*
  output scan       0.6 scan_out*
}
set boundary_free {core_clk scan_en test_mode}

set boundary_modes [expr {[info exists ::env(FLAT_BOUNDARY_MODES)] ? $::env(FLAT_BOUNDARY_MODES) : $mode}]
set boundary_untimed [expr {[info exists ::env(FLAT_BOUNDARY_UNTIMED)] ? $::env(FLAT_BOUNDARY_UNTIMED) : {}}]
set boundary_result [file join [file dirname $result] boundary_${mode}_${corner}.txt]
set boundary_wanted [expr {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) ne ""
                           && $mode in $boundary_modes && $corner eq "slow"}]
file delete -force $boundary_result

if {$boundary_wanted} {
  set instances $::env(FLAT_BOUNDARY)
  foreach instance $instances {
    if {[llength [get_cells -quiet $instance]] != 1} {
      fail "no engine instance $instance"
    }
  }

  # Pins outside every class
  set first [lindex $instances 0]
  foreach pin [get_pins $first/*] {
    set port [string range [get_full_name $pin] [string length $first/] end]
    set known [expr {$port in $boundary_free}]
    foreach {side name share patterns} $boundary_classes {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set known 1
        }
      }
    }
    if {!$known} {
      fail "engine pin $port is in no boundary class"
    }
  }

  # Mean core_clk arrival at each engine's registers, midway between early and
  # late, without clock gates and dividers, as the engine's constraints take it
  set middles {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance ni $instances} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set clocking 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set clocking 1
      }
    }
    if {!$clocking} {
      dict lappend middles $instance [expr {($late + $early) / 2}]
    }
  }
  foreach instance $instances {
    if {![dict exists $middles $instance]} {
      fail "no clocked register in $instance"
    }
    set values [dict get $middles $instance]
    set mean($instance) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  set period [get_property [get_clocks core_clk] period]
  # Setup uncertainty of core_clk, the same share of the period in both SDCs
  set uncertainty [expr {0.03 * $period}]

  # An input budget is the time the top may take before the pin, counted from
  # the launching edge at the engine's mean clock arrival, so an input figure
  # is the arrival at the pin less that mean. An output figure is the time the
  # top takes after the pin, up to the capturing edge at the engine's mean less
  # the setup uncertainty, with the pin's latest arrival plus its worst slack
  # as the required time there.
  set table {}
  foreach {side name share patterns} $boundary_classes {
    set budget [expr {$share * $period}]
    set pins {}
    foreach instance $instances {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern]
      }
    }
    if {[llength $pins] == 0} {
      fail "no engine pin in $side class $name"
    }

    set worst {}
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set instance [lindex [split $pin_name /] 0]
      foreach edge {rise fall} {
        set paths [find_timing_paths -path_delay max -${edge}_through $pin -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
          continue
        }
        foreach path $paths {
          foreach end {startpoint_clock endpoint_clock} {
            set clock [get_property $path $end]
            if {$clock eq "" || [get_name $clock] ne "core_clk"} {
              fail "$pin_name has a path outside core_clk, from [get_full_name [get_property $path startpoint]]"
            }
          }
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set far_end [get_full_name [get_property $path [expr {$side eq "input" ? "startpoint" : "endpoint"}]]]
        set arrival [get_property $pin arrival_max_$edge]
        if {$side eq "input"} {
          set figure [expr {$arrival - $mean($instance)}]
        } else {
          set figure [expr {$period - $uncertainty + $mean($instance) - $arrival - $slack}]
        }
        if {$worst eq "" || $figure > [lindex $worst 0]} {
          set worst [list $figure $pin_name $far_end]
        }
      }
    }

    if {"$side/$name" in $boundary_untimed} {
      lappend table [format "%-6s %-5s %-6s %-10s %8s %8.3f %8s  %s %s" $mode $corner $side $name \
        untimed $budget - - -]
    } elseif {$worst ne ""} {
      lassign $worst figure pin_name far_end
      lappend table [format "%-6s %-5s %-6s %-10s %8.3f %8.3f %8.3f  %s %s" $mode $corner $side $name \
        $figure $budget [expr {$budget - $figure}] $pin_name $far_end]
    } else {
      lappend table [format "%-6s %-5s %-6s %-10s %8s %8.3f %8s  %s %s" $mode $corner $side $name \
        missing $budget - - -]
    }
  }

  if {[catch {
    set out [open $boundary_result w]
    puts $out "# mode corner side class figure budget margin pin far_end (ns)"
    foreach instance $instances {
      puts $out [format "# %s mean core_clk arrival %.3f ns over %d registers" \
        $instance $mean($instance) [llength [dict get $middles $instance]]]
    }
    puts $out [join $table \n]
    close $out
  } message]} {
    fail "can't write $boundary_result: $message"
  }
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
# Reset clear at the outputs
# ----------------------------------------------------------------------------

# Each reset's clear runs through its synchronizer's reset and the port
# registers' reset to the outputs, which the modes leave untimed. The clear
# arcs are timed here alone, at the slow corner in func, after every other
# figure, and the latest arrival at each output is listed in
# reset_clear_func_slow.txt. FLAT_RESET_CLEAR holds RESET=OUTPUT,OUTPUT,...
if {[info exists ::env(FLAT_RESET_CLEAR)] && $::env(FLAT_RESET_CLEAR) ne ""
    && $mode eq "func" && $corner eq "slow"} {
  set ::sta_preset_clear_arcs_enabled 1
  set clear_result [file join [file dirname $result] reset_clear_${mode}_$corner.txt]
  set table {}
  set worst {}
  foreach entry $::env(FLAT_RESET_CLEAR) {
    lassign [split $entry =] reset patterns
    set outputs [get_ports -quiet [split $patterns ,]]
    if {[llength [get_ports -quiet $reset]] != 1 || [llength $outputs] == 0} {
      fail "unparsed reset clear entry '$entry'"
    }
    foreach port $outputs {
      set paths [find_timing_paths -from [get_ports $reset] -to $port -unconstrained -path_delay max \
                   -group_path_count 1]
      if {[llength $paths] == 0} {
        fail "no clear path from $reset to [get_full_name $port]"
      }
      set arrival [get_property [lindex $paths 0] arrival]
      lappend table [format "%-10s %-16s %8.3f %6.3f" $reset [get_full_name $port] $arrival $reset_clear_limit]
      if {$worst eq "" || $arrival > [lindex $worst 0]} {
        set worst [list $arrival [get_full_name $port] $reset]
      }
    }
  }
  set ::sta_preset_clear_arcs_enabled 0
  set out [open $clear_result w]
  puts $out "# reset output arrival limit (ns), from the pin, clear arcs timed"
  puts $out [join $table \n]
  close $out
  set out [open $result a]
  puts $out [format "%-6s %-5s %-11s %8.3f  %s from %s (%d outputs)" $mode $corner reset-clear \
    [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [llength $table]]
  close $out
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
  if {$figure eq "reset-clear" && $value > $reset_clear_limit} {
    lappend failed "reset clear reaches [lindex $line 4] at $value ns, over $reset_clear_limit"
  }
  if {$figure eq "sram-hold" && $value < $::hold_margin} {
    lappend failed "SRAM hold slack $value ns under the margin of $::hold_margin ns at [lindex $line 4]"
  }
}
close $in
if {$corner eq "fast" && ![regexp -line {^\S+\s+\S+\s+sram-hold\s} [read [set in [open $result]]][close $in]]} {
  fail "no SRAM hold line in $result"
}

# Boundary: every class timed, or untimed by name, and inside its budget
if {$boundary_wanted} {
  if {[catch {open $boundary_result} in]} {
    fail "no boundary table $boundary_result"
  }
  set classes 0
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 9} {
      fail "unparsed boundary line '$line'"
    }
    lassign $line - - side name figure budget margin pin
    incr classes
    if {$figure eq "missing"} {
      lappend failed "no timed path through $side class $name"
    } elseif {$figure ne "untimed" && $margin < 0} {
      lappend failed "$side class $name at $figure ns over its budget of $budget ns ($pin)"
    }
  }
  close $in
  if {$classes != [llength $boundary_classes] / 4} {
    fail "boundary table holds $classes classes, not [expr {[llength $boundary_classes] / 4}]"
  }
}

if {[llength $failed] > 0} {
  puts "FLAT FAIL: $mode $corner: [join $failed {, }]"
  exit 1
}
puts "FLAT PASS: $mode $corner"
