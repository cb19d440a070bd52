# ============================================================================
# capture.sdc : scan capture mode, both roots from clk_scan (ps, fF)
# ============================================================================

set mode          capture
set core_master   scan
set fabric_master scan

source [file join [file dirname [info script]] clocks.tcl]

# ============================================================================
# Case analysis
# ============================================================================

# Test mode, clk_scan selected at both roots
set_case_analysis 1 [get_ports test_mode]
# Chains hold still and the flops capture their functional inputs
set_case_analysis 0 [get_ports scan_en]

# The root gates of the functional sources are held shut. The clk_scan gates
# are left free, since OpenSTA passes no rising edge through a gate whose
# enable is held at 1.

# phy_a gate at the core root, shut in capture
set_case_analysis 0 [get_pins -hierarchical *u_clock_control.u_core_gate_phy_a.*/ENA]
# phy_b gate at the core root, shut in capture
set_case_analysis 0 [get_pins -hierarchical *u_clock_control.u_core_gate_phy_b.*/ENA]
# clk_fabric gate at the fabric root, shut in capture
set_case_analysis 0 [get_pins -hierarchical *u_clock_control.u_fabric_gate_fabric.*/ENA]

# ============================================================================
# Crossings between the roots
# ============================================================================

# Both roots run from clk_scan here, so the request, acknowledge and core
# reset crossings are paths of one clock through two trees, and a capture
# pulse launches and captures on them. The exceptions that every other mode
# takes from clocks.tcl are removed, so that they get setup and hold checks.
unset_path_exceptions -from [get_clocks fabric_root] -to [get_clocks core]
unset_path_exceptions -from [get_clocks core] -to [get_clocks fabric_root]
unset_path_exceptions -to $core_reset_seen

source [file join [file dirname [info script]] ports.tcl]

# ============================================================================
# PHY ports
# ============================================================================

# The tester drives and strobes the PHY ports in a capture cycle as it does
# in shift, so they take half the scan period from the mean arrival of core,
# with no hold margin from the PHY budget.
set half_core [expr {0.5 * $period(core)}]
set phy_ends  [concat $phy_outputs [get_ports alert_n]]
unset_input_delay  -clock scan $phy_inputs
unset_output_delay -clock scan $phy_ends
set_input_delay  {*}$core_outside -max $half_core $phy_inputs
set_input_delay  {*}$core_outside -min 0.0        $phy_inputs
set_output_delay {*}$core_outside -max $half_core $phy_ends
set_output_delay {*}$core_outside -min 0.0        $phy_ends
set_load 10.0 $phy_ends
