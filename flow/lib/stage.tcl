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
