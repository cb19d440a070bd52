# ============================================================================
# shift_clocks.tcl : every scan flip-flop and register has a clock in shift
# ============================================================================
# Reads a database after the scan stage with the shift constraints
# (CHECK_SDC, constraints/shift.sdc by default) at SS, and fails when a scan
# flip-flop has no rising clock edge at its clock pin, or any other
# edge-triggered register no clock edge: such a register is neither timed
# nor repaired in shift.
# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1, so the check fails where the constraints hold
# scan_en on the port. One line a result goes to CHECK_REPORT.
source flow/setup.tcl

set odb    $::env(CHECK_ODB)
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/shift.sdc"}]
set output [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/shift_clocks.txt"}]

load_design $odb
# Port budgets refer to the register nearest the mean, so the check does
# not depend on the sign-off reference registers
set ::reference_nearest 1
read_sdc $sdc

set results {}
set failed  0
proc result {ok name figure} {
    global results failed
    lappend results [format "%-6s %-44s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
    if {!$ok} {
        incr failed
    }
}

# Each register's clock pin, with the clocks whose edges arrive at it once
# the timing is searched: case analysis and the gates' constants stop a
# clock here, where all_registers -clock follows the clock network alone.
# The arrival helpers come with the port budgets (ports.tcl).
sta::worst_slack_cmd max
set scan_set [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    dict set scan_set [get_full_name $cell] 1
}
if {![dict size $scan_set]} {
    error "no scan flip-flop (SDF*) in $odb"
}

set registers        0
set scan_seen        0
set scan_missing     {}
set register_missing {}
set per_clock        [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name   [get_full_name [$pin instance]]
    set vertex [lindex [$pin vertices] 0]
    set edge   [::clock_arrival::active_edge $vertex]
    set scan   [dict exists $scan_set $name]
    incr registers
    incr scan_seen $scan
    set clocks {}
    if {$edge ne ""} {
        set clocks [dict keys [::clock_arrival::at_vertex $vertex $edge 1]]
    }
    foreach clock $clocks {
        dict incr per_clock "$edge $clock"
    }
    if {$scan && ($edge ne "rise" || ![llength $clocks])} {
        lappend scan_missing $name
    } elseif {![llength $clocks]} {
        lappend register_missing $name
    }
}
if {!$registers} {
    error "no edge-triggered register in $odb"
}
if {$scan_seen != [dict size $scan_set]} {
    error "all_registers gave $scan_seen of the [dict size $scan_set] scan flip-flops"
}

lappend results "database $odb"
lappend results "constraints $sdc"
foreach key [lsort [dict keys $per_clock]] {
    lassign $key edge clock
    lappend results [format "       %-44s %6d" "registers on a $edge edge of $clock" [dict get $per_clock $key]]
}
result [expr {![llength $scan_missing]}] "scan flip-flops with a rising clock" \
    [format "%d of %d" [expr {$scan_seen - [llength $scan_missing]}] $scan_seen]
result [expr {![llength $register_missing]}] "other registers with a clock" \
    [format "%d of %d" [expr {$registers - $scan_seen - [llength $register_missing]}] [expr {$registers - $scan_seen}]]
foreach name [lrange [lsort $scan_missing] 0 9] {
    lappend results "       no rising clock: $name"
}
foreach name [lrange [lsort $register_missing] 0 9] {
    lappend results "       no clock: $name"
}

file mkdir [file dirname $output]
set channel [open $output w]
foreach line $results {
    puts $line
    puts $channel $line
}
puts $channel [expr {$failed ? "FAIL" : "PASS"}]
close $channel
puts [expr {$failed ? "FAIL" : "PASS"}]
if {$failed} {
    exit 1
}
