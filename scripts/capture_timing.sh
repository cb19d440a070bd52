#!/usr/bin/env bash
# ============================================================================
# capture_timing.sh : scan capture timing at SS and FF
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

odb=${CAPTURE_ODB:-build/flow/6_final.odb}
sdc=${CAPTURE_SDC:-constraints/capture.sdc}
out=${CAPTURE_OUT:-build/capture/$(basename "$odb" .odb)}

export CAPTURE_ODB=$odb CAPTURE_SDC=$sdc CAPTURE_OUT=$out
export TOP=aktau_rcd VT_LIST="LVT RVT SLVT" NUM_CORES=1
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC_FILE=$sdc FLOW_DIR=$out

for file in "$odb" "$sdc"; do
    if [ ! -f "$file" ]; then
        echo "FAIL capture timing: no file $file"
        exit 1
    fi
done

mkdir -p "$out"
rm -f "$out"/figures*.txt "$out"/paths_*.txt "$out"/*.log

# ============================================================================
# Sessions
# ============================================================================

# One corner a session, both corners side by side on a thread each
failed=0
pids=()
for corner in slow fast; do
    CAPTURE_CORNER=$corner openroad -no_splash -no_init -threads 1 -exit scripts/capture_timing.tcl \
        > "$out/$corner.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

# A constraint that names nothing, or a Tcl error, stops the verdict
for log in "$out"/*.log; do
    if grep -q "^\[ERROR\|^Error\|STA-0[0-9]*\].*not found\|no objects" "$log"; then
        grep "^\[ERROR\|^Error\|STA-0[0-9]*\].*not found\|no objects" "$log" | head -5
        failed=1
    fi
done

# ============================================================================
# Verdict
# ============================================================================

cat "$out"/figures_slow.txt "$out"/figures_fast.txt > "$out/figures.txt" 2>/dev/null
grep "^PARASITICS\|^SDC" "$out/figures.txt"
grep "^FIGURE" "$out/figures.txt"

required=""
for corner in slow fast; do
    for group in core_to_fabric fabric_to_core; do
        for check in setup hold; do
            required="$required ${corner}_${group}_${check}_endpoints ${corner}_${group}_${check}_wns"
        done
    done
    required="$required ${corner}_all_setup_wns ${corner}_all_hold_wns"
done
for key in $required; do
    values=$(awk -v key="$key" '$1 == "FIGURE" && $2 == key {print $3}' "$out/figures.txt")
    if [ -z "$values" ]; then
        echo "MISSING $key"
        failed=1
    elif ! [[ $values =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "UNPARSED $key: $values"
        failed=1
    fi
done
if grep -q "^FIGURE.* FAIL " "$out/figures.txt"; then
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "CAPTURE TIMING FAIL $odb (paths and logs in $out)"
    exit 1
fi
echo "CAPTURE TIMING PASS $odb"
