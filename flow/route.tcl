# ============================================================================
# route.tcl : global routing, timing gate and detailed routing
# ============================================================================
source flow/setup.tcl
source flow/report.tcl

# ROUTE_STAGE = detailed restarts from the saved global routes, and
# global_only stops once they are saved
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
if {$stage in {global global_only}} {
    load_corners $flow_dir/4_cts.odb
} else {
    load_corners $flow_dir/5_1_grt.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
checkpoint route_0_loaded

if {$stage in {global global_only}} {

# ============================================================================
# Global routing
# ============================================================================

# The placement estimate, at 0.25 on every layer, puts the demand on M2 and
# M3 (36% and 46%) and leaves M6 and M7 nearly empty. Its overflow lies
# vertically in the bottom band, where the DQ pins, the slices and the
# pattern macros' pins meet. M3, M5 and M7 keep most of their vertical
# tracks, and M2, the first layer over the cell pins, gives up more to keep
# pin access open.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

# The router stops on overflow that its rip-up rounds cannot remove. Its
# routes are then kept for a look at the congestion map.
pin_access
checkpoint route_1_pin_access
if {[catch {global_route -congestion_iterations 100 -verbose \
                -congestion_report_file $report_dir/5_1_grt_congestion.rpt} message]} {
    write_db $flow_dir/5_1_grt_failed.odb
    error $message
}

checkpoint route_2_global_route
set report [open $report_dir/5_1_grt.txt w]
estimate_parasitics -global_routing
report_slack $report routed
checkpoint route_3_estimate

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# Only nets whose cells were added, resized or moved are routed again
global_route -start_incremental
# Extraction after detailed routing raised the slew of high-fanout buffer
# nets by 5% on most nets and by up to 24% on an 85-sink net (338 ps against
# the 320 ps limit), so slew keeps a margin of 30%
checkpoint route_4_start_incremental
repair_design -slew_margin 30 -cap_margin 10
checkpoint route_5_repair_design
repair_timing -setup -setup_margin 5 -verbose
checkpoint route_6_repair_setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# SRAM inputs. Extraction takes their hold further below this stage's
# global-route estimate than any other endpoint's: up to 7.7 ps in build I of
# the hold-buffer run and 13.6 ps in build A of 0ae5b6c (pattern SRAM 2
# wd_in[24], +18.0 ps estimated and +4.4 ps extracted at FF, where the
# inverter into the pin and the flop's output were 9.2 ps faster and the
# common clock path 3.6 ps shorter), against the 8 ps that the margin holds
# over the 5 ps kept at FF. Their clock pins therefore carry sram_guard more
# than the constraints' 10 ps of hold uncertainty (clocks.tcl) in this
# stage's hold repairs; the reports read the constraints' own.
set sram_guard  10.0
set sram_clocks {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sram_clocks [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}
set_clock_uncertainty -hold [expr {10.0 + $sram_guard}] $sram_clocks

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
checkpoint route_7_repair_hold
set_cell_choice
legalize
checkpoint route_8_legalize
global_connect
# Pin access again over every instance, ahead of the incremental update.
# Left to -end_incremental, the router's update gives the classes of the
# buffers that repair_design added their numbers in an order that differs
# between runs, so the stage databases of two builds differed in the ids of
# their pin-access data. A full pin access numbers every class in the same
# order each run, and the update then finds the new buffers' classes made.
pin_access
checkpoint route_8b_pin_access
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
checkpoint route_9_end_incremental

estimate_parasitics -global_routing

# The hold repair judged the global routes as they stood before its own
# buffers, and the legalization and the rerouting of the touched nets that
# follow can take a path below the margin again: in build I of the
# hold-buffer run 3 endpoints at FF, the worst at +8.1 ps against 10. One
# more round repairs those on the rerouted nets (+10.1 ps in the trial of
# that run that added it).
set worst_hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
puts $report [format "%-28s %8.1f ps (SRAM inputs with their guard)" "hold after the repair" $worst_hold]
if {$worst_hold < $::env(HOLD_MARGIN)} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
    set_cell_choice
    legalize
    global_connect
    pin_access
    checkpoint route_9b_pin_access
    global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_hold.rpt
    checkpoint route_9c_end_incremental
    estimate_parasitics -global_routing
}
unset_clock_uncertainty -hold $sram_clocks
report_slack $report repaired
report_insertion $report grt
report_cells $report repaired

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $report_dir/5_1_grt_drv.txt

write_db $flow_dir/5_1_grt.odb

# ============================================================================
# Gate to detailed routing
# ============================================================================

# Detailed routing starts only with setup within 30 ps at the slow corner
set worst [sta::worst_slack -max -scene slow]
close $report
if {$worst < -30.0} {
    error [format "setup at global route is %.1f ps, too far for detailed routing" $worst]
}
if {$stage eq "global_only"} {
    exit
}

}

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
checkpoint route_10_detailed_route

check_antennas -report_file $report_dir/5_2_route_antennas.txt

set report [open $report_dir/5_2_route.txt w]
set markers 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
    set drc [open $report_dir/5_2_route_drc.rpt]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
}
puts $report [format "%-28s %6d" "router violations" $markers]
report_cells $report routed
close $report

write_db $flow_dir/5_2_route.odb
