# ============================================================================
# revision_trial.tcl -- one metal revision bit moved to its tie-high
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set bit       $::env(TRIAL_BIT)
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

read_db $layout_dir/eco.odb
set block [ord::get_db_block]
set high [$block findInst u_metal_revision.u_high$bit]
set low  [$block findInst u_metal_revision.u_low$bit]
set buf  [$block findInst u_metal_revision.u_bit$bit]

# The tie-high takes the bit's net and the tie-low the tie-high's old one.
# The connections change, the cells stay, and the wires of the pair are
# drawn again from the new connections: only the Metal2 bridge moves.
set bit_net  [[$buf findITerm A] getNet]
set high_net [[$high findITerm L_HI] getNet]
if {[[$low findITerm L_LO] getNet] ne $bit_net} {
  error "bit $bit is not on its tie-low"
}
foreach item [list $high $low $buf $bit_net $high_net] {
  $item setDoNotTouch 0
}
[$low findITerm L_LO] disconnect
[$high findITerm L_HI] disconnect
[$high findITerm L_HI] connect $bit_net
[$low findITerm L_LO] connect $high_net
foreach item [list $high $low $buf $bit_net $high_net] {
  $item setDoNotTouch 1
}
route_revision_wires

write_db  $trial_dir/eco.odb
write_def $trial_dir/eco.def
puts "Metal revision bit $bit now on [$high getName]"
