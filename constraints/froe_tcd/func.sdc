# ============================================================================
# func.sdc -- top constraints in functional mode
# ============================================================================

set sdc_mode func

# No test mode: clock gates follow their enables, resets their synchronizers
set_case_analysis 0 [get_ports test_mode]
# No shift: flip-flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# No BIST: macros on their functional ports, no test started
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] froe_tcd.sdc]
