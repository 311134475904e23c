# ------------------------------------------------------------------
# fill_boxes.py   The metal fill of a GDS as a list of rectangles
# ------------------------------------------------------------------
# klayout -b -r scripts/fill_boxes.py -rd input=final.gds -rd output=fill.txt
#
# Writes one line a rectangle, "LAYER XL YL XH YH" in nanometres, for the
# metal fill (the kit's filler datatype) of Metal1 to Metal5 and TopMetal1
# in the top cell, so that scripts/cap_margin.tcl can hand the fill to the
# extraction. A fill piece that is not a rectangle is cut into rectangles.
# The script stops on a file without fill on any of these layers, a
# filler shape below the top cell, or a grid other than 1 nm.

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_layers  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def stop(message):
    print(f"fill_boxes.py: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


source_path = globals().get("input")
target_path = globals().get("output")
top_name = globals().get("top", "mures_rbf")
if not source_path or not target_path:
    stop("give -rd input=GDS and -rd output=TEXT")

try:
    layer_map = kit_layers.layer_map()
except OSError as error:
    stop(str(error))

try:
    layout, top = kit_layers.read_top(source_path, top_name)
except ValueError as error:
    stop(str(error))
if abs(layout.dbu - 0.001) > 1e-12:
    stop(f"{source_path} has a grid of {layout.dbu} um, not 1 nm")

counts = {}
with open(target_path + ".new", "w") as out:
    out.write(f"# Metal fill of {os.path.basename(source_path)}, written by scripts/fill_boxes.py\n")
    for metal in METALS:
        name = f"{metal}.filler"
        if name not in layer_map:
            stop(f"the kit's layer map has no {name}")
        index = layout.find_layer(*layer_map[name])
        if index is None:
            counts[metal] = (0, 0)
            continue
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                stop(f"{name} has shapes below the top cell, in {cell.name}")
        region = db.Region(top.shapes(index))
        pieces = region.count()
        rectangles = 0
        for polygon in region.each():
            if polygon.is_box():
                parts = [polygon.bbox()]
            else:
                parts = [part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
                for part, box in zip(polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids), parts):
                    if not part.is_box():
                        stop(f"{name} has a piece with a slanted edge at {polygon.bbox()}")
            for box in parts:
                out.write(f"{metal} {box.left} {box.bottom} {box.right} {box.top}\n")
                rectangles += 1
        counts[metal] = (pieces, rectangles)
if sum(pieces for pieces, _ in counts.values()) == 0:
    os.remove(target_path + ".new")
    stop(f"{source_path} has no metal fill on {', '.join(METALS)}")
os.replace(target_path + ".new", target_path)
for metal in METALS:
    pieces, rectangles = counts[metal]
    print(f"fill_boxes.py: {metal:<9} {pieces:>8} pieces, {rectangles:>8} rectangles")
print(f"fill_boxes.py: wrote {target_path}")
