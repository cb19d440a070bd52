#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the clock_control unit testbench
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=${WORK_DIR:-$root/build/clock_control}
seed=${SEED:-1}

# Insertion of the clock tree after each root join, in ps. The routed tree
# has about 330 ps at SS, and the mux flip-flops sit near the roots, so the
# reset and running synchronizers sample their flags that much late.
insertions=${TREE_INSERTIONS:-0 150 330 450}

mkdir -p "$work"

# The join cells are modelled with the tree delay, so the kit's own models
# of those two cells are left out of a run-time copy.
awk '/^module (OR3x1|OR2x2)_ASAP7_75t_R/ { skip = 1 }
     !skip { print }
     skip && /^endmodule/ { skip = 0 }' \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" >"$work/simple_cells.v"
if grep -q "^module OR3x1_ASAP7_75t_R\|^module OR2x2_ASAP7_75t_R" "$work/simple_cells.v" ||
   ! grep -q "^module AND2x2_ASAP7_75t_R" "$work/simple_cells.v"; then
    echo "FAIL clock_control: kit model copy"
    exit 1
fi

status=0
for insertion in $insertions; do
    run=$work/tree_$insertion

    mkdir -p "$run"

    # Icarus prints "sorry" for the kit models' ifnone edge paths, which only
    # carry zero delays here.
    if ! iverilog -g2012 -DTREE_INSERTION="$insertion" -o "$run/clock_control_tb.vvp" \
            "$root/tests/clock_control/clock_control_tb.sv" \
            "$rtl/clock_control.sv" "$rtl/clock_gate.sv" \
            "$rtl/clock_mux_cell.sv" "$rtl/synchronizer.sv" \
            "$root/tests/clock_control/tree_join.v" \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
            "$work/simple_cells.v" \
            >"$run/build.log" 2>&1; then
        cat "$run/build.log"
        echo "FAIL clock_control: build, tree insertion $insertion ps"
        status=1
        continue
    fi

    vvp -n "$run/clock_control_tb.vvp" +seed="$seed" | tee "$run/run.log"

    if ! grep -q "^PASS clock_control" "$run/run.log" || grep -q "^ERROR" "$run/run.log"; then
        grep -q "^FAIL clock_control" "$run/run.log" || echo "FAIL clock_control: no result"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "PASS clock_control: tree insertions $insertions ps"
else
    echo "FAIL clock_control: tree insertions $insertions ps"
fi
exit "$status"
