# ============================================================================
# synth.tcl -- gatesyn synthesis of one level
# ============================================================================

# Arguments from the make include
lassign $argv level out threads sdc libraries lefs
set sources [lrange $argv 6 end]
file mkdir $out
set_thread_count $threads

# Libraries
# Cells first, since the first Liberty sets the units, then the macros.
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}

# Registers as written
# Sign-off's RTL check pairs registers by name and can't follow registers that
# are joined or held constant from reset, so every register keeps its cell.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the names
set_keep_hierarchy -all -across

# Sources
if {$level eq "froe_tcd"} {
    read_rtl -top $level -blackbox tcd_engine {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# Clock gates
# A gate whose enable is constant would be dropped, so every one that the RTL
# places is kept.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Metal revision ties
# Each bit's tie pair and the buffer that it feeds are kept as placed in the
# RTL: the ties are constants to synthesis, and one of each pair drives
# nothing until a metal change selects it.
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie* || ref_name == sg13g2_buf_1"]
if {[llength $ties]} {
    set_dont_touch $ties
}

read_sdc -read_dir /opt/signoff $sdc

# Units
set units [lmap cell [get_cells -filter "is_hierarchical == 1" *] {get_full_name $cell}]

synthesize -stages $out/stages
write_netlist -flat -paths $out/$level.v

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 50 > $out/paths.txt
report_check_types > $out/design_rules.txt

# Longest paths, one line each
proc summarize_paths {report summary {unit ""}} {
    set in [open $report]
    set out [open $summary a]
    set start ""
    set levels 0
    while {[gets $in line] >= 0} {
        regexp {^Startpoint ([^ ,]+)} $line -> start
        if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> end slack]} {
            set levels 0
        } elseif {[string match "* -> *" $line]} {
            incr levels
        } elseif {[regexp {^\s+\S+\s+slack} $line]} {
            puts $out [string trimleft [format "%-18s %-9s %-7d %-64s %s" $unit $slack $levels $start $end]]
        }
    }
    close $in
    close $out
}
set summary [open $out/path_summary.txt w]
puts $summary [format "%-9s %-7s %-64s %s" slack levels startpoint endpoint]
close $summary
summarize_paths $out/paths.txt $out/path_summary.txt

# Worst path into each unit
set summary [open $out/unit_paths.txt w]
puts $summary [format "%-18s %-9s %-7s %-64s %s" unit slack levels startpoint endpoint]
close $summary
set data_pins [all_registers -data_pins]
foreach unit $units {
    set pins [lsearch -all -inline -glob [lmap pin $data_pins {get_full_name $pin}] $unit/*]
    if {![llength $pins]} {
        continue
    }
    report_checks -to [get_pins $pins] > $out/unit_path.txt
    summarize_paths $out/unit_path.txt $out/unit_paths.txt $unit
}
file delete $out/unit_path.txt

# Cells by unit
# The flat netlist names each cell after its unit's instance (u_unit.name).
set counted {}
set netlist [open $out/$level.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
        continue
    }
    set unit "(own)"
    if {[regexp {^([^.]+)\.} $name -> prefix] && $prefix in $units} {
        set unit $prefix
    }
    if {$unit ni $counted} {
        lappend counted $unit
        foreach key {cells flops area macros} {
            set count($unit,$key) 0
        }
    }
    if {[regexp {^(RM_|tcd_engine$)} $type]} {
        incr count($unit,macros)
        continue
    }
    if {![info exists cell_area($type)]} {
        set cell_area($type) [get_property [get_lib_cells $type] area]
    }
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + $cell_area($type)}]
    if {[regexp {^sg13g2_s?df} $type]} {
        incr count($unit,flops)
    }
}
close $netlist

set report [open $out/cells.txt w]
set row "%-24s %8s %8s %12s %7s"
puts $report [format $row unit cells flops area_um2 macros]
foreach key {cells flops area macros} {
    set total($key) 0
}
foreach unit [lsort $counted] {
    set values {}
    foreach key {cells flops area macros} {
        lappend values $count($unit,$key)
        set total($key) [expr {$total($key) + $count($unit,$key)}]
    }
    lassign $values cells flops area macros
    puts $report [format $row $unit $cells $flops [format %.1f $area] $macros]
}
puts $report [format $row $level $total(cells) $total(flops) [format %.1f $total(area)] $total(macros)]
close $report
