# ============================================================================
# hold_classes.tcl : one session of the hold-buffer classification
# ============================================================================
# HOLD_STEP = names: writes the names of the hold buffers of HOLD_ODB, one a
#   line, to HOLD_OUT. A hold buffer is a cell that the hold repair added,
#   named hold<n> by the repair and prefixed by the stage that renames it.
# HOLD_STEP = paths: loads HOLD_ODB at one corner (HOLD_CORNER ss or ff) in
#   one mode's constraints (HOLD_SDC) and writes, for each hold buffer named
#   in HOLD_BUFFERS, the worst hold path through its output: slack,
#   startpoint, endpoint, their clocks and the clock nets at the two
#   registers' clock pins (their leaves). A buffer with no constrained hold
#   path through it is written as such, never left out.
#
# One corner a session: with both corners loaded, the fast corner takes the
# slow delays up to the root of a generated clock.

set step $::env(HOLD_STEP)
set odb  $::env(HOLD_ODB)
set out  $::env(HOLD_OUT)

proc hold_buffer_name {name} {
    return [regexp {(^|_)hold[0-9]+$} $name]
}

if {$step eq "names"} {
    read_db $odb
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        if {[hold_buffer_name [$inst getName]]} {
            lappend lines "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    set file [open $out w]
    puts $file "# hold buffers of $odb"
    if {[llength $lines]} {
        puts $file [join [lsort $lines] \n]
    }
    close $file
    exit
}

if {$step ne "paths"} {
    error "HOLD_STEP is names or paths, not $step"
}

# ============================================================================
# Database, corner, parasitics and mode
# ============================================================================

source flow/setup.tcl
set corner $::env(HOLD_CORNER)
set label  [dict get {ss SS ff FF} $corner]
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${label}_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $odb
set_cell_choice
set_parasitics
set block [ord::get_db_block]

# A routed database is read with its SPEF; the others are estimated as the
# flow estimated them at that stage
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    set parasitics "SPEF $::env(HOLD_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set ::clock_tree_built 1
set ::reference_nearest 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Paths
# ============================================================================

proc clean {name} {
    return [string map {\\ ""} $name]
}

# Name, kind (port, flop, macro or other) and clock net of a path's start or
# end pin
proc pin_facts {pin} {
    set name [clean [get_full_name $pin]]
    if {[$pin is_top_level_port]} {
        return [list $name port -]
    }
    set inst   [$pin instance]
    set cell   [[$inst cell] name]
    set odb_inst [sta::sta_to_db_inst $inst]
    if {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
        set kind flop
        set clock_pin CLK
    } elseif {$odb_inst ne "NULL" && [[$odb_inst getMaster] isBlock]} {
        set kind macro
        set clock_pin clk
    } else {
        return [list $name other -]
    }
    set net "-"
    if {$odb_inst ne "NULL"} {
        set iterm [$odb_inst findITerm $clock_pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [clean [[$iterm getNet] getName]]
        }
    }
    return [list $name $kind $net]
}

set names {}
set file [open $::env(HOLD_BUFFERS)]
foreach line [split [read $file] \n] {
    if {[llength $line] >= 1 && ![string match #* $line]} {
        lappend names [lindex $line 0]
    }
}
close $file

# Pins that a buffer's output reaches through buffers alone: register and
# macro inputs, output ports and the inputs of other logic
proc reached_pins {inst} {
    set pins  {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend pins [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master] && ![string match CKBUF* $master]} {
                lappend queue [[$load findITerm Y] getNet]
            } else {
                lappend pins [list pin $iterm]
            }
        }
    }
    return $pins
}

proc sta_pin {entry} {
    lassign $entry kind object
    if {$kind eq "port"} {
        set pin [[sta::top_instance] find_pin $object]
    } else {
        set pin [[sta::find_instance [[$object getInst] getName]] find_pin [[$object getMTerm] getName]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "hold_classes: no timing pin for $entry"
    }
    return $pin
}

set started [clock seconds]

# Reached pins of every buffer, and the endpoints among them
set endpoints [dict create]
set reached   [dict create]
set missing 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict set reached $name MISSING_INSTANCE
        incr missing
        continue
    }
    set pins {}
    foreach entry [reached_pins $inst] {
        set pin [sta_pin $entry]
        lappend pins $pin
        dict set endpoints $pin 1
    }
    dict set reached $name $pins
}

# A path end lives until the next search, so each is read into a record at
# once: slack and the fields of its line
proc path_record {end} {
    set slack [get_property $end slack]
    set start_clock [get_property $end startpoint_clock]
    set end_clock   [get_property $end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    set end_clock   [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
    lassign [pin_facts [get_property $end startpoint]] start start_kind start_leaf
    lassign [pin_facts [get_property $end endpoint]] finish end_kind end_leaf
    return [list $slack [format "%.2f %s %s %s %s %s %s %s %s" $slack \
        $start_kind $start_clock $start_leaf $start $end_kind $end_clock $end_leaf $finish]]
}

# One search for the worst hold path to each endpoint that is one
set worst [dict create]
foreach end [find_timing_paths -to [dict keys $endpoints] -path_delay min \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set worst [get_full_name [get_property $end endpoint]] [path_record $end]
}

set results [open $out w]
puts $results "# hold paths: [file tail $::env(HOLD_SDC)] at $label, $parasitics, $odb"
puts $results "# buffer slack start_kind start_clock start_leaf start end_kind end_clock end_leaf end"
set through 0
foreach name $names {
    set pins [dict get $reached $name]
    if {$pins eq "MISSING_INSTANCE"} {
        puts $results "$name MISSING_INSTANCE"
        continue
    }
    # The worst path among the reached endpoints; where some reached pin is
    # no endpoint (the input of other logic), the worst path through the
    # buffer's output is searched on its own
    set best ""
    set direct 1
    foreach pin $pins {
        set key [get_full_name $pin]
        if {![dict exists $worst $key]} {
            if {[info exists ::env(HOLD_DEBUG)]} { puts "not an endpoint: $name -> $key" }
            set direct 0
            continue
        }
        set record [dict get $worst $key]
        if {$best eq "" || [lindex $record 0] < [lindex $best 0]} {
            set best $record
        }
    }
    if {!$direct} {
        incr through
        set output [[sta::find_instance $name] find_pin Y]
        set cone   [get_fanout -from $output -endpoints_only -flat]
        set found  {}
        if {[llength $cone]} {
            set found [find_timing_paths -through $output -to $cone -path_delay min \
                           -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $found]} {
            set record [path_record [lindex $found 0]]
            if {$best eq "" || [lindex $record 0] < [lindex $best 0]} {
                set best $record
            }
        }
    }
    if {$best eq ""} {
        puts $results "$name NO_PATH"
        continue
    }
    puts $results "$name [lindex $best 1]"
}
close $results
puts "hold_classes: [llength $names] buffers, [dict size $endpoints] reached pins, $through searched through, in [expr {[clock seconds] - $started}] s"
if {$missing} {
    error "$missing named buffers are not in $odb"
}
