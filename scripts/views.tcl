# ============================================================================
# views.tcl : abstract, timing models, parasitics and SDC
# ============================================================================

# VIEW_STEP picks one step per session: physical, model or sdc. A model
# session loads exactly one corner.
set step     $::env(VIEW_STEP)
set odb      $::env(VIEW_ODB)
set view_dir $::env(VIEW_DIR)
set spef     $view_dir/aktau_rcd.spef

source flow/setup.tcl

set corner_tag {slow SS fast FF}

proc read_corner {corner} {
    global lib_dir vt_list corner_tag
    set tag [dict get $corner_tag $corner]
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_128x64.lib
}

# The final database is routed and carries its extracted SPEF. An earlier
# one is only estimated, which the summary states.
proc read_parasitics {} {
    global spef
    set_parasitics
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# ============================================================================
# Abstract and parasitics
# ============================================================================

if {$step eq "physical"} {
    read_db $odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    proc microns {box} {
        global dbu
        return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }

    # write_abstract_lef covers every occupied layer with the die box, so
    # the notch would be closed to the chip. Each such box is replaced by
    # the rectangles of the die outside the database's hard blockage.
    set die [$block getDieArea]
    set notch {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set notch [$blockage getBBox]
        }
    }
    if {$notch eq ""} {
        error "the database has no hard blockage for the notch"
    }
    lassign [microns $die]   die_x0 die_y0 die_x1 die_y1
    lassign [microns $notch] notch_x0 notch_y0 notch_x1 notch_y1

    set outline {}
    if {$notch_y0 > $die_y0} { lappend outline [list $die_x0 $die_y0 $die_x1 $notch_y0] }
    if {$notch_y1 < $die_y1} { lappend outline [list $die_x0 $notch_y1 $die_x1 $die_y1] }
    if {$notch_x0 > $die_x0} { lappend outline [list $die_x0 $notch_y0 $notch_x0 $notch_y1] }
    if {$notch_x1 < $die_x1} { lappend outline [list $notch_x1 $notch_y0 $die_x1 $notch_y1] }

    set bloated $view_dir/aktau_rcd_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated

    set input  [open $bloated]
    set output [open $view_dir/aktau_rcd.lef w]
    set replaced 0
    while {[gets $input line] >= 0} {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && abs($x0 - $die_x0) < 1e-6 && abs($y0 - $die_y0) < 1e-6
            && abs($x1 - $die_x1) < 1e-6 && abs($y1 - $die_y1) < 1e-6} {
            foreach box $outline {
                puts $output [format "%sRECT  %g %g %g %g ;" $indent {*}$box]
            }
            incr replaced
        } elseif {[regexp {^(\s*)SIZE } $line -> indent]} {
            # The tester mirrors an instance about the vertical axis with its PHY
            puts $output $line
            puts $output "${indent}SYMMETRY Y ;"
        } elseif {![regexp {^\s*SYMMETRY } $line]} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $bloated
    if {$replaced == 0} {
        error "the abstract has no layer box the size of the die to replace"
    }
    puts "abstract: $replaced layer boxes replaced by the L ([llength $outline] rectangles each)"

    # Extraction drops the router's patches from the database in memory,
    # so it runs after the abstract is written.
    if {![grt::have_detailed_route $block]} {
        puts "parasitics: $odb has no detailed routes, no SPEF written"
    } else {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        puts "parasitics: $spef"
    }
}

# ============================================================================
# Timing model of one mode and corner
# ============================================================================

if {$step eq "model"} {
    set mode   $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    read_corner $corner
    read_db $odb
    read_parasitics

    # clock_tree_built stays unset, so the port budgets take no reference
    # pins. write_timing_model sets its own port delays, and OpenSTA fails
    # on a delay whose reference pin outlives its deleted clock.
    read_sdc scripts/views_model.sdc
    set_propagated_clock [all_clocks]

    write_timing_model -library_name aktau_rcd_${mode}_$corner -cell_name aktau_rcd \
        $view_dir/aktau_rcd_${mode}_$corner.lib
}

# ============================================================================
# SDC of one mode
# ============================================================================

# Written from the mode's own file as sign-off reads it, with the port
# budgets referred to the mean arrival of the final tree.
if {$step eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_corner slow
    read_db $odb
    read_parasitics
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 3 $view_dir/aktau_rcd_$mode.sdc
}

# ============================================================================
# Summary
# ============================================================================

# Body of the first group that opens with header, braces matched
proc liberty_group {text header} {
    set start [string first "$header \{" $text]
    if {$start < 0} {
        return ""
    }
    set open  [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
                }
            }
        }
    }
    return ""
}

# Bodies of the timing groups of one pin with this clock and arc type
proc liberty_arcs {text pin clock type} {
    set body [liberty_group $text "pin(\"$pin\")"]
    set arcs {}
    while {[set arc [liberty_group $body "timing()"]] ne ""} {
        if {($clock eq "" || [string match "*related_pin : \"$clock\";*" $arc])
            && [string match "*timing_type : $type;*" $arc]} {
            lappend arcs $arc
        }
        set body [string range $body [expr {[string first $arc $body] + [string length $arc]}] end]
    }
    return $arcs
}

proc numbers {text} {
    return [split [string map {" " "" "\"" ""} $text] ,]
}

# Greatest value of the named tables, at load where they have a load axis
proc table_max {arcs tables load} {
    set result ""
    foreach arc $arcs {
        foreach table $tables {
            if {![regexp "$table\\(\\w+\\)" $arc header]} {
                continue
            }
            set body [liberty_group $arc $header]
            if {![regexp {values\(([^)]*)\)} $body -> values]} {
                continue
            }
            set values [numbers $values]
            if {[regexp {index_1\(([^)]*)\)} $body -> index]} {
                set index [numbers $index]
                set value [lindex $values end]
                for {set i 1} {$i < [llength $index]} {incr i} {
                    set low  [lindex $index [expr {$i - 1}]]
                    set high [lindex $index $i]
                    if {$load <= $high || $i == [llength $index] - 1} {
                        set low_value  [lindex $values [expr {$i - 1}]]
                        set high_value [lindex $values $i]
                        set value [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
                        break
                    }
                }
            } else {
                set value [lindex $values 0]
            }
            if {$result eq "" || $value > $result} {
                set result $value
            }
        }
    }
    return $result
}

if {$step eq "summary"} {
    set modes   {ddr7200 ddr4800 shift}
    set corners {slow fast}
    set clock_of {ddr7200 clk_phy_a ddr4800 clk_phy_b shift clk_scan}
    set load_of  {ddr7200 4.0 ddr4800 4.0 shift 10.0}
    set failed 0

    set output [open $view_dir/views.txt w]
    puts $output "aktau_rcd hand-off views"
    puts $output ""
    puts $output "Database: $odb"
    if {[file exists $spef]} {
        puts $output "Parasitics: extracted with the kit's OpenRCX rules (rcx_patterns.rules)"
    } else {
        puts $output "Parasitics: estimated from placement, the database has no detailed routes"
    }
    puts $output ""

    puts $output [format "%-32s %-12s %-9s %-11s %10s" File View Mode Corner Bytes]
    set files [list aktau_rcd.lef abstract all - aktau_rcd.spef parasitics all "slow, fast"]
    foreach mode $modes {
        lappend files aktau_rcd_$mode.sdc SDC $mode "slow, fast"
        foreach corner $corners {
            lappend files aktau_rcd_${mode}_$corner.lib Liberty $mode $corner
        }
    }
    foreach {file view mode corner} $files {
        if {[file exists $view_dir/$file]} {
            set size [file size $view_dir/$file]
        } else {
            set size missing
            if {$file ne "aktau_rcd.spef" || [file exists $spef]} {
                set failed 1
            }
        }
        puts $output [format "%-32s %-12s %-9s %-11s %10s" $file $view $mode $corner $size]
    }
    puts $output ""
    puts $output "The kit's extraction rules hold one RC corner, so one SPEF serves both corners."
    puts $output "The abstract is write_abstract_lef -bloat_occupied_layers with the die box of every"
    puts $output "layer cut back to the L, so the notch is open on every layer. Each Liberty view was"
    puts $output "written in a session with its corner alone. Its clock ports carry no driving cell, and"
    puts $output "core and fabric_root are replaced by their source clocks from the ports, so every arc"
    puts $output "refers to a clock pin. The views hold no derate and no port budget, which the chip"
    puts $output "applies itself. Clock to output is the late value of its corner. The SDC files are"
    puts $output "the sign-off constraints for the netlist and SPEF, with port budgets referred to"
    puts $output "register clock pins inside the block (-reference_pin) at the final tree's mean arrival."
    puts $output ""

    # Abstract outline
    set lef [read [set channel [open $view_dir/aktau_rcd.lef]]]
    close $channel
    regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height
    regexp {\n  OBS\n(.*?)\n  END} $lef -> obstructions
    set layers [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {set layer}]
    regexp {LAYER M1 ;\n((?:\s+RECT[^\n]*\n)+)} "$obstructions\n" -> rectangles
    puts $output [format "Abstract: %s x %s um, %d pins, obstructions on %s" $width $height \
        [regexp -all {\n  PIN } $lef] [join $layers ", "]]
    puts $output "Obstruction rectangles of every layer, in um:"
    puts -nonewline $output $rectangles
    puts $output ""

    # One DQ port of every view
    puts $output "Liberty figures of bit 0 of DQ against the mode's clock pin, in ps. Clock to output"
    puts $output "is taken at the port load (4 fF, 10 fF in shift). Setup and hold are the greater of"
    puts $output "rise and fall, and a negative setup lets data arrive after the clock edge at the pin."
    puts $output "Tree max is the latest clock arrival at a register."
    puts $output ""
    puts $output [format "%-8s %-6s %-10s %10s %8s %8s %10s" Mode Corner Clock "tx_data" setup hold "tree max"]
    array set figure {}
    foreach mode $modes {
        set clock [dict get $clock_of $mode]
        set load  [dict get $load_of $mode]
        foreach corner $corners {
            set file $view_dir/aktau_rcd_${mode}_$corner.lib
            if {![file exists $file]} {
                continue
            }
            set text [read [set channel [open $file]]]
            close $channel
            set figure($mode,$corner,output) [table_max [liberty_arcs $text {dq_tx_data[0]} $clock rising_edge] {cell_rise cell_fall} $load]
            set figure($mode,$corner,setup)  [table_max [liberty_arcs $text {dq_rx_data[0]} $clock setup_rising] {rise_constraint fall_constraint} 0]
            set figure($mode,$corner,hold)   [table_max [liberty_arcs $text {dq_rx_data[0]} $clock hold_rising] {rise_constraint fall_constraint} 0]
            set figure($mode,$corner,tree)   [table_max [liberty_arcs $text $clock "" max_clock_tree_path] {cell_rise cell_fall} 0]
            set row {}
            foreach key {output setup hold tree} {
                set value $figure($mode,$corner,$key)
                if {$value eq ""} {
                    lappend row missing
                    set failed 1
                } else {
                    lappend row [format %.1f $value]
                }
            }
            puts $output [format "%-8s %-6s %-10s %10s %8s %8s %10s" $mode $corner $clock {*}$row]
        }
    }
    puts $output ""

    # Fast must be quicker than slow
    foreach mode $modes {
        foreach key {output tree} {
            if {![info exists figure($mode,fast,$key)] || ![info exists figure($mode,slow,$key)]
                || $figure($mode,fast,$key) eq "" || $figure($mode,slow,$key) eq ""} {
                set verdict "FAIL, missing"
                set failed 1
            } elseif {$figure($mode,fast,$key) < $figure($mode,slow,$key)} {
                set verdict PASS
            } else {
                set verdict FAIL
                set failed 1
            }
            puts $output [format "%-8s %-7s fast below slow: %s" $mode $key $verdict]
        }
    }
    close $output
    puts [read [set channel [open $view_dir/views.txt]]]
    close $channel
    if {$failed} {
        error "views: a view or figure is missing, or fast is not below slow"
    }
}
