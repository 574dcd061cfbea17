# ============================================================================
# floorplan.tcl -- froe_tcd die, engines, reorder macros and ports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lef $memories
read_lef $engine_dir/$engine_block.lef
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Engines two by two around a spine of about 360 um. The spine is rounded
# so that the east engines sit a whole number of supply strap pitches
# (36 um) east of the west ones, and one strap pattern serves all four.
set engines [instances_of $engine_block]
set engine_width  [microns [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [microns [[[lindex $engines 0] getMaster] getHeight]]
set strap_pitch 36.0
set spine   [expr {round((360 + $engine_width) / $strap_pitch) * $strap_pitch - $engine_width}]
set channel [expr {10 * $row_height}]

# The margins hold the supply ring, whose north and south sides collect
# the straps
set margin_x [expr {56 * $site_width}]
set margin_y [expr {8 * $row_height}]
set die_width  [expr {2 * $engine_width + $spine + 2 * $margin_x}]
set die_height [expr {2 * $engine_height + $channel + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]

puts [format "Die  engines %.2f x %.2f um  spine %.2f um  channel %.2f um  die %.2f x %.2f um" \
  $engine_width $engine_height $spine $channel $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_kit_tracks
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

# Engine k takes scan_in[4k+3:4k]; the placement follows that index
proc engine_index {inst} {
  set net [[$inst findITerm "scan_in\[0\]"] getNet]
  foreach bterm [$net getBTerms] {
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    return [expr {$bit / 4}]
  }
  error "[$inst getName]: scan_in\[0\] reaches no port"
}

# Every engine's ports face the spine, with its window and decision pins
# next to the channel
set east_x  [expr {$core_llx + $engine_width + $spine}]
set north_y [expr {$core_ury - $engine_height}]
set places [list \
  0 [list R0   $core_llx $north_y] \
  1 [list MY   $east_x   $north_y] \
  2 [list MX   $core_llx $core_lly] \
  3 [list R180 $east_x   $core_lly]]
foreach engine $engines {
  lassign [dict get $places [engine_index $engine]] orient x y
  place_macro -macro_name [$engine getName] -orientation $orient -location [list $x $y] -exact
  $engine setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Reorder macros
# ----------------------------------------------------------------------------

# Turned upright in the spine, north and south of the centre band that
# holds the engine ports, with their pins facing east to the read side
set spine_llx [expr {$core_llx + $engine_width}]
set band_south [expr {$core_lly + $engine_height - 170}]
set band_north [expr {$north_y + 170}]
lassign [instances_of $reorder_macro] reorder0 reorder1
set reorder_width  [microns [[$reorder0 getMaster] getHeight]]
set reorder_height [microns [[$reorder0 getMaster] getWidth]]
set reorder_x [expr {floor(($spine_llx + ($spine - $reorder_width) / 2) / $site_width) * $site_width}]
place_macro -macro_name [$reorder0 getName] -orientation R90 -exact \
  -location [list $reorder_x [expr {$band_north + 20}]]
place_macro -macro_name [$reorder1 getName] -orientation R90 -exact \
  -location [list $reorder_x [expr {$band_south - 20 - $reorder_height}]]

# ----------------------------------------------------------------------------
# South end
# ----------------------------------------------------------------------------

# The packet decoder and the BIST controller stay south of the reorder
# macros, next to the cfg_ and mbist_ ports; other cells may join them.
set block [ord::get_db_block]
set south_end [odb::dbRegion_create $block south_end]
set south_top [expr {[lindex [instance_box $reorder1] 1] - 30}]
odb::dbBox_create $south_end [dbu $spine_llx] [dbu $core_lly] \
  [dbu [expr {$spine_llx + $spine}]] [dbu $south_top]
$south_end setRegionType INCLUSIVE
set south_group [odb::dbGroup_create $south_end south_end]
foreach inst [$block getInsts] {
  if {[regexp {^u_(packet_decoder|bist_controller)\.} [$inst getName]]} {
    $south_group addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

foreach macro [list $reorder0 $reorder1] {
  $macro setPlacementStatus FIRM
  add_halo $macro {10 10 10 10}
}
foreach engine $engines {
  add_halo $engine {5 5 5 5}
}

# The channels between north and south engines carry wires, repeaters and
# the grid only; a soft blockage keeps the placer out and lets repair in.
create_blockage -soft -region [list $core_llx [expr {$core_lly + $engine_height}] \
  $spine_llx $north_y]
create_blockage -soft -region [list $east_x [expr {$core_lly + $engine_height}] \
  $core_urx $north_y]
cut_rows

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The pins stand where release 1.0 put them, since the chip holds that
# abstract: samples in at the west end of the west channel, decisions and
# the receive clock out at the east end of the east channel, everything else
# south across the spine with core_clk in the middle. Each pin's shape comes
# from the record of release 1.0's abstract, one "name layer x0 y0 x1 y1"
# line each.
set placed [place_recorded_pins $::env(LAYOUT_PINS)]
puts "Pins: $placed placed as release 1.0 placed them"

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

swap_scan_flops

save_stage floorplan
