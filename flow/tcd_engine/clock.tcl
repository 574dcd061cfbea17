# ============================================================================
# clock.tcl -- tcd_engine clock tree and repair behind it
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scenes.tcl
open_stage place
define_kit_scenes {slow fast} $memories
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# A diode on every input. The top's router judges each of its wires into an
# input by what the abstract shows behind the pin, and with only a drive-1
# buffer's gate there, one top wire broke the antenna ratio on Metal4 (203
# against 200) where the top's own diode joined it on Metal5 alone. With
# the diode's diffusion in the abstract, no top wire can.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_x [expr {[[$block getCoreArea] xMax] - [$diode_master getWidth]}]
set input_diodes 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set diode [odb::dbInst_create $block $diode_master "input_diode_$input_diodes"]
  $diode setLocation $diode_x [expr {([$pin_box yMin] / [dbu $row_height]) * [dbu $row_height]}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
  incr input_diodes
}
puts "Input diodes: $input_diodes"
global_connect

# Repair may otherwise hang new buffers, or a register, on a port's own
# net beside its buffer, so the nets between ports and their buffers stay
# as they are. The clock ports are left to the tree.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8, on clock nets too. Leaves take 7,
# so that a flop added on metal beside a spare group finds a leaf with room.
# CTS_ARGS bounds the skew that the tree builder may spend on timing.
clock_tree_synthesis -sink_clustering_size 7 -apply_ndr none {*}$::env(CTS_ARGS)
report_spare_leaves

# ----------------------------------------------------------------------------
# Root buffer at the pin
# ----------------------------------------------------------------------------

# The router draws the wire that leaves a pin at the default width. With
# the root buffer 15 um above the pin, the port net ran 15.54 um of Metal4
# at 0.20 um. The root buffer moves to the core's east edge, in the row
# where its input lies level with the pin, so that the port net runs level
# from the pin and only the pin access is at the default width.
set block [ord::get_db_block]
set port_bterm [$block findBTerm core_clk]
set roots {}
foreach iterm [[$port_bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "core_clk drives [llength $roots] pins after the tree, not its root buffer alone"
}
set root [lindex $roots 0]
set root_master [$root getMaster]
set pin_box [[lindex [$port_bterm getBPins] 0] getBBox]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set input_box [[$root_master findMTerm A] getBBox]
set root_x [expr {[[$block getCoreArea] xMax] - [$root_master getWidth]}]
set root_x [expr {$root_x - $root_x % [dbu $site_width]}]
set best {}
foreach row [$block getRows] {
  lassign [list [[$row getBBox] yMin] [$row getOrient]] row_y orient
  if {$orient eq "R0"} {
    set input_y [expr {$row_y + ([$input_box yMin] + [$input_box yMax]) / 2}]
  } else {
    set input_y [expr {$row_y + [$root_master getHeight] - ([$input_box yMin] + [$input_box yMax]) / 2}]
  }
  set offset [expr {abs($input_y - $port_y)}]
  if {$best eq "" || $offset < [lindex $best 0]} {
    set best [list $offset $row_y $orient]
  }
}
lassign $best offset root_y root_orient
$root setOrient $root_orient
$root setLocation $root_x $root_y
$root setPlacementStatus FIRM
puts [format "Root buffer %s (%s) at %.2f %.2f um, input %.2f um off the pin's centre line" \
  [$root getName] [$root_master getName] [microns $root_x] [microns $root_y] [microns $offset]]

# Trunk at twice the minimum width and spacing, down two levels from the pin
create_ndr -name clock_double -width *2 -spacing *2
foreach net [clock_levels core_clk 2] {
  assign_ndr -ndr clock_double -net [$net getName]
  puts "Clock rule clock_double on [$net getName]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the tree has
# just set, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05

# Hold margin of flow/lib/kit.tcl
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -clock core_clk -scenes slow
report_clock_skew -clock core_clk -scenes slow
foreach scene {slow fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
