# ============================================================================
# reference_pins.tcl : the reference register of each clock's port budgets
# ============================================================================

# REF_STEP = measure: one session a mode and corner. It writes, for every
# register of core, fabric_root and scan, the offset of its rising clock
# arrival from the clock's mean at that corner, in ps.
# REF_STEP = pick: for each clock, the register whose largest offset over
# every mode and corner is least, written to constraints/reference_pins.txt.
set step    $::env(REF_STEP)
set out_dir $::env(REF_OUT)

if {$step eq "pick"} {
    array set worst {}
    set seen {}
    set sessions 0
    foreach file [lsort [glob -nocomplain $out_dir/offsets_*.txt]] {
        incr sessions
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[llength $line] != 3} {
                continue
            }
            lassign $line clock register offset
            set key $clock,$register
            set offset [expr {abs($offset)}]
            if {![info exists worst($key)] || $offset > $worst($key)} {
                set worst($key) $offset
            }
            dict incr seen $key
        }
        close $channel
    }
    if {$sessions != 9} {
        error "found $sessions of 9 measuring sessions in $out_dir"
    }
    set lines {}
    foreach clock {core fabric_root scan} {
        # Only registers that every session of the clock measured
        set most 0
        foreach key [array names worst $clock,*] {
            set most [expr {max($most, [dict get $seen $key])}]
        }
        set best ""
        foreach key [lsort [array names worst $clock,*]] {
            set register [string range $key [string length $clock,] end]
            if {[dict get $seen $key] < $most} {
                continue
            }
            if {$best eq "" || $worst($key) < $worst($clock,$best)} {
                set best $register
            }
        }
        if {$best eq ""} {
            error "no register of $clock was measured"
        }
        lappend lines [list $clock $best]
        puts [format "%-12s %-60s %6.3f ps at worst, in %d sessions" $clock $best \
                  $worst($clock,$best) [dict get $seen $clock,$best]]
    }
    set rule [string repeat = 76]
    set channel [open constraints/reference_pins.txt w]
    puts $channel "# $rule"
    puts $channel "# reference_pins.txt : reference registers of the port budgets, written by"
    puts $channel "# scripts/reference_pins.tcl (make reference-pins) from $::env(REF_ODB)"
    puts $channel "# $rule"
    puts $channel "# Each is the register of its clock whose rising arrival lies nearest the"
    puts $channel "# clock's mean arrival in the worst of the modes ddr7200, ddr4800 and shift"
    puts $channel "# at SS, FF and TT. ports.tcl keeps it while it lies within 1 ps of the mean."
    puts $channel "# clock register"
    puts $channel [join $lines \n]
    close $channel
    exit
}

# ============================================================================
# One mode and corner
# ============================================================================

set mode   $::env(REF_MODE)
set corner $::env(REF_CORNER)
source flow/setup.tcl
set tag [string toupper $corner]
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $::env(REF_ODB)
set_parasitics
read_spef $::env(REF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set channel [open $out_dir/offsets_${mode}_$corner.txt w]
foreach clock {core fabric_root scan} {
    if {[sta::find_clock $clock] eq "NULL"} {
        continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        continue
    }
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set off 0.0
        dict for {scene time} [dict get $rising $name] {
            set delta [expr {($time - [dict get $means $scene]) * 1e12}]
            if {abs($delta) > abs($off)} {
                set off $delta
            }
        }
        puts $channel [list $name [string map {\\ ""} [get_full_name [$pin instance]]] [format %.4f $off]]
    }
}
close $channel
