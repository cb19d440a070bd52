#!/usr/bin/env bash
# ============================================================================
# figures.sh : layout and clock figures of one database
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

odb=${FIGURES_ODB:-build/flow/6_final.odb}
out=${FIGURES_OUT:-build/figures/$(basename "$odb" .odb)}

export FIGURES_ODB=$odb FIGURES_OUT=$out
export TOP=aktau_rcd VT_LIST="LVT RVT SLVT" NUM_CORES=1
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC_FILE=constraints/flow.sdc FLOW_DIR=$out

if [ ! -f "$odb" ]; then
    echo "FAIL figures: no database $odb"
    exit 1
fi

mkdir -p "$out"
rm -f "$out"/figures*.txt "$out"/latency_*.txt "$out"/*.log

# ============================================================================
# Sessions
# ============================================================================

# One mode and one corner a session, side by side on a thread each
failed=0
pids=()
for mode in ddr7200 ddr4800; do
    for corner in ss ff; do
        FIGURES_STEP=$mode FIGURES_CORNER=$corner openroad -no_splash -no_init -threads 1 -exit \
            scripts/figures.tcl > "$out/${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

if [ "$failed" -eq 0 ]; then
    for corner in ss ff; do
        FIGURES_STEP=match FIGURES_CORNER=$corner openroad -no_splash -no_init -threads 1 -exit \
            scripts/figures.tcl > "$out/match_$corner.log" 2>&1 || failed=1
    done
fi

for log in "$out"/*.log; do
    if grep -q "^\[ERROR\|^Error" "$log"; then
        grep "^\[ERROR\|^Error" "$log" | head -5
        failed=1
    fi
done

# ============================================================================
# Verdict
# ============================================================================

required="utilization_l slvt_share_cells fabric_insertion_max fabric_skew"
for tag in "" _ff; do
    required="$required core_registers_both_modes$tag core_match_worst$tag"
    for mode in ddr7200 ddr4800; do
        for key in core_tree_cells phy_ports_unregistered port_registers core_insertion_max \
                   core_skew core_skew_flops macro_insertion_max port_insertion_max; do
            required="$required ${mode}${tag}_$key"
        done
    done
done

cat "$out"/figures_ddr7200.txt "$out"/figures_ddr4800.txt "$out"/figures_match.txt \
    "$out"/figures_ddr7200_ff.txt "$out"/figures_ddr4800_ff.txt "$out"/figures_match_ff.txt \
    > "$out/figures.txt" 2>/dev/null
grep "^PARASITICS" "$out/figures.txt" | sort -u
grep "^FIGURE" "$out/figures.txt"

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
    echo "FIGURES FAIL $odb (logs in $out)"
    exit 1
fi
echo "FIGURES PASS $odb"
