# ============================================================================
# views_model.sdc : mode constraints for the Liberty timing models
# ============================================================================

# write_timing_model counts a port's driving cell into every arc from that
# port, clock ports too, and the chip times its own drivers. The mode's
# constraints are therefore read with set_driving_cell ignored, so that
# every arc starts from a sharp edge at the pin.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] .. constraints $::env(VIEW_MODE).sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
