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

# main is the switch and reset sequence, power_up wakes up with both PHY
# enables at 1, capture_window drops a reset pin on each opening enable flop.
# The power-up runs move phy_b against phy_a in steps over 556 ps, where the
# two PHY clocks' pattern repeats. CLOCK_PLANT names a planted fault.
cases=${CLOCK_CASES:-main power_up capture_window}
power_up_steps=${POWER_UP_STEPS:-24}
plant=${CLOCK_PLANT:-}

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

    for case_name in $cases; do
        case $case_name in
            power_up) steps=$power_up_steps ;;
            main|capture_window) steps=1 ;;
            *) echo "FAIL clock_control: unknown case $case_name"; status=1; continue ;;
        esac

        rm -f "$run/$case_name"*.log
        for ((step = 0; step < steps; step++)); do
            if [ "$case_name" = power_up ]; then
                log=$run/power_up_$step.log
                arguments=(+seed=$((seed + step)) +phy_b_shift="$(awk -v step=$step -v steps=$steps 'BEGIN { printf "%.1f", step * 556.0 / steps }')")
            else
                log=$run/$case_name.log
                arguments=(+seed="$seed")
            fi
            [ -n "$plant" ] && arguments+=(+plant="$plant")

            vvp -n "$run/clock_control_tb.vvp" +case="$case_name" "${arguments[@]}" >"$log" 2>&1

            # The main run is shown whole, the others by their errors and
            # summaries
            if [ "$case_name" = main ]; then
                cat "$log"
            else
                grep -m 10 "^ERROR" "$log"
            fi
            if ! grep -q "^PASS clock_control" "$log" || grep -q "^ERROR" "$log"; then
                echo "FAIL clock_control: $case_name, $(basename "$log"), $(grep -m 1 "^FAIL clock_control" "$log" || echo "no result")"
                status=1
            fi
        done

        # Shortest phases over the power-up steps, and the extreme counts
        if [ "$case_name" = power_up ]; then
            awk -v insertion="$insertion" -v steps="$steps" '
                function between(line, first, last,    from, rest) {
                    from = index(line, first)
                    if (from == 0) return ""
                    rest = substr(line, from + length(first))
                    return substr(rest, 1, index(rest, last) - 1)
                }
                function low(value, best) {
                    if (value == "none" || value == "") return best
                    return (best == "" || value + 0 < best + 0) ? value + 0 : best
                }
                function high(value, best) { return (best == "" || value + 0 > best + 0) ? value + 0 : best }
                /^power-up core: shortest phase/ {
                    parsed++
                    core_held = low(between($0, "shortest phase ", " in reset"), core_held)
                    core_free = low(between($0, "in reset, ", " after release"), core_free)
                }
                /^power-up core: gated edges/ {
                    gated   = high(between($0, "phy_a ", ","), gated)
                    gated   = high(between($0, "phy_b ", ","), gated)
                    restart = low(between($0, "; ", " core edges"), restart)
                    earliest = low(between($0, "released ", " ns after"), earliest)
                    latest   = high(between($0, "released ", " ns after"), latest)
                }
                /^power-up fabric: shortest phase/ {
                    fabric_held = low(between($0, "shortest phase ", " in reset"), fabric_held)
                    fabric_free = low(between($0, "in reset, ", " after release"), fabric_free)
                }
                END {
                    if (parsed != steps || core_held == "" || core_free == "" || restart == "") {
                        printf "FAIL clock_control: power-up, tree insertion %s ps, %d of %d summaries\n", insertion, parsed, steps
                        exit 1
                    }
                    if (core_held >= 500) {
                        printf "FAIL clock_control: power-up, tree insertion %s ps, no core phase under 500 ps in reset\n", insertion
                        exit 1
                    }
                    printf "power-up, tree insertion %s ps, %d steps: shortest core phase %.1f ps in reset, %.1f ps after release; fabric %s, %s; at most %d gated PHY edges in reset; at least %d core edges in reset after the restart, core_reset released %.2f to %.2f ns after the pin\n",
                           insertion, steps, core_held, core_free,
                           fabric_held == "" ? "none" : sprintf("%.1f ps", fabric_held),
                           fabric_free == "" ? "none" : sprintf("%.1f ps", fabric_free), gated, restart,
                           earliest, latest
                }' "$run"/power_up_*.log || status=1
        fi
        if [ "$case_name" = capture_window ]; then
            grep "^capture window:" "$run/capture_window.log" | sed "s/^capture window:/capture window, tree insertion $insertion ps:/"
        fi
    done
done

if [ "$status" -eq 0 ]; then
    echo "PASS clock_control: tree insertions $insertions ps"
else
    echo "FAIL clock_control: tree insertions $insertions ps"
fi
exit "$status"
