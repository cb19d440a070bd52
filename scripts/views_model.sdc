# ============================================================================
# views_model.sdc : mode constraints for the Liberty timing models
# ============================================================================

set view_mode $::env(VIEW_MODE)

# ============================================================================
# Mode constraints without clock drivers
# ============================================================================

# write_timing_model counts a clock port's driving cell into every arc of
# that clock, and the chip times its own driver into the pin. The clock
# ports are therefore read without one, with an ideal edge at the pin.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set kept {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend kept $port
        }
    }
    views_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

source [file join [file dirname [info script]] .. constraints $view_mode.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# ============================================================================
# Roots
# ============================================================================

# core and fabric_root start at pins inside the block, which a model cannot
# name, so their arcs would be lost. Without them each root carries its
# source clock from the port through the one gate that the mode's case
# analysis leaves open.
delete_generated_clock [get_clocks {core fabric_root}]
