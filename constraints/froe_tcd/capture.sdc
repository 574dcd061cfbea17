# ============================================================================
# capture.sdc -- top constraints in scan capture mode
# ============================================================================

set sdc_mode capture

# Test mode: every clock gate open, resets straight from the pins
set_case_analysis 1 [get_ports test_mode]
# Capture: flip-flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# No BIST: macros on their functional ports, no test started
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] froe_tcd.sdc]
