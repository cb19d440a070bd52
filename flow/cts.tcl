# ============================================================================
# cts.tcl : clock trees, post-tree repair and legalization
# ============================================================================
source flow/setup.tcl
source flow/report.tcl

load_corners $flow_dir/3_place.odb
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report [open $report_dir/4_cts.txt w]
fconfigure $report -buffering line

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well before their flops. Their clock pins are taken off before the tree
# and hung on the nearest register leaf after it.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend macro_pins $pin
}

# ============================================================================
# Root and gate cells
# ============================================================================

# The tree builder balances every register against the slowest gated
# branch, so the ICGx1 gates set the insertion of the whole tree. Every
# clock gate becomes an SLVT ICGx3, and the root ORs their strongest SLVT
# sizes. The three core root gates stay alike, so both PHY clocks see the
# same root.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
[$block findInst u_clock_control.u_core_join.join3.u_cell] swapMaster [[ord::get_db] findMaster OR3x4_ASAP7_75t_SL]
[$block findInst u_clock_control.u_fabric_join.join2.u_cell] swapMaster [[ord::get_db] findMaster OR2x6_ASAP7_75t_SL]
puts $report [format "%-28s %6d" "clock gates resized" $gates]

# ============================================================================
# Trees
# ============================================================================

# Buffers are SLVT. The tree is built without a non-default rule, which
# repair_timing cannot follow (ODB-0445). The trunk rule is assigned once
# repair is done.
set buffers [lmap size {4 8 12f} {string cat BUFx${size}_ASAP7_75t_SL}]
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# ============================================================================
# Scattered leaves
# ============================================================================

# A clock gate's registers can lie all over the die, and its tree then ends
# in leaves whose wire sets the clock slew (67.6 ps at TT against 60 on a
# leaf of 10 flops with an 81 um half-perimeter). A leaf whose flops span
# more than the limit is split along its longer side: a copy of its buffer,
# fed from the same net, takes the upper half of the flops, and each buffer
# moves to the centre of its half. The tree builder can also leave a leaf
# buffer well outside its flops (70.9 ps on a leaf whose buffer stood 20 um
# from the nearest of 12 flops), so a leaf wider than the limit with its
# buffer moves the buffer to the centre of its flops.
proc flop_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sink_centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        lassign [$sink getAvgXY] - sx sy
        set x [expr {$x + $sx}]
        set y [expr {$y + $sy}]
    }
    return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

proc span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc leaf_nets {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set sinks [flop_sinks $net]
        if {[llength $sinks] > 0} {
            lappend leaves [list $net $driver $sinks]
        }
    }
    return $leaves
}

set leaf_limit [expr {45.0 * $dbu}]
set splits 0
for {set round 0} {$round < 3} {incr round} {
    set wide_leaves {}
    foreach leaf [leaf_nets $block] {
        lassign $leaf net driver sinks
        if {[llength $sinks] < 2} {
            continue
        }
        set points [lmap sink $sinks {lrange [$sink getAvgXY] 1 2}]
        if {[span $points] > $leaf_limit} {
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            lappend wide_leaves [list $net $driver $sinks [expr {$width >= $height ? 1 : 2}]]
        }
    }
    foreach leaf $wide_leaves {
        lassign $leaf net driver sinks axis
        set ordered [lmap item [lsort -real -index 0 [lmap sink $sinks {list [lindex [$sink getAvgXY] $axis] $sink}]] {
            lindex $item 1
        }]
        set half  [expr {[llength $ordered] / 2}]
        set lower [lrange $ordered 0 [expr {$half - 1}]]
        set upper [lrange $ordered $half end]

        set copy   [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$splits]
        set branch [odb::dbNet_create $block clknet_split_$splits]
        $branch setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $branch
        foreach sink $upper {
            $sink disconnect
            $sink connect $branch
        }
        $copy setLocation {*}[sink_centre $upper]
        $copy setPlacementStatus PLACED
        $driver setLocation {*}[sink_centre $lower]
        incr splits
    }
}

set moves 0
foreach leaf [leaf_nets $block] {
    lassign $leaf net driver sinks
    set points [lmap sink $sinks {lrange [$sink getAvgXY] 1 2}]
    lappend points [lrange [[$driver findITerm Y] getAvgXY] 1 2]
    if {[span $points] > $leaf_limit} {
        $driver setLocation {*}[sink_centre $sinks]
        incr moves
    }
}
puts $report [format "%-28s %6d" "clock leaves split" $splits]
puts $report [format "%-28s %6d" "leaf buffers moved" $moves]

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

proc leaf_drivers {root_net} {
    set found {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} {
            continue
        }
        set buffers 0
        set flops   0
        foreach load [$next getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                incr buffers
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr flops
            }
        }
        if {$buffers > 0} {
            lappend found {*}[leaf_drivers $next]
        } elseif {$flops > 0} {
            lappend found $inst
        }
    }
    return $found
}

set core_net [[[$block findInst u_clock_control.u_core_join.join3.u_cell] findITerm Y] getNet]
set leaves   [leaf_drivers $core_net]
set macro_buffers {}
foreach pin $macro_pins {
    lassign [$pin getAvgXY] - px py
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # The macro gets a buffer of its own beside the nearest leaf buffer.
    # Hung on the leaf itself, its pin load made that leaf's flops
    # the latest of the tree and took the skew from 80 to 92 ps. The SRAM
    # clock pin is 25 fF (0.025 in the macro's pF units), as much as a leaf
    # of 30 flops: a BUFx4 took 47.7 ps with a 77 ps slew into it and
    # clocked the SRAMs 14 to 21 ps after the latest flop (334.7 to 349.3 ps
    # against 328.3 at placement). The buffer is the trunk's BUFx12f.
    #
    # That buffer is fed one level above the leaf buffer, from the net that
    # feeds the leaf buffer's driver. Fed like the leaf buffer, the SRAMs were
    # clocked 306 to 324 ps at SS, late in the flops' 266 to 328 ps, and the
    # SRAM inputs' 50 ps hold (typical-only view) took 739 hold buffers in
    # release 1.0.1. One level up they are clocked 286 to 306 ps, inside the
    # flops' spread, and the tree stage adds 528 there (run record "Hold
    # buffers by class", section 4).
    set feed   [[$best findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
                    clkbuf_macro_[llength $macro_buffers]]
    set branch [odb::dbNet_create $block clknet_macro_[llength $macro_buffers]]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer
    puts $report [format "%-48s beside %-24s %6.1f um" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
global_connect

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

source flow/restitch.tcl

# ============================================================================
# Early leaves
# ============================================================================

# The tree builder balances its branches coarsely. In build A of 0ae5b6c
# (run record "Layout of the DDR5 and shift-timing fixes", section 3) flops
# of the read generator's nibbles hung straight on a second-level buffer
# were clocked from 279.7 ps at SS and the time wheel's gated slots up to
# 363.5 ps: 83.8 ps of skew against the specification's 80, where this
# stage's estimate had read 82.1. Every net of the tree that clocks flops,
# gated or free, whose earliest flop lies more than skew_target under the
# latest core sink at SS therefore gets a delay, one buffer a round while it
# stays early: a BUFx4 in front of a leaf buffer that drives flops alone, or
# else a BUFx8 leaf buffer that takes the net's flops over. Nets with a PHY
# port register are left, since those budgets count from the PHY clock pin
# and alert_n's output path is the setup-critical one. The SRAM clock pins
# lie inside the spread and are left too. On build A's placement the
# estimate then read 67.7 ps after repair, with 148 delay buffers.

# The tree's clock cells below a net: buffers and clock gates whose output
# drives further loads. The tree builder's dummy loads drive nothing.
proc tree_cell_output {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
    } else {
        return NULL
    }
    if {$output eq "NULL"} {
        return NULL
    }
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            return $output
        }
    }
    return NULL
}

# Every net of the core tree that clocks flops, with those flops' clock pins
# and whether the net also feeds further tree cells
proc clock_leaves {net} {
    set found {}
    set flops {}
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set next [tree_cell_output $iterm]
        if {$next ne "NULL"} {
            incr cells
            lappend found {*}[clock_leaves $next]
        } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend flops $iterm
        }
    }
    if {[llength $flops]} {
        lappend found [list $net $flops [expr {$cells > 0}]]
    }
    return $found
}

set skew_target  62.0
set port_names   [port_registers]
set delays       0
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set latency [dict create]
    set latest  0.0
    dict for {pin corners} [dict get [::clock_arrival::latencies] core] {
        set ps [expr {[dict get $corners slow] * 1e12}]
        dict set latency [string map {\\ ""} [get_full_name [$pin instance]]] $ps
        set latest [expr {max($latest, $ps)}]
    }
    set early    {}
    set skipped  0
    set leaves   0
    set earliest 1e9
    foreach leaf [clock_leaves $core_net] {
        lassign $leaf net flops mixed
        incr leaves
        set low  1e9
        set port 0
        foreach iterm $flops {
            set name [string map {\\ ""} [[$iterm getInst] getName]]
            if {[dict exists $port_names $name]} {
                set port 1
            }
            if {[dict exists $latency $name]} {
                set low [expr {min($low, [dict get $latency $name])}]
            }
        }
        set earliest [expr {min($earliest, $low)}]
        if {$latest - $low <= $skew_target} {
            continue
        }
        if {$port} {
            incr skipped
            continue
        }
        lappend early $leaf
    }
    puts $report [format "early leaves, round %d        %6d  of %d, latest %.1f ps, earliest flop %.1f ps, %d with a port register left" \
        $round [llength $early] $leaves $latest $earliest $skipped]
    if {![llength $early]} {
        break
    }
    foreach leaf $early {
        lassign $leaf net flops mixed
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set delay_net [odb::dbNet_create $block clknet_delay_$delays]
        $delay_net setSigType CLOCK
        if {!$mixed && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            # A leaf buffer that drives flops alone: a BUFx4 in front of it
            set inst   [$driver getInst]
            set input  [$inst findITerm A]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkbuf_delay_$delays]
            set feed   [$input getNet]
            $input disconnect
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $delay_net
            $input connect $delay_net
            $buffer setLocation {*}[$inst getLocation]
        } else {
            # Flops on a net that also feeds the tree, or behind a clock gate:
            # a leaf buffer of the tree's BUFx8 takes them over, at their centre
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] clkbuf_delay_$delays]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delay_net
            set xs {}
            set ys {}
            foreach iterm $flops {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
                $iterm disconnect
                $iterm connect $delay_net
            }
            $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        }
        $buffer setPlacementStatus PLACED
        incr delays
    }
}
puts $report [format "%-28s %6d" "leaf delay buffers" $delays]
global_connect

estimate_parasitics -placement
report_insertion $report tree
report_slack $report tree

# ============================================================================
# Legalization
# ============================================================================

legalize
estimate_parasitics -placement

# ============================================================================
# Repair against the built tree
# ============================================================================

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_slack $report constrained

set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
report_slack $report setup

# The hold stage may also use the HB delay cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set cells_hold [llength [$block getInsts]]
set_cell_choice
puts $report [format "%-28s %6d" "setup repair cells added" [expr {$cells_setup - $cells_before}]]
puts $report [format "%-28s %6d" "hold buffers added" [expr {$cells_hold - $cells_setup}]]

legalize
global_connect
estimate_parasitics -placement

# ============================================================================
# Trunk rule
# ============================================================================

# Every clock net above the leaves takes twice the spacing on M5 to M7.
# The width stays the layer's, because the width table of M5 allows 24 nm
# and then 120 nm, and trunks at twice the width left about 250 rect-only
# markers there after nine router passes. The dummy loads that the tree
# builder hangs on leaves drive nothing and do not make a leaf a trunk.
set widths   {}
set spacings {}
foreach name {M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths   $name [expr {[$layer getWidth] / double($dbu)}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && [[$inst findITerm Y] getNet] ne "NULL"} {
            set trunk 1
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts $report [format "%-28s %6d" "trunk nets with rule" $trunks]

# ============================================================================
# Reports
# ============================================================================

report_insertion $report repaired
report_slack $report repaired
report_cells $report repaired
close $report

report_clock_skew -setup -digits 1 > $report_dir/4_cts_skew.txt
report_cts -out_file $report_dir/4_cts_tree.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $report_dir/4_cts_drv.txt

write_db $flow_dir/4_1_cts.odb
