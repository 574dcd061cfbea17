# ============================================================================
# write_sdf.tcl -- SDF of a signed-off netlist at one corner
# ============================================================================

source flow/lib/kit.tcl

set corner  $::env(SDF_CORNER)
set top     $::env(SDF_TOP)
set netlist $::env(SDF_NETLIST)
set spef    $::env(SDF_PARASITICS)
set sdf     $::env(SDF_OUT)

proc fail {message} {
  puts "SDF ERROR: $message"
  exit 1
}

# Corner and its files
if {![dict exists $kit_corners $corner]} {
  fail "no corner $corner, only [dict keys $kit_corners]"
}
set corner_name [string map {sg13g2_stdcell_ {}} [lindex [dict get $kit_corners $corner] 0]]
if {[file tail $spef] ne "$corner_name.spef"} {
  fail "$spef is not the parasitics of $corner_name"
}
foreach lib $::env(SDF_BLOCK_LIBS) {
  if {![string match *_$corner.lib $lib]} {
    fail "$lib is not a timing view of the $corner corner"
  }
}
foreach file [concat $netlist $spef $::env(SDF_BLOCK_LIBS)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Design
read_kit_liberty $corner $::env(SDF_MEMORIES)
foreach lib $::env(SDF_BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_spef $spef

# Reset and constant arcs are written too, which the timer leaves out of its
# own paths, so that a clear reaches Q with its delay.
file mkdir [file dirname $sdf]
write_sdf -divider . -compute_unused_arcs $sdf
puts "SDF $sdf: $top at $corner_name with [file tail $spef]"
