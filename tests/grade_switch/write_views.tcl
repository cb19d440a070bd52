# ============================================================================
# write_views.tcl : SDF of one corner for the timed simulations
# ============================================================================
source flow/setup.tcl

set odb    $::env(VIEW_ODB)
set spef   [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set corner $::env(VIEW_CORNER)
set sdf    $::env(VIEW_SDF)

# ============================================================================
# Views of one corner
# ============================================================================

# The session loads this corner alone. With a second corner loaded,
# write_sdf gives the slow delays whichever corner it is asked for.
if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
}
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

set libraries [lmap library [get_libs *] {get_name $library}]
foreach library $libraries {
    if {![string match "fakeram*" $library] && ![string match "*_${corner}_*" $library]} {
        error "library $library is not of corner $corner"
    }
}
puts "libraries: [join [lsort $libraries] { }]"

read_db $odb
set_parasitics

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

write_sdf -digits 4 -no_timestamp $sdf
puts "sdf: $sdf"
