# ============================================================================
# spares.tcl -- spare cell groups and the metal revision ties
# ============================================================================

# One group, in two rows. Every logic input, the flop's data and the diodes
# hang on the group's tie-low; the tie-high holds the flop out of reset, so
# that scan shifts through it.
set spare_rows {
  {flop sg13g2_sdfrbpq_1  tie_low sg13g2_tielo  tie_high sg13g2_tiehi
   diode0 sg13g2_antennanp  diode1 sg13g2_antennanp  inv0 sg13g2_inv_1  inv1 sg13g2_inv_1}
  {nand0 sg13g2_nand2_1  nand1 sg13g2_nand2_1  nor0 sg13g2_nor2_1  nor1 sg13g2_nor2_1
   mux sg13g2_mux2_1  aoi sg13g2_a21oi_1  buffer sg13g2_buf_4
   delay0 sg13g2_dlygate4sd3_1  delay1 sg13g2_dlygate4sd3_1}
}

# Antenna diodes beside the top's channel and spine nets, four to a tie
set spare_diode_rows {
  {tie_low sg13g2_tielo  diode0 sg13g2_antennanp  diode1 sg13g2_antennanp
   diode2 sg13g2_antennanp  diode3 sg13g2_antennanp}
}

# ----------------------------------------------------------------------------
# Rows and places
# ----------------------------------------------------------------------------

# Row segment that holds the span x0..x1 (dbu) at height y, or ""
proc row_at {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

# Fixed instances and blockages that a new cell must not cover
proc blocked_boxes {} {
  set boxes {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc overlaps? {box boxes} {
  lassign $box llx lly urx ury
  foreach other $boxes {
    lassign $other ollx olly ourx oury
    if {$llx < $ourx && $urx > $ollx && $lly < $oury && $ury > $olly} {
      return 1
    }
  }
  return 0
}

# Place rows of {name master ...} from the site nearest (x, y) in microns,
# one row of cells above the other, as FIRM instances named PREFIX_NAME.
# The rows move up, then down, by whole rows until they are clear.
proc place_cell_rows {prefix rows x y} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set site  [dbu $::site_width]
  set pitch [dbu $::row_height]
  set core  [$block getCoreArea]

  set widths {}
  foreach row $rows {
    set width 0
    foreach {name master} $row {
      incr width [[$db findMaster $master] getWidth]
    }
    lappend widths $width
  }
  set span [tcl::mathfunc::max {*}$widths]
  set x0 [expr {[dbu $x] - $span / 2}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
  set y0 [expr {[dbu $y] - $pitch * [llength $rows] / 2}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $pitch) * $pitch}]

  set blocked [blocked_boxes]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set base [expr {$y0 + $step * $pitch}]
    set fits 1
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_y [expr {$base + $index * $pitch}]
      set box [list $x0 $row_y [expr {$x0 + $span}] [expr {$row_y + $pitch}]]
      if {[row_at $x0 [expr {$x0 + $span}] $row_y] eq "" || [overlaps? $box $blocked]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      break
    }
  }
  if {!$fits} {
    error "$prefix: no clear rows near [format {%.1f %.1f} $x $y] um"
  }

  set made {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_y [expr {$base + $index * $pitch}]
    set orient [[row_at $x0 [expr {$x0 + $span}] $row_y] getOrient]
    set cell_x $x0
    foreach {name master} [lindex $rows $index] {
      set inst [$block findInst ${prefix}_$name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
      dict set made $name $inst
    }
  }
  return $made
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A spare group at (x, y) um. Its flop is clocked from CLOCK's tree and
# takes scan_en, so that stitching puts it on a chain of that clock.
proc spare_group {name x y clock} {
  set block [ord::get_db_block]
  set cells [place_cell_rows $name $::spare_rows $x $y]
  set low  [new_net ${name}_low]
  set high [new_net ${name}_high]
  [[dict get $cells tie_low] findITerm L_LO] connect $low
  [[dict get $cells tie_high] findITerm L_HI] connect $high

  dict for {role inst} $cells {
    if {$role eq "flop"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  set flop [dict get $cells flop]
  [$flop findITerm D] connect $low
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$flop findITerm SCE] connect [[$block findBTerm scan_en] getNet]

  # Repair must leave the logic, the ties and their nets as they are. The
  # flop stays free, since the tree builder has to drive it.
  dict for {role inst} $cells {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $cells
}

# Four spare diodes on a tie of their own at (x, y) um
proc spare_diodes {name x y} {
  set cells [place_cell_rows $name $::spare_diode_rows $x $y]
  set low [new_net ${name}_low]
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  return $cells
}

# Centres of an even grid over {llx lly urx ury} um, at most PITCH_X by
# PITCH_Y apart
proc grid_points {box pitch_x pitch_y} {
  lassign $box llx lly urx ury
  set columns [expr {int(ceil(($urx - $llx) / $pitch_x))}]
  set lines   [expr {int(ceil(($ury - $lly) / $pitch_y))}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$llx + ($column + 0.5) * ($urx - $llx) / $columns}] \
                           [expr {$lly + ($line + 0.5) * ($ury - $lly) / $lines}]]
    }
  }
  return $points
}

# Farthest standard-cell site from every spare group, sampled every 10 um
# along the rows outside the placement blockages, in um
proc spare_reach {} {
  set blocked {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_g\d+)_flop$} [$inst getName]]} {
      set box [$inst getBBox]
      lappend centres [list [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set worst {0 0 0}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 10}]} {
      set site [list [dbu $x] [$box yMin] [expr {[dbu $x] + 1}] [expr {[$box yMin] + 1}]]
      if {[overlaps? $site $blocked]} {
        continue
      }
      set nearest Inf
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}

# The leaf that clocks each spare flop, which must keep room for one more
# load below the fanout limit of 8
proc report_spare_leaves {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_g\d+_flop$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    puts [format "Spare flop %-18s leaf %-28s loads %d" [$inst getName] $driver $loads]
    if {$driver eq "" || $loads > 7} {
      error "[$inst getName]: its leaf $driver drives $loads loads, with no room for another"
    }
  }
}

proc report_spares {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  dict for {master count} $counts {
    puts [format "Spare cells  %-22s %4d" $master $count]
  }
}

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------

# Each bit of u_metal_revision is a row of three cells: tie-high, the bit's
# buffer and tie-low. Both tie outputs and the buffer input carry a Via1,
# and one Metal2 bridge joins the buffer's via to one tie's, so that a new
# Metal2 layer alone selects the other tie. The wires are drawn as special
# wiring for each detailed route, and turned into routed wires after it,
# since the placement check takes a special Metal2 wire across a cell for a
# blocked layer.
set revision_bits 4
set revision_cells {u_metal_revision.u_high u_metal_revision.u_bit u_metal_revision.u_low}

# Via centres in the cell, um: tie outputs and buffer input
set revision_vias {
  sg13g2_tiehi {L_HI 1.44 2.54}
  sg13g2_tielo {L_LO 1.44 0.86}
  sg13g2_buf_1 {A 0.48 2.095}
}

proc place_metal_revision {x y} {
  set block [ord::get_db_block]
  set rows {}
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    set row {}
    foreach prefix $::revision_cells role {high bit low} {
      set inst [$block findInst $prefix$bit]
      if {$inst eq "NULL"} {
        error "metal revision: no instance $prefix$bit"
      }
      lappend row $role$bit [[$inst getMaster] getName]
    }
    lappend rows $row
  }

  # Stand-ins find the rows, then the real cells take their places
  set stand_ins [place_cell_rows revision_site $rows $x $y]
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    foreach prefix $::revision_cells role {high bit low} {
      set inst [$block findInst $prefix$bit]
      set stand_in [dict get $stand_ins $role$bit]
      $inst setOrient [$stand_in getOrient]
      $inst setLocation {*}[$stand_in getLocation]
      odb::dbInst_destroy $stand_in
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
}

# Via centre of a revision cell's pin, in dbu
proc revision_via {inst} {
  set master [$inst getMaster]
  lassign [dict get $::revision_vias [$master getName]] pin local_x local_y
  lassign [$inst getLocation] x y
  set local_x [dbu $local_x]
  set local_y [dbu $local_y]
  switch [$inst getOrient] {
    R0 { return [list $pin [expr {$x + $local_x}] [expr {$y + $local_y}]] }
    MX { return [list $pin [expr {$x + $local_x}] [expr {$y + [$master getHeight] - $local_y}]] }
    MY { return [list $pin [expr {$x + [$master getWidth] - $local_x}] [expr {$y + $local_y}]] }
    R180 { return [list $pin [expr {$x + [$master getWidth] - $local_x}] \
                            [expr {$y + [$master getHeight] - $local_y}]] }
  }
  error "[$inst getName]: orientation [$inst getOrient]"
}

# The net on a revision cell's pin, made if the netlist left it open
proc revision_net {inst} {
  lassign [revision_via $inst] pin
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Metal2 bridge from the buffer's via to the tie that drives its net, and a
# stub on the other tie, as {net {shape ...}} with shapes {via NAME x y}
# or {rect x0 y0 x1 y1}
proc revision_shapes {bit} {
  set block [ord::get_db_block]
  set high [$block findInst u_metal_revision.u_high$bit]
  set low  [$block findInst u_metal_revision.u_low$bit]
  set buf  [$block findInst u_metal_revision.u_bit$bit]
  set bit_net [[$buf findITerm A] getNet]
  lassign [revision_via $buf] - buf_x buf_y
  set half [dbu 0.1]

  set shapes {}
  foreach tie [list $high $low] {
    lassign [revision_via $tie] pin tie_x tie_y
    set net [revision_net $tie]
    set list [list [list via Via1_YY_s $tie_x $tie_y]]
    if {$net eq $bit_net} {
      lappend list [list via Via1_YY $buf_x $buf_y] \
        [list rect [expr {min($tie_x, $buf_x) - $half}] [expr {$buf_y - $half}] \
                   [expr {max($tie_x, $buf_x) + $half}] [expr {$buf_y + $half}]] \
        [list rect [expr {$tie_x - $half}] [expr {min($tie_y, $buf_y) - $half}] \
                   [expr {$tie_x + $half}] [expr {max($tie_y, $buf_y) + $half}]]
    }
    dict lappend shapes [$net getName] {*}$list
  }
  return $shapes
}

# The Metal2 path of the bridge that each bit does not use is kept free of
# other wires, so that a new Metal2 layer can draw it without a short: the
# first trial edit shorted to a wire that the router had run on the track
# between the buffer's via and the tie-high's
proc reserve_revision_bridges {} {
  set block [ord::get_db_block]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set half [dbu 0.1]
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    set buf [$block findInst u_metal_revision.u_bit$bit]
    set bit_net [[$buf findITerm A] getNet]
    lassign [revision_via $buf] - buf_x buf_y
    foreach prefix {u_metal_revision.u_high u_metal_revision.u_low} {
      set tie [$block findInst $prefix$bit]
      lassign [revision_via $tie] pin tie_x tie_y
      if {[[$tie findITerm $pin] getNet] eq $bit_net} {
        continue
      }
      foreach rect [list \
        [list [expr {min($tie_x, $buf_x) - $half}] [expr {$buf_y - $half}] \
              [expr {max($tie_x, $buf_x) + $half}] [expr {$buf_y + $half}]] \
        [list [expr {$tie_x - $half}] [expr {min($tie_y, $buf_y) - $half}] \
              [expr {$tie_x + $half}] [expr {max($tie_y, $buf_y) + $half}]]] {
        if {$rect ni $reserved} {
          odb::dbObstruction_create $block $metal2 {*}$rect
          lappend reserved $rect
        }
      }
    }
  }
}

proc draw_revision_special {} {
  reserve_revision_bridges
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set metal2 [$tech findLayer Metal2]
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    dict for {name shapes} [revision_shapes $bit] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net setSpecial
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        $iterm setSpecial
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        switch [lindex $shape 0] {
          via  { lassign $shape - via x y
                 odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE }
          rect { lassign $shape - x0 y0 x1 y1
                 odb::dbSBox_create $swire $metal2 $x0 $y0 $x1 $y1 NONE }
        }
      }
      puts "Metal revision bit $bit: net $name drawn with [llength $shapes] shapes"
    }
  }
}

# After the last detailed route: the same shapes as routed wires of
# ordinary nets
proc route_revision_wires {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set metal1 [$tech findLayer Metal1]
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    dict for {name shapes} [revision_shapes $bit] {
      set net [$block findNet $name]
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      foreach iterm [$net getITerms] {
        $iterm clearSpecial
      }
      $net clearSpecial
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }

      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      lassign [lindex $shapes 0] - tie_via tie_x tie_y
      $encoder newPath $metal1 ROUTED
      $encoder addPoint $tie_x $tie_y
      $encoder addTechVia [$tech findVia $tie_via]
      if {[llength $shapes] > 1} {
        lassign [lindex $shapes 1] - buf_via buf_x buf_y
        $encoder addPoint $tie_x $buf_y
        $encoder addPoint $buf_x $buf_y
        $encoder addTechVia [$tech findVia $buf_via]
      }
      $encoder end
      puts "Metal revision bit $bit: net $name routed"
    }
  }
}
