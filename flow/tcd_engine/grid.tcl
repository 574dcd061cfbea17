# ============================================================================
# grid.tcl -- tcd_engine power grid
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
# Rows east of the sample buffer
# ----------------------------------------------------------------------------

# The strip between the sample buffer and the east core edge lies under the
# buffer's halo and takes no cell, yet cut_rows leaves its rows. No VSS strap
# crosses their rails, and pdngen then feeds them with a strap and pin of its
# own at minimum width, which carries no current. The rows are removed first.
set sample_urx [lindex [instance_box [instances_of $sample_macro]] 2]
foreach row [[ord::get_db_block] getRows] {
  if {[microns [[$row getBBox] xMin]] >= $sample_urx} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps stand symmetric about the vertical centre line, VDD on
# it and VSS half a pitch off, so a mirrored copy at the top keeps every
# strap where the unmirrored one has it. A pitch of 36 um puts a strap of
# each net across every supply pin group of the rotated sample buffer.
set strap_width 3.0
set strap_pitch 36.0
set core_llx [microns [[[ord::get_db_block] getCoreArea] xMin]]
set centre   [expr {[microns [[[ord::get_db_block] getDieArea] xMax]] / 2}]
set first_vdd [expr {$centre - floor(($centre - $core_llx - $strap_width) / $strap_pitch) * $strap_pitch}]
set first_vss [expr {$first_vdd - $strap_pitch / 2}]
if {$first_vss - $strap_width < $core_llx} {
  set first_vss [expr {$first_vss + $strap_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$first_vdd - $core_llx}] -nets VDD
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$first_vss - $core_llx}] -nets VSS
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Survivor macros: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name survivor -macro -cells $survivor_macro -orient {R0 MX} \
  -grid_over_boundary
add_pdn_stripe -grid survivor -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 3.0
add_pdn_connect -grid survivor -layers {Metal4 Metal5}
add_pdn_connect -grid survivor -layers {Metal5 TopMetal1}

# Rotated sample buffer: its Metal4 pins run east to west, parallel to
# Metal5, so the TopMetal1 straps reach them through stacked vias
define_pdn_grid -name sample -macro -cells $sample_macro -orient {R90 R270 MXR90 MYR90}
add_pdn_connect -grid sample -layers {Metal4 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
