# ============================================================================
# shift_clocks_port_held.sdc : bad input of the shift clock check
# ============================================================================
# Shift as its constraints stood before every clock gate was clocked:
# scan_en also held at 1 on the port, which holds the test enable of every
# functional clock gate, so OpenSTA passes no rising edge through them and
# the registers behind them have no clock. The check must fail on it.
source [file join [file dirname [info script]] .. .. constraints shift.sdc]
set_case_analysis 1 [get_ports scan_en]
