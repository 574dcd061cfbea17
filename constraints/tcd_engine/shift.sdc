# ============================================================================
# shift.sdc -- engine constraints in scan shift mode
# ============================================================================

set sdc_mode shift

# Test mode: every clock gate open, resets straight from the pin
set_case_analysis 1 [get_ports test_mode]
# Shift: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# mbist_en is registered at the input and timed as data, so no mode holds it

source [file join [file dirname [info script]] tcd_engine.sdc]
