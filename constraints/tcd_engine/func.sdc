# ============================================================================
# func.sdc -- engine constraints in functional mode
# ============================================================================

set sdc_mode func

# No test mode: clock gates follow their enables, resets their synchronizers
set_case_analysis 0 [get_ports test_mode]
# No shift: flip-flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# mbist_en is registered at the input and timed as data, so no mode holds it

source [file join [file dirname [info script]] tcd_engine.sdc]
