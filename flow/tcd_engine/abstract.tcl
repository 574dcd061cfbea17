# ============================================================================
# abstract.tcl -- tcd_engine block views for the top
# ============================================================================

# One corner per session: with several loaded, every view would get the
# slow clock-to-output. The SDC is read without its driving cells, which
# would count a slow-corner buffer into every arc of the view.
set ::sdc_views 1
source [file join [file dirname [info script]] setup.tcl]
open_stage place
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $layout_dir/${design}_$corner.lib
