# ============================================================================
# floorplan.tcl -- tcd_engine outline, macros, halos and ports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lef $memories
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Areas from the netlist, with the scan twins counted in
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}

# Growth from the scan netlist to the routed layout, measured on the first
# pass (the frozen RTL, layout runs/engine_eco.rst): cells and scan twins
# 248,965 + 23,413 = 272,378 um2 in the scan netlist, 299,080 um2 of cells
# after the clock tree, timing repair, hold repair and antenna diodes
# (fill excluded). 299,080 / 272,378 = 1.098.
set repair_growth [expr {299080.0 / 272378.0}]
set utilization   0.54
set aspect        1.6
set final_area [expr {($cell_area + $scan_area) * $repair_growth}]
set core_area  [expr {($final_area + $macro_area) / $utilization}]

set margin_x [expr {8 * $site_width}]
set margin_y $row_height
# The nearest whole row, so that the outline stays at 54% rather than
# rounding the core up by most of a row
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {round($aspect * $core_height / $site_width) * $site_width}]
puts [format "Outline  estimate core %.2f x %.2f um" $core_width $core_height]

# The top and the chip hold release 1.0's outline, so the die comes from its
# record and the estimate above only shows the utilization that it gives
set outline_file [open $::env(LAYOUT_OUTLINE)]
lassign [read $outline_file] die_width die_height
close $outline_file
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

puts [format "Outline  cells %.0f  scan %.0f  growth %.3f  final %.0f  macros %.0f um2" \
  $cell_area $scan_area $repair_growth $final_area $macro_area]
puts [format "Outline  core %.2f x %.2f um  die %.2f x %.2f um  utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($final_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_kit_tracks
set_routing_layers -signal $routing_layers

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Survivor macros in the west corners, pins facing the band between them
lassign [instances_of $survivor_macro] survivor0 survivor1
set survivor_height [microns [[$survivor0 getMaster] getHeight]]
place_macro -macro_name [$survivor0 getName] -orientation R0 -exact \
  -location [list $core_llx [expr {$core_ury - $survivor_height}]]
place_macro -macro_name [$survivor1 getName] -orientation MX -exact \
  -location [list $core_llx $core_lly]

# Sample buffer on the east edge, north end, pins facing west
set sample [instances_of $sample_macro]
set sample_width  [microns [[$sample getMaster] getHeight]]
set sample_height [microns [[$sample getMaster] getWidth]]
set sample_x [expr {floor(($die_width - 20 - $sample_width) / $site_width) * $site_width}]
place_macro -macro_name [$sample getName] -orientation R270 -exact \
  -location [list $sample_x [expr {$core_ury - $sample_height}]]

foreach macro [list $survivor0 $survivor1 $sample] {
  $macro setPlacementStatus FIRM
}

# Halos {west south east north}; the strip east of the sample buffer
# stays free for the wires that run up the edge
add_halo $survivor0 {0 10 10 0}
add_halo $survivor1 {0 0 10 10}
add_halo $sample    {10 10 20 0}
cut_rows

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The pins stand where release 1.0 put them, since the top and the chip hold
# that abstract: the south 170 um of the east edge, window, decisions and
# clock lowest
set placed [place_recorded_pins $::env(LAYOUT_PINS)]
puts "Pins: $placed placed as release 1.0 placed them"

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

swap_scan_flops

save_stage floorplan
