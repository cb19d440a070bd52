#!/usr/bin/env bash
# ============================================================================
# run.sh : trace and shift every scan chain of a netlist
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
netlist=${NETLIST:-$root/build/flow/6_final.v}
order=${ORDER_FILE-$root/build/flow/4_cts_chains.txt}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

# Without CORNER the shift runs at zero delay on the kit's models. With
# CORNER=SS or FF it runs on the timed views of that corner, whose SDF the
# grade switch simulation shares.
corner=${CORNER:-}
if [ -n "$corner" ]; then
    folder=$(echo "$corner" | tr '[:upper:]' '[:lower:]')
    odb=${ODB:-${netlist%.v}.odb}
    spef=${SPEF:-${odb%.odb}.spef}
    sdf_dir=${SDF_DIR:-$root/build/grade_switch/$folder/sdf}
    work=${WORK_DIR:-$root/build/scan_shift/$folder}
    label="scan_shift $corner"
else
    work=${WORK_DIR:-$root/build/scan_shift}
    label="scan_shift"
fi

# A case breaks a copy of the netlist, or of the SDF in a timed run, and
# must make the check fail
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
rm -f "$report" "$work/trace.json" "$work/trace.svh" "$work/netlist.v" "$work/sim.vvp" "$work/sim.log" \
      "$work/case.sdf"

fail() {
    echo "FAIL $label: $1" | tee "$report"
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
case $corner in
    ""|SS|FF) ;;
    *)        fail "corner $corner is neither SS nor FF" ;;
esac

start=$(date +%s)

# Timed views of the corner, SDF first since a case may edit it
if [ -n "$corner" ]; then
    [ -f "$odb" ] || fail "no database $odb"
    [ -f "$spef" ] || spef=""
    CORNER=$corner NETLIST=$netlist ODB=$odb SPEF=$spef THREADS=2 SDF_DIR=$sdf_dir VIEW_DIR=$work/views \
        bash "$root/tests/grade_switch/timed_views.sh" sdf || fail "SDF of corner $corner"
fi

if [ -n "$case_name" ]; then
    [ -f "$here/cases/$case_name.py" ] || fail "no case $case_name"
    sdf_arguments=()
    [ -n "$corner" ] && sdf_arguments=("$sdf_dir/delays.sdf" "$work/case.sdf")
    python3 "$here/cases/$case_name.py" "$netlist" "$work/case_netlist.v" "${sdf_arguments[@]}"
    status=$?
    if [ $status -eq 3 ]; then
        echo "SKIP $label: case $case_name does not apply to this run" | tee "$report"
        exit 3
    fi
    [ $status -eq 0 ] || fail "case $case_name did not apply"
    netlist=$work/case_netlist.v
fi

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

if [ -n "$corner" ]; then
    case_sdf=()
    [ -f "$work/case.sdf" ] && case_sdf=(SDF_FILE="$work/case.sdf")
    env CORNER="$corner" NETLIST="$netlist" ODB="$odb" SPEF="$spef" THREADS=2 SDF_DIR="$sdf_dir" \
        VIEW_DIR="$work/views" "${case_sdf[@]}" bash "$root/tests/grade_switch/timed_views.sh" \
        || fail "timed views of corner $corner"
    if ! iverilog -g2012 -gspecify -o "$work/sim.vvp" -s scan_shift_tb -I "$work" \
            "$here/scan_shift_tb.sv" \
            "$work/views/netlist.v" \
            "$work/views/cells.v" \
            "$work/views/macros.v" \
            "$root"/models/*.sv \
            >"$work/build.log" 2>&1; then
        head -20 "$work/build.log"
        fail "simulation build"
    fi
    delays=(--delays "$work/views/annotation.txt" --corner "$corner")
else
    # Icarus prints "sorry" for the kit models' ifnone edge paths, which
    # only carry zero delays here.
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
    delays=()
fi

timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
grep -E "^(ERROR|PASS|FAIL)" "$work/sim.log" | head -40

# ============================================================================
# Report
# ============================================================================

python3 "$here/scan_chains.py" report --trace "$work/trace.json" --log "$work/sim.log" --report "$report" \
    "${delays[@]}"
status=$?
echo "$label $(( $(date +%s) - start )) s"
exit $status
