#!/usr/bin/env python3
# ============================================================================
# clock_root.py : one flop of chain 10 clocked from the fabric root
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains

kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
netlist, _, graph, chains, _, _ = scan_chains.load_traced(sys.argv[1], kit)

# Both roots carry clk_scan in shift, so only the trace sees this one
fabric_flop = chains[32]["flops"][0]
flop = chains[10]["flops"][150]
netlist.instances[flop]["pins"]["CLK"] = netlist.instances[fabric_flop]["pins"]["CLK"]
print(f"clock_root: {graph.name(flop)} takes the clock of {graph.name(fabric_flop)}")

scan_chains.write_netlist(netlist, sys.argv[2])
