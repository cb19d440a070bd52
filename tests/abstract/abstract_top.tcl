# ============================================================================
# abstract_top.tcl : both aktau_rcd abstracts placed and routed in a chip
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set view_dir     $::env(VIEW_DIR)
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
        puts "FAIL chip: [join $failures {, }]"
        exit 1
    }
    puts "PASS chip"
    exit 0
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# The value nearest to value whose offset from the grid is offset
proc on_grid {value pitch offset} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# ============================================================================
# Block abstract
# ============================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ABSTRACT_LEF)

set db     [ord::get_db]
set master [$db findMaster aktau_rcd]
set dbu    [[$db getTech] getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}

set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Obstructions by layer, in block coordinates
set obstructions {}
foreach obstruction [$master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] [box_um $obstruction]
}
set layers [lsort -dictionary [dict keys $obstructions]]
verdict obstruction_layers [expr {$layers eq {M1 M2 M3 M4 M5 M6 M7}}] "obstructions on $layers"

# The notch is the upper-right part of the box that M1's L leaves free
set notch_x $width
set notch_y $height
foreach box [dict get $obstructions M1] {
    lassign $box x0 y0 x1 y1
    if {$x1 < $width - 1e-6} { set notch_x [expr {min($notch_x, $x1)}] }
    if {$y1 < $height - 1e-6} { set notch_y [expr {min($notch_y, $y1)}] }
}
set notch [list $notch_x $notch_y $width $height]
set covered {}
dict for {layer boxes} $obstructions {
    foreach box $boxes {
        if {[overlap $box $notch]} {
            lappend covered $layer
        }
    }
}
verdict notch_open [expr {[llength $covered] == 0 && $notch_x < $width && $notch_y < $height}] \
    "notch [format {%.2f %.2f %.2f %.2f} {*}$notch] um, obstructed on [expr {[llength $covered] ? $covered : {no layer}}]"
verdict symmetry [$master getSymmetryY] "SYMMETRY Y allows the mirrored copy"

# Every signal pin lies in the L with one side on one of its six edges
set edges [list \
    [list 0 0 $width 0] [list $width 0 $width $notch_y] [list $notch_x $notch_y $width $notch_y] \
    [list $notch_x $notch_y $notch_x $height] [list 0 $height $notch_x $height] [list 0 0 0 $height]]
set block_pins {}
set off_edge   {}
set supply     {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend supply $name [[$geometry getTechLayer] getName] [box_um $geometry]
            }
        }
        continue
    }
    set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_box  [box_um $geometry]
    lappend block_pins $name [[$geometry getTechLayer] getName] $pin_box
    lassign $pin_box x0 y0 x1 y1
    set on_edge 0
    foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        foreach {side_x0 side_y0 side_x1 side_y1} [list $x0 $y0 $x0 $y1  $x1 $y0 $x1 $y1  $x0 $y0 $x1 $y0  $x0 $y1 $x1 $y1] {
            if {abs($ex0 - $ex1) < 1e-6 && abs($side_x0 - $ex0) < 1e-6 && abs($side_x1 - $ex0) < 1e-6
                && $side_y0 >= $ey0 - 1e-6 && $side_y1 <= $ey1 + 1e-6} {
                set on_edge 1
            }
            if {abs($ey0 - $ey1) < 1e-6 && abs($side_y0 - $ey0) < 1e-6 && abs($side_y1 - $ey0) < 1e-6
                && $side_x0 >= $ex0 - 1e-6 && $side_x1 <= $ex1 + 1e-6} {
                set on_edge 1
            }
        }
    }
    if {!$on_edge || [overlap $pin_box $notch]} {
        lappend off_edge "$name at [format {%.3f %.3f %.3f %.3f} {*}$pin_box]"
    }
}
verdict pins_on_edge [expr {[llength $off_edge] == 0}] \
    "[expr {[llength $block_pins] / 3}] signal pins, [llength $off_edge] off the L's edges [lrange $off_edge 0 4]"
set strap_layers [lsort -unique [lmap {net layer box} $supply {set layer}]]
verdict supply_pins [expr {$strap_layers eq "M7" && [llength $supply] > 0}] \
    "[expr {[llength $supply] / 3}] supply straps on $strap_layers"

# ============================================================================
# Chip plan
# ============================================================================

# Subchannel 0 stands at R0 with its PHY in the upper-right notch and
# subchannel 1 beside it mirrored (MY), so that both PHYs meet in the middle.
# Each block's bottom DQ pins face their stand-in across a short gap.
set margin    21.6
set channel   10.8
set dq_gap    2.16
set dq_height 4.32
set phy_gap   4.32
set phy_size  79.968
set jog       0.096

# A block pin must land on the chip's track: M5 pins across (0.048 um from
# 0.012) and M4 pins along. A mirrored copy lands half a pitch away from an
# upright one, so each origin is solved from its first bottom pin.
proc pin_x {name} {
    global block_pins
    foreach {pin layer box} $block_pins {
        if {$pin eq $name} {
            return [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
        }
    }
    error "the abstract has no pin $name"
}
set first_x [pin_x {dq_rx_data[0]}]

set block_y(0) [expr {$margin + $dq_height + $dq_gap}]
set block_y(1) $block_y(0)
set block_x(0) [expr {[on_grid [expr {$margin + $first_x}] 0.048 0.012] - $first_x}]
set mirrored_x [expr {$block_x(0) + $width + $channel}]
set block_x(1) [expr {[on_grid [expr {$mirrored_x + $width - $first_x}] 0.048 0.012] - $width + $first_x}]
set orient(0) R0
set orient(1) MY

set die_width  [expr {ceil($block_x(1) + $width + $margin)}]
set die_height [expr {ceil($block_y(0) + $height + $margin)}]

# The bad case pushes subchannel 1 into the notch of subchannel 0
if {$case eq "overlap"} {
    set block_x(1) [expr {$block_x(1) - 48.0}]
    set block_y(1) [expr {$block_y(1) + 10.8}]
}

# ============================================================================
# Stand-ins
# ============================================================================

# Stand-in pins carry their block pin's name with the brackets replaced
proc stub_name {pin} {
    return [string map {[ _ ] ""} $pin]
}

proc stub_pin {name direction use layer box} {
    set text "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE [string toupper $use] ;\n"
    append text [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n" $layer {*}$box]
    return "$text  END $name\n"
}

proc stub_lef {name width height pins} {
    global work
    set text "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
    append text "MACRO $name\n  CLASS BLOCK ;\n  FOREIGN $name 0 0 ;\n"
    append text [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;\n" $width $height]
    append text $pins
    append text "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append text [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
    }
    append text "  END\nEND $name\n\nEND LIBRARY\n"
    write_text $work/$name.lef $text
    read_lef $work/$name.lef
}

# PHY stand-in: each output faces its block pin on the notch's vertical edge,
# two M4 tracks higher, so that every route needs a jog in the channel. The
# reference clocks and the data clock enter at its top edge.
set phy_offset_y [expr {$notch_y + 0.48}]
set phy_pins {}
set phy_lef  ""
foreach {pin layer box} $block_pins {
    lassign $box x0 y0 x1 y1
    if {abs($x1 - $notch_x) > 1e-6 || $y0 < $notch_y} {
        continue
    }
    set name [stub_name $pin]
    set direction [expr {$pin eq "alert_n" ? "input" : "output"}]
    set use [expr {$pin in {clk_phy_a clk_phy_b} ? "clock" : "signal"}]
    if {$pin eq "clk_phy_a"} { set name clk_a }
    if {$pin eq "clk_phy_b"} { set name clk_b }
    set center [expr {($y0 + $y1) / 2.0 - $phy_offset_y + $jog}]
    append phy_lef [stub_pin $name $direction $use M4 [list 0.0 [expr {$center - 0.012}] 0.192 [expr {$center + 0.012}]]]
    lappend phy_pins $pin $name $direction
}
set top_x [expr {$phy_size - 4.0}]
foreach name {ref_a ref_b clk_data} {
    append phy_lef [stub_pin $name input clock M5 [list [expr {$top_x - 0.012}] [expr {$phy_size - 0.192}] [expr {$top_x + 0.012}] $phy_size]]
    set top_x [expr {$top_x + 0.96}]
}
stub_lef phy_stub $phy_size $phy_size $phy_lef

# DQ stand-in: the width of the block, each pin under its block pin
set dq_pins {}
set dq_lef  ""
foreach {pin layer box} $block_pins {
    lassign $box x0 y0 x1 y1
    if {$y0 > 1e-6} {
        continue
    }
    set name [stub_name $pin]
    set direction [expr {[string match dq_tx* $pin] ? "input" : "output"}]
    append dq_lef [stub_pin $name $direction signal M5 [list $x0 [expr {$dq_height - 0.192}] $x1 $dq_height]]
    lappend dq_pins $pin $name $direction
}
set clock_x [expr {$first_x + round(($width / 2.0 - $first_x) / 0.048) * 0.048}]
append dq_lef [stub_pin clk_data input clock M5 [list [expr {$clock_x - 0.012}] 0.0 [expr {$clock_x + 0.012}] 0.192]]
stub_lef dq_stub $width $dq_height $dq_lef

# Pins of each stand-in for the timing sessions
set table ""
foreach {pin name direction} $phy_pins { append table "phy_stub $name $direction $pin\n" }
foreach {pin name direction} $dq_pins  { append table "dq_stub $name $direction $pin\n" }
write_text $work/stand_in_pins.txt $table

# ============================================================================
# Stand-in timing
# ============================================================================

# The stand-ins hold the specification's port budgets. Their data pins are
# timed from clk_data, which the timing session clocks at the PHY's clock
# output, or in shift at the mean arrival of the block's core root. A stand-in
# launches at the input budget after the edge (-min and -max) and wants its
# inputs the output budget before the next one. The maximum and minimum
# libraries differ only in shift, where inputs may change at the edge.
proc arc {related type tables} {
    set text "      timing () {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
    if {$type eq "combinational"} {
        append text "        timing_sense : positive_unate;\n"
    }
    foreach {table value} $tables {
        append text [format "        %s (scalar) { values (\"%.2f\"); }\n" $table $value]
    }
    return "$text      }\n"
}

proc stub_lib {file cell pins launch setup alert} {
    set text "library ([file rootname [file tail $file]]) \{\n"
    append text {  delay_model : table_lookup;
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
  nom_voltage : 0.63;
}
    append text "  cell ($cell) \{\n"
    set clocks {clk_data}
    if {$cell eq "phy_stub"} {
        lappend clocks ref_a ref_b
    }
    foreach clock $clocks {
        append text "    pin ($clock) { direction : input; clock : true; capacitance : 1.0; }\n"
    }
    set output_tables [list cell_rise $launch cell_fall $launch rise_transition 20.0 fall_transition 20.0]
    foreach {name direction block_pin} $pins {
        append text "    pin ($name) {\n      direction : $direction;\n"
        if {$name in {clk_a clk_b}} {
            set reference [expr {$name eq "clk_a" ? "ref_a" : "ref_b"}]
            append text [arc $reference combinational {cell_rise 20.0 cell_fall 20.0 rise_transition 15.0 fall_transition 15.0}]
        } elseif {$direction eq "output"} {
            append text [arc clk_data rising_edge $output_tables]
        } else {
            set limit [expr {$block_pin eq "alert_n" ? $alert : $setup}]
            append text "      capacitance : 1.0;\n"
            append text [arc clk_data setup_rising [list rise_constraint $limit fall_constraint $limit]]
            append text [arc clk_data hold_rising {rise_constraint 0.0 fall_constraint 0.0}]
        }
        append text "    }\n"
    }
    append text "  \}\n\}\n"
    write_text $file $text
}

set periods {ddr7200 1111.0 ddr4800 1667.0 shift 10000.0}
foreach {mode period} $periods {
    set shares [expr {$mode eq "shift" ? {0.5 0.5} : {0.36 0.5}}]
    set budget [expr {[lindex $shares 0] * $period}]
    set alert  [expr {[lindex $shares 1] * $period}]
    set early  [expr {$mode eq "shift" ? 0.0 : $budget}]
    foreach {side launch} [list max $budget min $early] {
        stub_lib $work/phy_stub_${mode}_$side.lib phy_stub [concat {*}[lmap {pin name direction} $phy_pins {list $name $direction $pin}]] \
            $launch $budget $alert
        stub_lib $work/dq_stub_${mode}_$side.lib dq_stub [concat {*}[lmap {pin name direction} $dq_pins {list $name $direction $pin}]] \
            $launch $budget $alert
    }
}

# ============================================================================
# Netlist
# ============================================================================

# Block ports by bus, from the abstract
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set base $name
    set bit  ""
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    set port_direction($base) [string tolower [$mterm getIoType]]
    lappend port_bits($base) $bit
}

# Nets: sS_PORT_BIT. The reference clocks and clk_fabric are shared by both
# subchannels, every port that faces no stand-in goes to a chip pin.
set phy_of  [dict create]
foreach {pin name direction} $phy_pins { dict set phy_of $pin $name }
set dq_of   [dict create]
foreach {pin name direction} $dq_pins  { dict set dq_of $pin $name }

set chip_ports [dict create ref_a input ref_b input clk_fabric input]
set instances ""
foreach sub {0 1} {
    set phy_connections [list ".ref_a(ref_a)" ".ref_b(ref_b)" ".clk_data(s${sub}_phy_clock)"]
    set dq_connections  [list ".clk_data(s${sub}_dq_clock)"]
    dict set chip_ports s${sub}_phy_clock input
    dict set chip_ports s${sub}_dq_clock input
    set block_connections {}
    foreach base [lsort [array names port_direction]] {
        set direction $port_direction($base)
        set bits [expr {$port_bits($base) eq "{}" ? "" : [lsort -integer -decreasing $port_bits($base)]}]
        set nets {}
        foreach bit [expr {[llength $bits] ? $bits : {{}}}] {
            set pin [expr {$bit eq "" ? $base : "$base\[$bit\]"}]
            set net [expr {$bit eq "" ? "s${sub}_$base" : "s${sub}_${base}_$bit"}]
            if {$base eq "clk_fabric"} {
                set net clk_fabric
            } elseif {[dict exists $phy_of $pin]} {
                lappend phy_connections ".[dict get $phy_of $pin]($net)"
            } elseif {[dict exists $dq_of $pin]} {
                lappend dq_connections ".[dict get $dq_of $pin]($net)"
            } else {
                dict set chip_ports $net $direction
            }
            lappend nets $net
        }
        lappend block_connections [expr {[llength $bits] ? ".$base\({[join $nets {, }]}\)" : ".$base\($nets\)"}]
    }
    append instances "    aktau_rcd u_block_$sub (\n        [join $block_connections ",\n        "]\n    );\n\n"
    append instances "    phy_stub u_phy_$sub (\n        [join $phy_connections ",\n        "]\n    );\n\n"
    append instances "    dq_stub u_dq_$sub (\n        [join $dq_connections ",\n        "]\n    );\n\n"
}

set text "module abstract_top (\n"
append text "    [join [lmap {name direction} $chip_ports {format "%-6s wire %s" $direction $name}] ",\n    "]\n);\n\n"
append text "$instances"
append text "endmodule\n"
write_text $work/abstract_top.v $text

# ============================================================================
# Floorplan and placement
# ============================================================================

read_liberty $view_dir/aktau_rcd_ddr7200_ss.lib
read_liberty $work/phy_stub_ddr7200_max.lib
read_liberty $work/dq_stub_ddr7200_max.lib
read_verilog $work/abstract_top.v
link_design abstract_top

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

foreach sub {0 1} {
    set x $block_x($sub)
    set y $block_y($sub)
    place_inst -name u_block_$sub -location [list $x $y] -orientation $orient($sub) -status FIRM
    place_inst -name u_dq_$sub -location [list $x [expr {$y - $dq_gap - $dq_height}]] \
        -orientation $orient($sub) -status FIRM

    # The PHY's top pins land on M5 tracks whichever way it is turned
    set pin_offset [expr {$phy_size - 4.0}]
    if {$orient($sub) eq "R0"} {
        set phy_x [expr {$x + $notch_x + $phy_gap}]
        set phy_x [expr {[on_grid [expr {$phy_x + $pin_offset}] 0.048 0.012] - $pin_offset}]
    } else {
        set phy_x [expr {$x + $width - $notch_x - $phy_gap - $phy_size}]
        set phy_x [expr {[on_grid [expr {$phy_x + $phy_size - $pin_offset}] 0.048 0.012] - $phy_size + $pin_offset}]
    }
    place_inst -name u_phy_$sub -location [list $phy_x [expr {$y + $phy_offset_y}]] \
        -orientation $orient($sub) -status FIRM
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

# ============================================================================
# Placement checks
# ============================================================================

# Obstructions of an instance at R0 or MY in chip coordinates
proc placed_obstructions {inst} {
    global dbu
    lassign [box_um [$inst getBBox]] x y
    set master_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set boxes {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        lassign [box_um $obstruction] x0 y0 x1 y1
        if {[$inst getOrient] eq "MY"} {
            lassign [list [expr {$master_width - $x1}] [expr {$master_width - $x0}]] x0 x1
        }
        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    return $boxes
}

set clear 1
set instances [$block getInsts]
foreach inst $instances {
    if {[$inst getOrient] ni {R0 MY}} {
        set clear 0
        puts "  [$inst getName] is placed [$inst getOrient]"
    }
}
foreach inst $instances {
    set own [placed_obstructions $inst]
    foreach other $instances {
        if {[string compare [$inst getName] [$other getName]] >= 0} {
            continue
        }
        foreach obstruction [placed_obstructions $other] {
            set hit [lsearch -inline -all -not [lmap box $own {expr {[overlap $box $obstruction] ? $box : ""}}] ""]
            if {[llength $hit]} {
                set clear 0
                puts "  [$inst getName] at [format {%.2f %.2f %.2f %.2f} {*}[lindex $hit 0]] overlaps [$other getName] at [format {%.2f %.2f %.2f %.2f} {*}$obstruction]"
                break
            }
        }
    }
}
verdict placement_clear $clear [expr {$clear ? "no obstructions of two instances overlap, orientations R0 and MY" : "obstructions of two instances overlap"}]

# Each PHY stand-in lies in its own block's notch
set in_notch 1
foreach sub {0 1} {
    set block_box [box_um [[$block findInst u_block_$sub] getBBox]]
    set phy_box   [box_um [[$block findInst u_phy_$sub] getBBox]]
    lassign $block_box bx0 by0 bx1 by1
    if {$orient($sub) eq "R0"} {
        set notch_box [list [expr {$bx0 + $notch_x}] [expr {$by0 + $notch_y}] $bx1 $by1]
    } else {
        set notch_box [list $bx0 [expr {$by0 + $notch_y}] [expr {$bx1 - $notch_x}] $by1]
    }
    lassign $notch_box nx0 ny0 nx1 ny1
    lassign $phy_box px0 py0 px1 py1
    if {$px0 < $nx0 - 1e-6 || $py0 < $ny0 - 1e-6 || $px1 > $nx1 + 1e-6 || $py1 > $ny1 + 1e-6} {
        set in_notch 0
        puts "  u_phy_$sub at [format {%.2f %.2f %.2f %.2f} {*}$phy_box] is outside its notch [format {%.2f %.2f %.2f %.2f} {*}$notch_box]"
    }
}
verdict phy_in_notch $in_notch [expr {$in_notch ? "each PHY stand-in in its own block's notch" : "a PHY stand-in is outside its notch"}]

# Every instance pin on a track of its layer
set off_track {}
set checked 0
foreach inst $instances {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach {layer rect} [join [$iterm getGeometries]] {
            lassign [box_um $rect] x0 y0 x1 y1
            switch [$layer getName] {
                M4 { set position [expr {($y0 + $y1) / 2.0}] }
                M5 { set position [expr {($x0 + $x1) / 2.0}] }
                default { continue }
            }
            incr checked
            if {abs($position - [on_grid $position 0.048 0.012]) > 0.0005} {
                lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict pins_on_track [expr {[llength $off_track] == 0}] "$checked instance pins, [llength $off_track] off track [lrange $off_track 0 4]"

# Every block pin joins a stand-in or a chip pin
set open {}
set joined 0
foreach sub {0 1} {
    foreach iterm [[$block findInst u_block_$sub] getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend open "u_block_$sub/[[$iterm getMTerm] getName]"
        } else {
            incr joined
        }
    }
}
verdict ports_joined [expr {[llength $open] == 0 && $joined > 0}] "$joined block pins joined, [llength $open] open [lrange $open 0 4]"

set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict check_placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

if {[llength $failures]} {
    finish
}

# ============================================================================
# Power grid
# ============================================================================

# M8 straps cross the blocks' M7 strap pins, M9 straps feed them. The cut
# pitches keep V7 and V8 within the kit's spacing rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid chip -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name blocks -macro -cells aktau_rcd
add_pdn_connect -grid blocks -layers {M7 M8} -cut_pitch {0.096 0.096}
pdngen

# Every M7 strap of both blocks takes V7 cuts from an M8 strap of its net
set fed 0
set unfed {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set cuts {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            set bottom [expr {$via eq "NULL" ? [[$sbox getTechVia] getBottomLayer] : [$via getBottomLayer]}]
            if {[$bottom getName] eq "M7"} {
                lappend cuts [box_um $sbox]
            }
        }
    }
    foreach sub {0 1} {
        set inst [$block findInst u_block_$sub]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne $net_name} {
                continue
            }
            foreach {layer rect} [join [$iterm getGeometries]] {
                set strap [box_um $rect]
                set count 0
                foreach cut $cuts {
                    if {[overlap $strap $cut]} {
                        incr count
                    }
                }
                if {$count > 0} {
                    incr fed
                } else {
                    lappend unfed "u_block_$sub/$net_name at [format {%.2f %.2f} {*}[lrange $strap 0 1]]"
                }
            }
        }
    }
}
verdict supply_fed [expr {[llength $unfed] == 0 && $fed > 0}] "$fed M7 strap pins fed from M8, [llength $unfed] not [lrange $unfed 0 3]"

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M7
global_route -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route_drc.rpt -verbose 0 -droute_end_iter 30

set markers 0
if {[file exists $work/route_drc.rpt]} {
    set channel [open $work/route_drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
verdict routing [expr {$markers == 0}] "$markers markers after detailed routing"
write_db $work/abstract_top.odb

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
    if {[$net isSpecial]} {
        continue
    }
    set iterms [$net getITerms]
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
    "$reached instance pins reached by their wires, [llength $unreached] not [lrange $unreached 0 4]"

# ============================================================================
# Outputs for DRC and timing
# ============================================================================

write_def $work/abstract_top.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/abstract_top.spef

# Windows of 10 um that straddle each block's edges, in chip coordinates
set windows ""
set size 10.0
foreach sub {0 1} {
    set x $block_x($sub)
    foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        set length [expr {max($ex1 - $ex0, $ey1 - $ey0)}]
        set count  [expr {int(ceil($length / $size))}]
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {($index + 0.5) * $length / $count}]
            set cx [expr {$ex0 + ($ex1 > $ex0 ? $along : 0.0)}]
            set cy [expr {$ey0 + ($ey1 > $ey0 ? $along : 0.0)}]
            if {$orient($sub) eq "MY"} {
                set cx [expr {$width - $cx}]
            }
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $block_y($sub)}]
            append windows [format "%d %.3f %.3f %.3f %.3f\n" $sub [expr {$cx - $size / 2}] [expr {$cy - $size / 2}] \
                [expr {$cx + $size / 2}] [expr {$cy + $size / 2}]]
        }
    }
}
write_text $work/windows.txt $windows

save_image -resolution 0.25 $work/abstract_top.png
finish
