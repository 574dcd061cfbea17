# ============================================================================
# metal_eco.tcl -- release 1.2 on release 1.1's routed top, metal only
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
define_top_scenes {slow fast}
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# Every cell's master, place and orientation at the start, which the ECO
# must keep
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Nets whose pins change, whose wires are routed again
set touched {}
proc mark_touched {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# Moves one pin to another net, keeping the nets that both ends had
proc move_pin {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [find_net $net_name]
  mark_touched $iterm
  $iterm disconnect
  $iterm connect $net
  mark_touched $iterm
}

# The new routes stay below TopMetal1, so that the ECO leaves TopVia1 and
# the top metals as they are: two masks fewer, at the same slack
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment TopMetal2 1.0
global_route -start_incremental

# ----------------------------------------------------------------------------
# Metal revision 1
# ----------------------------------------------------------------------------

# Bit 0 moves from its tie-low to its tie-high, as in the revision trial:
# the tie-high takes the bit's net and the tie-low the tie-high's stub. The
# bridge is drawn again below, so only Metal2 changes there.
set high [find_inst u_metal_revision.u_high0]
set low  [find_inst u_metal_revision.u_low0]
set buf  [find_inst u_metal_revision.u_bit0]
set bit_net  [[$buf findITerm A] getNet]
set high_net [[$high findITerm L_HI] getNet]
if {[[$low findITerm L_LO] getNet] ne $bit_net} {
  error "ECO: revision bit 0 is not on its tie-low at the start"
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

# ----------------------------------------------------------------------------
# LATENCY at 0x007
# ----------------------------------------------------------------------------

# The five registers whose next state changes, with the net that drives
# their D pin in release 1.1. In the EXECUTE state the packet decoder loads
# the response code into cfg_out_data[15:12] and the read data into
# reply_data; ERRORS.CMD takes any refused request.
set changed_registers {
  {u_packet_decoder.cfg_out_data\[13\]$_DFFE_PN0P_ u_packet_decoder._056_}
  {u_packet_decoder.cfg_out_data\[14\]$_DFFE_PN0P_ u_packet_decoder._059_}
  {u_packet_decoder.reply_data\[5\]$_DFFE_PN0P_    u_packet_decoder._159_}
  {u_packet_decoder.reply_data\[9\]$_DFFE_PN0P_    u_packet_decoder._186_}
  {u_registers.errors\[3\]$_DFF_PN0_               u_registers._042_}
}
foreach row $changed_registers {
  lassign $row register d_net
  set net [[[find_inst $register] findITerm D] getNet]
  if {$net eq "NULL" || [$net getName] ne $d_net} {
    error "ECO: $register D is not on $d_net at the start"
  }
}

# Release 1.1 nets that the new logic reads, found by their function over
# the request registers:
#   _0703_   low for addresses 0x004 to 0x007
#   _0682_   NAND of request_address[1:0]
#   net1174  request (state EXECUTE), a buffer copy with room for a load
#   _0700_   low for a read command
#   _0689_   low for a write command
#   _0544_   errors[3] Q
#
# With s7 for address 0x007, request r, read rd and write wr:
#   cfg_out_data[13] (code bit 1) = old & ~(s7 & r)   2 becomes 0 or 4
#   cfg_out_data[14] (code bit 2) = old | (s7 & r & wr)
#   reply_data[9], reply_data[5]  = old | (s7 & r & rd)   0x0220
#   errors[3] holds where s7 & r & rd, which is no longer refused
#
# Spare group g00 stands beside the packet decoder and g01 next up the
# spine. Rows: cell, its input pins and nets, output pin and net.
set spare_logic {
  {spare_g00_nor0  {A _0703_ B _0682_}                                Y eco_latency_select}
  {spare_g00_nand0 {A eco_latency_select B net1174}                   Y eco_latency_request_n}
  {spare_g00_nor1  {A eco_latency_request_n B _0700_}                 Y eco_latency_read}
  {spare_g00_inv0  {A eco_latency_read}                               Y eco_latency_read_n}
  {spare_g00_mux   {A0 u_registers._042_ A1 _0544_ S eco_latency_read} X eco_errors_command}
  {spare_g00_inv1  {A u_packet_decoder._159_}                         Y eco_reply_5_n}
  {spare_g00_nand1 {A eco_reply_5_n B eco_latency_read_n}             Y eco_reply_5}
  {spare_g01_nor0  {A eco_latency_request_n B _0689_}                 Y eco_latency_write}
  {spare_g01_mux   {A0 u_packet_decoder._059_ A1 spare_g01_high S eco_latency_write} X eco_code_2}
  {spare_g01_inv0  {A u_packet_decoder._186_}                         Y eco_reply_9_n}
  {spare_g01_nand0 {A eco_reply_9_n B eco_latency_read_n}             Y eco_reply_9}
  {spare_g01_nand1 {A u_packet_decoder._056_ B eco_latency_request_n} Y eco_code_1_n}
  {spare_g01_inv1  {A eco_code_1_n}                                   Y eco_code_1}
}
set register_inputs {
  {u_packet_decoder.cfg_out_data\[13\]$_DFFE_PN0P_ eco_code_1}
  {u_packet_decoder.cfg_out_data\[14\]$_DFFE_PN0P_ eco_code_2}
  {u_packet_decoder.reply_data\[5\]$_DFFE_PN0P_    eco_reply_5}
  {u_packet_decoder.reply_data\[9\]$_DFFE_PN0P_    eco_reply_9}
  {u_registers.errors\[3\]$_DFF_PN0_               eco_errors_command}
}

# Outputs first, so that every input finds its net
set used_spares {}
foreach row $spare_logic {
  lassign $row name inputs pin net_name
  set inst [find_inst $name]
  if {[[$inst findITerm $pin] getNet] ne "NULL"} {
    error "ECO: spare $name is in use"
  }
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect [odb::dbNet_create $block $net_name]
  lappend used_spares $inst
}
foreach net_name {spare_g00_low spare_g01_low spare_g01_high} {
  [find_net $net_name] setDoNotTouch 0
}
foreach row $spare_logic {
  lassign $row name inputs
  foreach {pin net_name} $inputs {
    move_pin $name $pin $net_name
  }
}
foreach row $register_inputs {
  lassign $row register net_name
  move_pin $register D $net_name
}
foreach inst $used_spares {
  $inst setDoNotTouch 1
}
foreach net_name {spare_g00_low spare_g01_low spare_g01_high} {
  [find_net $net_name] setDoNotTouch 1
}
puts "ECO: [llength $used_spares] spare cells in use"

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The bridges are held as special wiring, with the Metal2 paths that they
# don't use blocked, through every detailed route
draw_revision_special

set_thread_count 8
detailed_route -or_seed 1 -output_drc $layout_dir/eco_drc.rpt -verbose 1

# Antennas by metal jumpers alone, since no cell may be added
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20 -jumper_only
  detailed_route -or_seed 1 -output_drc $layout_dir/eco_drc.rpt -verbose 1
}
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  error "ECO: $antenna_faults antenna violations left after jumpers"
}
route_revision_wires

# The Metal2 blockages over the unused bridges go again after the last
# route, as in release 1.1's layout
set revision_xs {}
set revision_ys {}
for {set bit 0} {$bit < $::revision_bits} {incr bit} {
  foreach prefix {u_high u_low u_bit} {
    set box [[find_inst u_metal_revision.$prefix$bit] getBBox]
    lappend revision_xs [$box xMin] [$box xMax]
    lappend revision_ys [$box yMin] [$box yMax]
  }
}
set released 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal2" && [$obstruction getInstance] eq "NULL" &&
      [$box xMin] >= [tcl::mathfunc::min {*}$revision_xs] &&
      [$box xMax] <= [tcl::mathfunc::max {*}$revision_xs] &&
      [$box yMin] >= [tcl::mathfunc::min {*}$revision_ys] &&
      [$box yMax] <= [tcl::mathfunc::max {*}$revision_ys]} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
if {$released != 2 * $::revision_bits} {
  error "revision bridges: $released Metal2 blockages found, [expr {2 * $::revision_bits}] expected"
}

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend changed "changed $name: [dict get $start_cells $name] -> $now"
  }
  dict unset start_cells $name
}
dict for {name cell} $start_cells {
  lappend changed "removed $name"
}
if {$changed ne ""} {
  error "ECO: base layers changed:\n[join [lrange $changed 0 19] \n]"
}
puts "ECO: every cell keeps its master, place and orientation"

save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas
drt::check_drc -output_file $layout_dir/eco_check.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
set new_cells {}
foreach row $spare_logic {
  lappend new_cells [lindex $row 0]
}
foreach scene {slow fast} {
  puts "Scene $scene, paths through the ECO cells"
  report_checks -path_delay max -scenes $scene -through [get_cells $new_cells] -group_path_count 3
  report_checks -path_delay min -scenes $scene -through [get_cells $new_cells] -group_path_count 3
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
