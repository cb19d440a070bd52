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
corner=${CORNER:-SS}
case_name=${CASE:-}
threads=${NUM_CORES:-2}
[ "$threads" -gt 2 ] && threads=2

# One folder a corner, its SDF shared with the timed scan shift
folder=build/grade_switch/$(echo "$corner" | tr '[:upper:]' '[:lower:]')
views=$folder/views
work=$folder${case_name:+/cases/$case_name}
report=$work/report.txt
mkdir -p "$work"

fail() {
    echo "FAIL grade_switch $corner: $1"
    { echo "FAIL grade_switch $corner: $1"; echo "netlist $netlist"; } > "$report"
    exit 1
}

case $corner in
    SS|FF) ;;
    *)     fail "corner $corner is neither SS nor FF" ;;
esac
for file in "$netlist" "$odb"; do
    [ -f "$file" ] || fail "missing $file"
done
[ -f "$spef" ] || spef=""
start=$(date +%s)

# ============================================================================
# Views
# ============================================================================

CORNER=$corner NETLIST=$netlist ODB=$odb SPEF=$spef THREADS=$threads \
    SDF_DIR=$folder/sdf VIEW_DIR=$views bash tests/grade_switch/timed_views.sh || fail "views of corner $corner"

stamp=$( { cat "$views/stamp"; sha256sum tests/grade_switch/*.sv; } | sha256sum | cut -d' ' -f1)
if [ "$(cat "$views/bench_stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$views/bench_stamp"
    iverilog -g2012 -gspecify -I"$views" -o "$views/grade_switch_tb.vvp" -s grade_switch_tb \
        tests/grade_switch/grade_switch_tb.sv tests/grade_switch/root_monitor.sv \
        "$views/cells.v" "$views/macros.v" "$views/netlist.v" \
        models/fakeram_256x64.sv models/fakeram7_128x64.sv > "$views/build.log" 2>&1 \
        || { cat "$views/build.log"; fail "bench build"; }
    echo "$stamp" > "$views/bench_stamp"
fi

# ============================================================================
# Simulation
# ============================================================================

arguments=()
if [ -n "$case_name" ]; then
    [ -f "tests/grade_switch/cases/$case_name.args" ] || fail "no case $case_name"
    read -r -a arguments < "tests/grade_switch/cases/$case_name.args"
fi

echo "== simulation at $corner${case_name:+, case $case_name}"
log=$work/run.log
vvp -n "$views/grade_switch_tb.vvp" "${arguments[@]}" > "$log" 2>&1
runtime=$(( $(date +%s) - start ))

verdict=$(grep -E "^(PASS|FAIL) grade_switch" "$log" | tail -1)
[ -n "$verdict" ] || verdict="FAIL grade_switch: no result"

# The summary lines must show the pass on their own: both roots at least
# 500 ps in every phase, every read half-burst at the pins and counted,
# every write counted, and no root reset without its pin
problems=$(awk '
    /^ROOT / {
        roots++
        for (i = 1; i <= NF; i++) {
            if ($i == "shortest" && ($(i + 2) !~ /^[0-9.]+$/ || $(i + 2) + 0 < 500))
                bad = bad " short " $(i + 1) " phase at " $2
            if ($i == "unknown" && $(i + 1) != 0) bad = bad " unknown " $2
        }
    }
    /^RESETS / { resets++; if ($(NF - 2) + 0 != 0 || $NF + 0 != 0) bad = bad " root reset without its pin" }
    /^HALF_BURSTS read / { reads++; if ($4 != $8 || $4 != $12 || $4 == 0) bad = bad " read half-bursts" }
    /^HALF_BURSTS write / { writes++; if ($4 != $8 || $4 == 0 || $10 != 0) bad = bad " write half-bursts" }
    /^HALF_BURSTS cycles / { cycles++; if ($6 + 0 != 0 || $NF + 0 != 0) bad = bad " wrong enables or data" }
    END {
        if (roots != 2 || resets != 1 || reads != 1 || writes != 1 || cycles != 1)
            bad = bad " summary lines missing"
        print bad
    }' "$log")
if [ -n "$problems" ] && [[ "$verdict" == PASS* ]]; then
    verdict="FAIL grade_switch: the bench passed, but its summary shows$problems"
fi

# ============================================================================
# Report
# ============================================================================

{
    echo "Grade switch gate-level simulation, corner $corner${case_name:+, case $case_name}"
    echo
    echo "netlist      $netlist"
    echo "database     $odb"
    echo
    echo "Delays"
    cat "$views/annotation.txt"
    echo
    echo "models       cells from the $corner Liberty by cell_models.py, macros models/*.sv"
    echo "simulator    $(iverilog -V 2>&1 | head -1)"
    echo "arguments    ${arguments[*]:-none}"
    echo "runtime      $runtime s"
    echo
    grep -E "^(SUMMARY|RESETS|ROOT|HALF_BURSTS|EXIT)" "$log"
    echo
    grep -E "^ERROR" "$log" | head -20
    echo "$verdict, corner $corner"
} > "$report"

cat "$report"
[[ "$verdict" == PASS* ]]
