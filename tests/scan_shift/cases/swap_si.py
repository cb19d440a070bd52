#!/usr/bin/env python3
# ============================================================================
# swap_si.py : two flops of chain 5 exchange their scan inputs
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains

kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
netlist, _, graph, chains, _, _ = scan_chains.load_traced(sys.argv[1], kit)

# The flops between the two positions close into a ring outside every chain
first, second = chains[5]["flops"][40], chains[5]["flops"][200]
first_pins = netlist.instances[first]["pins"]
second_pins = netlist.instances[second]["pins"]
first_pins["SI"], second_pins["SI"] = second_pins["SI"], first_pins["SI"]
print(f"swap_si: {graph.name(first)} and {graph.name(second)} exchange SI")

scan_chains.write_netlist(netlist, sys.argv[2])
