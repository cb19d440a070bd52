#!/usr/bin/env bash
# ============================================================================
# run.sh : both blocks' views in a scratch chip, and its bad cases
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

work=${WORK_DIR:-$root/build/abstract}
view_dir=${VIEW_DIR:-$root/build/views}
threads=${ABSTRACT_THREADS:-2}

export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export VIEW_DIR=$view_dir
export ABSTRACT_THREADS=$threads
export QT_QPA_PLATFORM=offscreen

modes="ddr7200 ddr4800 shift"
corners="ss ff"

needed="aktau_rcd.lef aktau_rcd.gds"
for mode in $modes; do
    for corner in $corners; do
        needed="$needed aktau_rcd_${mode}_$corner.lib"
    done
done
for file in $needed; do
    if [ ! -f "$view_dir/$file" ]; then
        echo "FAIL abstract: $view_dir/$file does not exist, run scripts/views.sh first"
        exit 1
    fi
done

# One chip in its own folder, with the abstract given
run_chip() {
    local case=$1 lef=$2
    rm -rf "${work:?}/$case"
    mkdir -p "$work/$case"
    ABSTRACT_CASE=$case ABSTRACT_DIR=$work/$case ABSTRACT_LEF=$lef \
        openroad -no_splash -no_init -threads "$threads" -exit tests/abstract/abstract_top.tcl \
        > "$work/$case/chip.log" 2>&1
}

failed=0
start=$SECONDS

# ============================================================================
# Both instances, routed
# ============================================================================

run_chip chip "$view_dir/aktau_rcd.lef"
grep -E "^(PASS|FAIL) " "$work/chip/chip.log"
if ! grep -q "^PASS chip$" "$work/chip/chip.log"; then
    tail -20 "$work/chip/chip.log"
    echo "FAIL abstract: the chip did not place and route"
    exit 1
fi
echo "chip routed in $(( SECONDS - start )) s"

# ============================================================================
# DRC along the blocks' edges
# ============================================================================

ABSTRACT_DIR=$work/chip ABSTRACT_LEF=$view_dir/aktau_rcd.lef ABSTRACT_GDS=$view_dir/aktau_rcd.gds \
    "$PYTHON_EXE" tests/abstract/drc.py > "$work/chip/drc_windows.log" 2>&1 || failed=1
cat "$work/chip/drc_windows.log"
grep -q "^PASS drc" "$work/chip/drc_windows.log" || failed=1

# ============================================================================
# Timing of each mode at SS and FF
# ============================================================================

timing() {
    ABSTRACT_DIR=$1 ABSTRACT_MODE=$2 ABSTRACT_CORNER=$3 \
        sta -no_init -no_splash -exit tests/abstract/timing.tcl > "$1/timing_$2_$3.log" 2>&1
    return 0
}
export -f timing
for mode in $modes; do
    for corner in $corners; do
        echo "$work/chip $mode $corner"
    done
done | xargs -P "$threads" -L 1 bash -c 'timing "$@"' timing

for mode in $modes; do
    for corner in $corners; do
        log=$work/chip/timing_${mode}_$corner.log
        grep -E "^(arrival|slack)_" "$log"
        grep -E "^(PASS|FAIL) " "$log"
        if [ "$(grep -c '^PASS ' "$log")" -ne 2 ] || grep -q "^FAIL " "$log"; then
            tail -5 "$log"
            failed=1
        fi
    done
done

# ============================================================================
# Bad cases
# ============================================================================

# Subchannel 1 pushed into the notch of subchannel 0
run_chip overlap "$view_dir/aktau_rcd.lef"
grep -E "^(FAIL|  u_)" "$work/overlap/chip.log" | sed 's/^/overlap: /'
if ! grep -q "^FAIL placement_clear" "$work/overlap/chip.log"; then
    echo "FAIL abstract: a block in the other's notch was not rejected"
    failed=1
fi

# A view with ca_data[0] moved off the notch's edge
mkdir -p "$work"
tclsh tests/cases/abstract_pin_off_edge.tcl "$view_dir/aktau_rcd.lef" "$work/pin_off_edge.lef" || failed=1
run_chip pin_off_edge "$work/pin_off_edge.lef"
grep -E "^FAIL " "$work/pin_off_edge/chip.log" | sed 's/^/pin_off_edge: /'
if ! grep -q "^FAIL pins_on_edge" "$work/pin_off_edge/chip.log"; then
    echo "FAIL abstract: a view with a pin off its edge was not rejected"
    failed=1
fi

echo "abstract test took $(( SECONDS - start )) s"
if [ "$failed" -ne 0 ]; then
    echo "FAIL abstract"
    exit 1
fi
echo "PASS abstract"
