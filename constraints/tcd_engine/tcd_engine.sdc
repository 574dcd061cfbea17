# ============================================================================
# tcd_engine.sdc -- engine clock, ports and exceptions for every mode
# ============================================================================
#
# The mode files set sdc_mode and hold the static inputs before sourcing this one.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# The core clock of the grade, 6.5 ns in sign-off. A speed survey sets
# FROE_CORE_PERIOD to time the same layout at another grade.
if {[info exists ::env(FROE_CORE_PERIOD)]} {
    set grade_period $::env(FROE_CORE_PERIOD)
} else {
    set grade_period 6.5
}

# Scan shift and capture run at 25 MHz
if {$sdc_mode in {shift capture}} {
    set core_period 40.0
} else {
    set core_period $grade_period
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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
# Top-level registers
# ----------------------------------------------------------------------------

# Every synchronous port faces a register row of froe_tcd across the channel.
# 40% of the period is left to the top for clock-to-output, wire and repeaters
# (inputs) or wire and setup (outputs), so the engine has 60% and must capture
# inputs and launch outputs with little logic on either side.
set top_share [expr {0.4 * $core_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Window interface
set_input_delay  {*}$outside -max $top_share [get_ports {win_valid win_first win_data* win_seed*}]
set_input_delay  {*}$outside -min 0.0        [get_ports {win_valid win_first win_data* win_seed*}]

# Control interface
set_input_delay  {*}$outside -max $top_share [get_ports {ctl_taps* ctl_warmup* ctl_tail* ctl_enable}]
set_input_delay  {*}$outside -min 0.0        [get_ports {ctl_taps* ctl_warmup* ctl_tail* ctl_enable}]
set_output_delay {*}$outside -max $top_share [get_ports sts_overrun]
set_output_delay {*}$outside -min 0.0        [get_ports sts_overrun]

# Decision interface
set_output_delay {*}$outside -max $top_share [get_ports {dec_valid dec_last dec_data*}]
set_output_delay {*}$outside -min 0.0        [get_ports {dec_valid dec_last dec_data*}]

# BIST interface
set_input_delay  {*}$outside -max $top_share [get_ports {mbist_addr* mbist_data mbist_write mbist_read mbist_port}]
set_input_delay  {*}$outside -min 0.0        [get_ports {mbist_addr* mbist_data mbist_write mbist_read mbist_port}]
set_output_delay {*}$outside -max $top_share [get_ports mbist_fail*]
set_output_delay {*}$outside -min 0.0        [get_ports mbist_fail*]

# Scan chains
# The chain ports run straight to the top's pins, which leave the tester 40% of
# the period, so the top's wire needs more than its usual share. Inside, only a
# wire joins a port to the end flip-flop of its chain.
set scan_share [expr {0.6 * $core_period}]
set_input_delay  {*}$outside -max $scan_share [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0         [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0         [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset and BIST enable
# ----------------------------------------------------------------------------

# The top releases core_rst_n from its synchronizer on core_clk and launches
# mbist_en from a register, so both are timed like the other ports, with no
# exception. Their release and their change reach the engine's registers as
# recovery, removal, setup and hold checks, which the timing view carries to
# the top. Both sources sit in the top's logic, farther from the engines than
# the rows across the channel. mbist_en runs to a single register here, so
# the top gets 60% of the period for it, as for the scan ports. The reset
# fans out to every register, so the period is split evenly.
set reset_share [expr {0.5 * $core_period}]
set_input_delay  {*}$outside -max $reset_share [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0.0          [get_ports core_rst_n]
set_input_delay  {*}$outside -max $scan_share  [get_ports mbist_en]
set_input_delay  {*}$outside -min 0.0          [get_ports mbist_en]
