#!/usr/bin/env bash
# ============================================================================
# must_fail.sh : planted faults that the clock-root cases must reject
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

work=${WORK_DIR:-$root/build/clock_control}/must_fail
status=0

rm -rf "$work"
mkdir -p "$work"

# Run-time copy of the RTL with one substitution in clock_control.sv, which
# must change the file
mutate() {
    local name=$1 expression=$2
    local copy=$work/$name/rtl

    mkdir -p "$copy"
    cp rtl/clock_control.sv rtl/clock_gate.sv rtl/clock_mux_cell.sv rtl/synchronizer.sv "$copy/"
    perl -0pi -e "$expression" "$copy/clock_control.sv"
    if cmp -s rtl/clock_control.sv "$copy/clock_control.sv"; then
        echo "FAIL $name: the mutation did not apply"
        status=1
    fi
}

# Fault, clock case, plant, and the error or failure line that the run must
# print. A fault counts only when that line is printed, so that a build error
# or a time-out is never taken for a rejection.
expect_failure() {
    local name=$1 case_name=$2 plant=$3 pattern=$4
    local build=$work/$name/$case_name
    local log=$work/$name.$case_name.txt
    local rtl=$root/rtl

    [ -d "$work/$name/rtl" ] && rtl=$work/$name/rtl
    if RTL_DIR="$rtl" WORK_DIR="$build" TREE_INSERTIONS=330 CLOCK_CASES="$case_name" CLOCK_PLANT="$plant" \
            bash tests/clock_control/run.sh >"$log" 2>&1; then
        echo "FAIL $name, $case_name: the run passed"
        status=1
    elif ! cat "$log" "$build"/tree_330/*.log | grep -q -- "$pattern"; then
        echo "FAIL $name, $case_name: no line on \"$pattern\""
        status=1
    else
        echo "PASS $name, $case_name: $(cat "$log" "$build"/tree_330/*.log | grep -m 1 -- "$pattern")"
    fi
}

# Power-up reset released before the gates have closed
expect_failure early_release power_up early_release "^ERROR .*core phase of .* out of reset"

# Running PHY source closing after six edges in reset instead of four
mutate close_edges 's/localparam int CLOSE_EDGES = 4;/localparam int CLOSE_EDGES = 6;/'
expect_failure close_edges power_up "" "^ERROR .*gate passed 7 edges in reset"
expect_failure close_edges capture_window "" "^ERROR .*enable 1, other flops reset: phy_a gate passed 6 edges in reset"

# core_reset released one core edge early
mutate short_restart 's/\.RESET_VALUE \(1.b1\)\n    \) u_core_reset_sync /.RESET_VALUE (1\x27b1),\n        .STAGES      (1)\n    ) u_core_reset_sync /'
expect_failure short_restart power_up "" "^ERROR .*power-up: 3 core edges in reset after the restart"
expect_failure short_restart capture_window "" "^ERROR .*phy_a at the restart, enable 1, other flops held: 3 edges in reset after the restart"

# Running synchronizer on core not cleared by the pin
mutate running_unreset 's/\.reset    \(!rst_core_n\),\n        \.data_in  \(core_source_running\)/.reset    (1\x27b0),\n        .data_in  (core_source_running)/'
expect_failure running_unreset power_up "" "^ERROR .*core_reset 1, release clear 1, release 0, running seen [01x]*[1x]"

# An open PHY gate that a reset leaves open
mutate no_close 's/enable_next = \(source != CORE_SCAN\) && !closing;/enable_next = (source != CORE_SCAN);/'
expect_failure no_close capture_window "" "^ERROR .*enable 1, other flops reset: gates open at the end of the reset"

# Both PHY enables set at the opening edge
expect_failure both_open capture_window both_open "^ERROR .*core_clock phase of"

# Cases that no longer reach their hazard: one PHY enable at power-up, and
# every capture window resolved shut
expect_failure one_enable power_up one_enable "^FAIL clock_control: power-up, tree insertion 330 ps, no core phase under 500 ps in reset"
expect_failure window_shut capture_window window_shut "^ERROR .*no gate opened in a capture window"

exit $status
