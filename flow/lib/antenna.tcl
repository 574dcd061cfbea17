# ============================================================================
# antenna.tcl -- antenna areas on a block abstract's pins
# ============================================================================

# Signal pins of a LEF abstract that carry no gate or diffusion area, which
# the top's router needs to protect the gates behind them
proc pins_without_antenna {lef_file} {
  set in [open $lef_file]
  set missing {}
  set pin ""
  foreach line [split [read $in] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set signal 0
      set antenna 0
    } elseif {$pin eq ""} {
      continue
    } elseif {[string trim $line] eq "USE SIGNAL ;"} {
      set signal 1
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA } $line]} {
      set antenna 1
    } elseif {$line eq "  END $pin"} {
      if {$signal && !$antenna} {
        lappend missing $pin
      }
      set pin ""
    }
  }
  close $in
  return $missing
}
