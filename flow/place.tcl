# ============================================================================
# place.tcl : port buffers, repair, spares and detailed placement
# ============================================================================
source flow/setup.tcl
source flow/report.tcl

load_design $flow_dir/3_1_global.odb
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Scan chains by the global placement, before repair buffers their nets
source flow/stitch.tcl

# Synthesis leaves one tie cell for each constant, however far its loads are
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$first_tag/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$first_tag/H
estimate_parasitics -placement

# ============================================================================
# Ports and electrical repair
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$first_tag
repair_design

# ============================================================================
# Spare gates
# ============================================================================

# About 1% of the cells stand in clusters of ten on a grid over the L, each
# with its own tie cell. Their inputs are tied low and they are kept from
# repair. No spare flop: a held flop stops the tree builder.
set spare_kit {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx4f AOI22x1 OAI22x1 XOR2x1}
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    } else {
        incr cell_count
    }
}
set clusters [expr {max(1, round(0.01 * $cell_count / [llength $spare_kit]))}]

set die   [$block getDieArea]
set side  [expr {[$die xMax] / double($dbu)}]
set half  [expr {$side / 2.0}]
set pitch [expr {sqrt((3.0 * $half * $half - $macro_area) / $clusters)}]

proc inside_macro {x y} {
    global block dbu
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {3 * $dbu}]
        if {$x * $dbu > [$box xMin] - $margin && $x * $dbu < [$box xMax] + $margin
            && $y * $dbu > [$box yMin] - $margin && $y * $dbu < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

set sites {}
for {set y [expr {$pitch / 2}]} {$y < $side} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 2}]} {$x < $side} {set x [expr {$x + $pitch}]} {
        if {($x > $half - 2 && $y > $half - 2) || [inside_macro $x $y]} {
            continue
        }
        lappend sites [list $x $y]
    }
}

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$first_tag]
set spare_count 0
set spare_insts {}
set cluster 0
foreach site $sites {
    lassign $site x y
    set tie     [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    lappend spare_insts $tie
    set index 0
    foreach kind $spare_kit {
        set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$first_tag]
        set inst   [odb::dbInst_create $block $master spare_${cluster}_$index]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
        set dx [expr {($index % 5) * 1.08}]
        set dy [expr {($index / 5) * 0.27}]
        $inst setLocation [expr {round(($x + $dx) * $dbu)}] [expr {round(($y + $dy) * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend spare_insts $inst
        incr index
        incr spare_count
    }
    incr cluster
}
# Supplies first: global_connect passes over a cell that is already kept
# from change, which left the spares' supply pins on no net
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}

# ============================================================================
# Detailed placement
# ============================================================================

# The detailed placer keeps every cell out of a region that is not its
# member, so port buffers, repair buffers and spares that stand in a slice
# region join it. Port buffers start on their pins, outside the core, so
# each region reaches out by the core margin.
set reach [expr {round(1.08 * $dbu)}]
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach
                && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
                $group addInst $inst
            }
        }
    }
}

set_placement_padding -global -left 0 -right 0
detailed_placement
mirror_cells
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.txt
report_checks -path_delay max -group_path_count 3 -format end > $report_dir/3_place_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $report_dir/3_place_drv.txt

set report [open $report_dir/3_place.txt w]
puts $report [format "%-28s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-28s %10.1f ps" "total negative setup" [sta::total_negative_slack -max]]
puts $report [format "%-28s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
puts $report [format "%-28s %10d" "spare cells" $spare_count]
sta::redirect_string_begin
report_design_area
puts $report [sta::redirect_string_end]
close $report

write_db $flow_dir/3_place.odb
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Rows/* false} $flow_dir/3_place.png

# ============================================================================
# Congestion estimate
# ============================================================================

# Global routing here only estimates congestion and is not saved. A few
# rip-up rounds show where overflow stays, which is all this stage needs.
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $report_dir/3_place_congestion.rpt
