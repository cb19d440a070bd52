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
input of a combinational cell is added to the paths that start at that
input, which keeps the arrival at every cell output. Flops, latches and clock
gates delay each input by its own wire, so that they sample at the clock's
arrival on their pin. Wire delays to macro pins and output ports are
dropped, and so are the physical-only cells.
"""

import argparse
import re
import sys
import textwrap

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

# Late takes the greatest value of each triple and of each conditional arc,
# early the smallest
CHOICE = {"late": max, "early": min}


def triple_value(text, choose):
    """Chosen value of an SDF triple, None when empty."""
    values = [float(value) for value in re.findall(r"-?[0-9.]+", text or "")]
    return choose(values) if values else None


def combine(old, new, choose):
    if old is None:
        return new
    if new is None:
        return old
    return choose(old, new)


def read_sdf(path, mapping, cell_types, choose):
    paths = {}
    wires = {}
    types = {}
    header = {}
    checks = {}
    port_wires = 0
    celltype = None
    instance = None
    iopath = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(%s)\s*(%s)?" % (TRIPLE, TRIPLE))
    interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(%s)\s*(%s)?" % (TRIPLE, TRIPLE))
    check = re.compile(r"^\s*\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD|SKEW|NOCHANGE)\s")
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
                key = (instance, match.group(1), match.group(2))
                rise = triple_value(match.group(3), choose)
                fall = triple_value(match.group(7), choose)
                old_rise, old_fall = paths.get(key, (None, None))
                paths[key] = (combine(old_rise, rise, choose), combine(old_fall, fall, choose))
                continue
            match = interconnect.search(line)
            if match:
                load = match.group(2).replace("\\", "")
                if "/" not in load:
                    port_wires += 1
                    continue
                cell, pin = load.rsplit("/", 1)
                cell = mapping.get(cell, cell)
                delay = combine(triple_value(match.group(3), choose), triple_value(match.group(7), choose), choose)
                wires[(cell, pin)] = combine(wires.get((cell, pin)), delay or 0.0, choose)
                continue
            match = check.match(line)
            if match:
                checks[match.group(1)] = checks.get(match.group(1), 0) + 1
                continue
            match = re.match(r"\s*\((VOLTAGE|TEMPERATURE|PROCESS)\s+\"?([-0-9.:]+)", line)
            if match:
                header[match.group(1)] = match.group(2)

    # An arc with one edge in every condition takes it for both
    for key, (rise, fall) in paths.items():
        paths[key] = (rise if rise is not None else fall, fall if fall is not None else rise)
    return {"paths": paths, "wires": wires, "types": types, "header": header, "checks": checks,
            "port_wires": port_wires}


def connected_pins(netlist):
    """Pins with a connection, for each instance of the renamed netlist."""
    pins = {}
    for match in re.finditer(r"^\s*\w+\s+(\w+)\s*\((.*?)\);", netlist, re.MULTILINE | re.DOTALL):
        pins[match.group(1)] = set(re.findall(r"\.(\w+)\(\s*[^\s)]", match.group(2)))
    return pins


def annotate(netlist, sdf, arcs, wired, pins):
    """Writes the delays of every instance as parameters of its cell model."""
    paths, wires, types = sdf["paths"], sdf["wires"], sdf["types"]
    by_instance = {}
    unmatched = []
    open_arcs = 0
    folded = set()
    for (instance, source, target), (rise, fall) in paths.items():
        # An output left open, as on spare gates, carries no delay
        if target not in pins.get(instance, ()):
            open_arcs += 1
            continue
        if (source, target) not in arcs.get(types[instance], ()):
            unmatched.append("%s %s -> %s" % (instance, source, target))
            continue
        wire = wires.get((instance, source), 0.0)
        if (instance, source) in wires and source not in wired.get(types[instance], ()):
            folded.add((instance, source))
        by_instance.setdefault(instance, []).append(
            ".%s_%s_RISE(%.4f), .%s_%s_FALL(%.4f)" % (source, target, max(rise + wire, 0.0), source, target,
                                                     max(fall + wire, 0.0)))

    applied = 0
    for (instance, pin), wire in wires.items():
        if pin in wired.get(types.get(instance), ()) and pin in pins.get(instance, ()):
            by_instance.setdefault(instance, []).append(".%s_WIRE(%.4f)" % (pin, max(wire, 0.0)))
            applied += 1

    # Cells whose model has a path to a connected output that the SDF left without delay
    undelayed = []
    for instance, kind in types.items():
        for source, target in arcs.get(kind, ()):
            if target in pins.get(instance, ()) and (instance, source, target) not in paths:
                undelayed.append("%s %s -> %s" % (instance, source, target))

    def header(match):
        delays = by_instance.get(match.group(3))
        if not delays:
            return match.group(0)
        return "%s%s #(%s) %s%s" % (match.group(1), match.group(2), ", ".join(sorted(delays)), match.group(3),
                                    match.group(4))

    netlist = re.sub(r"^(\s*)(\w+)\s+(\w+)(\s*\()", header, netlist, flags=re.MULTILINE)
    counts = {
        "cells": len(by_instance),
        "arcs": sum(1 for items in by_instance.values() for item in items if "_RISE(" in item),
        "open_arcs": open_arcs,
        "folded": len(folded),
        "applied": applied,
    }
    return netlist, counts, unmatched, undelayed


def macro_delays(paths, types, choose):
    delays = {}
    for (instance, source, target), (rise, fall) in paths.items():
        if types.get(instance) in MACROS and source == "clk":
            delays[types[instance]] = combine(delays.get(types[instance]), choose(rise, fall), choose)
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


def statement(sdf, counts, choice, delays, undelayed):
    """Lines that say what the annotation covers and what it leaves out."""
    wires = sdf["wires"]
    macro_wires = sum(1 for cell, _ in wires if sdf["types"].get(cell) in MACROS)
    unused = len(wires) - counts["folded"] - counts["applied"] - macro_wires
    header = {key: value.split(":")[0] for key, value in sdf["header"].items()}
    value = {"late": "greatest", "early": "smallest"}[choice]
    order = ("SETUP", "HOLD", "SETUPHOLD", "WIDTH", "RECOVERY", "REMOVAL", "RECREM", "PERIOD", "SKEW", "NOCHANGE")
    checks = ["{:,} {}".format(sdf["checks"][kind], kind) for kind in order if kind in sdf["checks"]]
    checks = ", ".join(checks[:-1]) + " and " + checks[-1] if len(checks) > 1 else "".join(checks) or "no"
    macros = ", ".join("%s %.1f ps" % item for item in sorted(delays.items()))
    missing = "no model arc lacks" if not undelayed else "{:,} model arcs lack".format(len(undelayed))
    entries = [
        ("conditions", "%s V, %s C, from the SDF header" % (header.get("VOLTAGE", "?"),
                                                              header.get("TEMPERATURE", "?"))),
        ("values", "%s, the %s value of each min::max triple and of each conditional arc" % (choice, value)),
        ("cell arcs", "{:,} arcs on {:,} standard cells, as rise and fall path delays of the cell models; {:,} arcs"
         " to open outputs carry none, and {} an SDF value".format(counts["arcs"], counts["cells"],
                                                                   counts["open_arcs"], missing)),
        ("interconnect", "{:,} wire delays to cell pins: {:,} added to the arcs from their combinational cell"
         " input, {:,} applied as inertial delays at the inputs of flops, latches and clock gates, {:,} to"
         " macro pins and {:,} to inputs with no arc to a connected output dropped; {:,} wire delays to output"
         " ports dropped".format(len(wires), counts["folded"], counts["applied"], macro_wires, unused,
                                 sdf["port_wires"])),
        ("macros", "clock to read data only, one delay a macro type from the macros' typical Liberty, which"
         " serves both corners: %s" % macros),
        ("checks", "none applied: the models check no setup, hold, width, recovery or removal, and the SDF's"
         " %s entries are not read" % checks),
    ]
    lines = []
    for label, sentence in entries:
        lines += textwrap.wrap(sentence, 100, initial_indent="%-13s" % label, subsequent_indent=" " * 13)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells", help="cell models written by cell_models.py")
    parser.add_argument("output_dir")
    parser.add_argument("--sdf")
    parser.add_argument("--values", choices=sorted(CHOICE), default="late")
    arguments = parser.parse_args()
    choose = CHOICE[arguments.values]

    with open(arguments.netlist) as handle:
        netlist, mapping = rename_netlist(handle.read())
    with open(arguments.cells) as handle:
        cells_text = handle.read()
    cell_types = set(re.findall(r"^module\s+(\w+)", cells_text, re.MULTILINE))
    arcs = {}
    wired = {}
    for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", cells_text, re.MULTILINE | re.DOTALL):
        arcs[name] = set(re.findall(r"\((\w+) => (\w+)\)", body))
        wired[name] = set(re.findall(r"parameter real (\w+)_WIRE\b", body))

    # Physical-only cells have no pins and no function
    netlist = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\w+\s*\(\s*\);\n", "", netlist, flags=re.MULTILINE)

    delays = {}
    if arguments.sdf:
        sdf = read_sdf(arguments.sdf, mapping, cell_types | set(MACROS), choose)
        delays = macro_delays(sdf["paths"], sdf["types"], choose)
        sdf["paths"] = {key: value for key, value in sdf["paths"].items() if sdf["types"].get(key[0]) in cell_types}
        pins = connected_pins(netlist)
        masters = dict((instance, master) for master, instance in
                       re.findall(r"^\s*(\w+)\s+(\w+)\s*\(", netlist, re.MULTILINE))
        netlist, counts, unmatched, undelayed = annotate(netlist, sdf, arcs, wired, pins)

        # A cell of the netlist that the SDF does not name runs without delays
        missing = [instance for instance in pins if instance not in sdf["types"]
                   and any(target in pins[instance] for _, target in arcs.get(masters.get(instance), ()))]

        lines = statement(sdf, counts, arguments.values, delays, undelayed)
        with open(arguments.output_dir + "/annotation.txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        print("%d cells annotated, %d SDF arcs without a model path, %d model arcs without an SDF value,"
              " %d cells with arcs missing from the SDF" % (counts["cells"], len(unmatched), len(undelayed),
                                                             len(missing)))
        for line in unmatched[:20]:
            print("unmatched " + line)
        for line in undelayed[:20]:
            print("undelayed " + line)
        for line in missing[:20]:
            print("missing " + line)
        if unmatched or missing:
            sys.exit("SDF and netlist disagree")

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
