#!/usr/bin/env bash
# ============================================================================
# shift_clocks_must_fail.sh : bad input that the shift clock check must reject
# ============================================================================
# Runs scripts/shift_clocks.tcl on the given database with scan_en held on
# the port (tests/cases/shift_clocks_port_held.sdc). It must exit 1 with a
# FAIL line for the scan flip-flops, not crash or pass.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

odb=${1:?give the database}
out=build/shift_clocks/case_port_held.txt
mkdir -p build/shift_clocks
rm -f $out

export TOP=aktau_rcd VT_LIST=${VT_LIST:-"LVT RVT SLVT"} PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export FLOW_DIR=build/shift_clocks NUM_CORES=${NUM_CORES:-4}
CHECK_ODB=$odb CHECK_SDC=tests/cases/shift_clocks_port_held.sdc CHECK_REPORT=$out \
    openroad -no_splash -no_init -threads $NUM_CORES -exit scripts/shift_clocks.tcl \
    > build/shift_clocks/case_port_held.log 2>&1
status=$?
if [ $status -ne 1 ]; then
    echo "FAIL port_held: the shift clock check exited $status, not 1"
    tail -5 build/shift_clocks/case_port_held.log
    exit 1
fi
if ! grep -q "^FAIL   scan flip-flops with a rising clock" "$out"; then
    echo "FAIL port_held: no FAIL line for the scan flip-flops in $out"
    exit 1
fi
echo "PASS port_held: $(grep "^FAIL   scan flip-flops with a rising clock" "$out")"
