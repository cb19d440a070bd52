#!/usr/bin/env bash
# ============================================================================
# must_fail.sh : stuck carries that the carry test must reject
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

work=build/cycle_carry
mkdir -p "$work"
status=0

# A case counts only when a timestamp check fails, so that a build error or
# a time-out is never taken for a rejection
expect_failure() {
    local case_name=$1
    local log=$work/case_$case_name.txt

    if CARRY_CASE=$case_name bash tests/cycle_carry/run.sh > "$log" 2>&1; then
        echo "FAIL $case_name: the run passed"
        status=1
    elif ! grep -q "^FAIL entry [0-9]* stamp" "$log"; then
        echo "FAIL $case_name: no timestamp error, $(grep -m 1 "^FAIL" "$log")"
        status=1
    else
        echo "PASS $case_name: $(grep -m 1 "^FAIL entry" "$log")"
    fi
}

expect_failure segment3
expect_failure segment2
expect_failure stamp1
expect_failure stamp2

exit $status
