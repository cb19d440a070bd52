#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the cycle counter carry test
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/cycle_carry
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
case_name=${CARRY_CASE:-}

work=${WORK_DIR:-$root/build/cycle_carry}
[ -n "$case_name" ] && work=$work/case_$case_name
mkdir -p "$work"
report=$work/report.txt
rm -f "$report" "$work/cycle_carry_tb.vvp" "$work/run.log"

fail() {
    echo "FAIL cycle_carry: $1" | tee "$report"
    exit 1
}

start=$(date +%s)

# ============================================================================
# Inputs and tools
# ============================================================================

[ -d "$cells" ] || fail "no kit cell models in $cells"
for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done

# ============================================================================
# Cases
# ============================================================================

# A case is a stuck-at-0 fault in a run-time copy of one RTL file, and the
# test must fail on it
replaced=
if [ -n "$case_name" ]; then
    case $case_name in
        segment3)
            replaced=burst_timeline.sv
            pattern='^\( *assign segment_step\[3\] *= *\).*;'
            ;;
        segment2)
            replaced=burst_timeline.sv
            pattern='^\( *assign segment_step\[2\] *= *\).*;'
            ;;
        stamp1)
            replaced=write_checker.sv
            pattern='^\( *stamp_carry\[1\] *<= *\).*;'
            ;;
        stamp2)
            replaced=write_checker.sv
            pattern='^\( *stamp_carry\[2\] *<= *\).*;'
            ;;
        *)
            fail "no case $case_name"
            ;;
    esac
    mkdir -p "$work/rtl"
    sed "s/$pattern/\11'b0;/" "$root/rtl/$replaced" > "$work/rtl/$replaced"
    changed=$(diff "$root/rtl/$replaced" "$work/rtl/$replaced" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "case $case_name changed $changed lines of $replaced, not one"
fi

# ============================================================================
# Simulation
# ============================================================================

# RTL in the order of design.json
sources=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  "$root/design.json"); do
    if [ -n "$replaced" ] && [ "$(basename "$file")" = "$replaced" ]; then
        sources+=("$work/rtl/$replaced")
    else
        sources+=("$root/$file")
    fi
done
sources+=("$root"/models/*.sv
          "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
          "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

# Icarus prints "sorry" for the kit models' ifnone edge paths, which only
# carry zero delays here
if ! iverilog -g2012 -o "$work/cycle_carry_tb.vvp" -s cycle_carry_tb \
        "$here/cycle_carry_tb.sv" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -v sorry "$work/build.log" | head -20
    fail "build"
fi

timeout 600 vvp -n "$work/cycle_carry_tb.vvp" > "$work/run.log" 2>&1
runtime=$(( $(date +%s) - start ))

verdict=$(grep -E "^(PASS|FAIL) cycle_carry " "$work/run.log" | tail -1)
[ -n "$verdict" ] || verdict="FAIL cycle_carry no result"

# ============================================================================
# Report
# ============================================================================

{
    echo "Cycle counter carry test${case_name:+, case $case_name}"
    echo
    if [ -n "$replaced" ]; then
        echo "design       RTL with $replaced from $work/rtl"
        diff "$root/rtl/$replaced" "$work/rtl/$replaced" | grep '^[<>]'
    else
        echo "design       RTL of $root/rtl"
    fi
    echo "simulator    $(iverilog -V 2>&1 | head -1)"
    echo "runtime      $runtime s"
    echo
    grep -E "^(INFO|PASS|FAIL) " "$work/run.log"
} > "$report"

grep -E "^(INFO|PASS|FAIL) " "$work/run.log"
echo "cycle_carry${case_name:+ case $case_name} $runtime s"
[[ "$verdict" == PASS* ]]
