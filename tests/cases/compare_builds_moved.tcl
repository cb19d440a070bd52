# ============================================================================
# compare_builds_moved.tcl : one cell moved by a site in a routed database
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(CASE_INST)]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
write_db $::env(CASE_OUT)
