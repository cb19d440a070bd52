# ============================================================================
# hold_crossings.tcl : hold buffers on clock-crossing paths
# ============================================================================
# Exits non-zero when hold repair has padded a path between clocks or the
# input of a synchronizer's first stage.

source flow/setup.tcl

set odb_file $::env(CHECK_ODB)
load_design $odb_file
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
estimate_parasitics -placement

# ============================================================================
# Hold buffers and their endpoints
# ============================================================================

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads reached from a buffer's output through further buffers
proc endpoints_of {inst} {
    set found {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend queue [[$load findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc is_first_stage {iterm} {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    return [expr {[[$iterm getMTerm] getName] eq "D"
                  && [regexp {\.stage\[1\]\.|stage\?1\?} $name]}]
}

# A root clock is one domain with the source that the flow's mode gives it,
# so a PHY input timed on phy_a into core is no crossing
set root_of [dict create]
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    dict set root_of $name $name
}
dict set root_of core        $::core_master
dict set root_of fabric_root $::fabric_master

set hold_buffers 0
set first_stage_buffers {}
set crossing_buffers {}
set unread 0
set unclocked 0
set judged 0
# Capture's own buffers mend hold between the roots on purpose and are only
# counted. The flow's and shift's buffers are judged.
set capture_buffers 0
set scan_enables 0
foreach inst [$block getInsts] {
    if {[string match capture_hold* [$inst getName]] && [is_buffer $inst]} {
        incr capture_buffers
        continue
    }
    if {![string match hold* [$inst getName]] && ![string match shift_hold* [$inst getName]]
        || ![is_buffer $inst]} {
        continue
    }
    incr hold_buffers
    foreach iterm [endpoints_of $inst] {
        set pin_name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[is_first_stage $iterm]} {
            lappend first_stage_buffers "[$inst getName] -> $pin_name"
            continue
        }
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        # A scan flop's SE pin is fed only by the scan_en port's tree. The
        # shift stage pads that tree where scan_en meets a clock gate's test
        # enable, timed against the scan clock in shift; the flow's
        # constraints hold no hold path to SE, since scan_en is quasi-static
        # there. Such endpoints are counted, not judged.
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr scan_enables
            continue
        }

        # The worst hold path into the flop decides what the buffer was for
        set pin   [get_pins $pin_name]
        set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        if {[llength $paths] == 0} {
            incr unread
            continue
        }
        set path  [lindex $paths 0]
        set start [get_property $path startpoint_clock]
        set end   [get_property $path endpoint_clock]
        if {$start eq "" || $end eq ""} {
            incr unclocked
            continue
        }
        incr judged
        set start_name [get_property $start full_name]
        set end_name   [get_property $end full_name]
        if {$start_name ne $end_name && [dict get $root_of $start_name] ne [dict get $root_of $end_name]} {
            lappend crossing_buffers "[$inst getName] -> $pin_name ($start_name to $end_name)"
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

# An endpoint whose path can't be read or has no clock leaves the check undecided
set failed [expr {[llength $first_stage_buffers] > 0 || [llength $crossing_buffers] > 0
                  || $hold_buffers == 0 || $unread > 0 || $unclocked > 0 || $judged == 0}]
puts [format "%-44s %s" "database" $odb_file]
puts [format "%-44s %6d" "hold buffers of the flow and shift" $hold_buffers]
puts [format "%-44s %6d" "hold buffers of capture, not judged" $capture_buffers]
puts [format "%-44s %6d" "scan-enable endpoints, not judged" $scan_enables]
puts [format "%-44s %6d" "endpoints without a timed hold path" $unread]
puts [format "%-44s %6d" "flop endpoints judged by their hold path" $judged]
puts [format "%-44s %6d" "hold paths without a clock" $unclocked]
puts [format "%-44s %6d" "hold buffers ahead of a first stage" [llength $first_stage_buffers]]
puts [format "%-44s %6d" "hold buffers on a path between clocks" [llength $crossing_buffers]]
foreach line [lrange [concat $first_stage_buffers $crossing_buffers] 0 19] {
    puts "  $line"
}
if {$hold_buffers == 0} {
    puts "no hold buffer found: the database has had no hold repair"
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
