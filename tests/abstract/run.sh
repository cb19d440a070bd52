#!/usr/bin/env bash
# ============================================================================
# run.sh : the block's abstract and Liberty view in a scratch chip
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

work=${WORK_DIR:-$root/build/abstract}
view_dir=${VIEW_DIR:-$root/build/views}

export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export ABSTRACT_LEF=${ABSTRACT_LEF:-$view_dir/aktau_rcd.lef}
export ABSTRACT_LIB=${ABSTRACT_LIB:-$view_dir/aktau_rcd_ddr7200_slow.lib}
export ABSTRACT_NETLIST=$root/tests/abstract/abstract_top.v
export ABSTRACT_THREADS=${ABSTRACT_THREADS:-2}
export QT_QPA_PLATFORM=offscreen

for file in "$ABSTRACT_LEF" "$ABSTRACT_LIB"; do
    if [ ! -f "$file" ]; then
        echo "FAIL abstract: $file does not exist, run scripts/views.sh first"
        exit 1
    fi
done

# One chip per case in its own folder
run_case() {
    local case=$1
    mkdir -p "$work/$case"
    ABSTRACT_CASE=$case ABSTRACT_DIR=$work/$case \
        openroad -no_splash -no_init -threads "$ABSTRACT_THREADS" -exit tests/abstract/abstract_top.tcl \
        > "$work/$case/abstract.log" 2>&1
}

# ============================================================================
# Stand-in in the notch
# ============================================================================

run_case notch
grep -E "^(PASS|FAIL) " "$work/notch/abstract.log" | sed 's/^/notch: /'
if ! grep -q "^PASS abstract$" "$work/notch/abstract.log"; then
    tail -20 "$work/notch/abstract.log"
    echo "FAIL abstract: the stand-in in the notch did not pass"
    exit 1
fi

# ============================================================================
# Stand-in on the L
# ============================================================================

# Pushed 10 um into the block, it must fail on the obstructions
run_case overlap
grep -E "^(PASS|FAIL) " "$work/overlap/abstract.log" | sed 's/^/overlap: /'
if ! grep -q "^FAIL notch_clear" "$work/overlap/abstract.log"; then
    echo "FAIL abstract: the stand-in on the L was not rejected"
    exit 1
fi

echo "PASS abstract"
exit 0
