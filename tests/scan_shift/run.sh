#!/usr/bin/env bash
# ============================================================================
# run.sh : trace and shift every scan chain of a netlist
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
netlist=${NETLIST:-$root/build/flow/6_final.v}
order=${ORDER_FILE-$root/build/flow/3_place_chains.txt}
work=${WORK_DIR:-$root/build/scan_shift}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

# A case breaks a copy of the netlist and must make the check fail
case_name=
if [ $# -ge 2 ] && [ "$1" = "--case" ]; then
    case_name=$2
    work=$work/case_$case_name
elif [ $# -gt 0 ]; then
    echo "usage: run.sh [--case NAME]"
    exit 2
fi

mkdir -p "$work"
report=$work/report.txt
rm -f "$report" "$work/trace.json" "$work/trace.svh" "$work/netlist.v" "$work/sim.vvp" "$work/sim.log"

fail() {
    echo "FAIL scan_shift: $1" | tee "$report"
    exit 1
}

# ============================================================================
# Inputs and tools
# ============================================================================

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -d "$cells" ] || fail "no kit cell models in $cells"
for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done

if [ -n "$case_name" ]; then
    [ -f "$here/cases/$case_name.py" ] || fail "no case $case_name"
    python3 "$here/cases/$case_name.py" "$netlist" "$work/case_netlist.v" || fail "case $case_name did not apply"
    netlist=$work/case_netlist.v
fi

start=$(date +%s)

# ============================================================================
# Trace
# ============================================================================

order_option=()
[ -n "$order" ] && order_option=(--order "$order")
python3 "$here/scan_chains.py" trace --netlist "$netlist" --kit "$cells" --out "$work" \
    "${order_option[@]}" | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "trace of $netlist"

# ============================================================================
# Simulation
# ============================================================================

# Icarus prints "sorry" for the kit models' ifnone edge paths, which only
# carry zero delays here.
if ! iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb -I "$work" \
        "$here/scan_shift_tb.sv" \
        "$work/netlist.v" \
        "$work/cells.v" \
        "$root"/models/*.sv \
        "$cells"/asap7sc7p5t_*.v \
        >"$work/build.log" 2>&1; then
    grep -v sorry "$work/build.log" | head -20
    fail "simulation build"
fi

# Icarus before version 13 leaves the delayed signals of $setuphold
# undriven, so every kit flop would hold x
if grep -q "will not be driven" "$work/build.log"; then
    grep -m 3 "will not be driven" "$work/build.log"
    fail "$(command -v iverilog) does not drive the kit models' delayed signals"
fi

timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
grep -E "^(ERROR|PASS|FAIL)" "$work/sim.log" | head -40

# ============================================================================
# Report
# ============================================================================

python3 "$here/scan_chains.py" report --trace "$work/trace.json" --log "$work/sim.log" --report "$report"
status=$?
echo "scan_shift $(( $(date +%s) - start )) s"
exit $status
