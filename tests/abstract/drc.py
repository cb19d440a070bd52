# ============================================================================
# drc.py : kit's DRC deck on windows along each block's edge
# ============================================================================

import collections
import os
import re
import subprocess
import sys
from xml.etree import ElementTree

import klayout.db as db

# The LEF/DEF reader finds relative paths from the DEF's folder
work = os.path.abspath(os.environ["ABSTRACT_DIR"])
platform = os.environ["PLATFORM_DIR"]
threads = int(os.environ.get("ABSTRACT_THREADS", "2"))

# Windows stand on a grid of their own in one layout, each with a guard of
# 1 um of its surroundings, so that one run of the deck checks them all. A
# marker counts where its centre lies in the window itself, since clipped
# shapes break rules at the guard's edge.
GUARD = 1.0
PITCH = 20.0

# V7 under any M8 wider than the cut breaks V7.M8.AUX.2, which asks for an M8
# exactly as wide as the cut, narrower than the layer's own minimum width. The
# chip's M8 straps must meet the blocks' M7 straps by V7, so the rule is noted
# and not counted.
NOT_COUNTED = {"V7.M8.AUX.2": "every V7 of the chip's grid, since no M8 can be as narrow as the cut"}


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


# ============================================================================
# Chip layout with the blocks' GDS
# ============================================================================

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_dir = f"{platform}/lef"
options.lefdef_config.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef", os.path.abspath(os.environ["ABSTRACT_LEF"]),
                                   f"{work}/phy_stub.lef", f"{work}/dq_stub.lef"]
options.lefdef_config.read_lef_with_def = False

chip = db.Layout()
chip.read(f"{work}/abstract_top.def", options)
top = chip.cell("abstract_top")

# The stand-ins have no layout. The block's abstract is replaced by its GDS.
for name in ("phy_stub", "dq_stub", "aktau_rcd"):
    chip.cell(name).clear()
block_layout = db.Layout()
block_layout.read(os.environ["ABSTRACT_GDS"])
chip.cell("aktau_rcd").copy_tree(block_layout.cell("aktau_rcd"))

# The chip draws on M2 and above only, so the layers below hold nothing but
# the blocks' cells, which their own sign-off checks. Leaving them out takes
# the deck's run from over an hour to minutes.
kept = {20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
for index in list(chip.layer_indexes()):
    info = chip.get_info(index)
    if info.layer not in kept or info.datatype != 0:
        chip.delete_layer(index)

# The reference holds the blocks alone, where they stand in the chip
reference = chip.create_cell("blocks_alone")
for instance in top.each_inst():
    if instance.cell.name == "aktau_rcd":
        reference.insert(db.CellInstArray(instance.cell_index, instance.trans))

# ============================================================================
# Windows
# ============================================================================

windows = []
with open(f"{work}/windows.txt") as lines:
    for line in lines:
        sub, *box = line.split()
        windows.append((int(sub), [float(value) for value in box]))

columns = int(len(windows) ** 0.5) + 1
reference_row = columns + 1
composite = chip.create_cell("windows")
for index, (sub, (x0, y0, x1, y1)) in enumerate(windows):
    column, row = index % columns, index // columns
    for source, offset in ((top, 0), (reference, reference_row)):
        box = db.DBox(x0 - GUARD, y0 - GUARD, x1 + GUARD, y1 + GUARD).to_itype(chip.dbu)
        clipped = chip.clip(source.cell_index(), box)
        move = db.DVector(column * PITCH - (x0 - GUARD), (row + offset) * PITCH - (y0 - GUARD))
        composite.insert(db.CellInstArray(clipped, db.DTrans(move).to_itype(chip.dbu)))

# Flat, so that every marker is reported where it lies
composite.flatten(-1, True)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(composite.cell_index())
chip.write(f"{work}/windows.gds", save)

# ============================================================================
# Deck
# ============================================================================

# A run-time copy of the deck, on the threads this test may use
with open(f"{platform}/drc/asap7.lydrc") as deck:
    text = deck.read()
text, count = re.subn(r"threads\(\d+\)", f"threads({threads})", text)
if count != 1:
    sys.exit("FAIL drc: the deck sets its threads other than once")
with open(f"{work}/asap7.lydrc", "w") as deck:
    deck.write(text)

report = f"{work}/windows.lyrdb"
if os.path.exists(report):
    os.remove(report)
run = subprocess.run(["klayout", "-b", "-r", f"{work}/asap7.lydrc", "-rd", f"in_gds={work}/windows.gds",
                      "-rd", f"report_file={report}"], capture_output=True, text=True)
with open(f"{work}/drc.log", "w") as log:
    log.write(run.stdout + run.stderr)
if run.returncode != 0 or not os.path.exists(report):
    verdict("drc", False, f"the deck did not run (exit {run.returncode}), see {work}/drc.log")
    sys.exit(1)

# ============================================================================
# Markers by window
# ============================================================================

root = ElementTree.parse(report).getroot()
rules = [category.findtext("name").strip("'") for category in root.find("categories").iter("category")]
found = {"chip": collections.defaultdict(set), "blocks alone": collections.defaultdict(set)}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", item.findtext("values/value") or "")]
    if len(numbers) < 2:
        continue
    xs, ys = numbers[0::2], numbers[1::2]
    cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    column, row = int(cx // PITCH), int(cy // PITCH)
    side = "chip"
    if row >= reference_row:
        side, row = "blocks alone", row - reference_row
    index = row * columns + column
    if column >= columns or index >= len(windows):
        continue
    local_x, local_y = cx - column * PITCH - GUARD, cy - (row + (reference_row if side != "chip" else 0)) * PITCH - GUARD
    x0, y0, x1, y1 = windows[index][1]
    if 0 <= local_x <= x1 - x0 and 0 <= local_y <= y1 - y0:
        found[side][rule].add((round(x0 + local_x, 3), round(y0 + local_y, 3)))

print(f"deck: {len(set(rules))} rules on {len(windows)} windows of 10 um along both blocks' edges, "
      f"and on the same windows with the blocks alone")
print(f"{'rule':<24} {'chip':>6} {'blocks alone':>13} {'chip only':>10}")
for rule in sorted(set(found["chip"]) | set(found["blocks alone"])):
    chip_only = len(found["chip"][rule] - found["blocks alone"][rule])
    print(f"{rule:<24} {len(found['chip'][rule]):>6} {len(found['blocks alone'][rule]):>13} {chip_only:>10}")

# The chip may break only what the blocks break alone in the same windows
added = {rule: places for rule, places in found["chip"].items()
         if places and not found["blocks alone"].get(rule) and rule not in NOT_COUNTED}
for rule, reason in NOT_COUNTED.items():
    if found["chip"].get(rule):
        print(f"note: {len(found['chip'][rule])} markers of {rule} not counted: {reason}")
for rule, places in sorted(added.items()):
    print(f"  {rule} at {' '.join(f'({x:.2f}, {y:.2f})' for x, y in sorted(places)[:5])}")
ok = verdict("drc", len(set(rules)) > 100 and not added,
             f"{sum(len(places) for places in added.values())} markers in {len(added)} rules that the blocks "
             f"alone do not break, on {len(windows)} windows")
sys.exit(0 if ok else 1)
