# ============================================================================
# shift.sdc : scan shift mode, both roots from clk_scan (ps, fF)
# ============================================================================

set mode          shift
set core_master   scan
set fabric_master scan

source [file join [file dirname [info script]] clocks.tcl]

# ============================================================================
# Case analysis
# ============================================================================

# Test mode, clk_scan selected at both roots
set_case_analysis 1 [get_ports test_mode]

# Scan chains are shifting. scan_en drives the SE pin of every scan
# flip-flop and the test enable of every functional clock gate, and OpenSTA
# passes no rising edge through a gate whose test enable or enable is held
# at 1. The scan flip-flops' SE pins are therefore held in place of the
# port, which leaves every gate clocked: shift then reaches the registers of
# the DDR modes, and scan_en is timed into the gates' test enables.
set scan_enables {}
foreach scan_cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_pins -of_objects $scan_cell -filter "lib_pin_name == SE"]
}
set_case_analysis 1 $scan_enables

# The root gates of the functional sources are held shut. The clk_scan gates
# are left free for the same reason. phy_a, phy_b and clk_fabric still clock
# their own mux flip-flops.

# phy_a gate at the core root, shut in shift
set_case_analysis 0 [get_pins -hierarchical *u_clock_control.u_core_gate_phy_a.*/ENA]
# phy_b gate at the core root, shut in shift
set_case_analysis 0 [get_pins -hierarchical *u_clock_control.u_core_gate_phy_b.*/ENA]
# clk_fabric gate at the fabric root, shut in shift
set_case_analysis 0 [get_pins -hierarchical *u_clock_control.u_fabric_gate_fabric.*/ENA]

source [file join [file dirname [info script]] ports.tcl]
