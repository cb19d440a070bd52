#!/usr/bin/env python3
"""hold_classes.py : hold buffers by stage, class, corner and mode.

Reads the name lists of the stage databases and the hold paths of each mode
and corner that scripts/hold_classes.tcl wrote, and writes the class table.

    hold_classes.py DIR

DIR holds names_<stage>.txt for the stages present (tree, shift, capture,
route, eco, in that order), names_final.txt, and paths_<mode>_<corner>.txt
for the modes flow, shift and capture and the corners ss and ff. It writes
DIR/hold_classes.txt (the table) and DIR/hold_buffers.txt (one line a
buffer). Any line that does not parse, a buffer of the final database that
no stage added, or a buffer missing from its mode's path files fails the
run: nothing is counted as zero for want of a reading.

The count of all hold buffers is held to HOLD_BUFFERS_MAX (3,800, half of
release 1.0.1's 7,688); a count above it fails once the table is written.
"""

import os
import sys

STAGES = ["tree", "shift", "capture", "route", "eco"]
MODE_OF_STAGE = {"tree": "flow", "shift": "shift", "capture": "capture",
                 "route": "flow", "eco": "shift"}
MODES = ["flow", "shift", "capture"]
CORNERS = ["ss", "ff"]
CLASSES = [
    ("scan_leaf", "scan hop within one clock leaf"),
    ("scan_cross", "scan hop across leaves"),
    ("sram_in", "into an SRAM"),
    ("port", "PHY and other ports"),
    ("crossing", "crossings and capture"),
    ("sram_out", "register to register, from an SRAM"),
    ("reg", "other register to register"),
    ("no_path", "no constrained hold path left"),
]


class ParseError(Exception):
    pass


def read_names(path):
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ParseError(f"{path}:{number}: expected name and cell: {line}")
            names[fields[0]] = fields[1]
    return names


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) == 2 and fields[1] == "NO_PATH":
                paths[fields[0]] = None
                continue
            if len(fields) != 10:
                raise ParseError(f"{path}:{number}: expected 10 fields: {line}")
            name, slack, start_kind, start_clock, start_leaf, start, end_kind, end_clock, end_leaf, end = fields
            try:
                slack = float(slack)
            except ValueError:
                raise ParseError(f"{path}:{number}: slack is not a number: {line}")
            for kind in (start_kind, end_kind):
                if kind not in ("port", "flop", "macro", "other"):
                    raise ParseError(f"{path}:{number}: unknown pin kind {kind}: {line}")
            if name in paths:
                raise ParseError(f"{path}:{number}: {name} twice")
            paths[name] = dict(slack=slack, start_kind=start_kind, start_clock=start_clock,
                               start_leaf=start_leaf, start=start, end_kind=end_kind,
                               end_clock=end_clock, end_leaf=end_leaf, end=end)
    return paths


def classify(path):
    """Class of the path that a buffer repairs."""
    if path is None:
        return "no_path"
    if path["end_kind"] == "macro":
        return "sram_in"
    if path["start_kind"] == "port" or path["end_kind"] == "port":
        return "port"
    if path["start_clock"] != path["end_clock"]:
        return "crossing"
    if path["end"].endswith("/SI") and path["start_kind"] == "flop":
        if path["start_leaf"] == "-" or path["end_leaf"] == "-":
            raise ParseError(f"scan hop without a leaf: {path['start']} to {path['end']}")
        return "scan_leaf" if path["start_leaf"] == path["end_leaf"] else "scan_cross"
    if path["start_kind"] == "macro":
        return "sram_out"
    return "reg"


def main(directory):
    stage_names = {}
    for stage in STAGES:
        path = os.path.join(directory, f"names_{stage}.txt")
        if os.path.exists(path):
            stage_names[stage] = read_names(path)
    if "tree" not in stage_names:
        raise ParseError("no name list of the tree stage")
    final = read_names(os.path.join(directory, "names_final.txt"))

    # A buffer belongs to the first stage whose database holds it
    stage_of = {}
    for name in final:
        for stage in STAGES:
            if name in stage_names.get(stage, {}):
                stage_of[name] = stage
                break
        else:
            raise ParseError(f"{name} is in the final database but in no stage's")

    paths = {}
    for mode in MODES:
        for corner in CORNERS:
            wanted = [name for name in final if MODE_OF_STAGE[stage_of[name]] == mode]
            file = os.path.join(directory, f"paths_{mode}_{corner}.txt")
            if not wanted and not os.path.exists(file):
                continue
            read = read_paths(file)
            for name in wanted:
                if name not in read:
                    raise ParseError(f"{name} ({stage_of[name]}) has no line in {file}")
                paths[(name, corner)] = read[name]

    rows = []
    for name in sorted(final):
        ss = paths[(name, "ss")]
        ff = paths[(name, "ff")]
        # The corner that asked: the lower hold slack through the buffer
        if ss is None and ff is None:
            corner, path = "-", None
        elif ff is None or (ss is not None and ss["slack"] < ff["slack"]):
            corner, path = "ss", ss
        else:
            corner, path = "ff", ff
        rows.append(dict(name=name, cell=final[name], stage=stage_of[name],
                         mode=MODE_OF_STAGE[stage_of[name]], corner=corner,
                         klass=classify(path), path=path,
                         ss=None if ss is None else ss["slack"],
                         ff=None if ff is None else ff["slack"]))

    with open(os.path.join(directory, "hold_buffers.txt"), "w") as out:
        out.write("# written by scripts/hold_classes.py: buffer cell stage mode corner class "
                  "slack_ss slack_ff start end\n")
        for row in rows:
            path = row["path"] or {}
            slack = lambda value: "-" if value is None else f"{value:.2f}"
            out.write(f"{row['name']} {row['cell']} {row['stage']} {row['mode']} {row['corner']} "
                      f"{row['klass']} {slack(row['ss'])} {slack(row['ff'])} "
                      f"{path.get('start', '-')} {path.get('end', '-')}\n")

    present = [stage for stage in STAGES if stage in stage_names]
    lines = ["# written by scripts/hold_classes.py from the hold paths of each mode and corner",
             f"# {len(rows)} hold buffers in the final database", ""]
    header = f"{'class':<40}" + "".join(f"{stage:>9}" for stage in present) + f"{'all':>9}{'SS':>7}{'FF':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for key, title in CLASSES + [("all", "all classes")]:
        members = [row for row in rows if key == "all" or row["klass"] == key]
        counts = "".join(f"{sum(1 for row in members if row['stage'] == stage):>9}" for stage in present)
        ss = sum(1 for row in members if row["corner"] == "ss")
        ff = sum(1 for row in members if row["corner"] == "ff")
        lines.append(f"{title:<40}{counts}{len(members):>9}{ss:>7}{ff:>7}")
    lines.append("")
    lines.append("stage: the first stage database that holds the buffer; mode: tree and route "
                 "repair in the flow constraints, shift and capture in their own")
    lines.append("corner: the corner with the lower hold slack through the buffer in its stage's "
                 "mode, on the final database")
    cells = {}
    for row in rows:
        cells[row["cell"]] = cells.get(row["cell"], 0) + 1
    lines.append("cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))
    bar = int(os.environ.get("HOLD_BUFFERS_MAX", "3800"))
    verdict = "PASS" if len(rows) <= bar else "FAIL"
    lines.append(f"FIGURE hold_buffers {len(rows)} <= {bar} {verdict}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(directory, "hold_classes.txt"), "w") as out:
        out.write(text)
    print(text, end="")
    return verdict == "PASS"


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: hold_classes.py DIR")
    try:
        passed = main(sys.argv[1])
    except (ParseError, OSError) as error:
        print(f"FAIL hold_classes: {error}")
        sys.exit(1)
    if not passed:
        print("FAIL hold_classes: more hold buffers than the bar")
        sys.exit(1)
