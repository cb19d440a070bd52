# ============================================================================
# abstract_top.tcl : place and route the block's abstract in a chip
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set work         $::env(ABSTRACT_DIR)
set case         $::env(ABSTRACT_CASE)
set failures     {}

set_thread_count $::env(ABSTRACT_THREADS)

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        lappend failures $name
    }
}

proc finish {} {
    global failures
    if {[llength $failures]} {
        puts "FAIL abstract: [join $failures {, }]"
        exit 1
    }
    puts "PASS abstract"
    exit 0
}

# ============================================================================
# Chip plan
# ============================================================================

# The block sits on the 2.16 um grid, so its pins stay on the chip's
# tracks. The stand-in fills the notch, 4.32 um from its vertical edge, so
# that the CA routes have a channel of their own.
set die_side    200.0
set block_x     10.8
set block_y     10.8
set stub_gap    4.32
set stub_width  80.0
set stub_height 84.0

# ============================================================================
# Block abstract
# ============================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ABSTRACT_LEF)

set db     [ord::get_db]
set master [$db findMaster aktau_rcd]
set dbu    [[$db getTech] getDbUnitsPerMicron]

# Notch of the abstract: the part of its box that no obstruction covers
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set notch_x [expr {$block_x + $block_width / 2.0}]
set notch_y [expr {$block_y + $block_height / 2.0}]

set stub_x [expr {$notch_x + $stub_gap}]
set stub_y $notch_y

# The bad case pushes the stand-in 10 um into the L, which must fail
if {$case eq "overlap"} {
    set stub_x [expr {$stub_x - $stub_gap - 10.0}]
}

# ============================================================================
# PHY stand-in
# ============================================================================

# Each output of the stand-in faces its block pin, two M4 tracks higher,
# so that every CA route needs a jog in the channel.
set stub_pins {
    clk_a    clk_phy_a   output
    clk_b    clk_phy_b   output
    ca0      ca_data[0]  output
    ca1      ca_data[1]  output
    ca2      ca_data[2]  output
    ca3      ca_data[3]  output
    ca4      ca_data[4]  output
    ca5      ca_data[5]  output
    ca6      ca_data[6]  output
    ca7      ca_data[7]  output
    cs_n     ca_cs_n[0]  output
    alert_in alert_n     input
}
set jog 0.096

set lef [open $work/phy_stub.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO phy_stub\n  CLASS BLOCK ;\n  FOREIGN phy_stub 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $stub_width $stub_height]

proc stub_pin {channel name direction layer x0 y0 x1 y1} {
    puts $channel "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;"
    puts $channel [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END" $layer $x0 $y0 $x1 $y1]
    puts $channel "  END $name"
}

foreach {name block_pin direction} $stub_pins {
    set mterm [$master findMTerm $block_pin]
    if {$mterm eq "NULL"} {
        error "the abstract has no pin $block_pin"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set center [expr {($block_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu) - $stub_y + $jog}]
    stub_pin $lef $name $direction M4 0.0 [expr {$center - 0.012}] 0.192 [expr {$center + 0.012}]
}

# Reference clocks enter at the stand-in's right edge, on an M4 track
set track  [expr {round(($stub_y + $stub_height / 2.0 - 0.012) / 0.048)}]
set middle [expr {0.012 + $track * 0.048 - $stub_y}]
stub_pin $lef clk_ref_a input M4 [expr {$stub_width - 0.192}] [expr {$middle - 0.012}] $stub_width [expr {$middle + 0.012}]
stub_pin $lef clk_ref_b input M4 [expr {$stub_width - 0.192}] [expr {$middle + 0.948}] $stub_width [expr {$middle + 0.972}]

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $stub_width $stub_height]
}
puts $lef "  END\nEND phy_stub\n\nEND LIBRARY"
close $lef
read_lef $work/phy_stub.lef

# The stand-in launches CA at 36% of the phy_a period after its reference
# edge and wants alert_n half a period before the next one, as the
# specification's budgets assume of the PHY.
proc arc {related type tables} {
    set text "      timing () {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
    if {$type eq "combinational"} {
        append text "        timing_sense : positive_unate;\n"
    }
    foreach {table value} $tables {
        append text "        $table (scalar) { values (\"$value\"); }\n"
    }
    return "$text      }\n"
}

set launch_tables {cell_rise 400 cell_fall 400 rise_transition 20 fall_transition 20}
set clock_tables  {cell_rise 20 cell_fall 20 rise_transition 15 fall_transition 15}
set setup_tables  {rise_constraint 555 fall_constraint 555}
set hold_tables   {rise_constraint 0 fall_constraint 0}

set lib [open $work/phy_stub.lib w]
puts $lib "library (phy_stub) \{"
puts $lib {  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;}
puts $lib "  cell (phy_stub) \{"
puts $lib "    pin (clk_ref_a) { direction : input; clock : true; capacitance : 1.0; }"
puts $lib "    pin (clk_ref_b) { direction : input; clock : true; capacitance : 1.0; }"
puts $lib "    pin (clk_a) {\n      direction : output;\n[arc clk_ref_a combinational $clock_tables]    }"
puts $lib "    pin (clk_b) {\n      direction : output;\n[arc clk_ref_b combinational $clock_tables]    }"
foreach name {ca0 ca1 ca2 ca3 ca4 ca5 ca6 ca7 cs_n} {
    puts $lib "    pin ($name) {\n      direction : output;\n[arc clk_ref_a rising_edge $launch_tables]    }"
}
puts $lib "    pin (alert_in) {\n      direction : input;\n      capacitance : 1.0;"
puts $lib "[arc clk_ref_a setup_rising $setup_tables][arc clk_ref_a hold_rising $hold_tables]    }"
puts $lib "  \}\n\}"
close $lib

# ============================================================================
# Design and floorplan
# ============================================================================

read_liberty $::env(ABSTRACT_LIB)
read_liberty $work/phy_stub.lib
read_verilog $::env(ABSTRACT_NETLIST)
link_design abstract_top

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_side $die_side] \
    -core_area [list 1.08 1.08 [expr {$die_side - 1.08}] [expr {$die_side - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl

place_inst -name u_block -location [list $block_x $block_y] -orientation R0 -status FIRM
place_inst -name u_phy   -location [list $stub_x $stub_y]   -orientation R0 -status FIRM
set block [ord::get_db_block]

place_pins -hor_layers M4 -ver_layers M5

# ============================================================================
# Placement checks
# ============================================================================

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}

# The block's obstructions in chip coordinates, every layer
set block_inst [$block findInst u_block]
set obstructions {}
foreach obstruction [$master getObstructions] {
    lassign [box_um $obstruction] x0 y0 x1 y1
    lappend obstructions [list [expr {$x0 + $block_x}] [expr {$y0 + $block_y}] [expr {$x1 + $block_x}] [expr {$y1 + $block_y}]]
}
verdict obstructions [expr {[llength $obstructions] > 0}] "[llength $obstructions] obstruction rectangles in the abstract"

# Every other instance must stay clear of them. The stand-in also lies
# inside the block's box, or it would not be in the notch.
set clear 1
set inside 0
set block_box [box_um [$block_inst getBBox]]
foreach inst [$block getInsts] {
    if {$inst eq $block_inst} {
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach obstruction $obstructions {
        if {[overlap $box $obstruction]} {
            set clear 0
            puts "  [$inst getName] at $box overlaps the block's obstruction $obstruction"
            break
        }
    }
    if {[overlap $box $block_box]} {
        incr inside
    }
}
verdict notch_clear $clear [expr {$clear ? "no instance on the block's obstructions" : "an instance lies on the block's obstructions"}]
verdict notch_used [expr {$inside > 0}] "$inside instance in the block's box"

set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict check_placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

if {[llength $failures]} {
    finish
}

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $work/abstract_drc.rpt -verbose 0 -droute_end_iter 20

set violations 0
if {[file exists $work/abstract_drc.rpt]} {
    set report [read [set channel [open $work/abstract_drc.rpt]]]
    close $channel
    set violations [regexp -all {violation type} $report]
}
verdict drc [expr {$violations == 0}] "$violations violations after detailed routing"

# Every pin of a routed net is touched by a wire or via of that net on the
# pin's layer. Paths are decoded into segments, each a box on one layer.
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT TECH_VIA VIA END_DECODE} {
    set opcode([set odb::dbWireDecoder_$name]) $name
}

proc wire_boxes {wire} {
    global opcode dbu
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last  ""
    while {1} {
        set op [$decoder next]
        set name [expr {[info exists opcode($op)] ? $opcode($op) : "OTHER"}]
        switch $name {
            END_DECODE {
                break
            }
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            POINT - POINT_EXT {
                set point [lrange [expr {$name eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                set point [lmap value $point {expr {$value / double($dbu)}}]
                if {$last eq ""} {
                    set last $point
                }
                lassign $last x0 y0
                lassign $point x1 y1
                lappend boxes [list $layer [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]]
                set last $point
            }
            TECH_VIA - VIA {
                set via [expr {$name eq "TECH_VIA" ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign $last x y
                set layer [[$via getTopLayer] getName]
                foreach via_layer [list [[$via getBottomLayer] getName] $layer] {
                    lappend boxes [list $via_layer [list $x $y $x $y]]
                }
            }
        }
    }
    return $boxes
}

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

set reached   0
set unreached {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set wire  [$net getWire]
    set boxes [expr {$wire eq "NULL" ? {} : [wire_boxes $wire]}]
    foreach iterm $iterms {
        set found 0
        foreach {pin_layer pin_rect} [join [$iterm getGeometries]] {
            set pin [box_um $pin_rect]
            foreach entry $boxes {
                if {[lindex $entry 0] eq [$pin_layer getName] && [touches $pin [lindex $entry 1]]} {
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
        if {$found} {
            incr reached
        } else {
            lappend unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict pins_reached [expr {[llength $unreached] == 0 && $reached > 0}] \
    "$reached instance pins reached, [llength $unreached] not: [lrange $unreached 0 9]"

# ============================================================================
# Timing through the block's Liberty view
# ============================================================================

create_clock -name phy_a -period 1111.0 [get_ports clk_ref_a]
create_clock -name phy_b -period 1667.0 [get_ports clk_ref_b]
set_clock_groups -physically_exclusive -group phy_a -group phy_b
set_propagated_clock [all_clocks]
set_input_delay  -clock phy_a 400.0 [get_ports dq_in]
set_output_delay -clock phy_a 400.0 [get_ports dq_out]
set_load 4.0 [get_ports dq_out]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Each path must exist through the model's own arc
foreach {name through type} {
    ca_setup      u_block/ca_data[0]    max
    ca_hold       u_block/ca_data[0]    min
    alert_output  u_block/alert_n       max
    dq_setup      u_block/dq_rx_data[0] max
    dq_output     u_block/dq_tx_data[0] max
} {
    set paths [find_timing_paths -through [get_pins $through] -path_delay $type]
    if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        verdict $name 1 [format "%s %s slack %.1f ps" $through [expr {$type eq "max" ? "setup" : "hold"}] $slack]
    } else {
        verdict $name 0 "no $type path through $through"
    }
}
report_checks -through [get_pins {u_block/ca_data[0]}] -format full_clock_expanded -digits 1 > $work/ca_setup.txt
report_checks -through [get_pins u_block/alert_n] -format full_clock_expanded -digits 1 > $work/alert_output.txt
report_checks -through [get_pins {u_block/ca_data[0]}] -path_delay min -format full_clock_expanded -digits 1 > $work/ca_hold.txt

write_def $work/abstract_top.def
save_image -resolution 0.2 $work/abstract_top.png

finish
