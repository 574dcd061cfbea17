# ============================================================================
# picture.tcl -- small PNG of one layout stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl

read_kit_lef $::env(PICTURE_MEMORIES)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Placement pictures leave the grid out, so the cells show
set options {}
if {!$::env(PICTURE_SUPPLY)} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}

# A strip of the die, its edges given as fractions of the die width
set width 600
if {$::env(PICTURE_SPAN) ne ""} {
  set width 300
  lassign $::env(PICTURE_SPAN) from to
  set die [[ord::get_db_block] getDieArea]
  lappend options -area [list [expr {$from * [microns [$die xMax]]}] 0 \
    [expr {$to * [microns [$die xMax]]}] [microns [$die yMax]]]
}

# A picture of the spare cells keeps only them and the macros, without wires
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    set keep [[$inst getMaster] isBlock]
    foreach pattern $::env(PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {!$keep} {
      odb::dbInst_destroy $inst
    }
  }
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width $width {*}$options [file normalize $::env(PICTURE_PNG)]
