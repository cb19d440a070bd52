#!/usr/bin/env python3
# ============================================================================
# ir_budget.py : static drop per rail against the block's design budget
# ============================================================================
"""Reads the drop that the sign-off run measured on each supply net and
judges it against the block's own budget of 1.5%, which leaves the chip's
grid 1.0% of the specification's 2.5%."""

import json
import os
import re
import sys

BUDGET_PCT = float(os.environ.get("IR_BUDGET_PCT", "1.5"))
RAILS = ("VDD", "VSS")


def main() -> int:
    report_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/aktau_rcd/report.json"
    if BUDGET_PCT > 1.5:
        print(f"FAIL ir_budget: a budget of {BUDGET_PCT}% is looser than the design's 1.5%")
        return 1
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_budget: no drop figures in {report_path} ({error})")
        return 1

    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item["name"])
        figure = re.match(r"([0-9.]+) %", item["text"])
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
        elif match:
            print(f"FAIL ir_budget: unread item {item['name']}: {item['text']}")
            return 1

    failed = False
    for rail in RAILS:
        if rail not in drops:
            print(f"FAIL ir_budget: no drop measured on {rail}")
            failed = True
            continue
        verdict = "PASS" if drops[rail] <= BUDGET_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict:6s} drop/{rail:4s} {drops[rail]:6.3f} %   budget {BUDGET_PCT} %, "
              f"specification 2.5 %   {report_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
