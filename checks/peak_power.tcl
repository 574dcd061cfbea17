# ============================================================================
# peak_power.tcl -- power of each window of a workload run
# ============================================================================

proc fail {message} {
  puts "PEAK ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design, as sign-off's power run reads it
# ----------------------------------------------------------------------------

foreach file [concat $::env(PEAK_LIBS) [list $::env(PEAK_ODB) $::env(PEAK_SPEF) $::env(PEAK_PORTS)]] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

foreach lib $::env(PEAK_LIBS) {
  read_liberty $lib
}
read_db $::env(PEAK_ODB)

set spef $::env(PEAK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PEAK_PORTS)

# read_vcd refuses to run without a clock, and sign-off's power run defines
# none. The clock is virtual: with one on core_clk the whole workload read 10%
# over sign-off's figure, most of it in the flops' internal power.
create_clock -name vcd_clock -period $::env(PEAK_PERIOD_NS)

# Hardened blocks, whose power is counted apart
set blocks {}
foreach name $::env(PEAK_BLOCKS) {
  set cells [get_cells -quiet -filter "ref_name == $name"]
  if {[llength $cells] == 0} {
    fail "no instance of $name"
  }
  set blocks [concat $blocks $cells]
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Every window's VCD holds every net, so each read_vcd replaces all of the
# previous window's activities.
set list [open $::env(PEAK_WINDOWS)]
set windows [split [string trim [read $list]] \n]
close $list

set first 1
foreach window $windows {
  set stem [file rootname $window]
  read_vcd -scope $::env(PEAK_SCOPE) $window
  report_power -format json -digits 9 > $stem.power.json
  if {[llength $blocks]} {
    report_power -instances $blocks -format json -digits 9 > $stem.blocks.json
  }
  if {$first} {
    report_activity_annotation
    set first 0
  }
  puts "PEAK WINDOW $window"
}
puts "PEAK DONE"
