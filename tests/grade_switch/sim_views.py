#!/usr/bin/env python3
# ============================================================================
# sim_views.py : simulation netlist, SDF and root names
# ============================================================================
"""Turns the flow's netlist and SDF into a netlist that Icarus simulates with
the SDF's delays.

Icarus's own SDF reader splits instance paths at escaped dots, takes minutes
for each thousand INTERCONNECT entries and searches the flat scope once for
each cell, which took 26 minutes on the routed netlist. The delays are
therefore written into the netlist as parameters of the cell models, and
every escaped identifier is renamed to a plain one. The wire delay of each
cell input is added to the paths that start at that input, which keeps the
arrival at every cell output. Wire delays to flop data pins, macro pins and
output ports are dropped, and so are the physical-only cells.
"""

import argparse
import re
import sys

MACROS = ("fakeram_256x64", "fakeram7_128x64")

# ============================================================================
# Names
# ============================================================================


def plain(name):
    text = name.replace(".", "__").replace("[", "_").replace("]", "_")
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def rename_netlist(text):
    escaped = set(re.findall(r"\\(\S+)\s", text))
    ordinary = set(re.findall(r"(?<![\\\w$])([A-Za-z_]\w*)", re.sub(r"\\\S+\s", " ", text)))
    mapping = {}
    taken = set(ordinary)
    for name in sorted(escaped):
        new = plain(name)
        while new in taken:
            new += "_x"
        taken.add(new)
        mapping[name] = new
    text = re.sub(r"\\(\S+)(\s)", lambda match: mapping[match.group(1)] + match.group(2), text)
    return text, mapping


# ============================================================================
# SDF
# ============================================================================

TRIPLE = r"\(([-0-9.]*)(?::([-0-9.]*))?(?::([-0-9.]*))?\)"


def latest(match_text):
    """Greatest value of an SDF triple, None when empty."""
    values = [float(value) for value in re.findall(r"-?[0-9.]+", match_text)]
    return max(values) if values else None


def read_sdf(path, mapping, cell_types):
    paths = {}
    wires = {}
    types = {}
    celltype = None
    instance = None
    iopath = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(%s)\s*(%s)?" % (TRIPLE, TRIPLE))
    interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(%s)\s*(%s)?" % (TRIPLE, TRIPLE))
    with open(path) as handle:
        for line in handle:
            match = re.search(r"\(CELLTYPE\s+\"(\w+)\"\)", line)
            if match:
                celltype = match.group(1)
                continue
            match = re.search(r"\(INSTANCE\s*([^)]*)\)", line)
            if match:
                raw = match.group(1).strip().replace("\\", "")
                instance = mapping.get(raw, raw)
                types[instance] = celltype
                continue
            match = iopath.search(line)
            if match and celltype in cell_types:
                source = match.group(1)
                target = match.group(2)
                rise = latest(match.group(3))
                fall = latest(match.group(7)) if match.group(7) else rise
                if rise is None:
                    rise = fall
                if fall is None:
                    fall = rise
                key = (instance, source, target)
                old = paths.get(key, (0.0, 0.0))
                paths[key] = (max(old[0], rise), max(old[1], fall))
                continue
            match = interconnect.search(line)
            if match:
                load = match.group(2).replace("\\", "")
                if "/" not in load:
                    continue
                cell, pin = load.rsplit("/", 1)
                cell = mapping.get(cell, cell)
                delay = max(latest(match.group(3)) or 0.0, latest(match.group(7) or "") or 0.0)
                wires[(cell, pin)] = max(wires.get((cell, pin), 0.0), delay)
    return paths, wires, types


def connected_pins(netlist):
    """Pins with a connection, for each instance of the renamed netlist."""
    pins = {}
    for match in re.finditer(r"^\s*\w+\s+(\w+)\s*\((.*?)\);", netlist, re.MULTILINE | re.DOTALL):
        pins[match.group(1)] = set(re.findall(r"\.(\w+)\(\s*[^\s)]", match.group(2)))
    return pins


def annotate(netlist, paths, wires, types, arcs, pins):
    """Writes the delays of every instance as parameters of its cell model."""
    by_instance = {}
    unmatched = []
    for (instance, source, target), (rise, fall) in paths.items():
        # An output left open, as on spare gates, carries no delay
        if target not in pins.get(instance, ()):
            continue
        if (source, target) not in arcs.get(types[instance], ()):
            unmatched.append("%s %s -> %s" % (instance, source, target))
            continue
        wire = wires.get((instance, source), 0.0)
        by_instance.setdefault(instance, []).append(
            ".%s_%s_RISE(%.4f), .%s_%s_FALL(%.4f)" % (source, target, max(rise + wire, 0.0), source, target,
                                                     max(fall + wire, 0.0)))

    def header(match):
        delays = by_instance.get(match.group(3))
        if not delays:
            return match.group(0)
        return "%s%s #(%s) %s%s" % (match.group(1), match.group(2), ", ".join(sorted(delays)), match.group(3),
                                    match.group(4))

    netlist = re.sub(r"^(\s*)(\w+)\s+(\w+)(\s*\()", header, netlist, flags=re.MULTILINE)
    return netlist, len(by_instance), sum(len(value) for value in by_instance.values()), unmatched


def macro_delays(paths, types):
    delays = {}
    for (instance, source, target), (rise, fall) in paths.items():
        if types.get(instance) in MACROS and source == "clk":
            delays[types[instance]] = max(delays.get(types[instance], 0.0), rise, fall)
    return delays


# ============================================================================
# Macro wrappers
# ============================================================================


def macro_wrappers(delays):
    lines = ["`timescale 1ps/1fs", ""]
    for macro in MACROS:
        words = 256 if macro == "fakeram_256x64" else 128
        address = 8 if words == 256 else 7
        lines += [
            "module %s_timed (rd_out, addr_in, we_in, wd_in, clk, ce_in);" % macro,
            "    output [63:0] rd_out;",
            "    input  [%d:0] addr_in;" % (address - 1),
            "    input         we_in;",
            "    input  [63:0] wd_in;",
            "    input         clk;",
            "    input         ce_in;",
            "    wire   [63:0] data;",
            "",
            "    %s u_model (.rd_out(data), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in)," % macro,
            "        .clk(clk), .ce_in(ce_in));",
            "",
            "    assign #(%.1f) rd_out = data;" % delays.get(macro, 0.0),
            "endmodule",
            "",
        ]
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells", help="cell models written by cell_models.py")
    parser.add_argument("output_dir")
    parser.add_argument("--sdf")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist, mapping = rename_netlist(handle.read())
    with open(arguments.cells) as handle:
        cells_text = handle.read()
    cell_types = set(re.findall(r"^module\s+(\w+)", cells_text, re.MULTILINE))
    arcs = {}
    for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", cells_text, re.MULTILINE | re.DOTALL):
        arcs[name] = set(re.findall(r"\((\w+) => (\w+)\)", body))

    # Physical-only cells have no pins and no function
    netlist = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\w+\s*\(\s*\);\n", "", netlist, flags=re.MULTILINE)

    delays = {}
    if arguments.sdf:
        paths, wires, types = read_sdf(arguments.sdf, mapping, cell_types | set(MACROS))
        delays = macro_delays(paths, types)
        paths = {key: value for key, value in paths.items() if types.get(key[0]) in cell_types}
        pins = connected_pins(netlist)
        netlist, count, annotated, unmatched = annotate(netlist, paths, wires, types, arcs, pins)
        print("%d cells annotated, %d arcs, %d wire delays folded, %d SDF arcs without a model path"
              % (count, annotated, len(wires), len(unmatched)))
        for line in unmatched[:20]:
            print("unmatched " + line)
        if unmatched:
            sys.exit("SDF arcs without a model path")

    for macro in MACROS:
        netlist = re.sub(r"^(\s*)%s(\s)" % macro, r"\1%s_timed\2" % macro, netlist, flags=re.MULTILINE)
    with open(arguments.output_dir + "/netlist.v", "w") as handle:
        handle.write(netlist)
    with open(arguments.output_dir + "/macros.v", "w") as handle:
        handle.write(macro_wrappers(delays))

    # Root cells, the PHY gates that the glitch case forces open, the scan
    # source's running flag that a diagnostic case holds, and the last stages
    # of the root reset synchronizers, whose QN is the reset
    roots = {}
    for key, pattern in (("CORE_ROOT", r"u_clock_control\.u_core_join\..*u_cell$"),
                         ("FABRIC_ROOT", r"u_clock_control\.u_fabric_join\..*u_cell$"),
                         ("PHY_A_GATE", r"u_clock_control\.u_core_gate_phy_a\..*u_cell$"),
                         ("PHY_B_GATE", r"u_clock_control\.u_core_gate_phy_b\..*u_cell$"),
                         ("SCAN_RUNNING", r"u_clock_control\.core_source_running\[2\]_reg$"),
                         ("CORE_RESET_FLOP", r"u_clock_control\.u_core_reset_sync\.lane\[0\]\.stage\[2\]\..*u_flop$"),
                         ("FABRIC_RESET_FLOP", r"u_clock_control\.u_fabric_reset_sync\.lane\[0\]\.stage\[2\]\..*u_flop$")):
        found = [mapping[name] for name in mapping if re.match(pattern, name)]
        if len(found) != 1:
            sys.exit("root cell %s: found %d" % (key, len(found)))
        roots[key] = found[0]
    with open(arguments.output_dir + "/roots.vh", "w") as handle:
        for key, name in roots.items():
            handle.write("`define %s %s\n" % (key, name))
    print("roots: " + ", ".join("%s %s" % item for item in roots.items()))


if __name__ == "__main__":
    main()
