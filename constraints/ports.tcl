# ============================================================================
# ports.tcl : port budgets and asynchronous inputs of every mode
# ============================================================================

# ============================================================================
# Drivers and loads
# ============================================================================

set phy_inputs    [get_ports {dq_rx_data* dq_wl_sample* ca_*}]
set phy_outputs   [get_ports {dq_tx_data* dq_tx_oe*}]
set ahb_inputs    [get_ports ahb_* -filter "direction == input"]
set ahb_outputs   [get_ports ahb_* -filter "direction == output"]
set seq_outputs   [get_ports {seq_idle seq_grade_ack seq_fail}]
set test_inputs   [get_ports {test_mode scan_en}]

# Chains 0 to 31 run on core, chain 32 on the fabric root
set core_scan_names {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in    [get_ports $core_scan_names -filter "direction == input"]
set core_scan_out   [get_ports $core_scan_names -filter "direction == output"]
set fabric_scan_in  [get_ports {scan_in[32]}]
set fabric_scan_out [get_ports {scan_out[32]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# PHY outputs carry 4 fF in the functional modes and 10 fF in shift, like
# every other port
if {$mode ne "shift"} {
    set_load 4.0 [get_ports {dq_tx_data* dq_tx_oe* alert_n}]
}

# ============================================================================
# Clock arrivals
# ============================================================================

source /opt/signoff/sdc.tcl

# Port budgets count from the mean register arrival of their clock, given as
# one register's clock pin (-reference_pin). The register nearest the mean
# changes with any small change of routing, so the sign-off and hand-off
# constraints name a register of each clock and mode from reference_pins.txt
# beside this file, chosen on the release database as the one nearest the
# mean at every corner. It stands while its rising arrival lies within
# 1 ps of the mean at each corner of the session; otherwise, and before the
# tree, the budget refers to the register nearest the mean, and the session
# says so. The flow's own sessions (::reference_nearest set) always take the
# nearest register, so the file is no input of the flow.
set reference_file [file join [file dirname [info script]] reference_pins.txt]

proc reference_of {clock mode} {
    global reference_file
    if {[info exists ::reference_nearest] && $::reference_nearest} {
        return [at_mean_arrival $clock]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [at_mean_arrival $clock]
    }
    set register ""
    if {[file exists $reference_file]} {
        set channel [open $reference_file]
        foreach line [split [read $channel] \n] {
            if {[llength $line] == 3 && [lindex $line 0] eq $mode && [lindex $line 1] eq $name} {
                set register [lindex $line 2]
            }
        }
        close $channel
    }
    set reason "names no register of $name in $mode"
    if {$register ne ""} {
        set reason "names $register, which $name does not reach"
        dict for {pin corners} $pins {
            if {[string map {\\ ""} [get_full_name [$pin instance]]] ne $register} {
                continue
            }
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $name]} {
                break
            }
            set off 0.0
            dict for {corner time} [dict get $rising $name] {
                set off [expr {max($off, abs($time - [dict get $means $corner]))}]
            }
            if {$off <= 1e-12} {
                return [list -clock $name -reference_pin $pin]
            }
            set reason [format "names %s, %.2f ps from the mean" $register [expr {$off * 1e12}]]
            break
        }
    }
    puts "reference_of: reference_pins.txt $reason, so $name takes the register nearest the mean"
    return [at_mean_arrival $clock]
}

set core_outside        [reference_of core $mode]
set fabric_root_outside [reference_of fabric_root $mode]

# ============================================================================
# PHY command/address, data and alert
# ============================================================================

# The PHY abuts, so its budgets count from the PHY clock pin. In shift every
# port takes half the scan period from the mean arrival of its root.
if {$mode eq "shift"} {
    set half_core [expr {0.5 * $period(core)}]
    set_input_delay  {*}$core_outside -max $half_core $phy_inputs
    set_input_delay  {*}$core_outside -min 0.0        $phy_inputs
    set_output_delay {*}$core_outside -max $half_core [concat $phy_outputs [get_ports alert_n]]
    set_output_delay {*}$core_outside -min 0.0        [concat $phy_outputs [get_ports alert_n]]
} else {
    set phy_budget   [expr {0.36 * $period($core_master)}]
    set alert_budget [expr {0.50 * $period($core_master)}]
    set_input_delay  -clock $core_master -max $phy_budget   $phy_inputs
    set_input_delay  -clock $core_master -min $phy_budget   $phy_inputs
    set_output_delay -clock $core_master -max $phy_budget   $phy_outputs
    set_output_delay -clock $core_master -min 0.0           $phy_outputs
    set_output_delay -clock $core_master -max $alert_budget [get_ports alert_n]
    set_output_delay -clock $core_master -min 0.0           [get_ports alert_n]
}

# ============================================================================
# AHB-Lite
# ============================================================================

if {$mode eq "shift"} {
    set ahb_budget [expr {0.5 * $period(fabric_root)}]
} else {
    set ahb_budget 1800.0
}
set_input_delay  {*}$fabric_root_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_root_outside -min 0.0         $ahb_inputs
set_output_delay {*}$fabric_root_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_root_outside -min 0.0         $ahb_outputs

# ============================================================================
# Test sequencer
# ============================================================================

set_output_delay {*}$core_outside -max [expr {0.5 * $period(core)}] $seq_outputs
set_output_delay {*}$core_outside -min 0.0                          $seq_outputs

# seq_grade is asynchronous and enters core through a two-flop synchronizer.
# Its input delay of 0 only gives it a clock for the bound below.
set_input_delay -clock core 0.0 [get_ports seq_grade]
# Bounded to one core period, so the synchronizer sees a change within a cycle
set_max_delay -ignore_clock_latency $period(core) -from [get_ports seq_grade]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports seq_grade]

# ============================================================================
# Resets
# ============================================================================

# rst_core_n sets every reset synchronizer of core and of its mux sources at
# once and is released on each of their clocks.
set_input_delay -clock core 0.0 [get_ports rst_core_n]
# Bounded to the shortest period of the clocks that release it
set_max_delay -ignore_clock_latency $period(phy_a) -from [get_ports rst_core_n]
# No removal or hold check on an asynchronous reset
set_false_path -hold -from [get_ports rst_core_n]

# rst_fabric_n does the same for the fabric root and its mux sources
set_input_delay -clock fabric_root 0.0 [get_ports rst_fabric_n]
# Bounded to one fabric period
set_max_delay -ignore_clock_latency $period(fabric) -from [get_ports rst_fabric_n]
# No removal or hold check on an asynchronous reset
set_false_path -hold -from [get_ports rst_fabric_n]

# ============================================================================
# Scan
# ============================================================================

set half_scan [expr {0.5 * $period(scan)}]

# The flow leaves test_mode and scan_en free so that shift paths get hold
# repair. Both are then asynchronous to the functional clocks, and only
# bounded.
if {$mode eq "flow"} {
    set_input_delay -clock scan 0.0 $test_inputs
    # test_mode reaches only the mux source synchronizers, bounded to one phy_a period
    set_max_delay -ignore_clock_latency $period(phy_a) -from [get_ports test_mode]
    # No hold check on an asynchronous input
    set_false_path -hold -from [get_ports test_mode]
    # scan_en changes only between shift and functional operation, so its
    # tree is bounded to half a scan period and never padded
    set_max_delay -ignore_clock_latency $half_scan -from [get_ports scan_en]
    # No hold check on a quasi-static input
    set_false_path -hold -from [get_ports scan_en]
} else {
    set scan_outside [reference_of scan $mode]
    set_input_delay {*}$scan_outside -max $half_scan $test_inputs
    set_input_delay {*}$scan_outside -min 0.0        $test_inputs
}

# Each chain is timed against the root that clocks it. In the functional
# modes scan_en holds every chain, so only scan_out of the last flop is timed.
set half_core   [expr {0.5 * $period(core)}]
set half_fabric [expr {0.5 * $period(fabric_root)}]
set_input_delay  {*}$core_outside        -max $half_core   $core_scan_in
set_input_delay  {*}$core_outside        -min 0.0          $core_scan_in
set_output_delay {*}$core_outside        -max $half_core   $core_scan_out
set_output_delay {*}$core_outside        -min 0.0          $core_scan_out
set_input_delay  {*}$fabric_root_outside -max $half_fabric $fabric_scan_in
set_input_delay  {*}$fabric_root_outside -min 0.0          $fabric_scan_in
set_output_delay {*}$fabric_root_outside -max $half_fabric $fabric_scan_out
set_output_delay {*}$fabric_root_outside -min 0.0          $fabric_scan_out
