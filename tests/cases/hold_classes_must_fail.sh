#!/usr/bin/env bash
# ============================================================================
# hold_classes_must_fail.sh : the hold-buffer classifier on a small case
# ============================================================================
# The case in tests/cases/hold_classes must give its known table; each
# broken copy of it must fail.
set -u
cd "$(dirname "$0")/../.."

case_dir=tests/cases/hold_classes
work=build/hold_classes_cases
rm -rf "$work"
mkdir -p "$work"
failed=0

fresh() {
    rm -rf "$work/$1"
    cp -r "$case_dir" "$work/$1"
}

# The whole case: every class it holds, by stage and corner
fresh good
if ! python3 scripts/hold_classes.py "$work/good" > "$work/good.log" 2>&1; then
    echo "FAIL hold_classes case: the good case failed"
    cat "$work/good.log"
    failed=1
fi
while IFS='|' read -r title counts; do
    pattern="^$title"
    for count in $counts; do
        pattern="$pattern +$count"
    done
    if ! grep -Eq "$pattern\$" "$work/good/hold_classes.txt"; then
        echo "FAIL hold_classes case: expected '$title' with $counts"
        failed=1
    fi
done <<'ROWS'
scan hop within one clock leaf|1 0 0 0 1 0 1
scan hop across leaves|1 0 0 0 1 0 1
into an SRAM|1 0 0 0 1 1 0
PHY and other ports|0 1 0 0 1 0 1
crossings and capture|0 0 1 0 1 1 0
other register to register|0 0 0 1 1 0 1
all classes|3 1 1 1 6 2 4
ROWS

# Broken copies, each of which must fail
must_fail() {
    local name=$1
    if env ${2:+$2} python3 scripts/hold_classes.py "$work/$name" > "$work/$name.log" 2>&1; then
        echo "FAIL hold_classes case: $name passed"
        failed=1
    else
        echo "hold_classes case: $name fails, as it must: $(grep FAIL "$work/$name.log" | tail -1)"
    fi
}

fresh short_line
sed -i 's|^\(hold2 .*\) u_a.f3_reg/SI$|\1|' "$work/short_line/paths_flow_ff.txt"
must_fail short_line

fresh missing_path
sed -i '/^hold3 /d' "$work/missing_path/paths_flow_ss.txt"
must_fail missing_path

fresh no_stage
echo "hold7 HB4xp67_ASAP7_75t_R" >> "$work/no_stage/names_final.txt"
must_fail no_stage

fresh no_leaf
sed -i 's|^hold1 11.00 flop core leaf_a|hold1 11.00 flop core -|' "$work/no_leaf/paths_flow_ff.txt"
must_fail no_leaf

fresh over_bar
must_fail over_bar HOLD_BUFFERS_MAX=5

[ $failed -eq 0 ] && echo "PASS hold_classes cases"
exit $failed
