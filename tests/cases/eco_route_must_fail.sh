#!/usr/bin/env bash
# ============================================================================
# eco_route_must_fail.sh : router logs that the ECO's parser must reject
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

script=${ECO_SCRIPT:-flow/eco.tcl}
cases=tests/cases
failed=0

# Runs access_pins from the ECO script on one log, outside OpenROAD. A
# rejected log exits with 3, any other fault with 1 or 2.
parse() {
    tclsh /dev/stdin "$script" "$1" <<'TCL'
lassign $argv script log
set file [open $script]
set body ""
set inside 0
while {[gets $file line] >= 0} {
    if {[string match {proc access_pins *} $line]} {
        set inside 1
    }
    if {$inside} {
        append body $line \n
        if {[info complete $body]} {
            break
        }
    }
}
close $file
if {$body eq ""} {
    puts "no proc access_pins in $script"
    exit 2
}
eval $body
if {[catch {access_pins $log} result]} {
    puts "rejected: $result"
    exit 3
}
foreach pin $result {
    puts $pin
}
TCL
}

# Stopped route of an ECO on the routed database
expected='u_burst_timeline.slot_booked\[43\]\[18\]_reg/D'
output=$(parse $cases/eco_route_stopped.log)
status=$?
if [ $status -ne 0 ] || [ "$output" != "$expected" ]; then
    echo "FAIL stopped: $output"
    failed=1
else
    echo "PASS stopped: $(echo "$output" | tr '\n' ' ')"
fi

# Bad logs, each of which must be rejected
for name in unknown other_error aborted no_pin; do
    output=$(parse $cases/eco_route_$name.log)
    status=$?
    if [ $status -eq 3 ]; then
        echo "PASS $name: $output"
    else
        echo "FAIL $name: status $status, $(echo "$output" | tr '\n' ' ')"
        failed=1
    fi
done

exit $failed
