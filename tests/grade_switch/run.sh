#!/usr/bin/env bash
# ============================================================================
# run.sh : timed grade switch and shift simulation of the netlist
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${NETLIST:-build/flow/6_final.v}
odb=${ODB:-${netlist%.v}.odb}
spef=${SPEF:-${odb%.odb}.spef}
case_name=${CASE:-}
threads=${NUM_CORES:-2}
[ "$threads" -gt 2 ] && threads=2

export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
views=build/grade_switch/views
work=build/grade_switch${case_name:+/cases/$case_name}
report=$work/report.txt
mkdir -p "$views" "$work"

fail() {
    echo "FAIL grade_switch: $1"
    { echo "FAIL grade_switch: $1"; echo "netlist $netlist"; } > "$report"
    exit 1
}

for file in "$netlist" "$odb"; do
    [ -f "$file" ] || fail "missing $file"
done
[ -f "$spef" ] || spef=""
start=$(date +%s)

# ============================================================================
# Views
# ============================================================================

# Rebuilt when the netlist, database or parasitics change
stamp=$( { sha256sum "$netlist"; ls -l --time-style=+%s "$odb" ${spef:+"$spef"}; \
           sha256sum tests/grade_switch/*.py tests/grade_switch/*.tcl tests/grade_switch/*.sv; } | sha256sum | cut -d' ' -f1)
if [ "$(cat "$views/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$views/stamp"
    echo "== views of $netlist"
    TOP=aktau_rcd NUM_CORES=$threads VT_LIST="LVT RVT SLVT" SDC_FILE=constraints/flow.sdc \
        FLOW_DIR="$views" VIEW_ODB="$odb" VIEW_SPEF="$spef" VIEW_DIR="$views" \
        openroad -no_splash -no_init -threads "$threads" -exit tests/grade_switch/write_views.tcl \
        > "$views/views.log" 2>&1 || { tail -20 "$views/views.log"; fail "SDF not written"; }
    python3 tests/grade_switch/cell_models.py "$netlist" "$views/cells.v" > "$views/models.log" 2>&1 \
        || { cat "$views/models.log"; fail "cell models not written"; }
    python3 tests/grade_switch/sim_views.py "$netlist" "$views/cells.v" "$views" --sdf "$views/slow.sdf" \
        > "$views/sim_views.log" 2>&1 || { cat "$views/sim_views.log"; fail "simulation views not written"; }
    iverilog -g2012 -gspecify -I"$views" -o "$views/grade_switch_tb.vvp" -s grade_switch_tb \
        tests/grade_switch/grade_switch_tb.sv tests/grade_switch/root_monitor.sv \
        "$views/cells.v" "$views/macros.v" "$views/netlist.v" \
        models/fakeram_256x64.sv models/fakeram7_128x64.sv > "$views/build.log" 2>&1 \
        || { cat "$views/build.log"; fail "bench build"; }
    echo "$stamp" > "$views/stamp"
fi

# ============================================================================
# Simulation
# ============================================================================

arguments=()
if [ -n "$case_name" ]; then
    [ -f "tests/grade_switch/cases/$case_name.args" ] || fail "no case $case_name"
    read -r -a arguments < "tests/grade_switch/cases/$case_name.args"
fi

echo "== simulation${case_name:+, case $case_name}"
log=$work/run.log
vvp -n "$views/grade_switch_tb.vvp" "${arguments[@]}" > "$log" 2>&1
runtime=$(( $(date +%s) - start ))

verdict=$(grep -E "^(PASS|FAIL) grade_switch" "$log" | tail -1)
[ -n "$verdict" ] || verdict="FAIL grade_switch: no result"

# ============================================================================
# Report
# ============================================================================

parasitics=$(grep "^parasitics:" "$views/views.log" | sed 's/parasitics: //')
{
    echo "Grade switch gate-level simulation${case_name:+, case $case_name}"
    echo
    echo "netlist      $netlist"
    echo "database     $odb"
    echo "delays       SDF of the slow corner (SS, 0.63 V, 100 C) written by OpenSTA, greatest"
    echo "             value of each triple and of each conditional arc, parasitics $parasitics;"
    echo "             set as path delays of the cell models; wire delay to each cell input added"
    echo "             to the paths from that input; wire delays to flop data pins, macro pins and"
    echo "             ports dropped; macros delayed by their clock-to-output arc; no timing checks"
    echo "models       cells from the SS Liberty by cell_models.py; macros models/*.sv"
    echo "simulator    $(iverilog -V 2>&1 | head -1)"
    echo "arguments    ${arguments[*]:-none}"
    echo "annotation   $(grep "cells annotated" "$views/sim_views.log")"
    echo "runtime      $runtime s"
    echo
    grep -E "^(SUMMARY|RESETS|ROOT|HALF_BURSTS|EXIT)" "$log"
    echo
    grep -E "^ERROR" "$log" | head -20
    echo "$verdict"
} > "$report"

cat "$report"
[[ "$verdict" == PASS* ]]
