# ============================================================================
# hold_crossings_bad.tcl : plants a hold buffer ahead of a first stage
# ============================================================================
# The hold-crossing check must fail on the database this writes.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set flop "NULL"
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq {u_control_registers.request_synchronizer.lane[0].stage[1].flop.u_flop}} {
        set flop $inst
    }
}
if {$flop eq "NULL"} {
    error "no request synchronizer first stage"
}
set input [$flop findITerm D]
set old   [$input getNet]
set new   [odb::dbNet_create $block hold_planted_net]
set hold  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_planted]
$input disconnect
$input connect $new
[$hold findITerm A] connect $old
[$hold findITerm Y] connect $new
$hold setLocation {*}[$flop getLocation]
$hold setPlacementStatus PLACED

write_db $::env(BAD_ODB)
