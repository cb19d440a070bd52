#!/usr/bin/env bash
# ============================================================================
# hold_crossings.sh : hold-crossing check and its planted failure
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

export TOP=aktau_rcd
export NUM_CORES=${NUM_CORES:-2}
export VT_LIST=${VT_LIST:-"LVT RVT SLVT"}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export SDC_FILE=constraints/flow.sdc
export FLOW_DIR=build/hold_crossings
mkdir -p $FLOW_DIR
odb=${CHECK_ODB:-build/flow/6_final.odb}
openroad="openroad -no_splash -no_init -threads $NUM_CORES -exit"

# Planted failure first: a hold buffer ahead of a synchronizer's first stage
CHECK_ODB=$odb BAD_ODB=$FLOW_DIR/planted.odb $openroad tests/cases/hold_crossings_bad.tcl > $FLOW_DIR/planted.log 2>&1
if CHECK_ODB=$FLOW_DIR/planted.odb $openroad scripts/hold_crossings.tcl >> $FLOW_DIR/planted.log 2>&1; then
    echo "hold_crossings: the planted buffer was not found"
    exit 1
fi
echo "hold_crossings: planted buffer found, as it must be"

CHECK_ODB=$odb $openroad scripts/hold_crossings.tcl | tee $FLOW_DIR/report.txt | grep -v '^\[INFO'
