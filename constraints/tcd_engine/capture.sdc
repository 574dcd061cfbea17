# ============================================================================
# capture.sdc -- engine constraints in scan capture mode
# ============================================================================

set sdc_mode capture

# Test mode: every clock gate open, resets straight from the pin
set_case_analysis 1 [get_ports test_mode]
# Capture: flip-flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# mbist_en is registered at the input and timed as data, so no mode holds it

source [file join [file dirname [info script]] tcd_engine.sdc]
