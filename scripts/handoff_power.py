#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_power.py   Idle and full-load power by domain and group
# ------------------------------------------------------------------

# Runs scripts/idle_power.py, which simulates the netlist under the bench
# and judges idle against full load, and then splits the power of each
# window by clock domain and by group (clock tree, registers, logic), in
# a session of its own for each window (--measure, under openroad -python).

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WINDOWS = ["workload", "idle"]
GROUPS = ["clock tree", "registers", "logic"]

# Registers by the clocks at their clock pin, and the cells that drive
# clock pins by the clocks at their output
CLOCK_CELLS = r"""
source SCRIPTS/clock_cells.tcl
set found {}
set pins [all_registers -clock_pins]
foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "BANK"} {
        set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
        lappend found [list registers [get_full_name $cell] [join $clocks +]]
    }
}
lappend pins {*}[get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate *] -filter "lib_pin_name == CLK"]
foreach item [clock_tree_cells $pins] {
    lappend found [list "clock tree" {*}[lrange $item 0 1]]
}
join [lmap item $found {join $item \t}] \n
"""


class Failure(Exception):
    pass


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=PROJECT, stdout=output, stderr=subprocess.STDOUT).returncode
    with open(log) as source:
        return status, source.read()


# ------------------------------------------------------------------
# One window
# ------------------------------------------------------------------

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def logic_domains(block, known):
    """Every other cell by the clocks of the registers whose outputs reach
    its inputs through logic alone; 'none' where only constants do."""
    loads = collections.defaultdict(list)
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isInputSignal():
                loads[net.getName()].append(plain(inst.getName()))
    outputs = {}
    for inst in block.getInsts():
        outputs[plain(inst.getName())] = [iterm.getNet().getName() for iterm in inst.getITerms()
                                   if iterm.isOutputSignal() and iterm.getNet() is not None]
    labels = collections.defaultdict(set)
    waiting = []
    for name, (group, clocks) in known.items():
        if group == "registers":
            for net in outputs.get(name, []):
                for load in loads[net]:
                    if load not in known and not clocks <= labels[load]:
                        labels[load] |= clocks
                        waiting.append(load)
    while waiting:
        name = waiting.pop()
        for net in outputs[name]:
            for load in loads[net]:
                if load not in known and not labels[name] <= labels[load]:
                    labels[load] |= labels[name]
                    waiting.append(load)
    return labels


def measure(arguments):
    """One window, read as scripts/idle_power.py reads it."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import idle_power

    tech = idle_power.openroad.Tech()
    design = idle_power.openroad.Design(tech)
    design.readDb(arguments.odb)
    tcl = design.evalTclString
    tcl(f"read_liberty {idle_power.CELL_LIBERTY}")
    tcl(f"read_liberty {idle_power.BANK_LIBERTY}")
    tcl(f"read_sdc {arguments.sdc}")
    tcl(f"read_spef {arguments.spef}")
    tcl(f"read_saif -scope {idle_power.SCOPE} {arguments.saif}")
    block = design.getBlock()

    known = {}
    script = CLOCK_CELLS.replace("BANK", idle_power.BANK).replace("SCRIPTS", os.path.dirname(os.path.abspath(__file__)))
    for line in tcl(script).splitlines():
        group, name, clocks = line.split("\t")
        known[plain(name)] = (group, frozenset(clocks.split("+")) if clocks else frozenset())
    labels = logic_domains(block, known)

    tcl("sta::redirect_string_begin")
    tcl("report_power -instances [get_cells *] -format json")
    # Instance names keep their escapes, which JSON does not allow
    text = tcl("sta::redirect_string_end")
    powers = json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", text))

    masters = {plain(inst.getName()): inst.getMaster().getName() for inst in block.getInsts()}
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for entry in powers:
        name = plain(entry["name"])
        if name not in masters:
            raise Failure(f"the power report names {name}, which the database lacks")
        if masters[name] == idle_power.BANK:
            continue
        if name in known:
            group, clocks = known[name]
        else:
            group, clocks = "logic", labels.get(name, set())
        domain = "+".join(sorted(clocks)) if clocks else "none"
        total = totals[domain, group]
        total[0] += 1
        for index, key in enumerate(("internal", "switching", "leakage"), 1):
            total[index] += float(entry[key])
    with open(arguments.out + ".new", "w") as output:
        for (domain, group), values in sorted(totals.items()):
            output.write("\t".join([domain, group] + [str(value) for value in values]) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"handoff power: {len(totals)} groups of {sum(value[0] for value in totals.values())} cells")


def window_groups(arguments, window):
    saif = os.path.join(arguments.work, f"{window}_pins.saif")
    out = os.path.join(arguments.work, f"{window}_groups.tsv")
    log = os.path.join(arguments.work, f"{window}_groups.log")
    if not os.path.isfile(saif):
        raise Failure(f"{saif} was not written")
    status, text = run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--measure",
                        "--odb", arguments.odb, "--spef", arguments.spef, "--sdc", arguments.sdc,
                        "--saif", saif, "--out", out, "--report", ""], log)
    if status or not os.path.isfile(out):
        raise Failure(f"{window}: no power by group, see {log}")
    groups = {}
    with open(out) as source:
        for line in source:
            domain, group, cells, internal, switching, leakage = line.rstrip("\n").split("\t")
            groups[domain, group] = (int(cells), float(internal) + float(switching) + float(leakage))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "func.sdc"))
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "idle_power"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report", required=True)
    parser.add_argument("--measure", action="store_true")
    parser.add_argument("--saif")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.measure:
        measure(arguments)
        return 0
    for name in ("odb", "spef", "sdc", "work", "report"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.makedirs(arguments.work, exist_ok=True)

    # Idle against full load
    log = os.path.join(arguments.work, "idle_power.txt")
    status, text = run(["openroad", "-python", "-exit", os.path.join(PROJECT, "scripts", "idle_power.py"),
                        "--odb", arguments.odb, "--spef", arguments.spef, "--sdc", arguments.sdc,
                        "--work", arguments.work, "--jobs", str(arguments.jobs)], log)
    verdict = re.search(r"^idle power: (PASS|FAIL)$", text, re.M)
    table = re.search(r"^run .*?(?=^idle power:)", text, re.M | re.S)
    if not verdict or not table or re.search(r"^FAIL  ", text, re.M):
        raise Failure(f"scripts/idle_power.py gave no figures, see {log}")

    # By domain and group
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)
    found = {window: pool.submit(window_groups, arguments, window) for window in WINDOWS}
    groups = {window: found[window].result() for window in WINDOWS}
    totals = {window: sum(power for _, power in groups[window].values()) for window in WINDOWS}

    lines = ["Mures-RBF idle and full-load power, typical corner (1.20 V, 25 C)",
             f"Views: {os.path.basename(arguments.odb)}, {os.path.basename(arguments.spef)}, "
             f"{os.path.basename(arguments.sdc)}",
             "",
             "Idle against full load, from scripts/idle_power.py (standard cells, banks left out, power in mW):",
             ""]
    lines += ["    " + line for line in table.group(0).rstrip().splitlines()]
    lines += ["",
              "By clock domain and group (mW). A register belongs to the clock at its clock pin, a clock",
              "tree cell to the clocks at its output, and logic to the clocks that launch the data at its",
              "output; 'none' is logic that only constants reach, such as tie cells, diodes and fillers.",
              "",
              f"{'domain':<24} {'group':<12} {'cells':>7} {'full load':>10} {'idle':>9} {'idle/full':>10}",
              "-" * 76]
    keys = set(groups["workload"]) | set(groups["idle"])

    def order(key):
        domain, group = key
        return ("+" in domain, domain == "none", domain, GROUPS.index(group))

    for key in sorted(keys, key=order):
        cells = max(groups[window].get(key, (0, 0.0))[0] for window in WINDOWS)
        load = groups["workload"].get(key, (0, 0.0))[1]
        idle = groups["idle"].get(key, (0, 0.0))[1]
        ratio = f"{100 * idle / load:.1f}%" if load > 0 else "-"
        lines.append(f"{key[0]:<24} {key[1]:<12} {cells:>7} {1e3 * load:>10.3f} {1e3 * idle:>9.3f} {ratio:>10}")
    lines.append("-" * 76)
    for group in GROUPS:
        load = sum(power for (domain, name), (_, power) in groups["workload"].items() if name == group)
        idle = sum(power for (domain, name), (_, power) in groups["idle"].items() if name == group)
        cells = sum(count for (domain, name), (count, _) in groups["workload"].items() if name == group)
        lines.append(f"{'all':<24} {group:<12} {cells:>7} {1e3 * load:>10.3f} {1e3 * idle:>9.3f} "
                     f"{100 * idle / load:>9.1f}%")
    ratio = totals["idle"] / totals["workload"]
    cells = sum(count for count, _ in groups["workload"].values())
    lines.append(f"{'all':<24} {'all':<12} {cells:>7} {1e3 * totals['workload']:>10.3f} "
                 f"{1e3 * totals['idle']:>9.3f} {100 * ratio:>9.1f}%")
    lines += ["",
              f"idle / full load {100 * ratio:.1f}% by the groups",
              f"idle power: {verdict.group(1)}"]
    with open(arguments.report + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(arguments.report + ".new", arguments.report)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("idle power: FAIL")
        sys.exit(1)
