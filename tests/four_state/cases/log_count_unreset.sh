#!/usr/bin/env bash
# ============================================================================
# log_count_unreset.sh : fail log count without its reset
# ============================================================================
# seq_fail follows the count, so both levels must show it unknown.
set -eu

case $1 in
    rtl)
        sed -i "/log_count *<= 8'd0;/d" "$2/fail_log.sv"
        ;;
    netlist)
        python3 "$(dirname "$0")/../hold_flops.py" "$2" "$3" 'u_fail_log\.log_count\[\d+\]_reg'
        ;;
esac
