# ------------------------------------------------------------------
# fill.py   Metal and Activ fill in the block's top cell
# ------------------------------------------------------------------
# klayout -b -r scripts/fill.py -rd input=IN.gds -rd output=OUT.gds -rd threads=4

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def stop(message):
    print(f"fill.py: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# ------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------

source_path = globals().get("input")
target_path = globals().get("output")
top_name = globals().get("top", "mures_rbf")
threads = int(globals().get("threads", 4))
if not source_path or not target_path:
    stop("give -rd input=GDS and -rd output=GDS")
if os.path.abspath(source_path) == os.path.abspath(target_path):
    stop("the output must not overwrite the input")

# ------------------------------------------------------------------
# Fill rules
# ------------------------------------------------------------------

# Keep-away runs from a fill piece to any drawn shape of its own layer.
# Supply shapes (the top cell's Metal1 rails and anything at least
# STRAP_WIDTH wide) take the power keep-away, all others the signal one.
# A piece is between width and piece wide, with space to the next. Edge
# is the margin inside the die and macros the margin around each macro
# (None: fill over the macros).
METALS = [
    # layer       signal  power  width  piece  space  edge  macros
    ("Metal1",    1.00,   0.60,  1.0,   4.8,   0.6,   1.0,  2.0),
    ("Metal2",    0.70,   0.60,  1.0,   4.8,   0.6,   1.0,  2.0),
    ("Metal3",    0.60,   0.60,  1.0,   4.8,   0.6,   1.0,  2.0),
    ("Metal4",    1.00,   0.60,  1.0,   4.8,   0.6,   1.0,  2.0),
    ("Metal5",    1.50,   0.60,  1.0,   4.8,   0.6,   1.5,  2.0),
    ("TopMetal1", 5.00,   5.00,  5.0,   10.0,  3.0,   5.0,  None),
]
STRAP_WIDTH = 1.0

# Activ fill keeps this far outside every cell outline. Cell wells reach
# 0.39 um past the outline, and AFil.d asks 1.0 um beyond them.
#        width  piece  space  outline  edge  macros
ACTIV = (1.0,   4.8,   0.6,   1.5,     2.0,  2.0)

TILE_PIECES = 40

# ------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------

lyp_path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
try:
    lyp_root = ElementTree.parse(lyp_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    stop(f"cannot read the kit's layer map {lyp_path}: {error}")
layer_map = {}
for entry in lyp_root.iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source and "/" in source:
        layer_map[name] = tuple(int(part) for part in source.split("@")[0].split("/"))

REPORTED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
wanted = ["Activ.filler", "Activ.nofill", "TRANS.drawing", "NoMetFiller.drawing"]
wanted += [f"{name}.drawing" for name in REPORTED]
for metal in [row[0] for row in METALS]:
    wanted += [f"{metal}.pin", f"{metal}.filler", f"{metal}.nofill"]
missing = [name for name in wanted if name not in layer_map]
if missing:
    stop(f"the kit's layer map {lyp_path} has no entry for {', '.join(missing)}")

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

started = time.time()
layout = db.Layout()
try:
    layout.read(source_path)
except RuntimeError as error:
    stop(f"cannot read {source_path}: {error}")
if not layout.has_cell(top_name):
    stop(f"{source_path} has no cell {top_name}")
top = layout.cell(top_name)
if not top.is_top() or len(layout.top_cells()) != 1:
    stop(f"{top_name} is not the only top cell of {source_path}")
dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu
print(f"fill.py: read {source_path} in {time.time() - started:.0f} s, "
      f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um", flush=True)


def layer(name):
    return layout.layer(*layer_map[name])


def nm(value):
    return int(round(value / dbu))


def flat(name):
    return db.Region(top.begin_shapes_rec(layer(name)))


def iterator(name, top_only=False):
    shapes = top.begin_shapes_rec(layer(name))
    if top_only:
        shapes.max_depth = 0
    return shapes


# Outlines
macros = db.Region()
logic = db.Region()
outlines = db.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("VIA_", "via")):
        continue
    box = instance.bbox()
    outlines.insert(box)
    if not master.startswith("sg13g2_"):
        macros.insert(box)
    elif not master.startswith("sg13g2_fill_"):
        logic.insert(box)
outlines.merge()
logic.merge()
print(f"fill.py: {macros.count()} macros, cell outlines cover {outlines.area() * dbu * dbu / die_area:.1%} of the die",
      flush=True)

# ------------------------------------------------------------------
# Density before fill
# ------------------------------------------------------------------


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, column, row, tile, result, unit, clip):
        self.value += result


def new_processor():
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = die.to_dtype(dbu)
    return processor


def density(name):
    processor = new_processor()
    processor.tile_size(200.0, 200.0)
    processor.input("drawn", iterator(f"{name}.drawing"))
    total = Total()
    processor.output("total", total)
    processor.queue("_output(total, drawn.area(_tile.bbox))")
    processor.execute(f"{name} density")
    return total.value * dbu * dbu / die_area


started = time.time()
before = {name: density(name) for name in REPORTED}
print(f"fill.py: densities read in {time.time() - started:.0f} s", flush=True)

# ------------------------------------------------------------------
# Fill pieces
# ------------------------------------------------------------------


def cut_lines(pitch, space):
    lines = db.Region()
    for index in range(int(die.right * dbu / pitch) + 2):
        centre = nm(index * pitch)
        lines.insert(db.Box(centre - nm(space / 2), die.bottom, centre + nm(space / 2), die.top))
    for index in range(int(die.top * dbu / pitch) + 2):
        centre = nm(index * pitch)
        lines.insert(db.Box(die.left, centre - nm(space / 2), die.right, centre + nm(space / 2)))
    return lines


def pieces(script, inputs, width, piece, space, edge):
    """The die less the script's blocked region, cut into pieces of the given size and opened to the minimum width."""
    pitch = piece + space
    area = db.Region(die).sized(-nm(edge))
    cuts = cut_lines(pitch, space)
    result = db.Region()

    # Cut lines at every pitch bound each piece to the maximum width. A tile
    # edge runs along the middle of a cut line, so no piece is clipped.
    processor = new_processor()
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(TILE_PIECES * pitch, TILE_PIECES * pitch)
    processor.tile_border(20.0, 20.0)
    processor.input("area", area)
    processor.input("cuts", cuts)
    for name, value in inputs.items():
        if isinstance(value, (db.Region, db.RecursiveShapeIterator)):
            processor.input(name, value)
        else:
            processor.var(name, value)
    processor.var("half", nm(width / 2))
    processor.var("space", nm(space))
    processor.output("result", result)

    # Opening leaves pieces that meet at a corner or join in a step, with a
    # diagonal neck under the minimum width or space: such pieces are dropped.
    processor.queue(script + """
        var free = (area & _tile.sized(half * 4)) - blocked - cuts;
        var opened = free.sized(-half).sized(half).merged;
        var necks = opened.width_check(half * 2).polygons(1) + opened.space_check(space).polygons(1);
        _output(result, opened.not_interacting(necks), true);
    """)

    # The processor holds no reference to a Region input, so the inputs
    # must stay alive until it has run.
    processor.execute("fill")
    return result


def no_fill_zone(nofill):
    return flat(nofill) + flat("TRANS.drawing").sized(nm(1.0))


# ------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------

METAL_SCRIPT = """
    var metal = (drawn + pins).merged;
    var supply = (rails + metal.sized(-strap).sized(strap)).merged;
    var blocked = (metal - supply).sized(signal) + supply.sized(power) + keepout;
"""

added = {}
for metal, keep_signal, keep_power, width, piece, space, edge, macro_margin in METALS:
    started = time.time()
    keepout = no_fill_zone(f"{metal}.nofill") + flat("NoMetFiller.drawing")
    if macro_margin is not None:
        keepout += macros.sized(nm(macro_margin))

    # Metal1 fill stays off the logic cells and lands over filler cells only
    if metal == "Metal1":
        keepout += logic

    inputs = {
        "drawn": iterator(f"{metal}.drawing"),
        "pins": iterator(f"{metal}.pin"),
        "rails": iterator(f"{metal}.drawing", top_only=True) if metal == "Metal1" else db.Region(),
        "keepout": keepout.merged(),
        "signal": nm(keep_signal),
        "power": nm(keep_power),
        "strap": nm(STRAP_WIDTH / 2),
    }
    fill = pieces(METAL_SCRIPT, inputs, width, piece, space, edge)
    top.shapes(layer(f"{metal}.filler")).insert(fill)
    added[metal] = fill
    print(f"fill.py: {metal:<9} {fill.count():>8} pieces in {time.time() - started:4.0f} s", flush=True)

# ------------------------------------------------------------------
# Activ fill
# ------------------------------------------------------------------

started = time.time()
width, piece, space, outline_margin, edge, macro_margin = ACTIV
keepout = outlines.sized(nm(outline_margin)) + macros.sized(nm(macro_margin)) + no_fill_zone("Activ.nofill")
fill = pieces("var blocked = keepout;", {"keepout": keepout.merged()}, width, piece, space, edge)
top.shapes(layer("Activ.filler")).insert(fill)
added["Activ"] = fill
print(f"fill.py: {'Activ':<9} {fill.count():>8} pieces in {time.time() - started:4.0f} s", flush=True)

# ------------------------------------------------------------------
# Report and output
# ------------------------------------------------------------------

# Fill never touches a drawn shape, so its area adds to the drawn area.
print()
print("Layer        Before    After    Pieces")
for name in REPORTED:
    fill = added.get(name, db.Region())
    after = before[name] + fill.area() * dbu * dbu / die_area
    print(f"{name:<10} {before[name]:>8.2%} {after:>8.2%} {fill.count():>9}")
print()

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target_path, options)
print(f"fill.py: wrote {target_path}", flush=True)
