#!/usr/bin/env bash
# ============================================================================
# alert_count_unreset.sh : alert counter without its reset
# ============================================================================
# In RTL the unknown count only meets an if, which Icarus takes as false, so
# alert_n looks high. Only the netlist shows it unknown.
set -eu

case $1 in
    rtl)
        sed -i "/alert_remaining *<= 2'd0;/d" "$2/ca_receiver.sv"
        ;;
    netlist)
        python3 "$(dirname "$0")/../hold_flops.py" "$2" "$3" 'u_ca_receiver\.alert_remaining\[\d+\]_reg'
        ;;
esac
