# ============================================================================
# finish.tcl -- tcd_engine GDS and block views for the top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/antenna.tcl
set final_stage $::env(LAYOUT_FINAL)
set step        $::env(FINISH_STEP)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEF files relative to the DEF's folder, so the DEF and
# the technology file are written side by side
if {$step eq "gds"} {
  read_db $layout_dir/$final_stage.odb
  set gds_dir $layout_dir/gds
  file delete -force $gds_dir
  file mkdir $gds_dir
  write_def $gds_dir/$design.def

  set lefs [list $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  set cell_gds [list $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
  foreach memory $memories {
    lappend lefs $kit_dir/sg13g2_sram/lef/$memory.lef
    lappend cell_gds $kit_dir/sg13g2_sram/gds/$memory.gds
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt --output $gds_dir/sg13g2.lyt \
    --lef-files {*}$lefs --reference-dir $gds_dir --map-files $platform_dir/sg13g2.map
  # The kit's SRAM layouts hold a few empty edge cells of their own
  set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_[12]P_BITKIT_.*}
  exec klayout -zz -rd design_name=$design -rd in_def=$gds_dir/$design.def \
    -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$layout_dir/$design.gds \
    -rd tech_file=$gds_dir/sg13g2.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $gds_dir/stream.log 2>@1

  # The merge only warns of a LEF without vias or a cell without layout.
  # Placement blockages have no layer and are left out.
  set in [open $gds_dir/stream.log]
  foreach line [split [read $in] \n] {
    if {[regexp {ERROR|Warning} $line] && ![string match "*purpose 'BLOCKAGE'*" $line]} {
      error "GDS merge: $line"
    }
  }
  close $in
  puts "GDS written to $layout_dir/$design.gds"
  exit
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One corner per session: with several loaded, every view would get the
# slow clock-to-output. The SDC is read without its driving cells, which
# would count a slow-corner buffer into every arc of the view.
set ::sdc_views 1
set ::clock_tree_built 1

read_db $layout_dir/$final_stage.odb

# The corner's parasitics from sign-off's extraction, with its corner RC.
# The flow's own extraction is nominal at every corner, which put the
# slow view's outputs up to 0.24 ns early against flat timing.
read_spef $::env(VIEWS_SPEF)
read_sdc $sdc_file

write_timing_model -library_name ${design}_$corner $layout_dir/${design}_$corner.lib
report_clock_latency -clock core_clk

# Mean clock arrival for the hand-off SDC: the early and late arrival of the
# register that the port delays count from. The clock pin gets the SDC's
# driver first, as outside the views, so this comes after the view.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
set words [at_mean_arrival core_clk]
if {[lindex $words 2] ne "-reference_pin"} {
  error "core_clk has no built tree"
}
set pin [lindex $words 3]
set out [open $layout_dir/${design}_$corner.arrival w]
puts $out [list core_clk [get_full_name $pin] [format %.4f [get_property $pin arrival_min_rise]] \
  [format %.4f [get_property $pin arrival_max_rise]]]
close $out

if {$corner ne "slow"} {
  exit
}

write_abstract_lef -bloat_occupied_layers $layout_dir/$design.lef

# The top's router protects the gates behind the pins by these areas
set missing [pins_without_antenna $layout_dir/$design.lef]
if {[llength $missing] > 0} {
  error "[llength $missing] signal pins without antenna areas: [lrange $missing 0 9]"
}
