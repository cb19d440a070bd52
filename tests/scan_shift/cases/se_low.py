#!/usr/bin/env python3
# ============================================================================
# se_low.py : one flop of chain 7 with its SE tied low
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains

kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
netlist, _, graph, chains, _, _ = scan_chains.load_traced(sys.argv[1], kit)

# The trace still follows SI, so only the simulation sees the flop take D
flop = chains[7]["flops"][100]
netlist.instances[flop]["pins"]["SE"] = (["1'b0"], "1'b0")
print(f"se_low: SE of {graph.name(flop)} tied low")

scan_chains.write_netlist(netlist, sys.argv[2])
