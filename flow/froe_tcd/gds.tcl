# ============================================================================
# gds.tcl -- froe_tcd GDS with the engines, macros and kit cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set final_stage $::env(LAYOUT_FINAL)
set engine_gds  $::env(ENGINE_GDS)

# KLayout finds the LEF files relative to the DEF's folder, so the DEF and
# the technology file are written side by side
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
lappend lefs [file normalize $engine_dir/$engine_block.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $gds_dir/sg13g2.lyt \
  --lef-files {*}$lefs --reference-dir $gds_dir --map-files $platform_dir/sg13g2.map

# The kit's cells and memories first, then the engine's own GDS, whose cell
# replaces the abstract that the DEF brings. The engine GDS holds its own
# copies of the kit cells it uses, so they are read only once, from the kit.
# The kit's SRAM layouts hold a few empty edge cells of their own.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_[12]P_BITKIT_.*}
exec klayout -zz -rd design_name=$design -rd in_def=$gds_dir/$design.def \
  -rd tech_file=$gds_dir/sg13g2.lyt -rd cell_files=[join $cell_gds] -rd block_files=$engine_gds \
  -rd out_file=$layout_dir/$design.gds \
  -r [file join [file dirname [info script]] merge_gds.py] > $gds_dir/stream.log 2>@1

# The merge only warns of a LEF without vias or a cell without layout.
# Placement blockages have no layer, and the routing blockages that keep
# the metal revision's spare bridges free are no mask shapes: both are left
# out.
set in [open $gds_dir/stream.log]
foreach line [split [read $in] \n] {
  if {[regexp {ERROR|Warning} $line] && ![regexp {purpose '(BLOCKAGE|BLK)'} $line]} {
    error "GDS merge: $line"
  }
}
close $in
puts "GDS written to $layout_dir/$design.gds"
