# ============================================================================
# place.tcl -- froe_tcd scan chains and placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
open_stage grid
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Engine chains
# ----------------------------------------------------------------------------

# Engine k's chains leave on scan_out[4k+3:4k], which the RTL ties low
set block [ord::get_db_block]
foreach engine [instances_of $engine_block] {
  set first [[[$engine findITerm "scan_in\[0\]"] getNet] getBTerms]
  regexp {\[(\d+)\]} [[lindex $first 0] getName] -> base
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_out\[[expr {$base + $chain}]\]"]
    drive_port $port [output_net [$engine findITerm "scan_out\[$chain\]"]]
  }
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

global_placement -density 0.6

# ----------------------------------------------------------------------------
# Spare cells and the metal revision
# ----------------------------------------------------------------------------

# Centre of the placed cells whose names start with PREFIX, in microns
proc cells_centre {prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no placed cells under $prefix"
  }
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

# The spine between the engines' halos, the reorder macros' halos in it,
# and the channels between north and south engines
set die_centre [expr {[microns [[$block getDieArea] xMax]] / 2}]
set spine_llx 0.0
set spine_urx Inf
set channel_lly 0.0
set channel_ury Inf
foreach engine [instances_of $engine_block] {
  lassign [halo_box $engine] llx lly urx ury
  if {$urx < $die_centre} {
    set spine_llx [expr {max($spine_llx, $urx)}]
  } else {
    set spine_urx [expr {min($spine_urx, $llx)}]
  }
  if {$lly < [microns [[$block getDieArea] yMax]] / 2} {
    set channel_lly [expr {max($channel_lly, $ury)}]
  } else {
    set channel_ury [expr {min($channel_ury, $lly)}]
  }
}
lassign [halo_box [lindex [instances_of $reorder_macro] 0]] reorder_llx - reorder_urx -
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_llx core_lly core_urx core_ury
set west_column [expr {($spine_llx + $reorder_llx) / 2}]
set east_column [expr {($reorder_urx + $spine_urx) / 2}]
set channel_y   [expr {($channel_lly + $channel_ury) / 2}]

# Six core_clk groups up the spine, west and east of the reorder macros in
# turn, and two rx_clk groups beside the read side
set group 0
for {set step 0} {$step < 6} {incr step} {
  set x [expr {$step % 2 ? $east_column : $west_column}]
  set y [expr {$core_lly + ($step + 0.5) * ($core_ury - $core_lly) / 6}]
  spare_group [format spare_g%02d $group] $x $y core_clk
  incr group
}
lassign [cells_centre u_reorder_read.] read_x read_y
foreach offset {-30 30} {
  spare_group [format spare_g%02d $group] [expr {$read_x + $offset}] $read_y rx_clk
  incr group
}

# Diodes for repair on metal: three clusters along each channel, one on
# each side of the spine's centre band
set cluster 0
foreach {west east} [list $core_llx $spine_llx $spine_urx $core_urx] {
  foreach share {0.17 0.5 0.83} {
    spare_diodes [format spare_d%02d $cluster] [expr {$west + $share * ($east - $west)}] $channel_y
    incr cluster
  }
}
foreach x [list $west_column $east_column] {
  spare_diodes [format spare_d%02d $cluster] $x $channel_y
  incr cluster
}
report_spares

# Metal revision ties beside the registers that read them
place_metal_revision {*}[cells_centre u_registers.]
global_connect

# Chains, the spare flops among them
set chain_file $layout_dir/scan_chains.txt
file delete $chain_file
stitch_scan_chains core_clk {16 17 18 19} $chain_file
stitch_scan_chains rx_clk {20} $chain_file
if {[llength [unchained_flops]] > 0} {
  error "flops outside every chain: [lrange [unchained_flops] 0 9]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.6

# Capture rows at the reorder macros' pin edge. Each row register is moved
# just outside the halo, under the output pin that feeds it, because the
# macro's read access leaves little of the period for the wire.
set moved 0
foreach macro [instances_of $reorder_macro] {
  set macro_box [$macro getBBox]
  lassign [halo_box $macro] - halo_lly - halo_ury
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match *DOUT* [[$pin getMTerm] getName]]} {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set row_y [expr {$halo_lly - 4.0}]
    } else {
      set row_y [expr {$halo_ury + 1.0}]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      $inst setLocation [dbu $pin_x] [dbu $row_y]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
if {$moved == 0} {
  error "no capture register found at the reorder macros' outputs"
}
puts "capture rows: $moved registers moved to the reorder macros' pin edge"

# Reset clear at the outputs. A reset asserted 4.5 ns before an edge must
# have cleared the outputs at that edge (interface, section 6.4), and the
# clear runs from the pin through the synchronizer's reset and the port
# registers' reset, which sign-off leaves untimed. Each reset synchronizer
# and the mbist_en synchronizer, whose output gates mbist_done and
# mbist_fail, are therefore moved beside their pins, and the output stage's
# registers beside their pcs_ pins on the east edge, so that the clear no
# longer crosses the die to the spine and back.
proc move_beside_pin {pattern port} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [dbu 10])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [dbu 10])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved == 0} {
    error "no cell matches $pattern"
  }
  return $moved
}

set moved 0
incr moved [move_beside_pin {^u_rx_reset\.} rx_rst_n]
incr moved [move_beside_pin {^u_core_reset\.} core_rst_n]
incr moved [move_beside_pin {^u_bist_sync\.} mbist_en]
incr moved [move_beside_pin {^u_output_stage\.pcs_valid} pcs_valid]
for {set bit 0} {$bit < 12} {incr bit} {
  incr moved [move_beside_pin "^u_output_stage\\.pcs_data\\\\?\\\[$bit\\\\?\\\]" "pcs_data\[$bit\]"]
}
puts "reset clear: $moved cells moved beside their pins"

# The south-end region has done its work. Legalization keeps every cell
# outside its group out of it, port buffers and repeaters too, which left
# the south ports' buffers 200 um from their pins, so it is removed here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
improve_placement
check_placement

save_stage place
write_verilog $layout_dir/$design.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Functional mode: the flow constraints leave the test inputs free
set_case_analysis 0 [get_ports {scan_en test_mode mbist_en}]
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 3 -format end
report_design_area

global_route -allow_congestion -verbose
