# ============================================================================
# modes.tcl : hold repair of one test mode after the tree
# ============================================================================
# The flow's own constraints leave test_mode and scan_en free and see
# neither test mode's port budgets nor capture between the two roots, so
# each test mode gets a hold repair of its own, one mode a session, before
# routing.
source flow/setup.tcl
source flow/report.tcl

set input  $::env(MODES_INPUT)
set output $::env(MODES_OUTPUT)
set mode   [file rootname [file tail $::env(MODES_SDC)]]

load_corners $input
set ::clock_tree_built 1
set ::reference_nearest 1
read_sdc $::env(MODES_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report [open $report_dir/4_modes_$mode.txt w]
fconfigure $report -buffering line
report_slack $report before

# ============================================================================
# Hold
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(MODES_HOLD_MARGIN) -verbose
set_cell_choice

# Buffers of this mode carry its name, so that the checks of the other
# modes' repairs can tell them apart
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match hold* $name]} {
        $inst rename ${mode}_$name
        incr added
    }
}
puts $report [format "%-28s %6d" "hold buffers added" $added]

legalize
global_connect
estimate_parasitics -placement

# ============================================================================
# Reports and database
# ============================================================================

report_slack $report after
report_cells $report after
close $report

report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_modes_${mode}_hold.txt

write_db $output
