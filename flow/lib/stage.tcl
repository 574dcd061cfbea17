# ============================================================================
# stage.tcl -- stage databases and instance queries
# ============================================================================

proc open_stage {name} {
  read_db $::layout_dir/$name.odb
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Instances of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Bounding box {llx lly urx ury} in microns
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

# Placement blockage over a macro and its halo {west south east north},
# clipped to the core
proc add_halo {inst halo} {
  lassign [instance_box $inst] llx lly urx ury
  lassign $halo west south east north
  set core [[ord::get_db_block] getCoreArea]
  set llx [expr {max($llx - $west,  [microns [$core xMin]])}]
  set lly [expr {max($lly - $south, [microns [$core yMin]])}]
  set urx [expr {min($urx + $east,  [microns [$core xMax]])}]
  set ury [expr {min($ury + $north, [microns [$core yMax]])}]
  create_blockage -region [list $llx $lly $urx $ury] -inst [$inst getName]
}

# Halo of a macro, from its placement blockage, in microns
proc halo_box {inst} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq $inst} {
      set box [$blockage getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  error "[$inst getName] has no halo"
}

# Pins from a record, one "name layer x0 y0 x1 y1" line each; every signal
# port must have a line
proc place_recorded_pins {file} {
  set block [ord::get_db_block]
  set pin_list [open $file]
  set placed {}
  while {[gets $pin_list line] >= 0} {
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin record: no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $bpin setPlacementStatus FIRM
    lappend placed $name
  }
  close $pin_list
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      error "pin record: port [$bterm getName] has no place"
    }
  }
  return [llength $placed]
}

# Tie cells shared by nearby loads
# Repair gives each load of a constant a tie cell of its own. Loads within
# one square of the grid share a tie cell instead, up to the Liberty fanout
# limit, and the nets are kept whole under dont_touch. The spare groups'
# own ties are left as they are.
proc share_tie_cells {square max_loads} {
  set block [ord::get_db_block]
  set step [dbu $square]
  set shared 0
  foreach {tie_master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set master [[ord::get_db] findMaster $tie_master]
    set old_ties {}
    set bins {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
        continue
      }
      foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          lassign [[$iterm getInst] getLocation] x y
          dict lappend bins "[expr {$x / $step}] [expr {$y / $step}]" $iterm
        }
      }
      lappend old_ties $inst
    }

    dict for {bin loads} $bins {
      for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
        set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
        set name [format "tie_shared_%d" $shared]
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $output] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          $iterm disconnect
          $iterm connect $net
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        $net setDoNotTouch 1
        incr shared
      }
    }

    foreach inst $old_ties {
      set net [[$inst findITerm $output] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $shared
}
