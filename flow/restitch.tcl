# ============================================================================
# restitch.tcl : scan chains stitched again by clock leaf after the tree
# ============================================================================
# Sourced by cts.tcl once the trees are built and the macro clock pins hung,
# before legalization and repair.
#
# Placement stitches the chains along bands (stitch.tcl) before any clock
# leaf exists, so most hops join flops of two leaves, whose clocks differ by
# tens of ps. Release 1.0.1 carried 5,269 hold buffers on such hops and 450
# on hops within one leaf (run record "Hold buffers by class", section 3).
# Here the same flops are ordered again, leaf by leaf:
#
# - A flop's leaf is the clock net at its CLK pin, and its root the root mux
#   that the net leads back to through buffers and clock gates.
# - The leaves of a root are ordered along a serpentine of horizontal bands
#   by their flops' centre, left to right in even bands and right to left in
#   odd ones, and each leaf's flops along the band's direction. The band
#   height is the one of a fixed list that gives the shortest hops in all,
#   so the choice is the same in every run.
# - The core order is cut into 32 chains of equal length (at most one flop
#   apart); the fabric flops form chain 32 alone. No chain ends on a
#   synchronizer's first stage: such a flop is moved to the chain's start.
# - The placement's stitch is undone first: every SI pin leaves its net,
#   and every buffer that then drives nothing is removed, port buffers
#   excepted. The scan_in port buffers feed the new first flops and the
#   scan_out port buffers take the new last ones.
#
# The chain order file 4_cts_chains.txt replaces the placement's for the
# shift simulation, and reports/4_cts_scan_chains.txt counts the hops.

set restitch_bands   {5.4 10.8 16.2 21.6 27.0 32.4 43.2}
set restitch_chains  32
set restitch_fabric  32

proc restitch_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Root of a clock net: the root mux cell that drives it through buffers
# and clock gates, or "" when none does
proc restitch_root {net} {
    global restitch_root_of
    set path {}
    set root ""
    while {$net ne "NULL"} {
        if {[info exists restitch_root_of($net)]} {
            set root $restitch_root_of($net)
            break
        }
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set name [restitch_name $driver]
        if {[string match u_clock_control.u_core_join.* $name]} {
            set root core
            break
        }
        if {[string match u_clock_control.u_fabric_join.* $name]} {
            set root fabric
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKBUF)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    foreach seen $path {
        set restitch_root_of($seen) $root
    }
    return $root
}

proc restitch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_is_first_stage {inst} {
    return [regexp {synchronizer\.lane\[\d+\]\.stage\[1\]\.} [restitch_name $inst]]
}

proc restitch_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops of one leaf as a short open path from the point "from" towards the
# point "to": nearest neighbour first, then 2-opt moves while one shortens
# the path from "from" through the flops to "to". Ties go to the lower name.
proc restitch_leaf_path {flops from to} {
    set points {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        lappend points [list [restitch_centre $inst] $inst]
    }
    set path {}
    set here $from
    while {[llength $points]} {
        set best 0
        set best_distance [restitch_distance $here [lindex $points 0 0]]
        for {set i 1} {$i < [llength $points]} {incr i} {
            set distance [restitch_distance $here [lindex $points $i 0]]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lappend path [lindex $points $best]
        set here [lindex $points $best 0]
        set points [lreplace $points $best $best]
    }
    # 2-opt on the open path: node 0 is "from", node n+1 is "to"
    set nodes [concat [list [list $from ""]] $path [list [list $to ""]]]
    set count [llength $nodes]
    set improved 1
    set rounds 0
    while {$improved && $rounds < 50} {
        set improved 0
        incr rounds
        for {set i 1} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set a [lindex $nodes [expr {$i - 1}] 0]
                set b [lindex $nodes $i 0]
                set c [lindex $nodes $j 0]
                set d [lindex $nodes [expr {$j + 1}] 0]
                set gain [expr {[restitch_distance $a $b] + [restitch_distance $c $d]
                                - [restitch_distance $a $c] - [restitch_distance $b $d]}]
                if {$gain > 0} {
                    set nodes [concat [lrange $nodes 0 [expr {$i - 1}]] \
                                   [lreverse [lrange $nodes $i $j]] [lrange $nodes [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    return [lmap node [lrange $nodes 1 end-1] {lindex $node 1}]
}

# Flops of one root in leaf order for a band height (um)
proc restitch_order {leaves band_um} {
    global dbu
    set band [expr {round($band_um * $dbu)}]
    set keyed {}
    dict for {net flops} $leaves {
        set xs 0
        set ys 0
        foreach inst $flops {
            lassign [restitch_centre $inst] x y
            incr xs $x
            incr ys $y
        }
        set cx [expr {$xs / [llength $flops]}]
        set cy [expr {$ys / [llength $flops]}]
        set row [expr {$cy / $band}]
        set sign [expr {$row % 2 == 0 ? 1 : -1}]
        # Leaf net names break ties, so the order never rests on memory
        lappend keyed [list $row [expr {$sign * $cx}] [$net getName] [list $cx $cy] $flops]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    set count [llength $keyed]
    for {set index 0} {$index < $count} {incr index} {
        set centre [lindex $keyed $index 3]
        set flops  [lindex $keyed $index 4]
        set from [expr {[llength $order] ? [restitch_centre [lindex $order end]] : $centre}]
        set to   [expr {$index + 1 < $count ? [lindex $keyed [expr {$index + 1}] 3] : $centre}]
        lappend order {*}[restitch_leaf_path $flops $from $to]
    }
    return $order
}

# Sum of the hops' Manhattan lengths between flop centres (dbu)
proc restitch_length {order} {
    set total 0
    set last ""
    foreach inst $order {
        set here [restitch_centre $inst]
        if {$last ne ""} {
            incr total [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    return $total
}

# The port buffer that a scan port's net reaches, if any
proc restitch_port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "restitch: no net on port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc restitch_qn_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_qn_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Flops by root and leaf
# ============================================================================

array unset restitch_root_of
set leaves [dict create core {} fabric {}]
set leaf_of [dict create]
set flop_count [dict create core 0 fabric 0]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net  [[$inst findITerm CLK] getNet]
    set root [restitch_root $net]
    if {$root eq ""} {
        error "restitch: [restitch_name $inst] is on neither root"
    }
    dict set leaf_of $inst $net
    dict update leaves $root by_root {
        dict lappend by_root $net $inst
    }
    dict incr flop_count $root
}

# ============================================================================
# Undo the placement's stitch
# ============================================================================

# Buffers at a port stay, whatever they drive
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set port_buffers [$iterm getInst] 1
    }
}

# Length of the placement's hops, flop to flop through any buffers, for the
# report
set placed_length 0
set placed_leaf   0
foreach inst [dict keys $leaf_of] {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [dict exists $leaf_of $driver]} {
        incr placed_length [restitch_distance [restitch_centre $driver] [restitch_centre $inst]]
        if {[dict get $leaf_of $driver] eq [dict get $leaf_of $inst]} {
            incr placed_leaf
        }
    }
}

# Nets that lose a load here: those of the SI pins and of the scan_out
# port buffers' inputs (or of the scan_out ports themselves)
set affected {}
foreach inst [dict keys $leaf_of] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend affected [$si getNet]
        $si disconnect
    }
}
set out_buffers [dict create]
for {set chain 0} {$chain <= $restitch_fabric} {incr chain} {
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} {
        error "restitch: no net on port scan_out\[$chain\]"
    }
    set out_buffer ""
    foreach iterm [[$out_bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer ne ""} {
        set input [$out_buffer findITerm A]
        lappend affected [$input getNet]
        $input disconnect
    } else {
        lappend affected [$out_bterm getNet]
        $out_bterm disconnect
    }
    dict set out_buffers $chain $out_buffer
}

proc restitch_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

# A buffer that drives an affected net with no load left goes, and its own
# input net is then affected. Port buffers and clock nets stay.
set removed 0
set dropped_nets 0
set seen [dict create]
while {[llength $affected]} {
    set net      [lindex $affected end]
    set affected [lrange $affected 0 end-1]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    if {[$net getSigType] eq "CLOCK" || ![restitch_unloaded $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
        && ![dict exists $port_buffers $driver]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            dict unset seen $input
            lappend affected $input
        }
    } elseif {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]
              && [string match scan_qn_* [$net getName]]} {
        # A QN net that the placement's stitch made for the chain alone
        [$driver findITerm QN] disconnect
        odb::dbNet_destroy $net
        incr dropped_nets
    }
}

# ============================================================================
# New order
# ============================================================================

set report_file [open $report_dir/4_cts_scan_chains.txt w]
set orders [dict create]
foreach root {core fabric} {
    set best ""
    foreach band $restitch_bands {
        set order  [restitch_order [dict get $leaves $root] $band]
        set length [restitch_length $order]
        puts $report_file [format "%-7s band %5.1f um   hops %10.1f um" $root $band [expr {$length / double($dbu)}]]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $band $length $order]
        }
    }
    puts $report_file [format "%-7s band %5.1f um chosen" $root [lindex $best 0]]
    dict set orders $root [lindex $best 2]
}

set chains [dict create]
set core   [dict get $orders core]
set total  [llength $core]
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
    set first [expr {($chain * $total) / $restitch_chains}]
    set next  [expr {(($chain + 1) * $total) / $restitch_chains}]
    dict set chains $chain [lrange $core $first $next-1]
}
dict set chains $restitch_fabric [dict get $orders fabric]

# ============================================================================
# Stitch
# ============================================================================

set hops_leaf  0
set hops_cross 0
dict for {chain flops} $chains {
    if {[llength $flops] < 2} {
        error "restitch: chain $chain has [llength $flops] flops"
    }
    # A synchronizer's first stage at the end moves to the start
    set last [lindex $flops end]
    if {[restitch_is_first_stage $last]} {
        set flops [linsert [lrange $flops 0 end-1] 0 $last]
    }
    if {[restitch_is_first_stage [lindex $flops end]]} {
        error "restitch: chain $chain still ends on a synchronizer's first stage"
    }
    dict set chains $chain $flops

    set in_bterm  [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "restitch: no scan ports for chain $chain"
    }
    set in_buffer [restitch_port_buffer $in_bterm]
    set source [expr {$in_buffer eq "" ? [$in_bterm getNet] : [[$in_buffer findITerm Y] getNet]}]
    set previous ""
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        if {$previous ne ""} {
            if {[dict get $leaf_of $previous] eq [dict get $leaf_of $inst]} {
                incr hops_leaf
            } else {
                incr hops_cross
            }
        }
        set source [restitch_qn_net $inst]
        set previous $inst
    }

    # The scan_out port buffer, or the port itself, takes the last flop
    set out_buffer [dict get $out_buffers $chain]
    if {$out_buffer ne ""} {
        [$out_buffer findITerm A] connect $source
    } else {
        $out_bterm connect $source
    }
}

# ============================================================================
# Reports
# ============================================================================

set order_file [open $flow_dir/4_cts_chains.txt w]
puts $order_file "# scan chain order written by flow/restitch.tcl: chain position root flop"
puts $report_file [format "%-6s %-7s %7s %7s  %-50s %s" chain root flops leaves first last]
dict for {chain flops} $chains {
    set root [expr {$chain == $restitch_fabric ? "fabric" : "core"}]
    set position 0
    set chain_leaves [dict create]
    foreach inst $flops {
        puts $order_file "$chain $position $root [restitch_name $inst]"
        dict set chain_leaves [dict get $leaf_of $inst] 1
        incr position
    }
    puts $report_file [format "%-6d %-7s %7d %7d  %-50s %s" $chain $root [llength $flops] \
        [dict size $chain_leaves] [restitch_name [lindex $flops 0]] [restitch_name [lindex $flops end]]]
}
close $order_file
puts $report_file [format "%-28s %6d" "placement hops within a leaf" $placed_leaf]
puts $report_file [format "%-28s %8.1f um" "placement hops, length" [expr {$placed_length / double($dbu)}]]
puts $report_file [format "%-28s %6d" "hops within a leaf" $hops_leaf]
puts $report_file [format "%-28s %6d" "hops across leaves" $hops_cross]
puts $report_file [format "%-28s %6d" "chain buffers removed" $removed]
puts $report_file [format "%-28s %6d" "unloaded QN nets removed" $dropped_nets]
close $report_file
puts "restitch: [dict get $flop_count core] core flops in $restitch_chains chains,\
      [dict get $flop_count fabric] fabric flops in one; $hops_leaf hops within a leaf,\
      $hops_cross across, $removed buffers removed"
