# ============================================================================
# reference_pins.tcl : the reference register of each clock's port budgets
# ============================================================================

# REF_STEP = measure: one session a mode and corner. It writes, for every
# register of core, fabric_root and scan, the offset of its rising clock
# arrival from the clock's mean at that corner, in ps.
# REF_STEP = pick: for each mode and clock, the register whose largest offset
# over SS, FF and TT is least, written to constraints/reference_pins.txt. The
# modes need registers of their own: in shift, core comes from clk_scan
# through its own root gate, so its mean lies elsewhere.
set step    $::env(REF_STEP)
set out_dir $::env(REF_OUT)

if {$step eq "pick"} {
    set lines {}
    set sessions 0
    foreach mode {ddr7200 ddr4800 shift} {
        array unset worst
        array set worst {}
        set seen {}
        foreach corner {ss ff tt} {
            set file $out_dir/offsets_${mode}_$corner.txt
            if {![file exists $file]} {
                error "no measuring session wrote $file"
            }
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
        foreach clock {core fabric_root scan} {
            # Only registers that all three corners measured
            set best ""
            foreach key [lsort [array names worst $clock,*]] {
                set register [string range $key [string length $clock,] end]
                if {[dict get $seen $key] < 3} {
                    continue
                }
                if {$best eq "" || $worst($key) < $worst($clock,$best)} {
                    set best $register
                }
            }
            if {$best eq ""} {
                continue
            }
            lappend lines [list $mode $clock $best]
            puts [format "%-8s %-12s %-60s %6.3f ps at worst" $mode $clock $best $worst($clock,$best)]
            if {$worst($clock,$best) > 1.0} {
                error "no register of $clock in $mode lies within 1 ps of the mean at SS, FF and TT"
            }
        }
    }
    set rule [string repeat = 76]
    set channel [open constraints/reference_pins.txt w]
    puts $channel "# $rule"
    puts $channel "# reference_pins.txt : reference registers of the port budgets, written by"
    puts $channel "# scripts/reference_pins.tcl (make reference-pins) from $::env(REF_ODB)"
    puts $channel "# $rule"
    puts $channel "# For each mode and clock, the register whose rising arrival lies nearest the"
    puts $channel "# clock's mean arrival in the worst of SS, FF and TT. ports.tcl keeps it while"
    puts $channel "# it lies within 1 ps of the mean at each corner of the session."
    puts $channel "# mode clock register"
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
