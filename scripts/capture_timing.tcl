# ============================================================================
# capture_timing.tcl : capture-mode slack between the roots, one corner
# ============================================================================
source flow/setup.tcl

set odb     $::env(CAPTURE_ODB)
set sdc     $::env(CAPTURE_SDC)
set corner  $::env(CAPTURE_CORNER)
set out_dir $::env(CAPTURE_OUT)
set results [open $out_dir/figures_$corner.txt w]

# One line per figure: key, value, bar, verdict and the database
proc figure {key value unit bar_text ok} {
    global results odb
    if {$ok eq "report"} {
        set verdict REPORT
    } else {
        set verdict [expr {$ok ? "PASS" : "FAIL"}]
    }
    set line [format "FIGURE %-34s %9s %-3s %-6s %-6s %s" $key $value $unit $bar_text $verdict $odb]
    puts $results $line
    puts $line
}

# ============================================================================
# Corner views
# ============================================================================

# The macros have a typical view only, which the SDC derates in both corners
set tag [dict get {slow SS fast FF} $corner]
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $odb
set_parasitics
set block [ord::get_db_block]

# Routed databases are extracted with the kit's rules, the others estimated.
# The extraction reaches the timer only through a SPEF, since
# extract_parasitics alone leaves every driver unannotated.
if {[grt::have_detailed_route $block]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/extracted_$corner.spef
    read_spef  $out_dir/extracted_$corner.spef
    file delete $out_dir/extracted_$corner.spef
    set parasitics "extracted (rcx_patterns.rules)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Drivers without parasitics, for a look. Dummy clock loads, spare gates
# and unused inputs drive no wire.
sta::redirect_string_begin
report_parasitic_annotation
regexp {Found (\d+) unannotated drivers} [sta::redirect_string_end] -> unannotated
figure ${corner}_unannotated_drivers $unannotated "" "-" report

puts $results "PARASITICS $corner $parasitics"
puts $results "SDC $corner $sdc"

# ============================================================================
# Between the roots
# ============================================================================

# Worst slack, total negative slack and endpoints of one kind of check
proc slack_figures {key side args} {
    set ends [find_timing_paths -path_delay $side {*}$args \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    figure ${key}_endpoints [llength $ends] "" ">= 1" [expr {[llength $ends] > 0}]
    if {$worst ne ""} {
        figure ${key}_wns [format %.1f $worst] ps ">= 0" [expr {$worst >= 0.0}]
        figure ${key}_tns [format %.1f $total] ps "-" report
        figure ${key}_failing $failing "" "-" report
    }
}

set core   [get_clocks core]
set fabric [get_clocks fabric_root]
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    slack_figures ${corner}_core_to_fabric_$check $side -from $core -to $fabric
    slack_figures ${corner}_fabric_to_core_$check $side -from $fabric -to $core
}

# ============================================================================
# Whole design
# ============================================================================

foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set worst [sta::worst_slack -$side]
    figure ${corner}_all_${check}_wns [format %.1f $worst] ps ">= 0" [expr {$worst >= 0.0}]
    figure ${corner}_all_${check}_tns [format %.1f [sta::total_negative_slack -$side]] ps "-" report
}

# ============================================================================
# Paths
# ============================================================================

set paths $out_dir/paths_$corner.txt
foreach side {max min} {
    report_checks -path_delay $side -from $core -to $fabric -group_path_count 3 -digits 1 >> $paths
    report_checks -path_delay $side -from $fabric -to $core -group_path_count 3 -digits 1 >> $paths
    report_checks -path_delay $side -group_path_count 3 -digits 1 >> $paths
}
close $results
