# ============================================================================
# flow.sdc -- top constraints for synthesis and layout
# ============================================================================

set sdc_mode flow

source [file join [file dirname [info script]] froe_tcd.sdc]

# Static inputs left free
# scan_en, test_mode and mbist_en are held by case analysis only in the
# sign-off modes. Here they stay live and are timed as core_clk inputs, which
# is tighter than any mode needs, so that shift and BIST paths get setup and
# hold repair and scan_en gets a buffer tree.
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode mbist_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode mbist_en}]

# test_mode is held by case analysis in every sign-off mode, so no path starts
# at it there, and its paths through the reset bypass into the engines belong
# to no mode.
# It stays free here for the paths through the muxes that it selects, while
# its own paths are not timed, so that repair buffers it for its load alone
# (placement had put two sg13g2_buf_16 on it for that bound). The timing
# views keep its arcs, as the chip may time it.
if {![info exists sdc_views] || !$sdc_views} {
    set_false_path -from [get_ports test_mode]
}
