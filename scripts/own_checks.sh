#!/usr/bin/env bash
# ============================================================================
# own_checks.sh : the project's own checks of the final database
# ============================================================================
# Runs every check, whatever the others gave, and fails if any failed or
# could not run. One line a check goes to build/own_checks.txt.
set -u
cd "$(dirname "$0")/.."

summary=build/own_checks.txt
mkdir -p build/own_checks
: > $summary
failed=0

for check in clock-test four-state scan-rules shift-clocks scan-shift hold-crossings hold-classes figures capture-timing ir-budget \
             check-cases abstract-test grade-switch; do
    start=$(date +%s)
    if make --no-print-directory FLOW=${FLOW:-build/flow} $check > build/own_checks/$check.log 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
        failed=1
    fi
    printf "%-6s %-16s %5d s   build/own_checks/%s.log\n" $verdict $check $(( $(date +%s) - start )) $check \
        | tee -a $summary
done

exit $failed
