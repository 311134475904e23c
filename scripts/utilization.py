# ------------------------------------------------------------------
# utilization.py   Core utilization with the banks counted
# ------------------------------------------------------------------

# Run under "openroad -python". The figure is reported against the
# starting utilization and never fails on its value. The exit status is
# non-zero only when the database cannot be read or holds no core.

import argparse
import collections
import os
import sys

import odb

STARTING = 0.52


def fail(message):
    print(f"FAIL  {message}")
    print("utilization: FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} does not exist")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, arguments.odb)
except Exception as error:
    fail(f"{arguments.odb} cannot be read: {error}")
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{arguments.odb} holds no block")

dbu = block.getDefUnits()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
if core_area <= 0:
    fail("the block has no core area")

# ------------------------------------------------------------------
# Areas by kind
# ------------------------------------------------------------------

# Fill and decap cells (CORE SPACER) occupy rows but hold no function,
# so they are counted apart and left out of the figure.
areas = collections.Counter()
counts = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        kind = "banks"
    elif master.getType() == "CORE_SPACER":
        kind = "fill and decap"
    elif master.getName().startswith("sg13g2_tie"):
        kind = "tie cells"
    elif inst.isPlaced() or inst.isFixed():
        kind = "standard cells"
    else:
        kind = "unplaced cells"
    areas[kind] += area
    counts[kind] += 1

if counts["banks"] == 0 or counts["standard cells"] == 0:
    fail(f"found {counts['banks']} banks and {counts['standard cells']} placed standard cells")

used = areas["standard cells"] + areas["tie cells"] + areas["unplaced cells"] + areas["banks"]
utilization = used / core_area

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

print(f"{'kind':<18} {'count':>9} {'area (um2)':>14} {'of core':>9}")
print("-" * 53)
for kind in ("standard cells", "tie cells", "unplaced cells", "banks", "fill and decap"):
    if counts[kind]:
        print(f"{kind:<18} {counts[kind]:>9,} {areas[kind]:>14,.0f} {100 * areas[kind] / core_area:>8.2f}%")
print("-" * 53)
print(f"{'core':<18} {'':>9} {core_area:>14,.0f} {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um")
print()
print(f"utilization {100 * utilization:.2f}% with the banks counted, "
      f"starting figure {100 * STARTING:.0f}% ({100 * (utilization - STARTING):+.2f} points)")
if counts["unplaced cells"]:
    print(f"note: {counts['unplaced cells']} cells are not placed and are counted all the same")
print("utilization: REPORTED")
