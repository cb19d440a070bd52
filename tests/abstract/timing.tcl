# ============================================================================
# timing.tcl : chip timing of one mode and corner through the views
# ============================================================================

set view_dir $::env(VIEW_DIR)
set work     $::env(ABSTRACT_DIR)
set mode     $::env(ABSTRACT_MODE)
set corner   $::env(ABSTRACT_CORNER)
set tag      ${mode}_$corner
set failures {}

proc verdict {name ok detail} {
    global failures tag
    puts "[expr {$ok ? "PASS" : "FAIL"}] ${name}_$tag: $detail"
    if {!$ok} {
        lappend failures $name
    }
}

# ============================================================================
# Views, netlist and parasitics
# ============================================================================

set block_lib $view_dir/aktau_rcd_$tag.lib
read_liberty $block_lib
foreach stub {phy_stub dq_stub} {
    read_liberty -max $work/${stub}_${mode}_max.lib
    read_liberty -min $work/${stub}_${mode}_min.lib
}
read_verilog $work/abstract_top.v
link_design abstract_top
read_spef $work/abstract_top.spef

# Mean register arrival of each root from its clock pin, from the view
set channel [open $block_lib]
set header  [read $channel 4000]
close $channel
foreach {match clock pin value} [regexp -all -inline {\n\s+(\w+)\s+from (\w+)\s+([-0-9.]+) ps} $header] {
    set mean($clock)   $value
    set source($clock) $pin
}
if {![info exists mean(core)] || ![info exists mean(fabric_root)]} {
    puts "FAIL views_$tag: $block_lib gives no mean arrival of core and fabric_root"
    exit 1
}

# ============================================================================
# Clocks at their sources
# ============================================================================

set period(phy_a)  1111.0
set period(phy_b)  1667.0
set period(fabric) 4000.0
set period(scan)   10000.0

# The PHYs' reference clocks enter at the stand-ins, clk_fabric is shared
# and each subchannel has its own clk_scan
create_clock -name phy_a  -period $period(phy_a)  [get_pins {u_phy_0/ref_a u_phy_1/ref_a}]
create_clock -name phy_b  -period $period(phy_b)  [get_pins {u_phy_0/ref_b u_phy_1/ref_b}]
create_clock -name fabric -period $period(fabric) [get_ports clk_fabric]
foreach sub {0 1} {
    create_clock -name scan_$sub -period $period(scan) [get_ports s${sub}_clk_scan]
    set period(scan_$sub) $period(scan)
}
set_propagated_clock [all_clocks]

set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late  1.05
set_timing_derate -cell_delay -early 0.95 [get_cells {u_block_0 u_block_1}]
set_timing_derate -cell_delay -late  1.05 [get_cells {u_block_0 u_block_1}]

# Clock of each block pin that starts a root
set pin_clock {clk_phy_a phy_a clk_phy_b phy_b clk_fabric fabric}

# get_property crashes on a pin before the timing graph is built, so the
# worst slack is asked for first, which builds it
proc arrival {pin side} {
    sta::worst_slack_cmd max
    return [get_property [get_pins $pin] arrival_${side}_rise]
}

# ============================================================================
# Clock arrivals at the blocks
# ============================================================================

foreach sub {0 1} {
    foreach {output pin} {clk_a clk_phy_a clk_b clk_phy_b} {
        set launch [arrival u_phy_$sub/$output max]
        set late   [arrival u_block_$sub/$pin max]
        set early  [arrival u_block_$sub/$pin min]
        set slew   [get_property [get_pins u_block_$sub/$pin] slew_max_rise]
        puts [format "arrival_$tag s%d %-10s PHY output %6.1f ps, block pin %6.1f / %6.1f ps (late / early), wire %5.1f ps, slew %5.1f ps" \
            $sub $pin $launch $late $early [expr {$late - $launch}] $slew]
    }
}

# ============================================================================
# Stand-in and outside clocks
# ============================================================================

# The stand-ins launch and capture on clk_data, which is ideal here: in the
# functional modes it stands at the PHY's own clock output, in shift at the
# mean arrival of the block's core root. The virtual clocks stand where the
# block's budgets of the other ports count from, at the mean arrival of
# each root behind the block's pin.
set core_period   $period([dict get {ddr7200 phy_a ddr4800 phy_b shift scan} $mode])
set fabric_period [expr {$mode eq "shift" ? $period(scan) : $period(fabric)}]
array set group {}
foreach sub {0 1} {
    set core_pin   u_block_$sub/$source(core)
    set fabric_pin u_block_$sub/$source(fabric_root)
    set core_clock   [expr {$mode eq "shift" ? "scan_$sub" : [dict get $pin_clock $source(core)]}]
    set fabric_clock [expr {$mode eq "shift" ? "scan_$sub" : "fabric"}]

    if {$mode eq "shift"} {
        set data_latency [list [expr {[arrival $core_pin min] + $mean(core)}] [expr {[arrival $core_pin max] + $mean(core)}]]
    } else {
        set output [expr {$mode eq "ddr7200" ? "clk_a" : "clk_b"}]
        set data_latency [list [arrival u_phy_$sub/$output min] [arrival u_phy_$sub/$output max]]
    }
    create_clock -name data_$sub -period $core_period [get_pins "u_phy_$sub/clk_data u_dq_$sub/clk_data"]
    set_clock_latency -min [lindex $data_latency 0] [get_clocks data_$sub]
    set_clock_latency -max [lindex $data_latency 1] [get_clocks data_$sub]

    create_clock -name core_outside_$sub -period $core_period
    set_clock_latency -min [expr {[arrival $core_pin min] + $mean(core)}] [get_clocks core_outside_$sub]
    set_clock_latency -max [expr {[arrival $core_pin max] + $mean(core)}] [get_clocks core_outside_$sub]

    create_clock -name fabric_outside_$sub -period $fabric_period
    set_clock_latency -min [expr {[arrival $fabric_pin min] + $mean(fabric_root)}] [get_clocks fabric_outside_$sub]
    set_clock_latency -max [expr {[arrival $fabric_pin max] + $mean(fabric_root)}] [get_clocks fabric_outside_$sub]

    lappend group($core_clock) data_$sub core_outside_$sub
    lappend group($fabric_clock) fabric_outside_$sub
}

# Each root's source, with the clocks that stand in for it, is asynchronous
# to every other source, as in the block
set groups {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![regexp {^(data|core_outside|fabric_outside)_} $clock]} {
        lappend groups -group [concat $clock [expr {[info exists group($clock)] ? $group($clock) : ""}]]
    }
}
set_clock_groups -asynchronous {*}$groups

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set clock_period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks $clock]
    set_clock_uncertainty -hold  10.0                          [get_clocks $clock]
}

# ============================================================================
# Chip pins
# ============================================================================

set ahb_budget [expr {$mode eq "shift" ? 0.5 * $fabric_period : 1800.0}]
foreach sub {0 1} {
    set ahb_inputs  [get_ports s${sub}_ahb_* -filter "direction == input"]
    set ahb_outputs [get_ports s${sub}_ahb_* -filter "direction == output"]
    set_input_delay  -clock fabric_outside_$sub -max $ahb_budget $ahb_inputs
    set_input_delay  -clock fabric_outside_$sub -min 0.0         $ahb_inputs
    set_output_delay -clock fabric_outside_$sub -max $ahb_budget $ahb_outputs
    set_output_delay -clock fabric_outside_$sub -min 0.0         $ahb_outputs

    set seq_outputs [get_ports "s${sub}_seq_idle s${sub}_seq_grade_ack s${sub}_seq_fail"]
    set_output_delay -clock core_outside_$sub -max [expr {0.5 * $core_period}] $seq_outputs
    set_output_delay -clock core_outside_$sub -min 0.0                         $seq_outputs

    # Chains 0 to 31 on core, chain 32 on the fabric root
    set core_scan_in  [get_ports s${sub}_scan_in_* -filter "name != s${sub}_scan_in_32"]
    set core_scan_out [get_ports s${sub}_scan_out_* -filter "name != s${sub}_scan_out_32"]
    set_input_delay  -clock core_outside_$sub   -max [expr {0.5 * $core_period}]   $core_scan_in
    set_input_delay  -clock core_outside_$sub   -min 0.0                           $core_scan_in
    set_output_delay -clock core_outside_$sub   -max [expr {0.5 * $core_period}]   $core_scan_out
    set_output_delay -clock core_outside_$sub   -min 0.0                           $core_scan_out
    set_input_delay  -clock fabric_outside_$sub -max [expr {0.5 * $fabric_period}] [get_ports s${sub}_scan_in_32]
    set_input_delay  -clock fabric_outside_$sub -min 0.0                           [get_ports s${sub}_scan_in_32]
    set_output_delay -clock fabric_outside_$sub -max [expr {0.5 * $fabric_period}] [get_ports s${sub}_scan_out_32]
    set_output_delay -clock fabric_outside_$sub -min 0.0                           [get_ports s${sub}_scan_out_32]

    # The resets and seq_grade are asynchronous at the pin, and the block
    # bounds them inside. The chip has only its wire to add.
    set_input_delay -clock core_outside_$sub   0.0 [get_ports "s${sub}_rst_core_n s${sub}_seq_grade"]
    set_input_delay -clock fabric_outside_$sub 0.0 [get_ports s${sub}_rst_fabric_n]
    set_false_path -from [get_ports "s${sub}_rst_core_n s${sub}_seq_grade s${sub}_rst_fabric_n"]

    # Test pins as the mode holds them
    set held [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $held [get_ports "s${sub}_test_mode s${sub}_scan_en"]
}
set_load 10.0 [all_outputs]

# ============================================================================
# Slack by interface
# ============================================================================

set interfaces {
    ca      {ca_*}
    alert   {alert_n}
    dq_in   {dq_rx_data* dq_wl_sample*}
    dq_out  {dq_tx_data* dq_tx_oe*}
    ahb     {ahb_*}
    seq     {seq_*}
    scan    {scan_in* scan_out*}
}

proc worst {pins type} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $type -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

file delete $work/timing_$tag.txt
set worst_setup ""
set worst_hold  ""
set timed 0
foreach {name patterns} $interfaces {
    set row {}
    foreach sub {0 1} {
        set pins [get_pins [lmap pattern $patterns {set pattern u_block_$sub/$pattern}]]
        foreach type {max min} {
            set slack [worst $pins $type]
            if {$slack eq ""} {
                lappend row "-"
                continue
            }
            incr timed
            lappend row [format %+.1f $slack]
            set key [expr {$type eq "max" ? "worst_setup" : "worst_hold"}]
            if {[set $key] eq "" || $slack < [lindex [set $key] 0]} {
                set $key [list $slack "$name s$sub"]
            }
        }
        report_checks -through $pins -path_delay min_max -format full_clock_expanded -digits 1 >> $work/timing_$tag.txt
    }
    puts [format "slack_$tag %-7s setup s0 %8s  hold s0 %8s  setup s1 %8s  hold s1 %8s" $name {*}$row]
}

# Every endpoint has a clock and a required time, but for the asynchronous
# inputs, which the block bounds inside
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $work/check_setup_$tag.txt
set channel [open $work/check_setup_$tag.txt]
set problems {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne "" && ![regexp {unconstrained endpoints\.$|/(rst_core_n|rst_fabric_n|seq_grade)$} $line]} {
        lappend problems [string trim $line]
    }
}
close $channel
verdict constrained [expr {[llength $problems] == 0}] \
    "check_setup finds [expr {[llength $problems] ? [lrange $problems 0 5] : "no unconstrained endpoint, missing clock or loop beyond the asynchronous inputs"}]"

if {$worst_setup eq "" || $worst_hold eq ""} {
    verdict timing 0 "no path through the block's pins"
} else {
    verdict timing [expr {[lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0}] \
        [format "worst setup %+.1f ps (%s), worst hold %+.1f ps (%s), %d interface slacks" \
            [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1] $timed]
}
exit [expr {[llength $failures] > 0}]
