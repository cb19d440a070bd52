# ============================================================================
# report.tcl : corner views, regions and stage reports
# ============================================================================

# ============================================================================
# Slow and fast corners
# ============================================================================

# The macros have a typical view only, so the same Liberty stands in both
# corners under the SDC's macro derates.
proc read_corner_views {} {
    global lib_dir vt_list
    define_corners slow fast
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner slow [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
            read_liberty -corner fast [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
        }
    }
    foreach corner {slow fast} {
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
        read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
    }
}

proc load_corners {odb} {
    read_corner_views
    read_db $odb
    set_cell_choice
    set_parasitics
}

# ============================================================================
# Regions
# ============================================================================

# The detailed placer keeps every cell out of a region that is not its
# member, so new clock, repair and hold buffers that stand in a slice region
# join it before each legalization.
proc join_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                }
            }
        }
    }
}

# The tree builder puts some buffers and dummy loads at their ideal point,
# which can lie below the core or in the notch. The placer would then look
# for room outside the slice regions, farther than it searches. Such cells
# are first moved to the nearest edge of the core or of the notch, so that
# they join the region they stand in.
proc move_inside {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set notches {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend notches [$blockage getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        foreach box $notches {
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            if {$x - [$box xMin] < $y - [$box yMin]} {
                set x [expr {[$box xMin] - [$master getWidth]}]
            } else {
                set y [expr {[$box yMin] - [$master getHeight]}]
            }
        }
        if {[list $x $y] ne [$inst getLocation]} {
            $inst setLocation $x $y
        }
    }
}

# Mirrors cells about their vertical axis where that shortens their nets, as
# optimize_mirroring does, but in an order that the database fixes. The
# command orders nets of equal length as they lie in memory, so two runs
# from the same database mirrored 23,983 and 23,982 instances, and routing
# differed from there on. Here nets are taken longest first, and nets of
# equal length by name; nets of more than 100 pins and supplies are left
# out. A candidate is an unfixed core cell with a pin on the edge of such a
# net's box, taken once, in that order. Each candidate is mirrored and kept
# so unless the length of its nets grew.
proc mirror_cells {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set nets  {}
    set counted [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
            continue
        }
        set box [$net getTermBBox]
        lappend nets [list [expr {[$box dx] + [$box dy]}] [$net getName] $net]
        dict set counted [$net getName] 1
    }
    set nets [lsort -integer -decreasing -index 0 [lsort -index 1 $nets]]

    set candidates {}
    set seen [dict create]
    foreach item $nets {
        lassign $item - - net
        set box [$net getTermBBox]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || ![[$inst getMaster] isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
                dict set seen [$inst getName] 1
                lappend candidates $inst
            }
        }
    }

    set mirror {R0 MY MY R0 MX R180 R180 MX}
    set before_total 0
    set after_total  0
    set mirrored 0
    foreach inst $candidates {
        set own {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $counted [$net getName]] && $net ni $own} {
                lappend own $net
            }
        }
        set before 0
        foreach net $own {
            set box [$net getTermBBox]
            incr before [expr {[$box dx] + [$box dy]}]
        }
        set orient [$inst getOrient]
        if {![dict exists $mirror $orient]} {
            continue
        }
        $inst setLocationOrient [dict get $mirror $orient]
        set after 0
        foreach net $own {
            set box [$net getTermBBox]
            incr after [expr {[$box dx] + [$box dy]}]
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
        } else {
            incr mirrored
            incr before_total $before
            incr after_total  $after
        }
    }
    puts [format "mirror_cells: %d of %d candidates mirrored, their nets %.1f um shorter" \
              $mirrored [llength $candidates] [expr {($before_total - $after_total) / double($dbu)}]]
}

proc legalize {} {
    move_inside
    join_regions
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    mirror_cells
    check_placement -verbose
}

# ============================================================================
# Checkpoints for repeat runs
# ============================================================================

# With FLOW_PROBE_DIR set, checkpoint NAME writes the database's instances
# (name, master, origin, orientation, status), every net's pins and wires,
# and the worst slack of each corner to NAME.* there, with a sha256 of each
# in digest.txt. Two runs of a stage from the same input are then compared
# step by step. Without FLOW_PROBE_DIR it does nothing.
proc checkpoint {name} {
    if {![info exists ::env(FLOW_PROBE_DIR)]} {
        return
    }
    set dir $::env(FLOW_PROBE_DIR)
    file mkdir $dir
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                           [$inst getOrient] [$inst getPlacementStatus]]
    }
    set channel [open $dir/$name.insts w]
    puts $channel [join [lsort $lines] \n]
    close $channel
    set lines {}
    set wires {}
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        set rule [$net getNonDefaultRule]
        set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
        lappend lines [list [$net getName] [$net getSigType] $rule {*}$pins]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            lappend wires [list [$net getName] [$wire getLength] [$wire length]]
        }
    }
    set channel [open $dir/$name.nets w]
    puts $channel [join [lsort $lines] \n]
    puts $channel [join [lsort $wires] \n]
    close $channel
    set channel [open $dir/$name.slack w]
    foreach scene [sta::scenes] {
        puts $channel [format "%s setup %.4f hold %.4f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    close $channel
    set kinds {insts nets slack}
    if {[grt::have_routes]} {
        write_guides $dir/$name.guide
        lappend kinds guide
    }
    set digest [open $dir/digest.txt a]
    foreach kind $kinds {
        set sum [lindex [exec sha256sum $dir/$name.$kind] 0]
        puts $digest [format "%-32s %-6s %s" $name $kind $sum]
    }
    close $digest
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Flops that capture a PHY input or launch a PHY output, found through the
# port buffers and the inverter behind an SDFH output
proc port_registers {} {
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(dq_|ca_|alert_n)} $name]} {
            continue
        }
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
                        dict set names [string map {\\ ""} [$inst getName]] 1
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        foreach other [$inst getITerms] {
                            if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $names
}

proc spread {values} {
    if {![llength $values]} {
        return [list 0 0 0 0]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean]
}

# Latency of core at every register and macro, in ps, from the SDC's own
# arrival helper, which takes each pin midway between early and late.
proc report_insertion {file stage} {
    set ports  [port_registers]
    set macros [::clock_arrival::macros]
    set all    [::clock_arrival::latencies]
    if {![dict exists $all core]} {
        puts $file "$stage: core has no propagated latency"
        return
    }
    array set table {}
    dict for {pin corners} [dict get $all core] {
        set inst [$pin instance]
        set name [string map {\\ ""} [get_full_name $inst]]
        if {[[$inst cell] name] in $macros} {
            set kind macros
        } elseif {[dict exists $ports $name]} {
            set kind ports
        } else {
            set kind flops
        }
        dict for {corner seconds} $corners {
            lappend table($corner,$kind) [expr {$seconds * 1e12}]
            if {$kind ne "macros"} {
                lappend table($corner,registers) [expr {$seconds * 1e12}]
            }
        }
    }
    puts $file [format "%-10s %-8s %-10s %7s %8s %8s %8s %8s %9s" \
        stage corner sinks count min max mean skew "mean dev"]
    foreach corner [sta::scenes] {
        foreach kind {registers ports flops macros} {
            if {![info exists table($corner,$kind)]} {
                continue
            }
            set values $table($corner,$kind)
            lassign [spread $values] count low high mean
            set deviation [expr {max($high - $mean, $mean - $low)}]
            puts $file [format "%-10s %-8s %-10s %7d %8.1f %8.1f %8.1f %8.1f %9.1f" \
                $stage $corner $kind $count $low $high $mean [expr {$high - $low}] $deviation]
        }
    }
}

# ============================================================================
# Slack
# ============================================================================

proc report_slack {file stage} {
    foreach corner [sta::scenes] {
        puts $file [format "%-10s %-6s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
            $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

proc report_cells {file stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts $file [format "%-10s cells %7d   cell area %9.1f um2" $stage $count $area]
    sta::redirect_string_begin
    report_design_area
    puts $file "$stage [string trim [sta::redirect_string_end]]"
}

# ============================================================================
# Insertion of one mode
# ============================================================================

# With REPORT_ODB and REPORT_SDC set, this file reports the clock arrivals
# of that database in that mode at SS alone, as sign-off times it. The PHY
# clock that drives core is the mode's.
if {[info exists ::env(REPORT_ODB)] && [info exists ::env(REPORT_SDC)]} {
    source flow/setup.tcl
    load_design $::env(REPORT_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(REPORT_SDC)
    set_propagated_clock [all_clocks]
    if {[grt::have_detailed_route [ord::get_db_block]]} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
    set file [open $::env(REPORT_OUT) a]
    report_insertion $file [file rootname [file tail $::env(REPORT_SDC)]]
    close $file
}
