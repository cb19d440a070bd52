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

# In shift, scan_en holds every clock gate's test enable at 1, and OpenSTA
# then passes no rising edge through the gate, so the arcs of the registers
# behind it would be missing from the model. The scan flip-flops' SE pins
# are held instead, which leaves the gates clocked.
if {$::env(VIEW_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        lappend scan_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
    set_case_analysis 1 $scan_enables
}
