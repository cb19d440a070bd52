#!/usr/bin/env bash
# ============================================================================
# compare_builds_must_fail.sh : bad builds that compare_builds.sh must reject
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

build=${COMPARE_BUILD:-build}
scratch=$build/compare_case
rm -rf "$scratch"
mkdir -p "$scratch/flow" "$scratch/views"
for file in "$build"/flow/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$scratch/flow/"
done
for file in "$build"/views/aktau_rcd*; do
    ln -s "$(realpath "$file")" "$scratch/views/"
done

# One cell of the routed database moved by a site
rm "$scratch/flow/5_2_route.odb"
CASE_IN=$build/flow/5_2_route.odb CASE_OUT=$scratch/flow/5_2_route.odb CASE_INST=grade_select_reg \
    openroad -no_splash -no_init -threads 1 -exit tests/cases/compare_builds_moved.tcl > "$scratch/moved.log" 2>&1 \
    || { echo "FAIL the moved cell could not be written"; exit 1; }

# One timing value of a Liberty view changed
rm "$scratch/views/aktau_rcd_ddr7200_ff.lib"
awk '!done && /values\("/ { sub(/[0-9]\./, "9."); done = 1 } { print }' \
    "$build/views/aktau_rcd_ddr7200_ff.lib" > "$scratch/views/aktau_rcd_ddr7200_ff.lib"

bash scripts/compare_builds.sh "$build" "$scratch" > "$scratch/compare.txt" 2>&1
status=$?
failed=0
[ $status -eq 1 ] || { echo "FAIL compare_builds.sh exited $status on the bad build"; failed=1; }
for name in flow/5_2_route.odb views/aktau_rcd_ddr7200_ff.lib; do
    if grep -q "^DIFFER *$name" "$scratch/compare.txt"; then
        echo "PASS $(grep "^DIFFER *$name" "$scratch/compare.txt")"
    else
        echo "FAIL $name was not found to differ"
        failed=1
    fi
done
others=$(grep -v "^same " "$scratch/compare.txt" | grep -v -c "5_2_route.odb\|aktau_rcd_ddr7200_ff.lib")
[ "$others" -eq 0 ] || { echo "FAIL $others other results differ"; failed=1; }
exit $failed
