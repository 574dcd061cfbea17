# ============================================================================
# grid.tcl -- froe_tcd power grid, collectors and supply taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap pattern
# ----------------------------------------------------------------------------

# The straps follow the engines' TopMetal1 power pins: VDD on each
# engine's centre line and every 36 um from it, VSS half a pitch off.
# The spine width keeps the east engines on the same pattern.
set block [ord::get_db_block]
set core_llx [microns [[$block getCoreArea] xMin]]
set strap_width 3.0
set strap_pitch 36.0
lassign [instance_box [lindex [instances_of $engine_block] 0]] engine_llx - engine_urx
set vdd_offset [expr {fmod(($engine_llx + $engine_urx) / 2 - $core_llx, $strap_pitch)}]
set vss_offset [expr {fmod($vdd_offset + $strap_pitch / 2, $strap_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# pdngen draws straps in their layer's own direction only, so TopMetal2
# is turned upright while the grid is built and turned back after it.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
$top_metal setDirection VERTICAL

define_pdn_grid -name core -voltage_domains CORE

# Collectors: a TopMetal1 ring whose north and south sides take the
# TopMetal2 straps
add_pdn_ring -grid core -layers TopMetal1 -widths 6.0 -spacings 3.0 -core_offsets 6.0

# Spine and channels
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $vdd_offset -nets VDD
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $vss_offset -nets VSS

# North to south across engines and spine, over the collectors to the
# die edge, where five of each net take the taps
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $vdd_offset -nets VDD -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $vss_offset -nets VSS -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Block grids
# ----------------------------------------------------------------------------

# Engines: TopVia2 onto their TopMetal1 power pins
define_pdn_grid -name engine -macro -cells $engine_block
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# Upright reorder macros: stacked vias from TopMetal1 to their Metal4 pins,
# which run east to west
define_pdn_grid -name reorder -macro -cells $reorder_macro
add_pdn_connect -grid reorder -layers {Metal4 TopMetal1}

# The straps reach the die edge, so pdngen would make each end a pin:
# the taps below are the only supply pins.
pdngen -dont_add_pins
$top_metal setDirection HORIZONTAL

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Five taps per net on each of the north and south edges, on straps spread
# over the die: one pin per net, with a shape on each tap, drawn as supply
# metal too. Each tap is exactly as wide as its strap. A wider tap forms a T
# with the strap, whose edge nodes the IR solver joined only to each other,
# which cut the south VSS taps off the grid.
proc add_supply_taps {net_name type offset pitch width depth} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  for {set tap 0} {$tap < 5} {incr tap} {
    set centre [expr {[$core xMin] + [dbu [expr {$offset + $tap * $pitch}]]}]
    set x0 [expr {$centre - [dbu [expr {$width / 2}]]}]
    set x1 [expr {$centre + [dbu [expr {$width / 2}]]}]
    foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + [dbu $depth]}] \
                          [expr {[$die yMax] - [dbu $depth]}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    }
  }
}

set core_width [expr {[microns [[$block getCoreArea] xMax]] - $core_llx}]
set tap_pitch [expr {round($core_width / 5 / $strap_pitch) * $strap_pitch}]
set tap_offset [expr {$vdd_offset + round((($core_width - 4 * $tap_pitch) / 2 - $vdd_offset) \
  / $strap_pitch) * $strap_pitch}]
add_supply_taps VDD POWER  $tap_offset $tap_pitch $strap_width 4.0
add_supply_taps VSS GROUND [expr {$tap_offset + $strap_pitch / 2}] $tap_pitch $strap_width 4.0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
