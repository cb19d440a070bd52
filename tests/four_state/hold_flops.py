#!/usr/bin/env python3
# ============================================================================
# hold_flops.py : netlist flip-flops that keep their power-up value
# ============================================================================

import re
import sys

HEADER = re.compile(r"^\s+(DFF\w+)\s+(\\\S+\s|\S+)\s*\($")
PIN = re.compile(r"^(\s+\.(\w+)\()(.*)(\),?)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_flops.py NETLIST OUTPUT NAME_PATTERN")
    source, target, pattern = sys.argv[1:]
    wanted = re.compile(pattern)

    with open(source) as handle:
        lines = handle.read().split("\n")

    out = []
    held = []
    index = 0
    while index < len(lines):
        match = HEADER.match(lines[index])
        name = match.group(2).strip().lstrip("\\") if match else ""
        if not match or not wanted.fullmatch(name):
            out.append(lines[index])
            index += 1
            continue

        # Instance block up to its closing line
        block = [lines[index]]
        index += 1
        while not lines[index].strip().startswith(");"):
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        index += 1

        pins = {}
        for position, line in enumerate(block):
            pin = PIN.match(line)
            if pin:
                pins[pin.group(2)] = (position, pin)
        if "D" not in pins or "QN" not in pins:
            sys.exit("%s: no D or QN pin" % name)

        # D takes the inverse of QN, so the flop holds whatever it woke up with
        hold = "four_state_hold_%d" % len(held)
        position, pin = pins["D"]
        block[position] = "%s%s%s" % (pin.group(1), hold, pin.group(4))
        output = pins["QN"][1].group(3)
        out.append("  wire %s;" % hold)
        out.extend(block)
        out.append("  INVx1_ASAP7_75t_R %s_inverter (" % hold)
        out.append("    .A(%s)," % output)
        out.append("    .Y(%s)" % hold)
        out.append("  );")
        held.append(name)

    if not held:
        sys.exit("no flip-flop matches %s" % pattern)
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    for name in held:
        print("held %s" % name)


if __name__ == "__main__":
    main()
