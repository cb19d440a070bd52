#!/usr/bin/env bash
# ============================================================================
# pattern_enable_held.sh : pattern bank 0 enable stuck at power-up
# ============================================================================
# No output shows the unknown enable, and the macro model skips a write under
# it, so only the check at the macro pins of the netlist run sees it.
set -eu

case $1 in
    netlist)
        python3 "$(dirname "$0")/../hold_flops.py" "$2" "$3" 'u_pattern_memory\.g_bank\[0\]\.enable_reg'
        ;;
    *)
        echo "the macro pins are checked in the netlist run only"
        exit 1
        ;;
esac
