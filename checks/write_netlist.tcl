# ============================================================================
# write_netlist.tcl -- Verilog netlist of a final layout
# ============================================================================

source flow/lib/kit.tcl

set layout  $::env(NETLIST_DEF)
set top     $::env(NETLIST_TOP)
set netlist $::env(NETLIST_OUT)

proc fail {message} {
  puts "NETLIST ERROR: $message"
  exit 1
}

foreach file [concat $layout $::env(NETLIST_BLOCK_LEFS)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Views
read_kit_lef $::env(NETLIST_MEMORIES)
foreach lef $::env(NETLIST_BLOCK_LEFS) {
  read_lef $lef
}

# Layout
read_def $layout
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  fail "$layout holds [$block getName], not $top"
}

# Fill, decap and tap cells have no logic and are left out.
file mkdir [file dirname $netlist]
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $netlist
puts "NETLIST $netlist: [llength [$block getInsts]] instances from $layout"
