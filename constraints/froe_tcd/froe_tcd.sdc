# ============================================================================
# froe_tcd.sdc -- top clocks, interfaces and exceptions for every mode
# ============================================================================
#
# The mode files set sdc_mode and hold the static inputs before sourcing this one.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core clock of the grade, 6.5 ns in sign-off. A speed survey sets
# FROE_CORE_PERIOD to time the same layout at another grade.
if {[info exists ::env(FROE_CORE_PERIOD)]} {
    set grade_period $::env(FROE_CORE_PERIOD)
} else {
    set grade_period 6.5
}

# Scan shift and capture run both clocks at 25 MHz
if {$sdc_mode in {shift capture}} {
    set core_period 40.0
    set rx_period   40.0
} else {
    set core_period $grade_period
    set rx_period   8.0
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup [expr {0.03 * $rx_period}] [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written without the drivers, which name a slow-corner cell.
if {![info exists sdc_views] || !$sdc_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# FFE samples
set_input_delay {*}$core_outside -max 3.2 [get_ports ffe_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports ffe_*]

# Configuration links
set_input_delay  {*}$core_outside -max 3.4 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_output_delay {*}$core_outside -max 3.4 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# BIST status
# Read by the same south-edge controller as the links, so it gets their budget.
set_output_delay {*}$core_outside -max 3.4 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# ----------------------------------------------------------------------------
# rx_clk interfaces
# ----------------------------------------------------------------------------

set rx_outside [at_mean_arrival rx_clk]

# PCS decisions
set_output_delay {*}$rx_outside -max 4.0 [get_ports pcs_*]
set_output_delay {*}$rx_outside -min 0.0 [get_ports pcs_*]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Bits 0 to 19 are the engines' and the top's core_clk chains, bit 20 the rx_clk chain.
# The tester takes 3.0 ns on each side of the core chains in every mode, the
# port budget of the die-edge registers, and 40% of the receive period on
# the rx_clk chain.
set core_chains {}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set scan_share 3.0
set_input_delay  {*}$core_outside -max $scan_share [get_ports [lsearch -all -inline $core_chains scan_in*]]
set_input_delay  {*}$core_outside -min 0.0         [get_ports [lsearch -all -inline $core_chains scan_in*]]
set_output_delay {*}$core_outside -max $scan_share [get_ports [lsearch -all -inline $core_chains scan_out*]]
set_output_delay {*}$core_outside -min 0.0         [get_ports [lsearch -all -inline $core_chains scan_out*]]

set scan_share [expr {0.4 * $rx_period}]
set_input_delay  {*}$rx_outside -max $scan_share [get_ports {scan_in[20]}]
set_input_delay  {*}$rx_outside -min 0.0         [get_ports {scan_in[20]}]
set_output_delay {*}$rx_outside -max $scan_share [get_ports {scan_out[20]}]
set_output_delay {*}$rx_outside -min 0.0         [get_ports {scan_out[20]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# core_clk and rx_clk are asynchronous. Every crossing goes through a
# synchronizer or is held data behind a synchronized flag, so only its delay
# is bounded, to one core period, and its hold check is dropped. In capture
# the tester pulses the two clocks in separate cycles at least one core
# period apart, which the same bound covers.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# The same for the receive side into the core side (run flag, count, reorder data into the BIST compare)
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The time base samples the Gray receive count at a core edge at least 3.0 ns
# clear of the receive edge at either divider (design plan, section 4.2), so
# the count's path into its synchronizer is held well inside that.
set_max_delay 2.0 -ignore_clock_latency -from [get_cells u_rx_count.rx_gray*] -to [get_pins u_rx_count.gen_sync*stage1*/D]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and release through their synchronizers,
# which test mode bypasses, so they are bounded to one core period.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

