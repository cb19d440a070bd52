# ============================================================================
# synth.tcl : yosys synthesis of aktau_rcd at SS
# ============================================================================
yosys -import

set top        $::env(TOP)
set flow_dir   $::env(FLOW_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set vt_list    $::env(VT_LIST)
set first_tag  [string map {VT ""} [lindex $vt_list 0]]
set report_dir $flow_dir/reports

# ============================================================================
# Libraries
# ============================================================================

set cell_libs {}
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
set flop_lib   [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_2*.lib]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]

# Flops without a scan twin are barred, so every flop can be swapped to SDFH
# after synthesis. Scan flops and ICGs are placed only by the flow.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

set lib_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend lib_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# ============================================================================
# Elaboration
# ============================================================================

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach {name value} $::env(TOP_PARAMS) {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# Arrays become one flop per word before synth can widen or reshape them,
# and state machines keep their RTL encoding, so that every register keeps
# its RTL name and bit numbering for the proof against the RTL
yosys proc
memory_collect
memory_map
synth -flatten -nofsm -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# ============================================================================
# Clock gates
# ============================================================================

# PHY port registers keep a free clock for the early branch, and the clock
# mux builds its own gating, so both are left out of inference.
select -set flops t:\$_*DFF*
select -set phy_inputs w:dq_rx_data w:dq_wl_sample %u w:ca_* %u %co3:+\[D\] @flops %i
select -set phy_outputs w:dq_tx_data w:dq_tx_oe %u w:alert_n %u %ci3:+\[Q\] @flops %i
select -set clock_control a:src=*clock_control.sv* @flops %i
select -set ungated @phy_inputs @phy_outputs %u @clock_control %u
tee -o $report_dir/synth_ungated.txt select -count @phy_inputs
tee -a $report_dir/synth_ungated.txt select -count @phy_outputs
tee -a $report_dir/synth_ungated.txt select -count @clock_control

# clockgate ignores a selection, so the excluded flops lose their enables to
# multiplexers first
dffunmap @ungated
clockgate -pos ICGx1_ASAP7_75t_$first_tag ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(GATE_MIN_FLOPS)

# ============================================================================
# Mapping
# ============================================================================

# Adders are not mapped to the kit's full and half adders, and synth runs no
# ABC of its own. ABC's speed script then maps all logic at once, which was
# the faster choice on ASAP7 at this size.
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print

# Registers keep their RTL names for equivalence and scan reports
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $flow_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $constr "set_load 3.898"
close $constr

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $flow_dir/abc.constr
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
