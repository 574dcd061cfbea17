# ============================================================================
# flow.sdc -- engine constraints for synthesis and layout
# ============================================================================

set sdc_mode flow

source [file join [file dirname [info script]] tcd_engine.sdc]

# Static inputs left free
# scan_en and test_mode are held by case analysis only in the
# sign-off modes. Here they stay live and are timed as core_clk inputs, which
# is tighter than any mode needs, so that shift and BIST paths get setup and
# hold repair and scan_en gets a buffer tree.
set_input_delay {*}$outside -max $top_share [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
