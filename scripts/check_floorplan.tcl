# ============================================================================
# check_floorplan.tcl : floorplan and scan rules on a placed database
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

# The outline was frozen with the RTL at a square of 170.64 um. The
# starting utilization of the L is then set by the synthesized cell area,
# and may fall up to 1.5 points below the specification's 53%.
set frozen_side        170.64
set target_utilization 53.0
set utilization_floor  51.5
set top_routing_level  7
set notch_clock_reach  5.0
set macro_notch_margin 10.0
set band_floor         25.0
set chain_balance      0.10
set core_margin        1.08

set odb_file $::env(CHECK_ODB)
read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set results {}
set failed  0

proc rule {name ok figure} {
    global results failed
    lappend results [format "%-6s %-40s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
    if {!$ok} {
        incr failed
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

set die  [$block getDieArea]
set side [um [$die xMax]]
set half [expr {$side / 2.0}]
set notch [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}] [$die xMax] [$die yMax]]

# ============================================================================
# Outline and utilization
# ============================================================================

rule "die is square at the origin" \
    [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [$die yMax]}] \
    [format "%.2f x %.2f um" $side [um [$die yMax]]]
rule "die is the frozen outline" [expr {abs($side - $frozen_side) < 1e-6}] \
    [format "%.2f um against %.2f um" $side $frozen_side]

set core [$block getCoreAreaPolygon]
rule "core area is a polygon, not the die" [expr {![$core isRect]}] ""

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {3.0 * $half * $half}]
set start_property [odb::dbDoubleProperty_find $block start_cell_area]
if {$start_property eq "NULL"} {
    rule "synthesized cell area recorded" 0 "no start_cell_area property"
} else {
    set start_area [$start_property getValue]
    set start_utilization [expr {100.0 * ($start_area + $macro_area) / $l_area}]
    rule "starting utilization of the L" \
        [expr {$start_utilization >= $utilization_floor && $start_utilization <= $target_utilization + 0.05}] \
        [format "%.2f %% against %.0f %% (%.0f um2 cells, %.0f um2 macros, %.0f um2 L)" \
            $start_utilization $target_utilization $start_area $macro_area $l_area]
}
if {[info exists ::env(DIE_SIDE)]} {
    rule "flow setting DIE_SIDE" [expr {abs($::env(DIE_SIDE) - $frozen_side) < 1e-6}] \
        "$::env(DIE_SIDE) um"
}
rule "present utilization of the L (report)" 1 \
    [format "%.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# ============================================================================
# Notch keep-out
# ============================================================================

# Global placement is not legal yet, so an instance counts by its centre
set inside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [lindex $notch 0] && $y > [lindex $notch 1]} {
        incr inside
    }
}
rule "no instance in the notch" [expr {$inside == 0}] "$inside instances"

set notch_rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        incr notch_rows
    }
}
rule "no row in the notch" [expr {$notch_rows == 0}] "$notch_rows rows"

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1]
        && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
        set covered 1
    }
}
rule "hard placement blockage over the notch" $covered ""

set missing {}
for {set level 1} {$level <= $top_routing_level} {incr level} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getRoutingLevel] == $level
            && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1]
            && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
            set found 1
        }
    }
    if {!$found} {
        lappend missing M$level
    }
}
rule "routing obstruction M1-M7 over the notch" [expr {[llength $missing] == 0}] $missing

set notch_shapes 0
set high_shapes  0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch]} {
                incr notch_shapes
            }
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing_level} {
                incr high_shapes
            }
        }
    }
}
rule "no supply metal in the notch" [expr {$notch_shapes == 0}] "$notch_shapes shapes"

# ============================================================================
# Routing layers
# ============================================================================

rule "no supply metal above M7" [expr {$high_shapes == 0}] "$high_shapes shapes"

set max_level [$block getMaxRoutingLayer]
rule "signal routing layers end at M7" [expr {$max_level > 0 && $max_level <= $top_routing_level}] \
    "top routing level $max_level"

set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_routing_level} {
            incr high_wires
        }
    }
}
rule "no signal wire above M7" [expr {$high_wires == 0}] "$high_wires shapes"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_pins]
rule "supply pins only on M7" [expr {$supply_layers eq "M7"}] "[llength $supply_pins] pins on $supply_layers"

# ============================================================================
# Pins
# ============================================================================

set order [open [file join [file dirname [info script]] .. flow pin_order.txt]]
set edge_pins [dict create]
foreach line [split [read $order] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    dict lappend edge_pins [lindex $line 0] [lindex $line 1]
}
close $order

proc pin_centre {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                        [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                        [[$box getTechLayer] getRoutingLevel]]
        }
    }
    return {}
}

foreach edge {bottom notch top left} {
    set misplaced {}
    set placed    {}
    foreach name [dict get $edge_pins $edge] {
        set pin [pin_centre $name]
        if {$pin eq ""} {
            lappend misplaced $name
            continue
        }
        lassign $pin x y x1 y1 x2 y2 level
        switch $edge {
            bottom { set ok [expr {$y1 == 0}];                             set key $x }
            top    { set ok [expr {$y2 == $side && $x2 <= $half}];         set key $x }
            left   { set ok [expr {$x1 == 0}];                             set key $y }
            notch  { set ok [expr {$x2 == $half && $y1 >= $half}];         set key $y }
        }
        if {!$ok || $level > $top_routing_level} {
            lappend misplaced $name
        }
        lappend placed [list $key $name]
    }
    rule "pins on the $edge edge" [expr {[llength $misplaced] == 0}] \
        "[llength [dict get $edge_pins $edge]] pins, [llength $misplaced] off the edge [lrange $misplaced 0 3]"
    set sorted [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
    rule "pin order on the $edge edge" [expr {$sorted eq [dict get $edge_pins $edge]}] ""
}

set listed [concat {*}[dict values $edge_pins]]
set unlisted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed [$bterm getName]] < 0} {
        incr unlisted
    }
}
rule "every signal pin in the pin order" [expr {$unlisted == 0}] "$unlisted unlisted"

set far {}
foreach name {clk_phy_a clk_phy_b} {
    lassign [pin_centre $name] x y
    set reach [expr {hypot($x - $half, $y - $half)}]
    if {$reach > $notch_clock_reach} {
        lappend far $name
    }
}
rule "PHY clocks within 5 um of the inner corner" [expr {[llength $far] == 0}] $far

# DQ nibble k of the order lies in the k-th tenth of the bottom edge
set dq_pins [dict get $edge_pins bottom]
set per_nibble [expr {[llength $dq_pins] / 10}]
set strays 0
for {set index 0} {$index < [llength $dq_pins]} {incr index} {
    set slot [expr {$index / $per_nibble}]
    lassign [pin_centre [lindex $dq_pins $index]] x
    if {$x < $slot * $side / 10.0 || $x > ($slot + 1) * $side / 10.0} {
        incr strays
    }
}
rule "DQ nibbles in their tenths of the edge" [expr {$strays == 0}] "$strays pins outside"

# ============================================================================
# Macros
# ============================================================================

proc macros_by_bank {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bank
            lappend found [list $bank $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Pattern macros: upright, pins (left edge in R0) facing a channel inside the
# macro's own fifth, bank k in fifth k, above the band, 10 um below the notch
set band_property [odb::dbDoubleProperty_find $block bottom_band]
set band [expr {$band_property eq "NULL" ? $band_floor : [$band_property getValue]}]
set pattern [macros_by_bank fakeram_256x64]
rule "five pattern macros" [expr {[llength $pattern] == 5}] [llength $pattern]
for {set bank 0} {$bank < [llength $pattern]} {incr bank} {
    set inst   [lindex $pattern $bank]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set fifth_low  [expr {$bank * $side / 5.0}]
    set fifth_high [expr {($bank + 1) * $side / 5.0}]
    set channel    [expr {[um [$box xMin]] - $fifth_low}]
    set problems {}
    if {$orient ne "R0"} {
        lappend problems "orientation $orient"
    }
    if {[um [$box xMax]] > $fifth_high + 1e-6 || $channel < 5.0} {
        lappend problems "no pin channel in its fifth ([format %.1f $channel] um)"
    }
    if {[um [$box yMin]] < $band - 1e-6 || [um [$box yMin]] < $band_floor} {
        lappend problems "inside the bottom band"
    }
    if {[um [$box yMax]] > $half - $macro_notch_margin + 1e-6} {
        lappend problems "top [format %.1f [um [$box yMax]]] um"
    }
    rule "pattern macro $bank placement" [expr {[llength $problems] == 0}] \
        "[format "(%.2f, %.2f) %s" [um [$box xMin]] [um [$box yMin]] $orient] $problems"
}

# Log macros: left edge of the upper-left quadrant, pins facing right
set log [macros_by_bank fakeram7_128x64]
rule "three log macros" [expr {[llength $log] == 3}] [llength $log]
foreach inst $log {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ne "MY"} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {[um [$box xMin]] > $core_margin + 1e-6} {
        lappend problems "off the left edge"
    }
    if {[um [$box yMin]] < $half - 1e-6 || [um [$box yMax]] > $side + 1e-6} {
        lappend problems "outside the upper-left quadrant"
    }
    rule "log macro [$inst getName] placement" [expr {[llength $problems] == 0}] \
        "[format "(%.2f, %.2f) %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient]] $problems"
}

# ============================================================================
# Scan
# ============================================================================

# Repair may have buffered scan_en and the SI nets, so every net is traced
# back through buffers to the net that its logic drives.
proc root_net {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set scan_en [$block findNet scan_en]
set plain {}
set scan_flops {}
set loose_enable 0
set loose_gates  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    set in_mux [string match u_clock_control.* $name]
    if {[regexp {^DFF} $master] && !$in_mux} {
        lappend plain $name
    }
    if {[regexp {^SDF} $master]} {
        lappend scan_flops $inst
        if {[root_net [[$inst findITerm SE] getNet]] ne $scan_en} {
            incr loose_enable
        }
    }
    if {[regexp {^ICG} $master] && !$in_mux && [root_net [[$inst findITerm SE] getNet]] ne $scan_en} {
        incr loose_gates
    }
}
rule "every flop outside the clock mux scanned" [expr {[llength $plain] == 0}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"
rule "scan flop SE on scan_en" [expr {$loose_enable == 0}] "$loose_enable not"
rule "clock gate SE on scan_en" [expr {$loose_gates == 0}] "$loose_gates not"

# Each flop's predecessor is the net that drives its SI. Until stitching,
# that is its own QN.
set follower [dict create]
set stitched 0
foreach inst $scan_flops {
    set source [root_net [[$inst findITerm SI] getNet]]
    dict set follower $source $inst
    if {$source ne [[$inst findITerm QN] getNet]} {
        incr stitched
    }
}
if {$stitched == 0} {
    # Chains are stitched later in the flow. Until then the rule is printed
    # as open, not as passed, and stands in the project's pending list.
    lappend results [format "%-6s %-40s %s" "OPEN" "scan chains" "not stitched yet, every SI on its own QN"]
} else {
    set lengths {}
    set broken  {}
    set total   0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net    [$bterm getNet]
        set length 0
        while {$net ne "NULL" && [dict exists $follower $net] && $length <= [llength $scan_flops]} {
            set net [[[dict get $follower $net] findITerm QN] getNet]
            incr length
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out eq "NULL" || [root_net [$out getNet]] ne $net} {
            lappend broken $chain
        }
        lappend lengths $chain $length
        incr total $length
    }
    set core_lengths {}
    foreach {chain length} $lengths {
        if {$chain < 32} {
            lappend core_lengths $length
        }
    }
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    rule "every chain ends on its scan_out" [expr {[llength $broken] == 0}] $broken
    rule "every scan flop on a chain" [expr {$total == [llength $scan_flops]}] \
        "$total of [llength $scan_flops]"
    rule "core chains balanced within 10%" [expr {$longest <= (1.0 + $chain_balance) * $shortest}] \
        "$shortest to $longest"
}

# ============================================================================
# Verdict
# ============================================================================

puts "floorplan and scan rules on $odb_file"
puts [join $results \n]
if {$failed > 0} {
    puts "check_floorplan: $failed rules failed"
    exit 1
}
puts "check_floorplan: all rules pass"
