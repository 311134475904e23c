# ------------------------------------------------------------------
# area_by_class.py   Standard-cell area by class and stage
# ------------------------------------------------------------------

# Run under "openroad -python". A cell of the floorplan database (the
# synthesized netlist) counts as logic at every stage. Its area is split
# into the floorplan's figure and what scan replacement (registers) and
# resizing (the rest) added since. Every later cell is classed by the
# name that the flow gives it.

import argparse
import collections
import os
import re
import sys

import odb

STAGES = ["floorplan", "place", "cts", "grt", "drt", "eco", "mend", "trim", "pull", "final"]

# Classes of the cells that the flow adds, by name, first match wins
NAMED = [
    ("clock tree", r"^clkbuf_|_buffer$|^clk_s_o_delay_|_copy_\d+$|_split_\d+$|_delay_\d+$"),
    ("clock edits", r"^(mend|trim|pull)_(lift|group|clock)_|^trim_drive_"),
    ("hold cells", r"^hold\d*$|^hold_mend\d*$|^(mend|trim|pull)_hold_"),
    ("repair buffers", r"^(place|fanout|wire|input|output|load_slew|max_cap|max_length|rebuffer|split|clone)\d+$"
                       r"|^(mend|trim|pull)_(fanout|drive)_"),
]

ROWS = ["logic", "scan replacement", "resizing", "tie cells", "clock tree", "clock edits",
        "hold cells", "repair buffers", "antenna diodes", "other"]


def fail(message):
    print(f"area by class: FAIL, {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()


def classify(inst, logic):
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        return "banks"
    if master.getType() == "CORE_SPACER" or master.getName().startswith("sg13g2_fill"):
        return "fill"
    if master.getName().startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if name in logic:
        return "logic"
    for row, pattern in NAMED:
        if re.search(pattern, name):
            return row
    return "other"


def stage_areas(block, logic):
    dbu = block.getDefUnits()
    areas = collections.Counter()
    counts = collections.Counter()
    others = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        row = classify(inst, logic)
        area = master.getWidth() * master.getHeight() / dbu**2
        counts[row] += 1
        if row == "logic":
            grown = area - logic[inst.getName()]
            area = logic[inst.getName()]
            areas["scan replacement" if master.isSequential() else "resizing"] += grown
        areas[row] += area
        if row == "other":
            others[re.sub(r"\d+", "N", inst.getName())] += 1
    return areas, counts, others


parser = argparse.ArgumentParser()
parser.add_argument("--stages", required=True, help="folder of the stage databases (build/flow/stages)")
parser.add_argument("--only", nargs="*", default=STAGES, help="stages to read, in order")
arguments = parser.parse_args()

# The floorplan's cells, less its tie cells, are the logic, with their
# area there
db, block = read_block(os.path.join(arguments.stages, "floorplan.odb"))
dbu = block.getDefUnits()
logic = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and master.getName() not in ("sg13g2_tiehi", "sg13g2_tielo"):
        logic[inst.getName()] = master.getWidth() * master.getHeight() / dbu**2
db.destroy(db)

table = {}
count_table = {}
for stage in arguments.only:
    path = os.path.join(arguments.stages, f"{stage}.odb")
    db, block = read_block(path)
    areas, counts, others = stage_areas(block, logic)
    db.destroy(db)
    table[stage] = areas
    count_table[stage] = counts
    for name, count in others.most_common(10):
        print(f"{stage}: unclassed cells {name} ({count})")
    print(f"{stage}: read", flush=True)

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

stages = list(table)
width = max(9, *(len(stage) for stage in stages))


def row_text(label, values, digits):
    return f"{label:<24}" + "".join(f"{value:>{width + 2},.{digits}f}" for value in values)


print()
print("Standard-cell area by class (mm2)")
print(f"{'class':<24}" + "".join(f"{stage:>{width + 2}}" for stage in stages))
for row in ROWS:
    if any(table[stage][row] for stage in stages):
        print(row_text(row, [table[stage][row] / 1e6 for stage in stages], 3))
totals = [sum(table[stage][row] for row in ROWS) / 1e6 for stage in stages]
print(row_text("standard cells", totals, 3))
print(row_text("fill (apart)", [table[stage]["fill"] / 1e6 for stage in stages], 3))
print(row_text("banks (apart)", [table[stage]["banks"] / 1e6 for stage in stages], 3))

print()
print("Cells by class")
print(f"{'class':<24}" + "".join(f"{stage:>{width + 2}}" for stage in stages))
for row in ROWS + ["fill", "banks"]:
    if any(count_table[stage][row] for stage in stages):
        print(row_text(row, [count_table[stage][row] for stage in stages], 0))
