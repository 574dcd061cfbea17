# ============================================================================
# flow.sdc -- top constraints for synthesis and layout
# ============================================================================

set sdc_mode flow

source [file join [file dirname [info script]] froe_tcd.sdc]

# Static inputs left free
# scan_en, test_mode and mbist_en are held by case analysis only in the sign-off
# modes. Here they stay live so that shift and BIST paths get repaired too, and
# they are bounded like the resets.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_en test_mode mbist_en}]
set_false_path -hold -from [get_ports {scan_en test_mode mbist_en}]
