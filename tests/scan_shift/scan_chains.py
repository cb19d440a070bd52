#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace and shift simulation inputs
# ============================================================================

import argparse
import json
import os
import re
import sys

CHAINS = 33
FABRIC_CHAIN = 32
ROOTS = {"core": "u_clock_control.u_core_join.", "fabric": "u_clock_control.u_fabric_join."}
KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Outputs of flops and latches change 1 ps after the clock, so that a zero
# delay clock tree of any depth has settled before the data moves.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist parser
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if any(digit in "xz" for digit in digits):
        raise NetlistError(f"constant {text} with x or z")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.module = None
        self.ports = {}        # name -> (direction, range or None)
        self.port_order = []
        self.vectors = {}      # name -> (msb, lsb)
        self.wires = []        # (range or None, name)
        self.instances = []    # dicts: master, name, pins {pin: (bits, text)}
        self.assigns = []      # (left bits, right bits, left text, right text)
        self.parse()

    # Token access
    def peek(self, offset=0):
        index = self.position + offset
        if index >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            bare = value[1:]
            return bare if SIMPLE_NAME.match(bare) else value
        raise NetlistError(f"line {line}: expected an identifier, found {value!r}")

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise NetlistError(f"line {line}: expected a number, found {value!r}")
        return int(value)

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    # Structure
    def parse(self):
        while self.peek()[0] != "end":
            kind, value, line = self.peek()
            if value != "module":
                raise NetlistError(f"line {line}: expected module, found {value!r}")
            if self.module is not None:
                raise NetlistError(f"line {line}: second module; a flat netlist is expected")
            self.parse_module()

    def parse_module(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout"):
                self.take()
                bits = self.range_()
                for name in self.name_list():
                    self.ports[name] = (value, bits)
                    if bits:
                        self.vectors[name] = bits
            elif value == "wire":
                self.take()
                bits = self.range_()
                for name in self.name_list():
                    self.wires.append((bits, name))
                    if bits:
                        self.vectors[name] = bits
            elif value == "assign":
                self.take()
                left, left_text = self.expression()
                self.take("=")
                right, right_text = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of {len(right)} bits to {len(left)}")
                self.assigns.append((left, right, left_text, right_text))
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                raise NetlistError(f"line {line}: cannot parse statement at {value!r}")

    def name_list(self):
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        return names

    def parse_instance(self):
        line = self.peek()[2]
        master = self.identifier()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek()[1] == ")":
                bits, text = [], ""
            else:
                bits, text = self.expression()
            self.take(")")
            if pin in pins:
                raise NetlistError(f"line {line}: pin {pin} of {name} connected twice")
            pins[pin] = (bits, text)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append({"master": master, "name": name, "pins": pins, "line": line})

    # Net expressions give their bits, most significant first
    def expression(self):
        start = self.position
        bits = self.expression_bits()
        text = " ".join(token[1] for token in self.tokens[start:self.position])
        return bits, text

    def expression_bits(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression_bits()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression_bits()
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        select = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            select = (high, low)
        if select is None:
            if name in self.vectors:
                select = self.vectors[name]
            else:
                return [name]
        elif name not in self.vectors:
            raise NetlistError(f"line {line}: bit select of {name}, which is no vector")
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# ============================================================================
# Cell library
# ============================================================================

def kit_modules(kit_dir):
    modules = {}
    for file_name in sorted(os.listdir(kit_dir)):
        if not file_name.startswith("asap7sc7p5t_") or not file_name.endswith(".v"):
            continue
        with open(os.path.join(kit_dir, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.DOTALL):
            name, order, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.MULTILINE):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            pins = [pin.strip() for pin in order.split(",") if pin.strip()]
            modules[name] = [(pin, directions[pin]) for pin in pins]
    if not modules:
        raise NetlistError(f"no cell models in {kit_dir}")
    return modules


def cell_kind(master):
    match = KIT_SUFFIX.match(master)
    if not match:
        return "macro"
    base = match.group(1)
    if re.match(r"^(BUF|HB\d|CKBUF)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan_rise"
    if base.startswith("SDFL"):
        return "scan_fall"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


def cell_models(netlist, kit):
    # Every kit cell becomes a wrapper around the RVT model of the kit, and
    # the netlist refers to the wrapper.
    wrappers = []
    renamed = {}
    for master in sorted({instance["master"] for instance in netlist.instances if instance["pins"]}):
        match = KIT_SUFFIX.match(master)
        if not match:
            continue
        model = f"{match.group(1)}_ASAP7_75t_R"
        if model not in kit:
            raise NetlistError(f"no kit model for {master}")
        delayed = bool(SEQUENTIAL.match(match.group(1)))
        wrapper = f"scan_shift_{master}"
        renamed[master] = wrapper
        pins = kit[model]
        lines = [f"module {wrapper} ({', '.join(pin for pin, _ in pins)});"]
        for pin, direction in pins:
            lines.append(f"    {direction} {pin};")
        connections = []
        for pin, direction in pins:
            if delayed and direction == "output":
                lines.append(f"    wire {pin}_model;")
                connections.append(f".{pin}({pin}_model)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"    {model} u_model ({', '.join(connections)});")
        if delayed:
            for pin, direction in pins:
                if direction == "output":
                    lines.append(f"    assign #1 {pin} = {pin}_model;")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    return wrappers, renamed


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    def __init__(self, netlist, kit):
        self.netlist = netlist
        self.alias = {}
        for left, right, _, _ in netlist.assigns:
            for a, b in zip(left, right):
                self.union(a, b)

        self.loads = {}      # net -> [(instance index, pin)]
        self.outputs = {}    # (instance index, pin) -> net
        for index, instance in enumerate(netlist.instances):
            master = instance["master"]
            match = KIT_SUFFIX.match(master)
            pins = dict(kit.get(f"{match.group(1)}_ASAP7_75t_R", [])) if match else {}
            for pin, (bits, _) in instance["pins"].items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                direction = pins.get(pin)
                if direction == "output":
                    self.outputs[(index, pin)] = net
                elif direction == "input":
                    self.loads.setdefault(net, []).append((index, pin))

        self.port_nets = {}
        for name, (direction, bits) in netlist.ports.items():
            keys = [name] if bits is None else [f"{name}[{i}]" for i in range(min(bits), max(bits) + 1)]
            for key in keys:
                self.port_nets[key] = self.find(key)
        self.scan_outputs = {}
        for key, net in self.port_nets.items():
            if key.startswith("scan_out["):
                self.scan_outputs.setdefault(net, []).append(key)

    def find(self, key):
        while self.alias.get(key, key) != key:
            key = self.alias[key]
        return key

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.alias[a] = b

    def kind(self, index):
        return cell_kind(self.netlist.instances[index]["master"])

    def name(self, index):
        return self.netlist.instances[index]["name"].lstrip("\\")

    # Loads that end a link: SI pins and scan_out ports, reached through
    # buffers and inverters, each with the inversion of its path
    def link_ends(self, net):
        stack = [(net, 0)]
        seen = set()
        ends = []
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.scan_outputs.get(net, []):
                ends.append(("port", port, parity))
            for index, pin in self.loads.get(net, []):
                kind = self.kind(index)
                if kind in ("buffer", "inverter") and pin == "A":
                    following = self.outputs.get((index, "Y"))
                    if following is not None:
                        stack.append((following, parity ^ (kind == "inverter")))
                elif kind.startswith("scan") and pin == "SI":
                    ends.append(("flop", index, parity))
        return ends

    # Clock pins of flops below one root net, through buffers, inverters and
    # clock gates, with the inversion of the clock path
    def clock_sinks(self, root):
        stack = [(root, 0)]
        seen = set()
        sinks = {}
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                kind = self.kind(index)
                if kind in ("buffer", "inverter") and pin == "A":
                    following = self.outputs.get((index, "Y"))
                    if following is not None:
                        stack.append((following, parity ^ (kind == "inverter")))
                elif kind == "gate" and pin == "CLK":
                    following = self.outputs.get((index, "GCLK"))
                    if following is not None:
                        stack.append((following, parity))
                elif pin == "CLK":
                    sinks.setdefault(index, set()).add(parity)
        return sinks

    def root_net(self, prefix):
        found = []
        for index, instance in enumerate(self.netlist.instances):
            if self.name(index).startswith(prefix):
                net = self.outputs.get((index, "Y"))
                if net is not None:
                    found.append(net)
        if len(found) != 1:
            raise NetlistError(f"{len(found)} root cells named {prefix}*")
        return found[0]


# ============================================================================
# Chain trace
# ============================================================================

def trace_chains(graph):
    scan_flops = [index for index in range(len(graph.netlist.instances))
                  if graph.kind(index).startswith("scan")]

    root_of = {}
    for root, prefix in ROOTS.items():
        for index, parities in graph.clock_sinks(graph.root_net(prefix)).items():
            root_of.setdefault(index, []).append((root, parities))

    chains = []
    chain_of = {}
    for chain in range(CHAINS):
        record = {"chain": chain, "root": "fabric" if chain == FABRIC_CHAIN else "core",
                  "flops": [], "links": [], "parity": 0, "problems": [], "complete": False}
        chains.append(record)
        port = f"scan_in[{chain}]"
        if port not in graph.port_nets:
            record["problems"].append(f"no port {port}")
            continue
        net = graph.port_nets[port]
        while True:
            ends = graph.link_ends(net)
            if len(ends) != 1:
                where = "scan_in" if not record["flops"] else graph.name(record["flops"][-1])
                found = ", ".join(end[1] if end[0] == "port" else graph.name(end[1]) for end in ends[:4])
                record["problems"].append(
                    f"link after {where} reaches {len(ends)} SI pins or scan_out ports ({found})")
                break
            kind, target, parity = ends[0]
            record["links"].append(parity)
            record["parity"] ^= parity
            if kind == "port":
                if target == f"scan_out[{chain}]":
                    record["complete"] = True
                else:
                    record["problems"].append(f"ends at {target}")
                break
            if target in chain_of:
                record["problems"].append(
                    f"reaches {graph.name(target)} again, already in chain {chain_of[target]}")
                break
            chain_of[target] = chain
            record["flops"].append(target)
            record["parity"] ^= 1
            net = graph.outputs.get((target, "QN"))
            if net is None:
                record["problems"].append(f"{graph.name(target)} has no QN net")
                break

        # Clocking of the chain's flops in shift
        for index in record["flops"]:
            roots = root_of.get(index, [])
            flop = graph.name(index)
            if not roots:
                record["problems"].append(f"{flop} is clocked from neither root")
            elif len(roots) > 1:
                record["problems"].append(f"{flop} is clocked from both roots")
            elif roots[0][0] != record["root"]:
                record["problems"].append(f"{flop} is clocked from the {roots[0][0]} root")
            else:
                falling = graph.kind(index) == "scan_fall"
                if roots[0][1] != {int(falling)}:
                    record["problems"].append(f"{flop} captures on the falling edge of its root")

    unchained = [graph.name(index) for index in scan_flops if index not in chain_of]
    return chains, unchained, len(scan_flops)


def read_order_file(path):
    order = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, root, flop = line.split()
            order.setdefault(int(chain), []).append((int(position), flop))
    return {chain: [flop for _, flop in sorted(entries)] for chain, entries in order.items()}


# ============================================================================
# Simulation netlist
# ============================================================================

def write_netlist(netlist, path, renamed=None):
    dropped = 0
    with open(path, "w") as out:
        if renamed:
            out.write("`timescale 1ps/1ps\n")
        out.write(f"module {netlist.module} ({', '.join(netlist.port_order)});\n")
        for name in netlist.port_order:
            direction, bits = netlist.ports[name]
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            out.write(f"    {direction}{width} {name};\n")
        for bits, name in netlist.wires:
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            out.write(f"    wire{width} {name} ;\n")
        for _, _, left, right in netlist.assigns:
            out.write(f"    assign {left} = {right} ;\n")
        for instance in netlist.instances:
            # Fill, tap and decap cells have no pins and no function
            if not instance["pins"]:
                dropped += 1
                continue
            master = (renamed or {}).get(instance["master"], instance["master"])
            pins = ", ".join(f".{pin}({text} )" for pin, (_, text) in instance["pins"].items())
            out.write(f"    {master} {instance['name']} ({pins});\n")
        out.write("endmodule\n")
    return dropped


# ============================================================================
# Commands
# ============================================================================

def load_traced(netlist_path, kit_dir):
    netlist = Netlist(netlist_path)
    if netlist.module != "aktau_rcd":
        raise NetlistError(f"top module is {netlist.module}, not aktau_rcd")
    kit = kit_modules(kit_dir)
    graph = Graph(netlist, kit)
    return (netlist, kit, graph) + trace_chains(graph)


def command_trace(arguments):
    netlist, kit, graph, chains, unchained, scan_count = load_traced(arguments.netlist, arguments.kit)

    order = read_order_file(arguments.order) if arguments.order and os.path.exists(arguments.order) else None
    for record in chains:
        record["order_file"] = "absent"
        if order is not None:
            listed = order.get(record["chain"], [])
            traced = [graph.name(index) for index in record["flops"]]
            if listed == traced:
                record["order_file"] = "same"
            else:
                differ = next((i for i, (a, b) in enumerate(zip(listed, traced)) if a != b),
                              min(len(listed), len(traced)))
                record["order_file"] = f"differs from position {differ}"

    os.makedirs(arguments.out, exist_ok=True)
    wrappers, renamed = cell_models(netlist, kit)
    with open(os.path.join(arguments.out, "cells.v"), "w") as out:
        out.write("`timescale 1ps/1ps\n\n")
        out.write("\n\n".join(wrappers) + "\n")
    dropped = write_netlist(netlist, os.path.join(arguments.out, "netlist.v"), renamed)

    # A chain that reaches its own scan_out is simulated whatever else is wrong
    lengths = [len(record["flops"]) if record["complete"] else 0 for record in chains]
    parities = [record["parity"] for record in chains]
    with open(os.path.join(arguments.out, "trace.svh"), "w") as out:
        out.write("localparam int CHAINS = %d;\n" % CHAINS)
        out.write("localparam int MAX_LENGTH = %d;\n" % max(lengths))
        # Icarus takes no unpacked array parameters
        out.write("\nfunction automatic int traced_length(input int chain);\n    case (chain)\n")
        for chain, length in enumerate(lengths):
            out.write(f"        {chain:<4}: return {length};\n")
        out.write("        default: return 0;\n    endcase\nendfunction\n")
        out.write("\nfunction automatic bit traced_parity(input int chain);\n    case (chain)\n")
        for chain, parity in enumerate(parities):
            out.write(f"        {chain:<4}: return 1'b{parity};\n")
        out.write("        default: return 1'b0;\n    endcase\nendfunction\n")

    with open(os.path.join(arguments.out, "trace.txt"), "w") as out:
        out.write("# chain position flop inversions_before_SI\n")
        for record in chains:
            for position, (index, link) in enumerate(zip(record["flops"], record["links"])):
                out.write(f"{record['chain']} {position} {graph.name(index)} {link}\n")

    summary = {
        "netlist": os.path.abspath(arguments.netlist),
        "instances": len(netlist.instances),
        "physical_only": dropped,
        "scan_flops": scan_count,
        "unchained": unchained,
        "chains": [{key: record[key] for key in ("chain", "root", "parity", "problems", "order_file")}
                   | {"length": len(record["flops"])} for record in chains],
    }
    with open(os.path.join(arguments.out, "trace.json"), "w") as out:
        json.dump(summary, out, indent=1)

    for record in chains:
        for problem in record["problems"]:
            print(f"ERROR chain {record['chain']}: {problem}")
    if unchained:
        print(f"ERROR {len(unchained)} scan flops in no chain, first {unchained[:3]}")
    print(f"trace: {scan_count} scan flops, {sum(len(r['flops']) for r in chains)} in chains, "
          f"{dropped} pinless cells left out")
    return 0


def command_report(arguments):
    with open(arguments.trace) as handle:
        trace = json.load(handle)
    simulated = {}
    status = "no result"
    if os.path.exists(arguments.log):
        with open(arguments.log) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["CHAIN"]:
                    values = dict(zip(fields[2::2], fields[3::2]))
                    simulated[int(fields[1])] = values
                elif fields[:1] in (["PASS"], ["FAIL"]) and fields[1:2] == ["scan_shift"]:
                    status = fields[0]

    core_lengths = [c["length"] for c in trace["chains"] if c["chain"] != FABRIC_CHAIN]
    lines = [
        f"Netlist           {trace['netlist']}",
        f"Instances         {trace['instances']} ({trace['physical_only']} pinless cells not simulated)",
        f"Scan flops        {trace['scan_flops']}, {len(trace['unchained'])} in no chain",
        f"Core chains       {min(core_lengths)} to {max(core_lengths)} flops",
        f"Simulation        {status}",
        "",
    ]
    if arguments.delays:
        with open(arguments.delays) as handle:
            lines += ["Delays"] + handle.read().splitlines() + [""]
    else:
        lines += ["Delays            none, kit models with flop and latch outputs 1 ps after their clock", ""]
    lines += [
        f"{'chain':>5}  {'root':<6}  {'traced':>6}  {'parity':>6}  {'shifted':>7}  "
        f"{'parity':>6}  {'errors':>6}  {'result':<6}  order file",
    ]
    failed = 0
    for chain in trace["chains"]:
        sim = simulated.get(chain["chain"], {})
        passed = not chain["problems"] and sim.get("result") == "pass"
        failed += not passed
        lines.append(
            f"{chain['chain']:>5}  {chain['root']:<6}  {chain['length']:>6}  {chain['parity']:>6}  "
            f"{sim.get('length', '-'):>7}  {sim.get('parity', '-'):>6}  {sim.get('errors', '-'):>6}  "
            f"{'pass' if passed else 'FAIL':<6}  {chain['order_file']}")
    problems = [f"chain {c['chain']}: {p}" for c in trace["chains"] for p in c["problems"]]
    if trace["unchained"]:
        problems.append(f"{len(trace['unchained'])} scan flops in no chain: "
                        + " ".join(trace["unchained"][:8]))
    if problems:
        lines += ["", "Trace problems"] + [f"  {p}" for p in problems]

    passed = failed == 0 and not trace["unchained"] and status == "PASS"
    verdict = f"{CHAINS - failed} of {CHAINS} chains pass"
    if trace["unchained"]:
        verdict += f", {len(trace['unchained'])} scan flops in no chain"
    if status != "PASS":
        verdict += f", simulation {status}"
    name = f"scan_shift {arguments.corner}" if arguments.corner else "scan_shift"
    lines += ["", f"{'PASS' if passed else 'FAIL'} {name}: {verdict}"]
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--kit", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--order")
    report = commands.add_parser("report")
    report.add_argument("--trace", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--report", required=True)
    report.add_argument("--delays", help="annotation statement of a timed run")
    report.add_argument("--corner", default="")
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return command_trace(arguments)
        return command_report(arguments)
    except (NetlistError, OSError) as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
