#!/usr/bin/env python3
# ============================================================================
# falling_edge.py : one flop of chain 20 swapped to SDFL
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains

kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
netlist, _, graph, chains, _, _ = scan_chains.load_traced(sys.argv[1], kit)

# A falling-edge flop passes its bit on within the same cycle
flop = chains[20]["flops"][60]
instance = netlist.instances[flop]
instance["master"] = instance["master"].replace("SDFH", "SDFL")
print(f"falling_edge: {graph.name(flop)} becomes {instance['master']}")

scan_chains.write_netlist(netlist, sys.argv[2])
