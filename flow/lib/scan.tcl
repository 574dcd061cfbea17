# ============================================================================
# scan.tcl -- scan twin swap and chain stitching
# ============================================================================

# Replace each flip-flop by its scan twin and tie SCE to scan_en. The kit's
# twins have two more pins, which dbInst swapMaster refuses, so each flop
# is rebuilt under its own name with its old connections.
proc swap_scan_flops {} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block \
      [[ord::get_db] findMaster [dict get $::scan_twins $master]] $name]
    $twin setLocation {*}$location
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "Scan twins: $swapped flip-flops swapped"
}

proc scan_flop? {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# First stages of synchronizers (u_name.stage1) must never end a chain
proc synchronizer_first? {inst} {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

# Serpentine order over bands of rows, west to east, then back
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch the scan flops of one clock into chains on scan_in[i] and
# scan_out[i], by placed location, and write the chain lists
proc stitch_scan_chains {clock indexes chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_flop? $inst] && [clock_root [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  set ordered [serpentine_order $flops [dbu 30]]

  set count [llength $indexes]
  set total [llength $ordered]
  if {$total > 1000 * $count} {
    error "$total flops on $clock do not fit $count chains of 1,000"
  }
  set out [open $chain_file a]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {($total - $start) / ($count - $chain)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Synchronizer first stages off the chain end
    for {set keep [expr {[llength $members] - 1}]} {$keep > 0} {incr keep -1} {
      if {![synchronizer_first? [lindex $members $keep]]} {
        break
      }
    }
    set members [concat [lreplace $members $keep $keep] [list [lindex $members $keep]]]

    set index [lindex $indexes $chain]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [port_net $scan_in]
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net [$inst findITerm Q]]
    }
    drive_port $scan_out $net

    puts $out "chain $index clock $clock flops [llength $members]"
    foreach inst $members {
      puts $out "  [$inst getName]"
    }
    puts "Scan chain $index: [llength $members] flops on $clock"
  }
  close $out
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Hand an output port to a new driver, and remove what drove it before
# (the RTL ties each scan output low, which synthesis gives a buffer from a
# tie cell) once nothing else loads it
proc drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  drop_unloaded $old
}

# Remove an unloaded net with its drivers, and walk back through their
# inputs while those nets are left unloaded in turn
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    set next "NULL"
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      puts "Scan ports: removed [[$inst getMaster] getName] [$inst getName], left unloaded"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc unchained_flops {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_flop? $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend loose [$inst getName]
    }
  }
  return $loose
}
