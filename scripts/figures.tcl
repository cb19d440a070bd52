# ============================================================================
# figures.tcl : utilization, SLVT share and clock insertion figures
# ============================================================================

# ============================================================================
# Bars
# ============================================================================

# A bar can be tightened through the environment, never loosened
proc bar {name value} {
    set key FIGURES_[string toupper $name]
    if {![info exists ::env($key)]} {
        return $value
    }
    if {$::env($key) > $value} {
        error "$key = $::env($key) would loosen the specification's $value"
    }
    return $::env($key)
}

set insertion_bar [bar insertion_max 420.0]
set match_bar     [bar match_max     40.0]
set skew_bar      [bar skew_max      80.0]
set port_bar      [bar port_max      360.0]
set slvt_bar      [bar slvt_max      32.0]

set step    $::env(FIGURES_STEP)
set out_dir $::env(FIGURES_OUT)
set odb     $::env(FIGURES_ODB)

# A mode's session loads one corner: SS (the default) or FF. The FF keys
# carry the mode's name and _ff, and its files end in _ff.
set corner [expr {[info exists ::env(FIGURES_CORNER)] ? $::env(FIGURES_CORNER) : "ss"}]
if {$corner ni {ss ff}} {
    error "FIGURES_CORNER is ss or ff, not $corner"
}
set tag     [expr {$corner eq "ss" ? "" : "_$corner"}]
set results [open $out_dir/figures_$step$tag.txt w]

# One line per figure: key, value, bar, verdict and the database
proc figure {key value unit bar_text ok} {
    global results odb
    if {$ok eq "report"} {
        set verdict REPORT
    } else {
        set verdict [expr {$ok ? "PASS" : "FAIL"}]
    }
    set line [format "FIGURE %-28s %9s %-4s %-12s %-6s %s" $key $value $unit $bar_text $verdict $odb]
    puts $results $line
    puts $line
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean]
}

# ============================================================================
# Match of the two grades
# ============================================================================

# Both mode sessions of the corner have written the arrival at every sink of
# core, flops and SRAM clock pins. Nothing here needs the database.
if {$step eq "match"} {
    foreach mode {ddr7200 ddr4800} {
        set file [open $out_dir/latency_$mode$tag.txt]
        foreach line [split [read $file] \n] {
            if {[llength $line] == 4 && [lindex $line 0] eq "core"} {
                set arrival($mode,[lindex $line 2]) [lindex $line 3]
            }
        }
        close $file
    }

    set names [lsort -unique [lmap key [array names arrival] {lindex [split $key ,] 1}]]
    set missing 0
    set worst   -1.0
    set worst_name ""
    foreach name $names {
        if {![info exists arrival(ddr7200,$name)] || ![info exists arrival(ddr4800,$name)]} {
            incr missing
            continue
        }
        set difference [expr {abs($arrival(ddr7200,$name) - $arrival(ddr4800,$name))}]
        if {$difference > $worst} {
            set worst $difference
            set worst_name $name
        }
    }

    figure core_registers_both_modes$tag [llength $names] "" "all" [expr {$missing == 0 && [llength $names] > 0}]
    if {$worst >= 0.0} {
        figure core_match_worst$tag [format %.1f $worst] ps "<= $match_bar" [expr {$worst <= $match_bar}]
        puts "worst match at $worst_name"
    }
    close $results
    exit
}

# ============================================================================
# Database, parasitics and mode
# ============================================================================

set mode $step
source flow/setup.tcl
if {$corner eq "ss"} {
    load_design $odb
} else {
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_128x64.lib
    read_db $odb
    set_cell_choice
    set_parasitics
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routed databases are extracted with the kit's rules, the others estimated.
# The extraction reaches the timer only through a SPEF, since
# extract_parasitics alone leaves every driver unannotated.
if {[grt::have_detailed_route $block]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/extracted_$step$tag.spef
    read_spef  $out_dir/extracted_$step$tag.spef
    file delete $out_dir/extracted_$step$tag.spef
    set parasitics "extracted (rcx_patterns.rules)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Drivers without parasitics, for a look. Dummy clock loads, spare gates
# and unused inputs drive no wire.
sta::redirect_string_begin
report_parasitic_annotation
regexp {Found (\d+) unannotated drivers} [sta::redirect_string_end] -> unannotated
figure ${mode}${tag}_unannotated_drivers $unannotated "" "-" report

# ============================================================================
# Area and threshold voltage
# ============================================================================

# Fillers and tap cells are left out, and the L is three quarters of the die
if {$mode eq "ddr7200" && $corner eq "ss"} {
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    set slvt_cells 0
    set slvt_area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
            set slvt_area [expr {$slvt_area + $area}]
        }
    }
    set side   [expr {[[$block getDieArea] dx] / double($dbu)}]
    set l_area [expr {3.0 * ($side / 2.0) ** 2}]

    figure cell_area_um2      [format %.1f $cell_area]  um2 "-" report
    figure macro_area_um2     [format %.1f $macro_area] um2 "-" report
    figure l_area_um2         [format %.1f $l_area]     um2 "-" report
    figure utilization_l      [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $l_area}]] % \
        "53 at start" report
    figure standard_cells     $cells "" "-" report
    if {$cells > 0} {
        set slvt_share [expr {100.0 * $slvt_cells / $cells}]
        figure slvt_share_cells [format %.2f $slvt_share] % "<= $slvt_bar" [expr {$slvt_share <= $slvt_bar}]
        figure slvt_share_area  [format %.2f [expr {100.0 * $slvt_area / $cell_area}]] % "-" report
    }
}

# ============================================================================
# Core tree
# ============================================================================

# Buffers and inverters between the root mux and the registers. A database
# without a tree has none, and its arrivals mean nothing.
set root  [$block findInst u_clock_control.u_core_join.join3.u_cell]
set nets  [list [[$root findITerm Y] getNet]]
set seen  {}
set tree_cells 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {![string match ICG* $master]} {
                incr tree_cells
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
figure ${mode}${tag}_core_tree_cells $tree_cells "" ">= 1" [expr {$tree_cells >= 1}]

# ============================================================================
# PHY port registers
# ============================================================================

# Instances behind a DQ, CA or chip-select input, through any logic ahead
# of D, and ahead of a DQ, output enable or alert output. Those with a core
# clock pin below are the port registers.
set port_candidates {}
foreach port [get_ports {dq_* ca_* alert_n}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
    }
    set names {}
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            lappend names [get_full_name [$pin instance]]
        }
    }
    dict set port_candidates [get_full_name $port] $names
}

# ============================================================================
# Clock arrivals
# ============================================================================

# The SDC's arrival helper gives every register clock pin the mean of its
# early and late latency, so the figures are free of the timing derates.
set macros [::clock_arrival::macros]
set all    [::clock_arrival::latencies]
set core_sinks {}
if {[dict exists $all core]} {
    dict for {pin corners} [dict get $all core] {
        dict set core_sinks [get_full_name [$pin instance]] 1
    }
}

set port_registers {}
set bare_ports     {}
dict for {port names} $port_candidates {
    set found 0
    foreach name $names {
        if {[dict exists $core_sinks $name]} {
            dict set port_registers $name 1
            set found 1
        }
    }
    if {!$found} {
        lappend bare_ports $port
    }
}
figure ${mode}${tag}_phy_ports_unregistered [llength $bare_ports] "" "0" \
    [expr {[dict size $port_candidates] > 0 && [llength $bare_ports] == 0}]
if {[llength $bare_ports]} {
    puts "PHY ports without a core register: [lrange $bare_ports 0 19]"
}

set dump [open $out_dir/latency_$mode$tag.txt w]
foreach clock {core fabric_root} {
    set table($clock,registers) {}
    set table($clock,ports)     {}
    set table($clock,macros)    {}
    if {![dict exists $all $clock]} {
        continue
    }
    dict for {pin corners} [dict get $all $clock] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
        if {[[$inst cell] name] in $macros} {
            set kind macros
        } elseif {[dict exists $port_registers $name]} {
            set kind ports
        } else {
            set kind registers
        }
        lappend table($clock,$kind) $arrival
        if {$kind eq "ports"} {
            lappend table($clock,registers) $arrival
        }
        puts $dump [list $clock $kind [string map {\\ ""} $name] [format %.2f $arrival]]
    }
}
close $dump

set port_count [llength $table(core,ports)]
figure ${mode}${tag}_port_registers $port_count "" ">= 1" [expr {$port_count > 0}]

# ============================================================================
# Core figures
# ============================================================================

# The SRAM clock pins are sinks of the core tree like the flops, so the
# skew is judged over both. The flops' own spread is reported beside it.
set sinks [concat $table(core,registers) $table(core,macros)]
if {[llength $sinks]} {
    lassign [spread $sinks] low high mean
    figure ${mode}${tag}_core_sinks          [llength $sinks] "" "-" report
    figure ${mode}${tag}_core_insertion_min  [format %.1f $low]  ps "-" report
    figure ${mode}${tag}_core_insertion_mean [format %.1f $mean] ps "-" report
    figure ${mode}${tag}_core_insertion_max  [format %.1f $high] ps "<= $insertion_bar" [expr {$high <= $insertion_bar}]
    figure ${mode}${tag}_core_skew [format %.1f [expr {$high - $low}]] ps "<= $skew_bar" \
        [expr {$high - $low <= $skew_bar}]
}
if {[llength $table(core,registers)]} {
    lassign [spread $table(core,registers)] low high mean
    figure ${mode}${tag}_core_registers   [llength $table(core,registers)] "" "-" report
    figure ${mode}${tag}_flop_insertion_min [format %.1f $low]  ps "-" report
    figure ${mode}${tag}_flop_insertion_max [format %.1f $high] ps "-" report
    figure ${mode}${tag}_core_skew_flops  [format %.1f [expr {$high - $low}]] ps "-" report
}
if {[llength $table(core,macros)]} {
    lassign [spread $table(core,macros)] low high mean
    figure ${mode}${tag}_macro_insertion_min [format %.1f $low]  ps "-" report
    figure ${mode}${tag}_macro_insertion_max [format %.1f $high] ps "-" report
}
if {$port_count} {
    lassign [spread $table(core,ports)] low high mean
    figure ${mode}${tag}_port_insertion_min [format %.1f $low]  ps "-" report
    figure ${mode}${tag}_port_insertion_max [format %.1f $high] ps "<= $port_bar" [expr {$high <= $port_bar}]
}

# ============================================================================
# Fabric tree
# ============================================================================

if {$mode eq "ddr7200" && $corner eq "ss" && [llength $table(fabric_root,registers)]} {
    lassign [spread $table(fabric_root,registers)] low high mean
    figure fabric_registers      [llength $table(fabric_root,registers)] "" "-" report
    figure fabric_insertion_min  [format %.1f $low]  ps "-" report
    figure fabric_insertion_max  [format %.1f $high] ps "-" report
    figure fabric_skew           [format %.1f [expr {$high - $low}]] ps "-" report
}

puts $results "PARASITICS $mode $parasitics"
close $results
