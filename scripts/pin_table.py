#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py   Pin order table for the documents and the hand-off
# ------------------------------------------------------------------

# Writes a reStructuredText table from the floorplan's pin positions,
# which follow flow/pin_order.tcl. Runs of bits of one bus at a steady
# pitch are merged into one row.
#
# With --odb (under "openroad -python") the pins are read from a database,
# and can also be written with their clocks and budgets or held to the
# table of a document.

import argparse
import csv
import re
import sys

SIDES = {"north": "west to east", "south": "west to east",
         "west": "south to north", "east": "south to north"}
SIDE_ORDER = ["north", "south", "west", "east"]

TITLE = "Mures-RBF Pin Order"
INTRODUCTION = ["The pins are listed below by side, in order along each side, with their layer and span.",
                "Positions are from the lower-left corner of the die."]

# Positions are written with two decimals
TOLERANCE_UM = 0.005


def rows_of(pins):
    rows = []
    for pin in pins:
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin["pin"])
        along = float(pin["x_um"] if pin["side"] in ("north", "south") else pin["y_um"])
        last = rows[-1] if rows else None
        if (bus and last and last["bus"] == bus.group(1) and last["side"] == pin["side"]
                and int(bus.group(2)) == last["last_bit"] + 1):
            last["last_bit"] += 1
            last["to"] = along
            continue
        rows.append({"side": pin["side"], "bus": bus.group(1) if bus else pin["pin"],
                     "first_bit": int(bus.group(2)) if bus else None,
                     "last_bit": int(bus.group(2)) if bus else None,
                     "layer": pin["layer"], "from": along, "to": along})
    return rows


def row_name(row):
    name = row["bus"]
    if row["first_bit"] is not None:
        name += f"[{row['first_bit']}]" if row["first_bit"] == row["last_bit"] \
            else f"[{row['first_bit']}:{row['last_bit']}]"
    return name


def table_lines(pins):
    lines = [".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Side",
             "     - Pins, in order",
             "     - Layer",
             "     - From (um)",
             "     - To (um)"]
    for row in rows_of(pins):
        lines += [f"   * - {row['side'].capitalize()} ({SIDES[row['side']]})",
                  f"     - ``{row_name(row)}``",
                  f"     - {row['layer']}",
                  f"     - {row['from']:.2f}",
                  f"     - {row['to']:.2f}"]
    return lines


# ------------------------------------------------------------------
# Pins of a database
# ------------------------------------------------------------------

def database_pins(path):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            raise ValueError(f"{bterm.getName()} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        touching = [side for side, edge in (("north", box.yMax() == die.yMax()), ("south", box.yMin() == die.yMin()),
                                            ("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()))
                    if edge]
        if len(touching) != 1:
            raise ValueError(f"{bterm.getName()} lies on {len(touching)} die edges, not one")
        pins.append({"pin": bterm.getName(), "direction": bterm.getIoType().lower(), "side": touching[0],
                     "layer": box.getTechLayer().getName(),
                     "x_um": f"{(box.xMin() + box.xMax()) / 2 / unit:.2f}",
                     "y_um": f"{(box.yMin() + box.yMax()) / 2 / unit:.2f}"})
    return sort_pins(pins)


def sort_pins(pins):
    def key(pin):
        along = float(pin["x_um"] if pin["side"] in ("north", "south") else pin["y_um"])
        return SIDE_ORDER.index(pin["side"]), along
    return sorted(pins, key=key)


# ------------------------------------------------------------------
# Clocks and budgets from a written SDC
# ------------------------------------------------------------------

def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def port_names(command):
    return re.findall(r"\[get_ports \{([^}]*)\}\]", command)


def target_port(command):
    """The port that a clock, delay or case command ends on."""
    return re.findall(r"\[get_ports \{([^}]*)\}\]\s*$", command)


def budgets(path):
    """{port: (clock, budget text)} of one mode."""
    found = {}
    delays = {}
    for command in sdc_commands(path):
        word = command.split()[0]
        if word == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            period = float(re.search(r"-period (\S+)", command).group(1))
            for port in target_port(command):
                found[port] = (name, f"clock, period {period:g}")
        elif word == "create_generated_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            master = re.search(r"-master_clock \[get_clocks \{([^}]*)\}\]", command)
            for port in target_port(command):
                found[port] = (name, f"forwarded {master.group(1) if master else 'clock'}")
        elif word in ("set_input_delay", "set_output_delay"):
            value = float(command.split()[1])
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command).group(1)
            side = "min" if " -min" in command else "max"
            for port in target_port(command):
                delays.setdefault((port, clock), {})[side] = value
        elif word == "set_case_analysis":
            for port in target_port(command):
                found[port] = ("", f"constant {command.split()[1]}")
        elif word == "set_max_delay" and "-from" in command:
            value = float(command.split()[-1])
            for port in port_names(command):
                found[port] = ("", f"max {value:g} unclocked")
        elif word == "set_false_path" and "-hold" not in command and "-setup" not in command:
            for port in port_names(command):
                found[port] = ("", "false path")
    for (port, clock), sides in delays.items():
        if port in found and found[port][1] == "false path":
            continue
        found[port] = (clock, f"{sides.get('min', 0.0):g} to {sides.get('max', 0.0):g}")
    return found


def write_csv(pins, modes, path):
    columns = ["pin", "direction", "side", "layer", "x_um", "y_um"]
    for mode in modes:
        columns += [f"{mode}_clock", f"{mode}_budget_ns"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for pin in pins:
            row = [pin[key] for key in columns[:6]]
            for mode, found in modes.items():
                clock, text = found.get(pin["pin"], ("", "none"))
                row += [clock, text]
            writer.writerow(row)


# ------------------------------------------------------------------
# Document
# ------------------------------------------------------------------

def document_rows(path):
    """Rows of the list-table of a document, as (side, name, layer, from, to)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if ".. list-table::" not in lines:
        raise ValueError(f"{path} has no list-table")
    cells = []
    for line in lines[lines.index(".. list-table::") + 1:]:
        match = re.match(r"   [* ] - (.*)$", line)
        if match:
            if line.startswith("   * "):
                cells.append([])
            cells[-1].append(match.group(1).strip())
    rows = []
    for cell in cells[1:]:
        if len(cell) != 5:
            raise ValueError(f"{path}: a table row has {len(cell)} cells, not 5: {cell}")
        side = cell[0].split()[0].lower()
        rows.append((side, cell[1].strip("`"), cell[2], float(cell[3]), float(cell[4])))
    return rows


def check(pins, path):
    """Differences between the pins and a document's table, as lines."""
    expected = document_rows(path)
    found = [(row["side"], row_name(row), row["layer"], row["from"], row["to"]) for row in rows_of(pins)]
    faults = []
    for index in range(max(len(expected), len(found))):
        if index >= len(found):
            faults.append(f"row {index + 1}: the document has {expected[index][1]} ({expected[index][0]}), "
                          "the database nothing more")
            continue
        if index >= len(expected):
            faults.append(f"row {index + 1}: the database has {found[index][1]} ({found[index][0]}), "
                          "the document nothing more")
            continue
        want, have = expected[index], found[index]
        if want[:3] != have[:3]:
            faults.append(f"row {index + 1}: the document has {want[1]} on {want[0]} in {want[2]}, "
                          f"the database {have[1]} on {have[0]} in {have[2]}")
        elif abs(want[3] - have[3]) > TOLERANCE_UM or abs(want[4] - have[4]) > TOLERANCE_UM:
            faults.append(f"row {index + 1}: {want[1]} runs from {want[3]:.2f} to {want[4]:.2f} um in the "
                          f"document, from {have[3]:.2f} to {have[4]:.2f} um in the database")
    return len(found), faults


def write_document(pins, source, path):
    lines = [f".. Generated by scripts/pin_table.py from the pin positions of {source}.",
             "",
             "=" * len(TITLE),
             TITLE,
             "=" * len(TITLE),
             ""] + INTRODUCTION + ["", ""] + table_lines(pins)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--positions", help="the floorplan's pin_positions.csv")
    source.add_argument("--odb", help="a database, read under openroad -python")
    parser.add_argument("--output", help="reStructuredText table")
    parser.add_argument("--document", help="whole pin order document")
    parser.add_argument("--source", default="the final database", help="what --document names as its source")
    parser.add_argument("--csv", help="every pin with its clock and budget")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--check", metavar="DOCUMENT", help="hold the pins to a document's table")
    args = parser.parse_args()

    if args.positions:
        with open(args.positions) as handle:
            pins = list(csv.DictReader(handle))
    else:
        pins = database_pins(args.odb)

    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join([".. Generated by scripts/pin_table.py from the floorplan's pin positions.", ""]
                                   + table_lines(pins)) + "\n")
    if args.document:
        write_document(pins, args.source, args.document)
    if args.csv:
        modes = {}
        for item in args.sdc:
            mode, _, path = item.partition("=")
            modes[mode] = budgets(path)
        write_csv(pins, modes, args.csv)
        print(f"pin table: {len(pins)} pins written to {args.csv}")
    if args.check:
        rows, faults = check(pins, args.check)
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"pin order: {'FAIL' if faults else 'PASS'}, {len(pins)} pins in {rows} rows "
              f"against {args.check}, {len(faults)} differences")
        return 1 if faults else 0
    return 0


sys.exit(main())
