# ------------------------------------------------------------------
# check_floorplan.py   Placed design against the floorplan targets
# ------------------------------------------------------------------

# Run under "openroad -python". Any failed or unreadable check makes
# the exit status non-zero.

import argparse
import re
import sys

import odb


# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

def tcl_words(text):
    """Split Tcl source into commands of words, braces kept as one word."""
    commands, words, word, depth = [], [], "", 0
    for line in text.splitlines():
        if depth == 0 and line.strip().startswith("#"):
            continue
        for char in line + "\n":
            if depth:
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        words.append(word)
                        word = ""
                        continue
                word += char
            elif char == "{":
                depth = 1
            elif char in " \t;\n":
                if word:
                    words.append(word)
                    word = ""
                if char in ";\n" and words:
                    commands.append(words)
                    words = []
            else:
                word += char
    return commands


def read_settings(path):
    values = {}
    for command in tcl_words(open(path).read()):
        if command[0] == "set" and len(command) == 3:
            values[command[1]] = command[2]
    return values


def pin_slots(order):
    slots = []
    for item in order.split():
        gap = re.fullmatch(r"gap:(\d+)", item)
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if gap:
            slots += [""] * int(gap.group(1))
        elif bus:
            slots += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        else:
            slots.append(item)
    return slots


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}")
            for fault in faults[:20]:
                print(f"        {fault}")
            if len(faults) > 20:
                print(f"        ... {len(faults) - 20} more")
        else:
            print(f"PASS  {name}  {detail}")


def box_of(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def overlap(first, second):
    """True when two boxes share area, not only an edge."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def banks_of(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def check_outline(report, block, settings):
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    die = block.getDieArea()
    faults = []
    for name, size, setting in (("width", core.dx(), "core_width"), ("height", core.dy(), "core_height")):
        if size != round(float(settings[setting]) * dbu):
            faults.append(f"core {name} {size / dbu:.2f} um is not the settings' {settings[setting]} um")
    report.result("core as set in the flow settings", faults,
                  f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, "
                  f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")

    # The core is fixed, so the utilization follows the netlist
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = cells / (core.dx() * core.dy())
    target = float(settings["utilization"])
    faults = []
    if abs(utilization - target) > 0.01:
        faults.append(f"utilization {100 * utilization:.2f}% is not {100 * target:.0f}% +/- 1")
    report.result("utilization at floorplan, banks included", faults, f"{100 * utilization:.2f}%")

    aspect = float(settings["aspect"])
    faults = []
    for name, box in (("core", core), ("die", die)):
        ratio = box.dx() / box.dy()
        if abs(ratio - aspect) > 0.02:
            faults.append(f"{name} aspect {ratio:.4f} is not {aspect} +/- 0.02")
    report.result("aspect, long side east-west", faults,
                  f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core.dx() / core.dy():.4f}")


def check_banks(report, block, settings):
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    halo = round(float(settings["bank_halo"]) * dbu)
    lane_min = float(settings["lane_min"]) * dbu
    banks = banks_of(block, settings["bank_master"])

    faults = []
    if len(banks) != 8:
        faults.append(f"{len(banks)} banks found, 8 expected")
    columns = {}
    for bank in banks:
        box = bank.getBBox()
        if bank.getOrient() not in ("R0", "MX"):
            faults.append(f"{bank.getName()} is {bank.getOrient()}")
        if box.xMin() == core.xMin():
            columns.setdefault("west", []).append(bank)
        elif box.xMax() == core.xMax():
            columns.setdefault("east", []).append(bank)
        else:
            faults.append(f"{bank.getName()} is flush with neither the west nor the east core edge")

    # North to south: R0, lane, MX, corridor, R0, lane, MX
    centre = (core.yMin() + core.yMax()) / 2
    for side, column in columns.items():
        column.sort(key=lambda bank: -bank.getBBox().yMax())
        orients = [bank.getOrient() for bank in column]
        if orients != ["R0", "MX", "R0", "MX"]:
            faults.append(f"{side} column runs {orients} from north, R0 MX R0 MX expected")
            continue
        boxes = [bank.getBBox() for bank in column]
        if boxes[0].yMax() != core.yMax() or boxes[3].yMin() != core.yMin():
            faults.append(f"{side} column does not fill the core height")
        upper_lane = boxes[0].yMin() - boxes[1].yMax()
        lower_lane = boxes[2].yMin() - boxes[3].yMax()
        corridor_low, corridor_high = boxes[2].yMax(), boxes[1].yMin()
        for lane in (upper_lane, lower_lane):
            if lane < lane_min:
                faults.append(f"{side} lane channel of {lane / dbu:.2f} um is below {lane_min / dbu:.0f} um")
        if not corridor_low < centre < corridor_high:
            faults.append(f"{side} corridor misses the centre line")
    report.result("bank orientation R0/MX, pins facing the lane channels", faults,
                  f"{len(banks)} banks in {len(columns)} columns")

    faults = []
    rows = [box_of(row.getBBox()) for row in block.getRows()]
    cells = [(inst.getName(), box_of(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for bank in banks:
        x0, y0, x1, y1 = box_of(bank.getBBox())
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        if any(overlap(row, keep_out) for row in rows):
            faults.append(f"a row reaches into the halo of {bank.getName()}")
        for name, box in cells:
            if overlap(box, keep_out):
                faults.append(f"{name} lies in the halo of {bank.getName()}")
    report.result(f"halo of {settings['bank_halo']} um around each bank", faults)


def check_pins(report, block, settings, pins):
    dbu = block.getDefUnits()
    die = block.getDieArea()
    core = block.getCoreArea()
    halo = round(float(settings["bank_halo"]) * dbu)
    banks = banks_of(block, settings["bank_master"])
    bank_width = banks[0].getBBox().getDX() if banks else 0

    west = sorted((bank for bank in banks if bank.getBBox().xMin() == core.xMin()),
                  key=lambda bank: bank.getBBox().yMin())
    spans = {"band": (core.xMin() + bank_width + halo, core.xMax() - bank_width - halo)}
    if len(west) == 4:
        spans["corridor"] = (west[1].getBBox().yMax(), west[2].getBBox().yMin())

    sides = {}
    words = pins["pin_sides"].split()
    for index in range(0, len(words), 5):
        side, layer, _, span, _ = words[index:index + 5]
        sides[side] = (layer, span)

    faults = []
    planned = {}
    for side, (layer, span) in sides.items():
        for name in pin_slots(pins[f"pin_order({side})"]):
            if name:
                planned[name] = (side, layer, span)

    level = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name not in planned:
            faults.append(f"{name} is not in the pin order")
            continue
        side, layer, span = planned[name]
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"{name} is not placed")
            continue
        for box in boxes:
            on_edge = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                       "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
            if not on_edge[side]:
                faults.append(f"{name} is not on the {side} edge")
            if box.getTechLayer().getName() != layer:
                faults.append(f"{name} is on {box.getTechLayer().getName()}, not {layer}")
            along = (box.xMin() + box.xMax()) // 2 if side in ("north", "south") else (box.yMin() + box.yMax()) // 2
            low, high = spans.get(span, (None, None))
            if low is None or not low <= along <= high:
                faults.append(f"{name} lies outside the {span}")
            level[name] = along
    for name in level:
        match = re.fullmatch(r"e_(sum_o\[\d+\]|valid_o|phase_o)", name)
        if match:
            twin = "w_" + match.group(1).replace("_o", "_i")
            if level.get(twin) != level[name]:
                faults.append(f"{name} is not level with {twin}")
    report.result("pins on their planned sides and spans", faults, f"{len(level)} pins")


def check_layers(report, block, settings):
    tech = block.getDataBase().getTech()
    signal_low, signal_high = settings["signal_layers"].split("-")
    faults = []
    if signal_high != "Metal5" or signal_low not in ("Metal1", "Metal2"):
        faults.append(f"signal layers are {settings['signal_layers']}, Metal1 to Metal5 expected")
    top_signal = tech.findLayer(signal_high).getRoutingLevel()

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    faults.append(f"{net.getName()} has a special wire on TopMetal2")
                    break
        wire = net.getWire()
        if wire is not None and not net.getSigType() in ("POWER", "GROUND"):
            decoder = odb.dbWireShapeItr()
            decoder.begin(wire)
            while True:
                shape = odb.dbShape()
                if not decoder.next(shape):
                    break
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_signal:
                    faults.append(f"{net.getName()} is routed on {layer.getName()}")
                    break

    supply_layers = settings["supply_layers"].split()
    pin_layers = settings["pin_layers"].split()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                if supply and name != "TopMetal1":
                    faults.append(f"supply pin {bterm.getName()} on {name}")
                if not supply and name not in pin_layers:
                    faults.append(f"signal pin {bterm.getName()} on {name}")
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        if bterm is None or not any(bpin.getBoxes() for bpin in bterm.getBPins()):
            faults.append(f"{net} has no TopMetal1 pins")
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "TopMetal2":
            faults.append("an obstruction lies on TopMetal2")
    report.result("signals on Metal1 to Metal5, supply on Metal5 and TopMetal1, nothing on TopMetal2", faults,
                  f"grid on {' and '.join(supply_layers)}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        pins = read_settings(args.pins)
        floorplan = load(args.floorplan)
        check_outline(report, floorplan, settings)
        placed = load(args.placed)
        check_banks(report, placed, settings)
        check_pins(report, placed, settings, pins)
        check_layers(report, placed, settings)
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        report.failed += 1

    print("FLOORPLAN CHECK " + ("FAILED" if report.failed else "PASSED"))
    sys.exit(1 if report.failed else 0)


main()
