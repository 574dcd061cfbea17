# ============================================================================
# scenes.tcl -- froe_tcd timing scenes with the engine views
# ============================================================================

# One scene per corner, each with the kit's cells, the reorder macro and the
# engine view of that corner, so that repair sees setup and hold at once
proc define_top_scenes {corners} {
  foreach corner $corners {
    if {$corner ne $::corner} {
      read_kit_liberty $corner $::memories
      read_liberty $::engine_dir/${::engine_block}_$corner.lib
    }
  }
  foreach corner $corners {
    lassign [dict get $::kit_corners $corner] cells suffix
    set libraries [list $cells]
    foreach memory $::memories {
      lappend libraries ${memory}_$suffix
    }
    lappend libraries ${::engine_block}_$corner
    define_scene $corner -liberty $libraries
  }
}
