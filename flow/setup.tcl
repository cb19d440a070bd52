# ============================================================================
# setup.tcl : kit views, corner and parasitics for OpenROAD
# ============================================================================

set top          $::env(TOP)
set flow_dir     $::env(FLOW_DIR)
set report_dir   $flow_dir/reports
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set vt_list      $::env(VT_LIST)
set first_tag    [string map {VT ""} [lindex $vt_list 0]]

set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# ============================================================================
# Physical views
# ============================================================================

proc read_physical_views {} {
    global lef_dir vt_list
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        set tag [string map {VT ""} $vt]
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x64.lef
    read_lef $lef_dir/fakeram7_128x64.lef
}

# ============================================================================
# Timing views at SS
# ============================================================================

proc read_timing_views {} {
    global lib_dir vt_list
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_128x64.lib
}

# ============================================================================
# Cell choice
# ============================================================================

# Repair may use no flop, latch or ICG, and none of the weak xp cells.
# The HB hold buffers stay barred until the hold stage asks for them.
proc set_cell_choice {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}]
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit's correlated layer values hold for signals. Clock nets are routed
# on M5 and above, so they are estimated on M5 in place of the kit's 51 ohm/um.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ============================================================================
# Database and constraints
# ============================================================================

proc load_design {odb} {
    read_timing_views
    read_db $odb
    set_cell_choice
    set_parasitics
}

# The flow's sessions refer port budgets to the register nearest the mean
# arrival (ports.tcl), so the sign-off reference registers are no flow input
proc read_constraints {} {
    set ::reference_nearest 1
    read_sdc $::env(SDC_FILE)
}
