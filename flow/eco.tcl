# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
source flow/setup.tcl
source flow/report.tcl

set input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/5_2_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$flow_dir/5_3_eco.odb"}]
set name   [file rootname [file tail $output]]
load_corners $input
set ::clock_tree_built 1

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Parasitics
# ============================================================================

# Runs a script in an openroad session of its own and keeps its output in a
# log as well. Returns 1 if the session failed.
proc run_session {script log} {
    return [catch {exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit $script \
                       |& tee $log >@ stdout}]
}

# Extraction rewrites every wire it reads and drops the router's patches,
# after which the detailed router reports markers by the million. Each
# database is therefore extracted in a session of its own.
proc extract_spef {odb spef} {
    global flow_dir platform_dir
    set stem [file rootname [file tail $spef]]
    set script [open $flow_dir/${stem}_extract.tcl w]
    puts $script "read_db $odb"
    puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script
    if {[run_session $flow_dir/${stem}_extract.tcl $flow_dir/logs/${stem}_extract.log]} {
        error "extraction of $odb failed, see $flow_dir/logs/${stem}_extract.log"
    }
}

# Sign-off's own SPEF, one a corner, when ECO_SPEF_SLOW and ECO_SPEF_FAST
# name it. Otherwise the kit's extraction rules.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
    extract_spef $input $flow_dir/${name}_before.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/${name}_before.spef
    }
}

# The constraints are read once the parasitics are, since the reference
# registers are judged on the clock arrivals.
#
# ECO_SDC names the mode whose misses are mended, by default the flow's.
# A mode's constraints are read as sign-off reads them: port budgets count
# from the registers of reference_pins.txt. An input's hold takes credit for
# the clock path that it shares with its capture register through that
# register, and the register nearest the mean in a session of two corners
# can share much more of the tree than sign-off's, so an ECO on it can miss
# what sign-off sees. A session that cannot keep the file's registers fails.
if {[info exists ::env(ECO_SDC)]} {
    set ::reference_nearest 0
    read_sdc $::env(ECO_SDC)
    if {[array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen]} {
        error "ECO_SDC: [join [array names ::clock_arrival::chosen] {, }] took the register nearest the mean, not that of reference_pins.txt"
    }
} else {
    read_constraints
}
set_propagated_clock [all_clocks]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set block [ord::get_db_block]

set report [open $report_dir/${name}.txt w]
fconfigure $report -buffering line
report_slack $report before

# ============================================================================
# Edits
# ============================================================================

proc pin_places {} {
    set places [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

remove_fillers
set places_before [pin_places]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
set_cell_choice

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set instance [$inst getName]
    if {![dict exists $masters $instance]
        || [dict get $masters $instance] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
puts $report [format "%-28s %6d" "cells added or resized" [llength $changed]]

# The wires of every net whose pins changed or moved are removed, and the
# router draws them again from the incremental guides. ECO_REROUTE_NETS can
# add nets of its own.
set cleared [dict create]
set places_after [pin_places]
set reroute_nets [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : {}}]
dict for {net_name pins} $places_after {
    if {[dict exists $places_before $net_name] && [dict get $places_before $net_name] eq $pins
        && $net_name ni $reroute_nets} {
        continue
    }
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set cleared $net_name edit
}
puts $report [format "%-28s %6d" "nets routed again" [dict size $cleared]]
global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

# With nothing to mend, the routed database goes on as it is
if {![llength $changed] && ![dict size $cleared]} {
    puts $report "no edit: routing left as it was"
    write_db $output
    report_slack $report after
    report_cells $report after
    close $report
    exit 0
}

# ============================================================================
# Routing
# ============================================================================

# Pins that a stopped route session reports without access point. Any other
# error, or a line on DRT-1231 in a form not known here, fails the ECO.
proc access_pins {log} {
    set file [open $log]
    set pins {}
    set stopped 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\[ERROR DRT-1231\] Pin (\S+) does not have access point$} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } elseif {$line eq "route stopped: DRT-1231"} {
            set stopped 1
        } elseif {[string match {*DRT-1231*} $line] || [string match {\[ERROR *} $line]
                  || [string match {route stopped:*} $line]} {
            close $file
            error "unknown router message in $log: $line"
        }
    }
    close $file
    if {!$stopped || $pins eq {}} {
        error "route session of $log did not stop on DRT-1231 at a named pin"
    }
    return $pins
}

# The router can stop on a pin of an untouched net, far from any edit, that
# it finds without access (DRT-1231). A router that stopped keeps no usable
# state, so each round routes the edited database in a session of its own.
# The wires of the nets it names are removed as well, and the next round
# routes them from their guides.
set unrouted $flow_dir/${name}_unrouted.odb
set drc_report $report_dir/${name}_drc.rpt
set route_script $flow_dir/${name}_route.tcl
set script [open $route_script w]
puts $script [string map [list @INPUT@ $unrouted @DRC@ $drc_report @OUTPUT@ $output] {
read_db @INPUT@
set_routing_layers -signal M2-M7 -clock M4-M7
if {[catch {detailed_route -output_drc @DRC@ -verbose 1} message]} {
    puts "route stopped: $message"
    exit 1
}
write_db @OUTPUT@
}]
close $script

set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
for {set round 1} {1} {incr round} {
    write_db $unrouted
    file delete $drc_report $output
    set log $flow_dir/logs/${name}_route_$round.log
    set start [clock seconds]
    set failed [run_session $route_script $log]
    set seconds [expr {[clock seconds] - $start}]
    if {!$failed} {
        puts $report [format "%-28s %6d s   routed" "route round $round" $seconds]
        break
    }

    set pins [access_pins $log]
    puts $report [format "%-28s %6d s   %d pins without access" "route round $round" $seconds [llength $pins]]
    if {$round >= $rounds} {
        error "detailed route still stops on DRT-1231 after $rounds rounds, see $log"
    }

    # Nets of the named pins, with the gap to the nearest added or resized cell
    foreach pin $pins {
        set slash [string last / $pin]
        set owner [string range $pin 0 [expr {$slash - 1}]]
        set terminal [string range $pin [expr {$slash + 1}] end]
        set where port
        if {$owner eq "PIN"} {
            set term [$block findBTerm $terminal]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        } else {
            set inst [$block findInst $owner]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
            if {$net ne "NULL"} {
                set box [$inst getBBox]
                set gap Inf
                foreach other $changed {
                    set near [$other getBBox]
                    set dx [expr {max(0, [$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
                    set dy [expr {max(0, [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
                    set gap [expr {min($gap, hypot($dx, $dy))}]
                }
                set where [format "%.2f um from a changed cell" [expr {$gap / [$block getDbUnitsPerMicron]}]]
            }
        }
        if {$net eq "NULL"} {
            error "DRT-1231 names pin $pin, which is on no net of the database"
        }
        set net_name [$net getName]
        if {[dict exists $cleared $net_name]} {
            error "pin $pin of net $net_name has no access even with the net's wires removed"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set cleared $net_name "round $round"
        puts $report [format "  %-44s %-16s %s" $pin $net_name $where]
    }
}

set markers 0
if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
}
puts $report [format "%-28s %6d" "router violations" $markers]

# ============================================================================
# Timing after the ECO
# ============================================================================

extract_spef $output $flow_dir/${name}.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${name}.spef
}
report_slack $report after
report_cells $report after
close $report
