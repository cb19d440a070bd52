# ============================================================================
# write_views.tcl : slow-corner SDF for the switch simulation
# ============================================================================
source flow/setup.tcl

set odb    $::env(VIEW_ODB)
set spef   [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set output $::env(VIEW_DIR)

load_design $odb

# ============================================================================
# Clocks without case analysis
# ============================================================================

# Every mux gate must carry delays, so the mode files with their case
# analysis are not read here.
create_clock -name phy_a  -period 1111.0  [get_ports clk_phy_a]
create_clock -name phy_b  -period 1667.0  [get_ports clk_phy_b]
create_clock -name fabric -period 4000.0  [get_ports clk_fabric]
create_clock -name scan   -period 10000.0 [get_ports clk_scan]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Parasitics
# ============================================================================

if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: extracted, $spef"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# ============================================================================
# SDF
# ============================================================================

write_sdf -digits 4 -no_timestamp $output/slow.sdf
