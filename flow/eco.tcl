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

# ECO_SDC names the mode whose misses are mended, by default the flow's
if {[info exists ::env(ECO_SDC)]} {
    read_sdc $::env(ECO_SDC)
} else {
    read_constraints
}
set_propagated_clock [all_clocks]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own SPEF, one a corner, when ECO_SPEF_SLOW and ECO_SPEF_FAST
# name it. Otherwise the kit's extraction rules.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
    # Extraction rewrites every wire it reads and drops the router's patches,
    # after which the detailed router reports markers by the million. The
    # input is therefore extracted in a session of its own.
    set extract [open $flow_dir/${name}_extract.tcl w]
    puts $extract "read_db $input"
    puts $extract "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $extract "write_spef $flow_dir/${name}_before.spef"
    close $extract
    exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
        $flow_dir/${name}_extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/${name}_before.spef
    }
}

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
set changed 0
foreach inst [$block getInsts] {
    set instance [$inst getName]
    if {![dict exists $masters $instance]} {
        incr changed
        continue
    }
    if {[dict get $masters $instance] ne [[$inst getMaster] getName]} {
        incr changed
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
puts $report [format "%-28s %6d" "cells added or resized" $changed]

# The wires of every net whose pins changed or moved are removed, and the
# router draws them again from the incremental guides
set rerouted 0
set places_after [pin_places]

# The router can stop on a pin of an untouched net that it finds without
# access (DRT-1231). ECO_REROUTE_NETS names such nets, whose wires are then
# removed as well.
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
    incr rerouted
}
puts $report [format "%-28s %6d" "nets routed again" $rerouted]
global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

# ============================================================================
# Routing
# ============================================================================

detailed_route -output_drc $report_dir/${name}_drc.rpt -verbose 1
write_db $output

set markers 0
if {[file exists $report_dir/${name}_drc.rpt]} {
    set drc [open $report_dir/${name}_drc.rpt]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
}
puts $report [format "%-28s %6d" "router violations" $markers]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/${name}.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${name}.spef
}
report_slack $report after
report_cells $report after
close $report
