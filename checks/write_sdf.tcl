# ============================================================================
# write_sdf.tcl -- typical-corner SDF of a signed-off netlist
# ============================================================================

source flow/lib/kit.tcl

set top     $::env(SDF_TOP)
set netlist $::env(SDF_NETLIST)
set spef    $::env(SDF_PARASITICS)
set sdf     $::env(SDF_OUT)

proc fail {message} {
  puts "SDF ERROR: $message"
  exit 1
}

foreach file [concat $netlist $spef $::env(SDF_BLOCK_LIBS)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Design
read_kit_liberty typ $::env(SDF_MEMORIES)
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
puts "SDF $sdf: $top with [file tail $spef]"
