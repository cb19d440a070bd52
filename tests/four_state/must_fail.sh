#!/usr/bin/env bash
# ============================================================================
# must_fail.sh : bad inputs that the four-state runs must reject
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

netlist=${FOUR_STATE_NETLIST:-build/flow/1_synth.v}
status=0

# Level, case and the error line that the run must print
expect_failure() {
    local level=$1 case_name=$2 line=$3
    local work=build/four_state
    local environment=()

    if [ "$level" = netlist ]; then
        work=build/four_state_netlist
        environment=(FOUR_STATE_NETLIST="$netlist")
    fi
    mkdir -p "$work"
    local log=$work/case_$case_name.txt

    if env "${environment[@]}" bash tests/four_state/run.sh --case "$case_name" > "$log" 2>&1; then
        echo "FAIL $case_name $level: the run passed"
        status=1
    elif ! grep -q "^ERROR $line" "$log"; then
        echo "FAIL $case_name $level: no error on $line"
        status=1
    else
        echo "PASS $case_name $level: $(grep -m 1 "^ERROR $line" "$log")"
    fi
}

expect_failure rtl     log_count_unreset   seq_fail
expect_failure netlist log_count_unreset   seq_fail
expect_failure netlist alert_count_unreset alert_n
expect_failure netlist pattern_enable_held "macro ce_in"

# The RTL run takes the unknown alert count as zero, which is the blind spot
# that the netlist run covers, so its result is only shown
mkdir -p build/four_state
bash tests/four_state/run.sh --case alert_count_unreset > build/four_state/case_alert_count_unreset.txt 2>&1
echo "INFO alert_count_unreset rtl: $(grep -E "^(PASS|FAIL) four_state" build/four_state/case_alert_count_unreset.txt)"

exit $status
