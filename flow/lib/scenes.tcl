# ============================================================================
# scenes.tcl -- timing scenes and clock tree levels
# ============================================================================

# Read the other corners' Liberty next to the one that setup.tcl loaded and
# make a scene of each, so that repair sees setup and hold at once
proc define_kit_scenes {corners memories} {
  foreach corner $corners {
    if {$corner ne $::corner} {
      read_kit_liberty $corner $memories
    }
  }
  foreach corner $corners {
    lassign [dict get $::kit_corners $corner] cells suffix
    set libraries [list $cells]
    foreach memory $memories {
      lappend libraries ${memory}_$suffix
    }
    define_scene $corner -liberty $libraries
  }
}

# Nets of the clock tree within a number of levels of a port: the port's own
# net is level 1, the nets that its buffers, inverters and clock gates drive
# level 2, and so on
proc clock_levels {port levels} {
  set found {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set level 1} {$level <= $levels && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return $found
}
