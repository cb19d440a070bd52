#!/usr/bin/env bash
# ============================================================================
# capture_must_fail.sh : bad input that the capture timing must reject
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

odb=${CAPTURE_ODB:-build/flow/6_final.odb}
out=build/capture/case_late_fabric_root
key=slow_core_to_fabric_hold_wns

mkdir -p build/capture

# Late fabric root, so core to fabric root hold must fail at SS
if CAPTURE_ODB=$odb CAPTURE_SDC=tests/cases/capture_late_fabric_root.sdc CAPTURE_OUT=$out \
        bash scripts/capture_timing.sh > "$out.txt" 2>&1; then
    echo "FAIL late_fabric_root: the capture timing passed"
    exit 1
fi
if ! grep -q "^FIGURE $key .* FAIL " "$out/figures.txt"; then
    echo "FAIL late_fabric_root: no FAIL of $key"
    exit 1
fi
echo "PASS late_fabric_root: $(grep "^FIGURE $key " "$out/figures.txt")"
