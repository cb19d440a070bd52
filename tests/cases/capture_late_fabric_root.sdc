# ============================================================================
# capture_late_fabric_root.sdc : capture mode with a late fabric root
# ============================================================================

source [file join [file dirname [info script]] .. .. constraints capture.sdc]

# A source latency of 500 ps stands in for the fabric root's own path from
# clk_scan to its mux, about 330 ps more, so that core to fabric root paths
# must miss hold
set_clock_latency -source 500.0 [get_clocks fabric_root]
