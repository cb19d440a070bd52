#!/usr/bin/env bash
# ============================================================================
# views.sh : hand-off views of aktau_rcd from the final database
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

odb=${VIEW_ODB:-build/flow/6_final.odb}
view_dir=${VIEW_DIR:-build/views}
threads=${VIEW_THREADS:-2}

export TOP=aktau_rcd
export VT_LIST="LVT RVT SLVT"
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export SDC_FILE=constraints/flow.sdc
export FLOW_DIR=$view_dir
export VIEW_ODB=$odb
export VIEW_DIR=$view_dir

if [ ! -f "$odb" ]; then
    echo "FAIL views: $odb does not exist"
    exit 1
fi
mkdir -p "$view_dir/logs"
rm -f "$view_dir"/aktau_rcd* "$view_dir"/views.txt "$view_dir"/logs/*.log

# One session of views.tcl, logged by its name
session() {
    local name=$1 cores=$2
    shift 2
    local start=$SECONDS
    if ! env "$@" NUM_CORES="$cores" openroad -no_splash -no_init -threads "$cores" -exit \
            scripts/views.tcl > "$VIEW_DIR/logs/$name.log" 2>&1; then
        tail -20 "$VIEW_DIR/logs/$name.log"
        echo "FAIL views: $name"
        return 1
    fi
    echo "done $name ($(( SECONDS - start )) s)"
}
export -f session

# ============================================================================
# Abstract, GDS, netlist and parasitics
# ============================================================================

session physical "$threads" VIEW_STEP=physical || exit 1

# ============================================================================
# Timing models and SDC
# ============================================================================

# One session a mode and corner, each on one thread, side by side
{
    for mode in ddr7200 ddr4800 shift; do
        for corner in ss ff tt; do
            echo "model_${mode}_$corner 1 VIEW_STEP=model VIEW_MODE=$mode VIEW_CORNER=$corner"
        done
        echo "sdc_$mode 1 VIEW_STEP=sdc VIEW_MODE=$mode"
    done
} | xargs -P "$threads" -L 1 bash -c 'session "$@"' session || exit 1

# ============================================================================
# Summary
# ============================================================================

session summary 1 VIEW_STEP=summary || exit 1
cat "$view_dir/views.txt"
