# ============================================================================
# views.tcl : abstract, timing models, parasitics and SDC
# ============================================================================

# VIEW_STEP picks one step per session: physical, model, sdc or summary. A
# model session loads exactly one corner.
set step     $::env(VIEW_STEP)
set odb      $::env(VIEW_ODB)
set view_dir $::env(VIEW_DIR)

source flow/setup.tcl

set modes   {ddr7200 ddr4800 shift}
set corners {ss ff tt}
set rule    [string repeat = 76]

proc read_corner {corner} {
    global lib_dir vt_list
    set tag [string toupper $corner]
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_128x64.lib
}

# The final database is routed and its SPEF is written by the physical
# step. An earlier one is only estimated, which the summary states.
proc read_parasitics {corner} {
    global view_dir
    set_parasitics
    if {[file exists $view_dir/aktau_rcd_$corner.spef]} {
        read_spef $view_dir/aktau_rcd_$corner.spef
    } else {
        estimate_parasitics -placement
    }
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Pin order as the flow places it: a list of edge and pin
proc pin_order {} {
    set order {}
    foreach line [split [read_text flow/pin_order.txt] \n] {
        if {![regexp {^\s*(#|$)} $line]} {
            lappend order [lindex $line 0] [lindex $line 1]
        }
    }
    return $order
}

# ============================================================================
# Abstract, pin positions, GDS, netlist and parasitics
# ============================================================================

if {$step eq "physical"} {
    read_db $odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    proc microns {box} {
        global dbu
        return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }

    # The L is the die less the hard blockage of the notch
    set notch {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set notch [$blockage getBBox]
        }
    }
    if {$notch eq ""} {
        error "the database has no hard blockage for the notch"
    }
    lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [microns $notch] notch_x0 notch_y0 notch_x1 notch_y1
    set outline {}
    if {$notch_y0 > $die_y0} { lappend outline [list $die_x0 $die_y0 $die_x1 $notch_y0] }
    if {$notch_y1 < $die_y1} { lappend outline [list $die_x0 $notch_y1 $die_x1 $die_y1] }
    if {$notch_x0 > $die_x0} { lappend outline [list $die_x0 $notch_y0 $notch_x0 $notch_y1] }
    if {$notch_x1 < $die_x1} { lappend outline [list $notch_x1 $notch_y0 $die_x1 $notch_y1] }

    # Abstract
    # write_abstract_lef gives the pins and supply straps. Its obstructions
    # cover the whole die on every occupied layer, implants too, which would
    # close the notch, so they are replaced by the L on M1 to M7 alone.
    set raw $view_dir/abstract_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set pins [dict create]
    set size ""
    set name ""
    foreach line [split [read_text $raw] \n] {
        if {$name ne ""} {
            dict append pins $name "$line\n"
            if {$line eq "  END $name"} {
                set name ""
            }
        } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
            dict set pins $name "$line\n"
        } elseif {[regexp {^  SIZE } $line]} {
            set size $line
        }
    }
    file delete $raw

    set order [pin_order]
    set names [lmap {edge pin} $order {set pin}]
    foreach pin [dict keys $pins] {
        if {$pin ni $names && $pin ni {VDD VSS}} {
            error "the abstract has pin $pin, which the pin order does not list"
        }
    }

    set lef "# $rule\n# aktau_rcd.lef : abstract of the L, written by scripts/views.tcl\n# $rule\n"
    append lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    append lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n\n"
    append lef "MACRO aktau_rcd\n  CLASS BLOCK ;\n  FOREIGN aktau_rcd 0 0 ;\n  ORIGIN 0 0 ;\n$size\n"
    # The tester mirrors an instance about the vertical axis with its PHY
    append lef "  SYMMETRY Y ;\n"
    foreach pin [concat $names VDD VSS] {
        if {![dict exists $pins $pin]} {
            error "the abstract has no pin $pin"
        }
        append lef [dict get $pins $pin]
    }
    append lef "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append lef "    LAYER $layer ;\n"
        foreach box $outline {
            append lef [format "      RECT %g %g %g %g ;\n" {*}$box]
        }
    }
    append lef "  END\nEND aktau_rcd\n\nEND LIBRARY\n"
    write_text $view_dir/aktau_rcd.lef $lef
    puts "abstract: [dict size $pins] pins, the L in [llength $outline] rectangles on M1 to M7"

    # Pin positions in the pin order
    set text "# $rule\n# aktau_rcd_pins.txt : pin order and positions, written by scripts/views.tcl\n# $rule\n"
    append text [format "# %-6s %-18s %-5s %9s %9s\n" edge pin layer "x (um)" "y (um)"]
    foreach {edge pin} $order {
        set bpin [lindex [[$block findBTerm $pin] getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        lassign [microns $box] x0 y0 x1 y1
        append text [format "%-8s %-18s %-5s %9.3f %9.3f\n" $edge $pin [[$box getTechLayer] getName] \
            [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    write_text $view_dir/aktau_rcd_pins.txt $text

    # The flow streams the GDS with fill beside its database
    set gds [file rootname $odb].gds
    if {[file exists $gds]} {
        file copy -force $gds $view_dir/aktau_rcd.gds
    } else {
        puts "gds: $gds does not exist"
    }

    write_verilog $view_dir/aktau_rcd.v

    # Extraction drops the router's patches from the database in memory,
    # so it runs last. The kit's rules hold one RC corner, which every
    # corner's SPEF repeats.
    if {![grt::have_detailed_route $block]} {
        puts "parasitics: $odb has no detailed routes, no SPEF written"
    } else {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $view_dir/aktau_rcd_ss.spef
        file copy -force $view_dir/aktau_rcd_ss.spef $view_dir/aktau_rcd_ff.spef
        file copy -force $view_dir/aktau_rcd_ss.spef $view_dir/aktau_rcd_tt.spef
        puts "parasitics: $view_dir/aktau_rcd_*.spef"
    }
}

# ============================================================================
# Timing model of one mode and corner
# ============================================================================

if {$step eq "model"} {
    set mode   $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set name   aktau_rcd_${mode}_$corner
    read_corner $corner
    read_db $odb
    read_parasitics $corner

    # clock_tree_built stays unset, so the port budgets take no reference
    # pins. write_timing_model sets its own port delays, and OpenSTA fails
    # on a delay whose reference pin outlives its deleted clock.
    read_sdc scripts/views_model.sdc
    set_propagated_clock [all_clocks]

    # Mean register arrival of each root from its pin, which the budgets of
    # the AHB, sequencer and scan ports, and of every port in shift, count from
    set sources [dict create ddr7200 clk_phy_a ddr4800 clk_phy_b shift clk_scan]
    set roots [list core [dict get $sources $mode] fabric_root [expr {$mode eq "shift" ? "clk_scan" : "clk_fabric"}]]
    if {$mode eq "shift"} {
        lappend roots scan clk_scan
    }
    set arrivals ""
    foreach {clock pin} $roots {
        append arrivals [format "     %-12s from %-11s %8.1f ps\n" $clock $pin [mean_clock_arrival $clock]]
    }

    # core and fabric_root start at pins inside the block, which a model
    # cannot name, so their arcs would be lost. Without them each root
    # carries its source clock from the port through the one gate that the
    # mode's case analysis leaves open.
    delete_generated_clock [get_clocks {core fabric_root}]

    set raw $view_dir/$name.raw
    write_timing_model -library_name $name -cell_name aktau_rcd $raw
    set text [read_text $raw]
    file delete $raw

    # OpenSTA writes the cell's area without its semicolon
    regsub {\n(\s+area : [0-9.]+)\s*\n} $text "\n\\1;\n" text

    set header "/* $rule\n   $name.lib : $mode timing model at [string toupper $corner], written by scripts/views.tcl\n   $rule\n"
    append header "   Mean register arrival of each root from its clock pin:\n$arrivals"

    # Leakage does not depend on the traffic, so the typical view carries it
    if {$corner eq "tt"} {
        set leakage [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]
        if {![regsub {\n(\s+)is_macro_cell : true;} $text [format "\n\\1is_macro_cell : true;\n\\1cell_leakage_power : %.1f;" $leakage] text]} {
            error "the model has no is_macro_cell attribute to place the leakage after"
        }
        append header [format "   Leakage at TT: %.3f mW\n" [expr {$leakage * 1e-9}]]
    }
    append header "*/\n"
    write_text $view_dir/$name.lib "$header$text"
}

# ============================================================================
# SDC of one mode
# ============================================================================

# The mode's own file as sign-off reads it, with the port budgets referred
# to the mean arrival of the final tree at SS. write_sdc resolves every
# procedure, so the chip reads it without the sign-off command's files.
if {$step eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_corner ss
    read_db $odb
    read_parasitics ss
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    set raw $view_dir/aktau_rcd_$mode.raw
    write_sdc -no_timestamp -digits 3 $raw
    set text [read_text $raw]
    file delete $raw
    regsub {^#+\n# Created by write_sdc\n#+\n} $text "" text

    # write_sdc gives the derates of library cells in no fixed order, which
    # the committed copy must not depend on
    set lines {}
    set derates {}
    foreach line [split $text \n] {
        if {[string match "set_timing_derate *get_lib_cells*" $line]} {
            lappend derates $line
            continue
        }
        if {[llength $derates]} {
            lappend lines {*}[lsort $derates]
            set derates {}
        }
        lappend lines $line
    }
    set text [join $lines \n]
    set header "# $rule\n# aktau_rcd_$mode.sdc : $mode constraints (ps, fF), written by scripts/views.tcl\n# $rule\n"
    write_text $view_dir/aktau_rcd_$mode.sdc "$header$text"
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
    set clock_of {ddr7200 clk_phy_a ddr4800 clk_phy_b shift clk_scan}
    set load_of  {ddr7200 4.0 ddr4800 4.0 shift 10.0}
    set failures {}
    set routed [file exists $view_dir/aktau_rcd_ss.spef]

    set output [open $view_dir/views.txt w]
    puts $output "aktau_rcd hand-off views\n"
    puts $output "Database: $odb"
    if {$routed} {
        puts $output "Parasitics: extracted with the kit's OpenRCX rules (rcx_patterns.rules)"
    } else {
        puts $output "Parasitics: estimated from placement, the database has no detailed routes"
        lappend failures "no detailed routes, so no SPEF"
    }
    puts $output ""

    # Files
    puts $output [format "%-28s %-10s %-8s %-7s %10s" File View Mode Corner Bytes]
    set files [list aktau_rcd.gds GDS all - aktau_rcd.lef abstract all - \
                    aktau_rcd_pins.txt "pin order" all - aktau_rcd.v netlist all -]
    foreach corner $corners {
        lappend files aktau_rcd_$corner.spef SPEF all [string toupper $corner]
    }
    foreach mode $modes {
        lappend files aktau_rcd_$mode.sdc SDC $mode -
        foreach corner $corners {
            lappend files aktau_rcd_${mode}_$corner.lib Liberty $mode [string toupper $corner]
        }
    }
    foreach {file view mode corner} $files {
        if {[file exists $view_dir/$file]} {
            set size [file size $view_dir/$file]
        } else {
            set size missing
            lappend failures "$file missing"
        }
        puts $output [format "%-28s %-10s %-8s %-7s %10s" $file $view $mode $corner $size]
    }
    puts $output ""

    # What the views leave to the chip
    puts $output [join {
        "Each Liberty view was written in a session with its corner alone, from the mode's SDC"
        "with set_driving_cell ignored, so every arc starts at a sharp edge on the pin. The core"
        "and fabric_root clocks are replaced by their source clocks from the ports, so every arc"
        "refers to a clock pin and holds the block's own tree. write_timing_model sets the SDC's"
        "derates aside, so the arcs carry no derate (5% OCV, 10% on the SRAMs) and no clock"
        "uncertainty, and the port budgets are not in them. Clock to output is the late value"
        "of its corner, also for hold. The chip adds its uncertainty (3% of the period for"
        "setup, 10 ps for hold) and its own OCV on the paths outside, and checks the budgets:"
        "DQ, CA and alert_n from the PHY clock pin in ddr7200 and ddr4800, every other port, and"
        "every port in shift, from the mean register arrival that each view's header gives."
        "The TT views carry the leakage. Dynamic power follows the traffic and is taken from the"
        "sign-off power report. The kit's extraction rules hold one RC corner, so the three SPEF"
        "files are equal. The SDC files are the sign-off constraints for the netlist and SPEF,"
        "with port budgets referred to register clock pins inside the block (-reference_pin)."
    } \n]
    puts $output ""

    # Abstract
    set lef [read_text $view_dir/aktau_rcd.lef]
    regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height
    regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions
    set layers [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {set layer}]
    regexp {LAYER M1 ;\n((?:\s+RECT[^\n]*\n)+)} "$obstructions\n" -> rectangles
    set straps {}
    foreach net {VDD VSS} {
        regexp "\n  PIN $net\n(.*?)\n  END $net" $lef -> body
        lappend straps $net [regexp -all {RECT} $body] [lsort -unique [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $body] {set layer}]]
    }
    puts $output [format "Abstract: %s x %s um, %d pins, obstructions on %s" $width $height \
        [regexp -all {\n  PIN } $lef] [join $layers ", "]]
    puts $output "Supply straps: [join [lmap {net count layer} $straps {format "%s %d on %s" $net $count $layer}] {, }]"
    puts $output "Obstruction rectangles of every layer, in um:"
    puts -nonewline $output $rectangles
    if {$layers ne {M1 M2 M3 M4 M5 M6 M7}} {
        lappend failures "obstructions on $layers, not M1 to M7"
    }
    foreach {net count layer} $straps {
        if {$count == 0 || $layer ne "M7"} {
            lappend failures "supply $net has $count straps on $layer"
        }
    }

    # Pins along each edge in the pin order: bottom and top left to right,
    # the notch and the left edge upward
    set placed [dict create]
    foreach line [split [read_text $view_dir/aktau_rcd_pins.txt] \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> edge pin layer x y]} {
            dict lappend placed $edge [list $pin $x $y]
        }
    }
    set misplaced {}
    set order [pin_order]
    foreach edge {bottom notch top left} {
        set axis [expr {$edge in {bottom top} ? 1 : 2}]
        set listed {}
        foreach {pin_edge pin} $order {
            if {$pin_edge eq $edge} {
                lappend listed $pin
            }
        }
        set sorted [lmap entry [lsort -real -index $axis [dict get $placed $edge]] {lindex $entry 0}]
        if {$sorted ne $listed} {
            lappend misplaced $edge
        }
    }
    if {[llength $misplaced]} {
        puts $output "Pin order: FAIL on the $misplaced edges against flow/pin_order.txt"
        lappend failures "pin order"
    } else {
        puts $output "Pin order: PASS, [expr {[llength $order] / 2}] pins on their edges in the order of flow/pin_order.txt"
    }
    puts $output ""

    # Reference registers of the port budgets in each SDC, and whether they
    # are the ones that constraints/reference_pins.txt names
    set named {}
    if {[file exists constraints/reference_pins.txt]} {
        foreach line [split [read_text constraints/reference_pins.txt] \n] {
            if {[llength $line] == 3 && ![string match #* $line]} {
                lappend named [lindex $line 2]
            }
        }
    }
    puts $output "Reference registers of the port budgets (-reference_pin), against those that"
    puts $output "constraints/reference_pins.txt names:"
    foreach mode $modes {
        set file $view_dir/aktau_rcd_$mode.sdc
        if {![file exists $file]} {
            continue
        }
        set pins [lsort -unique [lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)/CLK\}\]} [read_text $file]] {set pin}]]
        foreach pin $pins {
            puts $output [format "   %-8s %-56s %s" $mode $pin [expr {$pin in $named ? "named" : "nearest the mean, not named"}]]
        }
    }
    puts $output ""

    # One DQ port of every view
    puts $output "Liberty figures of bit 0 of DQ against the mode's clock pin, in ps. Clock to output"
    puts $output "is taken at the port load (4 fF, 10 fF in shift). Setup and hold are the greater of"
    puts $output "rise and fall, and a negative setup lets data arrive after the clock edge at the pin."
    puts $output "Tree max is the latest clock arrival at a register, core the mean one."
    puts $output ""
    puts $output [format "%-8s %-6s %-10s %10s %8s %8s %10s %8s %10s" Mode Corner Clock "tx_data" setup hold "tree max" core leakage]
    array set figure {}
    foreach mode $modes {
        set clock [dict get $clock_of $mode]
        set load  [dict get $load_of $mode]
        foreach corner $corners {
            set file $view_dir/aktau_rcd_${mode}_$corner.lib
            if {![file exists $file]} {
                continue
            }
            set text [read_text $file]
            set figure($mode,$corner,output) [table_max [liberty_arcs $text {dq_tx_data[0]} $clock rising_edge] {cell_rise cell_fall} $load]
            set figure($mode,$corner,setup)  [table_max [liberty_arcs $text {dq_rx_data[0]} $clock setup_rising] {rise_constraint fall_constraint} 0]
            set figure($mode,$corner,hold)   [table_max [liberty_arcs $text {dq_rx_data[0]} $clock hold_rising] {rise_constraint fall_constraint} 0]
            set figure($mode,$corner,tree)   [table_max [liberty_arcs $text $clock "" max_clock_tree_path] {cell_rise cell_fall} 0]
            set figure($mode,$corner,core)   ""
            regexp {\n\s+core\s+from \S+\s+([-0-9.]+) ps} $text -> figure($mode,$corner,core)
            set figure($mode,$corner,leakage) "-"
            if {$corner eq "tt"} {
                set figure($mode,$corner,leakage) missing
                regexp {cell_leakage_power : ([0-9.]+);} $text -> figure($mode,$corner,leakage)
            }
            set row {}
            foreach key {output setup hold tree core} {
                set value $figure($mode,$corner,$key)
                if {$value eq ""} {
                    lappend row missing
                    lappend failures "$mode $corner $key"
                } else {
                    lappend row [format %.1f $value]
                }
            }
            if {$figure($mode,$corner,leakage) eq "missing"} {
                lappend failures "$mode $corner leakage"
            }
            puts $output [format "%-8s %-6s %-10s %10s %8s %8s %10s %8s %10s" $mode [string toupper $corner] $clock {*}$row $figure($mode,$corner,leakage)]
        }
    }
    puts $output ""

    # Ports without an arc are only those that every mode leaves unread or
    # holds by case analysis
    set expected {test_mode scan_en ahb_hburst* ahb_hprot* {ahb_htrans\[0\]} VDD VSS}
    foreach mode $modes {
        foreach corner $corners {
            set file $view_dir/aktau_rcd_${mode}_$corner.lib
            if {![file exists $file]} {
                continue
            }
            set text    [read_text $file]
            set matches [regexp -all -indices -inline {\n    pin\("([^"]+)"\)} $text]
            set bare    {}
            set other   {}
            for {set index 0} {$index < [llength $matches]} {incr index 2} {
                set name  [string range $text {*}[lindex $matches [expr {$index + 1}]]]
                set start [lindex $matches $index 1]
                set end   [expr {$index + 2 < [llength $matches] ? [lindex $matches [expr {$index + 2}] 0] : "end"}]
                if {[string first "timing()" [string range $text $start $end]] < 0} {
                    lappend bare $name
                    set known 0
                    foreach pattern $expected {
                        if {[string match $pattern $name]} {
                            set known 1
                        }
                    }
                    if {!$known} {
                        lappend other $name
                    }
                }
            }
            if {[llength $other]} {
                lappend failures "$mode $corner ports without arcs"
            }
            puts $output [format "%-8s %-3s %3d ports without an arc%s" $mode [string toupper $corner] [llength $bare] \
                [expr {[llength $other] ? ", unexpected: [lrange $other 0 9]" : ""}]]
        }
    }
    puts $output ""

    # SS above TT above FF
    foreach mode $modes {
        foreach key {output tree} {
            set values [lmap corner {ss tt ff} {expr {[info exists figure($mode,$corner,$key)] ? $figure($mode,$corner,$key) : ""}}]
            if {"" in $values} {
                set verdict "FAIL, missing"
            } elseif {[lindex $values 0] > [lindex $values 1] && [lindex $values 1] > [lindex $values 2]} {
                set verdict PASS
            } else {
                set verdict FAIL
                lappend failures "$mode $key not in corner order"
            }
            puts $output [format "%-8s %-7s SS above TT above FF: %s" $mode $key $verdict]
        }
    }
    puts $output ""

    # The SDC must stand alone: no file, variable or procedure of this
    # machine, and every object found in the netlist by a plain sta
    foreach mode $modes {
        set file $view_dir/aktau_rcd_$mode.sdc
        if {![file exists $file]} {
            continue
        }
        set found [regexp -all -inline -line {^(?:\s*source\s|.*(?:\$::env|/opt/|/work/|at_mean_arrival)).*$} [read_text $file]]
        set script $view_dir/logs/sdc_read_$mode.tcl
        set commands {}
        foreach lib [glob $lib_dir/asap7sc7p5t_*_SS_nldm_2*.lib*] {
            if {[regexp {_(LVT|RVT|SLVT)_} $lib]} {
                lappend commands "read_liberty $lib"
            }
        }
        lappend commands "read_liberty $lib_dir/fakeram_256x64.lib" "read_liberty $lib_dir/fakeram7_128x64.lib"
        lappend commands "read_verilog $view_dir/aktau_rcd.v" "link_design aktau_rcd" "puts {== read_sdc}" "read_sdc $file"
        write_text $script "[join $commands \n]\n"
        catch {exec sta -no_init -no_splash -exit $script 2>@1} log
        write_text $view_dir/logs/sdc_read_$mode.log $log
        # The kit's libraries and the netlist's tap cells warn before the SDC is read
        set log [string range $log [string first "== read_sdc" $log] end]
        set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
        if {![string match "== read_sdc*" $log]} {
            lappend warnings "Error: the netlist was not read"
        }
        if {[llength $found] || [llength $warnings]} {
            puts $output "SDC $mode: FAIL, [llength $found] lines refer to this machine, [llength $warnings] warnings in a plain sta"
            foreach line [lrange [concat $found $warnings] 0 4] {
                puts $output "  $line"
            }
            lappend failures "SDC $mode"
        } else {
            puts $output "SDC $mode: PASS, read by a plain sta on the netlist without a warning"
        }
    }
    close $output
    puts [read_text $view_dir/views.txt]
    if {[llength $failures]} {
        error "views: [join $failures {; }]"
    }
}
