#!/usr/bin/env bash
# ============================================================================
# figures_must_fail.sh : bad inputs that the figures script must reject
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

odb=${FIGURES_ODB:-build/flow/6_final.odb}
unbuilt=${FIGURES_UNBUILT_ODB:-build/flow/3_place.odb}
failed=0

# Runs the script on one bad input and expects its verdict to be a FAIL
# of the named figure, not a crash
expect_fail() {
    local name=$1 key=$2
    shift 2
    local out=build/figures/case_$name
    if env "$@" FIGURES_OUT=$out bash scripts/figures.sh > "$out.txt" 2>&1; then
        echo "FAIL $name: the figures passed"
        failed=1
    elif ! grep -q "^FIGURE $key .* FAIL " "$out/figures.txt"; then
        echo "FAIL $name: no FAIL of $key"
        failed=1
    else
        echo "PASS $name: $(grep "^FIGURE $key " "$out/figures.txt" | head -1)"
    fi
}

mkdir -p build/figures

# Insertion bar tightened below the tree
expect_fail tight_insertion 'ddr7200_core_insertion_max' FIGURES_ODB="$odb" FIGURES_INSERTION_MAX=300

# Placed database, no clock tree yet
expect_fail no_tree 'ddr7200_core_tree_cells' FIGURES_ODB="$unbuilt"

# One SRAM clocked late by a hold buffer in place of its clock buffer: the
# core skew counts the SRAM clock pins, so it fails while the flops' own
# spread passes the bar
late=build/figures/case_late_sram.odb
if ! CASE_IN="$odb" CASE_OUT="$late" \
        openroad -no_splash -no_init -threads 1 -exit tests/cases/figures_late_sram.tcl \
        > build/figures/case_late_sram.log 2>&1; then
    echo "FAIL late_sram: the bad database was not written"
    failed=1
else
    expect_fail late_sram 'ddr7200_core_skew' FIGURES_ODB="$late"
    flops=$(awk '$1 == "FIGURE" && $2 == "ddr7200_core_skew_flops" {print $3}' \
                build/figures/case_late_sram/figures.txt)
    if [ -z "$flops" ] || ! awk -v v="$flops" 'BEGIN {exit !(v <= 80.0)}'; then
        echo "FAIL late_sram: the flops' own spread is '$flops', so the case does not isolate the SRAM"
        failed=1
    else
        echo "PASS late_sram: flops alone $flops ps"
    fi
fi

exit $failed
