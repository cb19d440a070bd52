# ============================================================================
# figures_late_sram.tcl : a database with one SRAM clocked late
# ============================================================================

# Bad input for the figures check: the buffer that clocks the first SRAM
# becomes a hold buffer, which delays that SRAM's clock pin by well over
# 100 ps at SS while every flop keeps its arrival. The core skew over flops
# and SRAM clock pins must then fail, and the flops' own spread stays put.
read_db $::env(CASE_IN)

set block  [ord::get_db_block]
set buffer [$block findInst clkbuf_macro_0]
if {$buffer eq "NULL"} {
    error "the database has no clkbuf_macro_0"
}
$buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
write_db $::env(CASE_OUT)
