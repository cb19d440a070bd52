# ============================================================================
# floorplan.tcl : L outline, pins, macros, regions and power grid
# ============================================================================
source flow/setup.tcl

load_design $flow_dir/2_1_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# ============================================================================
# Outline
# ============================================================================

# The outline is frozen: a square die of DIE_SIDE whose upper-right quarter
# is the notch. The side lies on a 2.16 um grid so that half the die falls
# on the row, site and M4/M5 track grids at once.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set grid 2.16
set side $::env(DIE_SIDE)
if {abs($side / $grid - round($side / $grid)) > 1e-6} {
    error "DIE_SIDE $side um is not on the $grid um grid"
}
set half   [expr {$side / 2.0}]

# The core stands 1.08 um (4 rows) inside the L, so that the outer rails get
# their vias from the M5 straps. On the edge itself pdngen drops them, since
# half the via would lie outside the die or in the notch.
set margin 1.08
set inner  [expr {$half - $margin}]
set outer  [expr {$side - $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $side 0 $side $side 0 $side] \
    -core_area [list $margin $margin $outer $margin $outer $inner $inner $inner $inner $outer $margin $outer]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Notch
# ============================================================================

# The rows already stop at the L. The blockage and obstructions keep cells,
# wires and straps out of the PHY's quarter.
create_blockage -region [list $half $half $side $side]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [um $half] [um $half] [um $side] [um $side]
}

# ============================================================================
# Pins
# ============================================================================

set pin_width  0.024
set pin_length 0.192
set pitch      0.048
set offset     0.012

proc place_port {name layer x y edge} {
    global block pin_width pin_length
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin order names $name, which $::top does not have"
    }
    set w [expr {$pin_width / 2.0}]
    switch $edge {
        bottom { set box [list [expr {$x - $w}] $y [expr {$x + $w}] [expr {$y + $pin_length}]] }
        top    { set box [list [expr {$x - $w}] [expr {$y - $pin_length}] [expr {$x + $w}] $y] }
        left   { set box [list $x [expr {$y - $w}] [expr {$x + $pin_length}] [expr {$y + $w}]] }
        notch  { set box [list [expr {$x - $pin_length}] [expr {$y - $w}] $x [expr {$y + $w}]] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value $box {um $value}]
    $bpin setPlacementStatus FIRM
}

proc on_track {value} {
    global pitch offset
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set order [open flow/pin_order.txt]
set edge_pins [dict create bottom {} notch {} top {} left {}]
foreach line [split [read $order] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    dict lappend edge_pins [lindex $line 0] [lindex $line 1]
}
close $order

set listed [concat {*}[dict values $edge_pins]]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        error "pin [$bterm getName] is missing from the pin order"
    }
}

# DQ: each nibble fills its tenth of the bottom edge, 4 tracks a pin
set dq_pins    [dict get $edge_pins bottom]
set per_nibble [expr {[llength $dq_pins] / 10}]
set slot_width [expr {$side / 10.0}]
set dq_pitch   [expr {4 * $pitch}]
for {set index 0} {$index < [llength $dq_pins]} {incr index} {
    set slot   [expr {$index / $per_nibble}]
    set start  [expr {($slot + 0.5) * $slot_width - ($per_nibble - 1) * $dq_pitch / 2.0}]
    set x      [on_track [expr {$start + ($index % $per_nibble) * $dq_pitch}]]
    place_port [lindex $dq_pins $index] M5 $x 0 bottom
}

# Notch edge: both PHY clocks first, 1 um apart at the inner corner, then
# CA and alert_n spread over the rest of the edge
set notch_pins [dict get $edge_pins notch]
place_port [lindex $notch_pins 0] M4 $half [on_track [expr {$half + 1.0}]] notch
place_port [lindex $notch_pins 1] M4 $half [on_track [expr {$half + 2.0}]] notch
set ca_pins [lrange $notch_pins 2 end]
set ca_step [expr {($half - 6.0) / [llength $ca_pins]}]
for {set index 0} {$index < [llength $ca_pins]} {incr index} {
    set y [on_track [expr {$half + 4.0 + ($index + 0.5) * $ca_step}]]
    place_port [lindex $ca_pins $index] M4 $half $y notch
}

# Top edge, left half only
set top_pins [dict get $edge_pins top]
set top_step [expr {($half - 4.0) / [llength $top_pins]}]
for {set index 0} {$index < [llength $top_pins]} {incr index} {
    set x [on_track [expr {2.0 + ($index + 0.5) * $top_step}]]
    place_port [lindex $top_pins $index] M5 $x $side top
}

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

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Nibble slices
# ============================================================================

# A slice is its named flops plus every gate in their fan-in that no other
# slice shares. Gates lose their RTL path in synthesis, so they are found by
# walking back from each flop's D pin to the first flop, port or macro.
set slice_members [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_(read_generator|write_checker)\.g_nibble\[(\d+)\]\.} $name -> unit nibble]
        || [regexp {^u_leveling_responder\.leveling_result\[(\d+)\]_reg$} $name -> nibble]} {
        dict lappend slice_members $nibble $inst
    }
}

# Every DQ input register joins the slice of its nibble, the leveling
# samples too
set nibble_width {dq_rx_data 32 dq_wl_sample 4}
set members [concat {*}[dict values $slice_members]]
foreach bterm [$block getBTerms] {
    if {![regexp {^(dq_rx_data|dq_wl_sample)\[(\d+)\]$} [$bterm getName] -> port bit]} {
        continue
    }
    set nibble [expr {$bit / [dict get $nibble_width $port]}]
    foreach iterm [[$bterm getNet] getITerms] {
        set flop [$iterm getInst]
        if {[string match SDF* [[$flop getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"
            && [lsearch -exact $members $flop] < 0} {
            dict lappend slice_members $nibble $flop
            lappend members $flop
        }
    }
}

set owner [dict create]
dict for {nibble flops} $slice_members {
    set queue {}
    foreach flop $flops {
        lappend queue [[$flop findITerm D] getNet]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set gate   [$iterm getInst]
            set master [$gate getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|TIE)} [$master getName]]} {
                continue
            }
            if {![dict exists $owner $gate]} {
                dict set owner $gate $nibble
            } elseif {[dict get $owner $gate] != $nibble} {
                dict set owner $gate shared
            }
            foreach input [$gate getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}
dict for {gate nibble} $owner {
    if {$nibble ne "shared"} {
        dict lappend slice_members $nibble $gate
    }
}

# The bottom band holds the slices at 55% density. It is never lower than
# 25 um, and never so high that the pattern macros above it come within
# 10 um of the notch.
set slice_area 0.0
foreach inst [concat {*}[dict values $slice_members]] {
    set master [$inst getMaster]
    set slice_area [expr {$slice_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set pattern_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set band_limit [expr {floor(($half - 10.0 - $pattern_height) / $grid) * $grid}]
set band [expr {min($band_limit, [snap [expr {max(25.0, $slice_area / (($outer - $margin) * 0.55))}] $grid])}]

# Pattern macros stand upright at the right of each fifth with their pins
# (left edge, R0) facing the channel above their own two nibbles.
set pattern_macros [macros_by_bank fakeram_256x64]
set fifth [expr {$side / 5.0}]
for {set bank 0} {$bank < [llength $pattern_macros]} {incr bank} {
    set inst  [lindex $pattern_macros $bank]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x     [expr {floor((min(($bank + 1) * $fifth, $outer) - $width) / 0.432) * 0.432}]
    place_macro_at $inst $x $band R0
}
set pattern_top [expr {$band + [[[lindex $pattern_macros 0] getMaster] getHeight] / double($dbu)}]
if {$pattern_top > $half - 10.0} {
    error "pattern macros reach [format %.1f $pattern_top] um, within 10 um of the notch"
}

# Log macros are stacked on the left edge of the upper-left quadrant,
# mirrored so that their pins face right.
set log_macros [macros_by_bank fakeram7_128x64]
set log_height [expr {[[[lindex $log_macros 0] getMaster] getHeight] / double($dbu)}]
# Abutted, the macros' M4 obstructions met and left two spacing markers
# at each seam after detailed routing: a 2.16 um gap, which the row cuts
# leave without rows, parts them.
set log_gap    2.16
set log_pitch  [expr {$log_height + $log_gap}]
set log_stack  [expr {[llength $log_macros] * $log_pitch - $log_gap}]
set log_bottom [snap [expr {$half + ($half - $log_stack) / 2.0}] $grid]
for {set bank 0} {$bank < [llength $log_macros]} {incr bank} {
    place_macro_at [lindex $log_macros $bank] $margin [expr {$log_bottom + $bank * $log_pitch}] MY
}

# Left edge: test pins below the log macros
set left_pins [dict get $edge_pins left]
set left_step [expr {($log_bottom - $band - 4.0) / [llength $left_pins]}]
for {set index 0} {$index < [llength $left_pins]} {incr index} {
    set y [on_track [expr {$band + 2.0 + ($index + 0.5) * $left_step}]]
    place_port [lindex $left_pins $index] M4 0 $y left
}

# ============================================================================
# Regions
# ============================================================================

proc make_region {name box members} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
    $region setRegionType SUGGESTED
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    return [llength $members]
}

# Nibble slices lie under their own pins
set nibble_order {0 1 2 3 8 9 4 5 6 7}
set region_report {}
foreach nibble [lsort -integer [dict keys $slice_members]] {
    set slot  [lsearch $nibble_order $nibble]
    set left  [expr {max($margin, $slot * $slot_width)}]
    set right [expr {min($outer, ($slot + 1) * $slot_width)}]
    set box   [list $left $margin $right $band]
    set count [make_region slice_$nibble $box [dict get $slice_members $nibble]]
    lappend region_report [format "%-16s %6d   %8.3f %8.3f %8.3f %8.3f" slice_$nibble $count {*}$box]
}

# Clock muxes and reset synchronizers at the inner corner
set corner_members {}
foreach inst [$block getInsts] {
    if {[string match u_clock_control.* [$inst getName]]} {
        lappend corner_members $inst
    }
}
set corner_box [list [expr {$inner - 10.8}] [expr {$inner - 10.8}] $inner $inner]
set count [make_region clock_root $corner_box $corner_members]
lappend region_report [format "%-16s %6d   %8.3f %8.3f %8.3f %8.3f" clock_root $count {*}$corner_box]

# ============================================================================
# Taps and power grid
# ============================================================================

# Rows are cut 2.16 um beside and 1.08 um above and below each macro, and
# every row, short ones too, starts and ends with a tap cell.
tapcell -tapcell_master TAPCELL_ASAP7_75t_$first_tag -endcap_master TAPCELL_ASAP7_75t_$first_tag \
    -distance 25 -halo_width_x 2.16 -halo_width_y 1.08

source flow/power.tcl

# ============================================================================
# Report and database
# ============================================================================

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.1f um2" "L area" [expr {3.0 * $half * $half}]]
puts $report [format "%-28s %10.1f %%   (specification 53 %%)" "starting utilization of L" [expr {100.0 * ($cell_area + $macro_area) / (3.0 * $half * $half)}]]
puts $report [format "%-28s %10.2f um" "die side" $side]
puts $report [format "%-28s %10.2f um" "bottom band" $band]
puts $report [format "%-28s %10.1f um2" "nibble slices" $slice_area]
puts $report "\nregion          cells    box (um)"
puts $report [join $region_report \n]
close $report

# The check of the floorplan reads the starting figures from the database
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block bottom_band $band

write_db $flow_dir/2_floorplan.odb
