#!/usr/bin/env python3
# ============================================================================
# late_clock.py : clock of one flop of chain 12 made 2 ns late
# ============================================================================

import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains

# Only a timed run carries the delay, so the zero-delay run skips this case
if len(sys.argv) < 5:
    print("late_clock: needs the SDF of a timed run")
    sys.exit(3)

kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
netlist, _, graph, chains, _, _ = scan_chains.load_traced(sys.argv[1], kit)
shutil.copyfile(sys.argv[1], sys.argv[2])

# The flop samples its SI 2 ns after the flop before it has shifted, which
# is a hold failure that only the delay on its own clock pin can show
flop = graph.name(chains[12]["flops"][100])
load = re.sub(r"([.\[\]/])", r"\\\1", flop) + "/CLK"
pattern = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+)%s(\s.*)$" % re.escape(load))


def later(match):
    return "%.4f" % (float(match.group()) + 2000.0)


found = 0
with open(sys.argv[3]) as source, open(sys.argv[4], "w") as target:
    for line in source:
        match = pattern.match(line)
        if match:
            line = match.group(1) + load + re.sub(r"-?\d+\.\d+", later, match.group(2)) + "\n"
            found += 1
        target.write(line)
if found != 1:
    sys.exit(f"late_clock: {found} wire delays to {load}")
print(f"late_clock: clock of {flop} 2000 ps late")
