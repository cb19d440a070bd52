#!/usr/bin/env bash
# ============================================================================
# hold_classes.sh : hold buffers of one build by stage, class and corner
# ============================================================================
# hold_classes.sh [FLOW_DIR] [OUT_DIR]
#
# Lists the hold buffers of each stage database present (tree 4_1_cts.odb,
# shift 4_2_shift.odb, capture 4_cts.odb, route 5_1_grt.odb, ECO
# 5_3_eco.odb), then times the last database of the build (6_final.odb with
# its SPEF, or else the latest stage database, estimated as the flow did) in
# each mode and corner, one session each, and sorts every buffer by the
# path it repairs (scripts/hold_classes.py). A missing session result fails.
set -u
cd "$(dirname "$0")/.."

flow=${1:-build/flow}
out=${2:-build/hold_classes}
threads=${HOLD_THREADS:-6}

export TOP=aktau_rcd VT_LIST="LVT RVT SLVT" NUM_CORES=1
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC_FILE=constraints/flow.sdc FLOW_DIR=$out
openroad="openroad -no_splash -no_init -threads 1 -exit"

mkdir -p "$out"
rm -f "$out"/names_*.txt "$out"/paths_*.txt "$out"/hold_*.txt "$out"/*.log

# The database the buffers are judged on
spef=""
final=""
if [ -f "$flow/6_final.odb" ]; then
    final=$flow/6_final.odb
    spef=$flow/6_final.spef
    if [ ! -f "$spef" ]; then
        echo "FAIL hold_classes: $final has no SPEF beside it"
        exit 1
    fi
else
    for candidate in 5_3_eco 5_1_grt 4_cts 4_1_cts; do
        if [ -f "$flow/$candidate.odb" ]; then
            final=$flow/$candidate.odb
            break
        fi
    done
fi
if [ -z "$final" ]; then
    echo "FAIL hold_classes: no stage database in $flow"
    exit 1
fi
echo "hold_classes: final database $final${spef:+ with $spef}"

# ============================================================================
# Names of each stage's database
# ============================================================================

failed=0
pids=()
for pair in tree:4_1_cts shift:4_2_shift capture:4_cts route:5_1_grt eco:5_3_eco final:final; do
    stage=${pair%%:*}
    odb=$flow/${pair#*:}.odb
    [ "$stage" = final ] && odb=$final
    [ -f "$odb" ] || continue
    HOLD_STEP=names HOLD_ODB=$odb HOLD_OUT=$out/names_$stage.txt \
        $openroad scripts/hold_classes.tcl > "$out/names_$stage.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
if [ $failed -ne 0 ]; then
    echo "FAIL hold_classes: a name session failed"
    tail -5 "$out"/names_*.log
    exit 1
fi

# Buffers of each mode: tree and route repair in the flow constraints, the
# ECO stage in those of shift (the Makefile's ECO_SDC)
python3 - "$out" <<'EOF'
import os, sys
out = sys.argv[1]
def names(stage):
    path = os.path.join(out, f"names_{stage}.txt")
    if not os.path.exists(path):
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}
final = names("final")
order = ["tree", "shift", "capture", "route", "eco"]
stage_sets = {stage: names(stage) for stage in order}
modes = {"flow": ["tree", "route"], "shift": ["shift", "eco"], "capture": ["capture"]}
for mode, stages in modes.items():
    with open(os.path.join(out, f"buffers_{mode}.txt"), "w") as handle:
        for name in sorted(final):
            first = next((stage for stage in order if name in stage_sets[stage]), None)
            if first in stages:
                handle.write(name + "\n")
EOF

# ============================================================================
# Paths, one mode and corner a session
# ============================================================================

pids=()
for mode in flow shift capture; do
    for corner in ss ff; do
        HOLD_STEP=paths HOLD_ODB=$final HOLD_SPEF=$spef HOLD_CORNER=$corner \
            HOLD_SDC=constraints/$mode.sdc HOLD_BUFFERS=$out/buffers_$mode.txt \
            HOLD_OUT=$out/paths_${mode}_$corner.txt \
            $openroad scripts/hold_classes.tcl > "$out/paths_${mode}_$corner.log" 2>&1 &
        pids+=($!)
        while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
            sleep 5
        done
    done
done
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
if [ $failed -ne 0 ]; then
    echo "FAIL hold_classes: a path session failed"
    grep -h -B2 -A3 -i error "$out"/paths_*.log | head -20
    exit 1
fi
grep -h "^hold_classes:" "$out"/paths_*.log

python3 scripts/hold_classes.py "$out"
