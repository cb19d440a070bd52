# ============================================================================
# stitch.tcl : scan chains stitched by global placement
# ============================================================================
# Sourced by place.tcl on the globally placed database, before port buffers
# and repair, so that repair buffers the chain nets like any other.
#
# - Each scan flop belongs to the root that clocks it, found by walking the
#   clock nets from the two root muxes through clock gates and buffers.
# - The core flops are ordered along a serpentine of horizontal bands and cut
#   into 32 chains of equal length (at most one flop apart). The fabric flops
#   form chain 32 alone.
# - No chain ends on a synchronizer's first stage: such a flop is swapped
#   with the one before it.
# - The clock muxes' own flops are plain flops and stay out of every chain.
#
# SDFH has only QN, so each stage inverts; the chain order file records the
# order so that the shift simulation can check it independently.

set stitch_band   5.4
set core_chains   32
set fabric_chain  32

proc stitch_inst_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Output net of the root mux cell of one root
proc stitch_root_net {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [stitch_inst_name $inst]]} {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL"} {
                lappend found $net
            }
        }
    }
    if {[llength $found] != 1} {
        error "stitch: [llength $found] root cells match $pattern"
    }
    return [lindex $found 0]
}

# Every scan flop whose CLK lies in the fan-out of a root net, through
# clock gates and buffers
proc stitch_clock_sinks {root} {
    set queue [list $root]
    set seen  [dict create]
    set sinks {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master]} {
                if {$pin eq "CLK"} {
                    lappend sinks $inst
                }
            } elseif {[string match ICG* $master]} {
                if {$pin eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                error "stitch: inverter [stitch_inst_name $inst] on a clock net"
            }
        }
    }
    return $sinks
}

proc stitch_is_first_stage {inst} {
    return [regexp {synchronizer\.lane\[\d+\]\.stage\[1\]\.} [stitch_inst_name $inst]]
}

# Serpentine order: bands of stitch_band um from the bottom, left to right
# in even bands and right to left in odd ones
proc stitch_order {flops} {
    global stitch_band dbu
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($stitch_band * $dbu))}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    # lsort is a merge sort, so the second sort keeps the first order in a band
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted {lindex $entry 2}]
}

proc stitch_qn_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_qn_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Connects one chain from scan_in[index] to scan_out[index]
proc stitch_chain {index flops} {
    global block
    if {[llength $flops] < 2} {
        error "stitch: chain $index has [llength $flops] flops"
    }
    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    for {set back $last} {$back > 0 && [stitch_is_first_stage [lindex $flops $back]]} {incr back -1} {}
    if {$back != $last} {
        set moved [lindex $flops $back]
        set flops [concat [lrange $flops 0 $back-1] [lrange $flops $back+1 end] [list $moved]]
    }
    if {[stitch_is_first_stage [lindex $flops end]]} {
        error "stitch: chain $index still ends on a synchronizer's first stage"
    }

    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    if {$in_bterm eq "NULL"} {
        error "stitch: no port scan_in\[$index\]"
    }
    set source [$in_bterm getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_bterm connect $source
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [stitch_qn_net $inst]
    }

    # scan_out is driven by a buffer from a tie cell until now
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if {$out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} {
        error "stitch: no net on port scan_out\[$index\]"
    }
    set driver "NULL"
    foreach iterm [[$out_bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $source
    } else {
        set port_net [$out_bterm getNet]
        $out_bterm disconnect
        if {$driver ne "NULL"} {
            odb::dbInst_destroy $driver
        }
        if {[llength [$port_net getITerms]] == 0} {
            odb::dbNet_destroy $port_net
        }
        $out_bterm connect $source
    }
    return $flops
}

set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Flops by root
# ============================================================================

set core_flops   [stitch_clock_sinks [stitch_root_net u_clock_control.u_core_join.*]]
set fabric_flops [stitch_clock_sinks [stitch_root_net u_clock_control.u_fabric_join.*]]

set domain [dict create]
foreach inst $core_flops {
    dict set domain $inst core
}
foreach inst $fabric_flops {
    if {[dict exists $domain $inst]} {
        error "stitch: [stitch_inst_name $inst] is clocked from both roots"
    }
    dict set domain $inst fabric
}
set unclocked {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        lappend unclocked [stitch_inst_name $inst]
    }
}
if {[llength $unclocked] > 0} {
    error "stitch: [llength $unclocked] scan flops on neither root, first [lrange $unclocked 0 4]"
}

# ============================================================================
# Chains
# ============================================================================

set ordered [stitch_order $core_flops]
set total   [llength $ordered]
set chains  [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $total) / $core_chains}]
    set next  [expr {(($chain + 1) * $total) / $core_chains}]
    dict set chains $chain [stitch_chain $chain [lrange $ordered $first $next-1]]
}
dict set chains $fabric_chain [stitch_chain $fabric_chain [stitch_order $fabric_flops]]

# Tie cells whose only load was a scan_out buffer
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] == 1
            && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

# ============================================================================
# Reports
# ============================================================================

set order_file [open $flow_dir/3_place_chains.txt w]
puts $order_file "# scan chain order written by flow/stitch.tcl: chain position root flop"
set summary [open $report_dir/scan_chains.txt w]
puts $summary [format "%-6s %-7s %7s  %-50s %s" chain root flops first last]
dict for {chain flops} $chains {
    set root [expr {$chain == $fabric_chain ? "fabric" : "core"}]
    set position 0
    foreach inst $flops {
        puts $order_file "$chain $position $root [stitch_inst_name $inst]"
        incr position
    }
    puts $summary [format "%-6d %-7s %7d  %-50s %s" $chain $root [llength $flops] \
        [stitch_inst_name [lindex $flops 0]] [stitch_inst_name [lindex $flops end]]]
}
close $order_file
close $summary
puts "stitch: [llength $core_flops] core flops in $core_chains chains, [llength $fabric_flops] fabric flops in one"
