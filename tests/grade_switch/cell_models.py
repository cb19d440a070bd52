#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of netlist cells from Liberty
# ============================================================================
"""Writes one Verilog module for every cell type that a netlist instantiates.

The kit ships Verilog for its RVT cells only, so the models of all three
threshold flavours are built from the Liberty that the flow times with. Each
module carries a specify block with one path for every timing arc, whose
rise and fall delays are parameters that sim_views.py sets per instance from
the SDF.

Flops, latches and clock gates also delay every input inside the model by a
wire parameter, because they sample their data at the clock's arrival on
their own pin. A wire delay folded into the clock-to-output path alone would
move the output but not the sampling edge, which hides hold races.
"""

import argparse
import glob
import gzip
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = ("LVT", "RVT", "SLVT")

# ============================================================================
# Liberty reading
# ============================================================================


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced group")


def groups(text, kind):
    """(argument, body) of every group of one kind at any depth."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        end = block_end(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), text[match.end():end - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def top_level(body):
    """The body with every nested group removed."""
    out = []
    depth = 0
    last = 0
    for match in re.finditer(r"[{}]", body):
        if match.group() == "{":
            if depth == 0:
                out.append(body[last:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                last = match.end()
    out.append(body[last:])
    return "".join(out)


def parse_cell(body):
    cell = {"pins": {}, "ff": None, "latch": None, "icg": None}
    for name, pin_body in groups(body, "pin"):
        own = top_level(pin_body)
        arcs = []
        for _, timing_body in groups(pin_body, "timing"):
            kind = attribute(timing_body, "timing_type") or "combinational"
            if kind in ("combinational", "combinational_rise", "combinational_fall", "rising_edge",
                        "falling_edge", "preset", "clear", "three_state_enable",
                        "three_state_disable"):
                related = attribute(timing_body, "related_pin")
                if related and related not in arcs:
                    arcs.append(related)
        cell["pins"][name] = {
            "direction": attribute(own, "direction"),
            "function": attribute(own, "function"),
            "state_function": attribute(own, "state_function"),
            "arcs": arcs,
        }
    for variables, ff_body in groups(body, "ff"):
        cell["ff"] = {
            "state": variables.split(",")[0].strip(),
            "clocked_on": attribute(ff_body, "clocked_on"),
            "next_state": attribute(ff_body, "next_state"),
            "clear": attribute(ff_body, "clear"),
            "preset": attribute(ff_body, "preset"),
            "both": attribute(ff_body, "clear_preset_var1"),
        }
    for variables, latch_body in groups(body, "latch"):
        cell["latch"] = {
            "state": variables.split(",")[0].strip(),
            "enable": attribute(latch_body, "enable"),
            "data_in": attribute(latch_body, "data_in"),
        }
    kind = attribute(top_level(body), "clock_gating_integrated_cell")
    if kind:
        cell["icg"] = kind
    return cell


def read_cells(wanted, lib_dir, corner):
    cells = {}
    if not glob.glob(os.path.join(lib_dir, "*.lib*")):
        sys.exit("no Liberty files in %s" % lib_dir)
    for vt in VTS:
        for group in GROUPS:
            paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_%s_nldm_2*.lib*"
                                                  % (group, vt, corner))))
            if not paths:
                continue
            text = read_text(paths[0])
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in wanted and name not in cells:
                    end = block_end(text, match.end() - 1)
                    cells[name] = parse_cell(text[match.end():end - 1])
    return cells


# ============================================================================
# Expressions
# ============================================================================


def verilog_expression(expression):
    text = expression.strip()
    text = re.sub(r"(\w+)\s*'", r"(!\1)", text)
    text = text.replace("*", "&").replace("+", "|").replace("!", "~")
    # Liberty reads two operands side by side as an AND
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    if text in ("0", "1"):
        return "1'b" + text
    return text


# ============================================================================
# Modules
# ============================================================================


def module_text(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    sequential = bool(cell["icg"] or cell["ff"] or cell["latch"])
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    for pin in inputs:
        lines.append("    input  %s;" % pin)
    for pin in outputs:
        lines.append("    output %s;" % pin)

    # Inputs of sequential cells after their wire delay
    def pin_name(pin):
        return delayed_name(pin) if sequential else pin

    def expression(text):
        text = verilog_expression(text)
        if sequential:
            text = re.sub(r"\b(\w+)\b", lambda match: delayed_name(match.group(1))
                          if match.group(1) in inputs else match.group(1), text)
        return text

    if sequential:
        lines.append("")
        for pin in inputs:
            lines.append("    wire %s;" % delayed_name(pin))
        for pin in inputs:
            lines.append("    assign #(%s) %s = %s;" % (wire_name(pin), delayed_name(pin), pin))

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate kind %s" % (name, cell["icg"]))
        test = [pin_name(pin) for pin in inputs if pin not in ("CLK", "ENA")]
        opening = " | ".join([pin_name("ENA")] + test)
        lines += [
            "    reg IQ;",
            "",
            "    // Enable latch, open while CLK is low",
            "    always @(%s or %s%s)" % (pin_name("CLK"), pin_name("ENA"), "".join(" or " + pin for pin in test)),
            "        if (!%s)" % pin_name("CLK"),
            "            IQ = %s;" % opening,
        ]
    elif cell["ff"]:
        ff = cell["ff"]
        state = ff["state"]
        clock = ff["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:].strip()
        events = ["%s %s" % (edge, pin_name(clock))]
        lines.append("    reg %s;" % state)
        if ff["clear"]:
            lines.append("    wire clear_active = %s;" % expression(ff["clear"]))
            events.append("posedge clear_active")
        if ff["preset"]:
            lines.append("    wire preset_active = %s;" % expression(ff["preset"]))
            events.append("posedge preset_active")
        lines += ["", "    always @(%s)" % " or ".join(events)]
        branch = "if"
        if ff["clear"] and ff["preset"]:
            both = "1'b1" if ff["both"] == "H" else "1'b0"
            lines.append("        if (clear_active && preset_active) %s <= %s;" % (state, both))
            branch = "else if"
        if ff["clear"]:
            lines.append("        %s (clear_active) %s <= 1'b0;" % (branch, state))
            branch = "else if"
        if ff["preset"]:
            lines.append("        %s (preset_active) %s <= 1'b1;" % (branch, state))
            branch = "else if"
        prefix = "        else " if branch != "if" else "        "
        lines.append("%s%s <= %s;" % (prefix, state, expression(ff["next_state"])))
    elif cell["latch"]:
        latch = cell["latch"]
        lines += [
            "    reg %s;" % latch["state"],
            "",
            "    always @*",
            "        if (%s) %s = %s;" % (expression(latch["enable"]), latch["state"],
                                      expression(latch["data_in"])),
        ]

    lines.append("")
    for pin in outputs:
        function = pins[pin]["function"] or pins[pin]["state_function"]
        if function is None:
            raise ValueError("%s: output %s without a function" % (name, pin))
        lines.append("    assign %s = %s;" % (pin, expression(function)))

    # Rise and fall delay of each arc and the wire delay of each sequential
    # input, set per instance from the SDF
    paths = [(source, pin) for pin in outputs for source in pins[pin]["arcs"] if source in inputs]
    parameters = [name for source, pin in paths
                  for name in (delay_name(source, pin, "RISE"), delay_name(source, pin, "FALL"))]
    if sequential:
        parameters += [wire_name(pin) for pin in inputs]
    if parameters:
        header = lines[0].replace(" (", " #(\n%s\n) (" % ",\n".join(
            "    parameter real %s = 0.0" % name for name in parameters), 1)
        lines[0] = header
    if paths:
        lines += ["", "    specify"]
        for source, pin in paths:
            lines.append("        (%s => %s) = (%s, %s);" % (source, pin, delay_name(source, pin, "RISE"),
                                                         delay_name(source, pin, "FALL")))
        lines.append("    endspecify")
    lines.append("endmodule")
    return "\n".join(lines)


def delay_name(source, target, edge):
    return "%s_%s_%s" % (source, target, edge)


def wire_name(pin):
    return "%s_WIRE" % pin


def delayed_name(pin):
    return "%s_delayed" % pin


def empty_module(name):
    return "module %s;\nendmodule" % name


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"))
    parser.add_argument("--corner", default="SS")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = handle.read()
    wanted = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.MULTILINE))
    cells = read_cells(wanted, arguments.lib_dir, arguments.corner)

    texts = [
        "// " + "=" * 76,
        "// %s : cell models written by cell_models.py" % os.path.basename(arguments.output),
        "// " + "=" * 76,
        "",
        "`timescale 1ps/1fs",
        "",
    ]
    for name in sorted(wanted):
        if name in cells:
            texts.append(module_text(name, cells[name]))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            texts.append(empty_module(name))
        else:
            sys.exit("no Liberty cell for %s" % name)
        texts.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(texts))
    print("%d cell models" % len(wanted))


if __name__ == "__main__":
    main()
