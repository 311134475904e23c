#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_count.py   Cells and area per top-level unit
# ------------------------------------------------------------------

# Synthesizes the RTL with its hierarchy kept, maps it to the slow
# corner library as the flow does, and sums each top-level instance's
# cells. Mapper buffers are counted apart, since the floorplan stage
# removes them before it sizes the core.

import argparse
import json
import os
import re
import subprocess
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
FLOP = re.compile(r"sg13g2_s?df\w*")
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2"]


def unit_name(module):
    """rbf_lane (W=4) for yosys's $paramod\\rbf_lane\\W=s32'...0100"""
    match = re.fullmatch(r"\$paramod\\?(\w+)\\?(.*)", module)
    if not match:
        return module
    values = []
    for assignment in match.group(2).split("\\"):
        key, _, value = assignment.partition("=")
        bits = re.fullmatch(r"s?\d+'([01]+)", value)
        values.append(f"{key}={int(bits.group(1), 2) if bits else value}")
    return f"{match.group(1)} ({', '.join(values)})"


def run_yosys(args, json_path):
    params = f"-G WINDOW_DEPTH={args.window_depth}" if args.window_depth else ""
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    constr_path = os.path.join(args.work, "abc.constr")
    sources = " ".join(args.rtl)
    script = f"""
read_liberty -lib {args.liberty}
read_liberty -lib {args.blackbox}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --ignore-timing --top mures_rbf {params} {sources}
hierarchy -check -top mures_rbf
synth -top mures_rbf
dfflibmap -liberty {args.liberty} {dont_use}
abc -script {args.abc_script} -liberty {args.liberty} {dont_use} -constr {constr_path} -D 8474
opt_clean -purge
tee -q -o {json_path} stat -json -liberty {args.liberty}
"""
    os.makedirs(args.work, exist_ok=True)
    with open(constr_path, "w") as handle:
        handle.write("set_driving_cell sg13g2_buf_4\nset_load 6.0\n")
    script_path = os.path.join(args.work, "cell_count.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    with open(os.path.join(args.work, "cell_count.log"), "w") as log:
        subprocess.run(["yosys", "-q", "-s", script_path], stdout=log, stderr=subprocess.STDOUT, check=True)


def totals(modules, name, memo):
    """Cells, buffers, flops and area of one module, submodules included."""
    if name in memo:
        return memo[name]
    module = modules[name]
    cells = buffers = flops = 0
    area = module.get("area", 0.0) or 0.0
    area_own = 0.0
    for cell_type, count in module.get("num_cells_by_type", {}).items():
        if cell_type in modules:
            sub = totals(modules, cell_type, memo)
            cells += sub[0] * count
            buffers += sub[1] * count
            flops += sub[2] * count
            area_own += sub[3] * count
        else:
            cells += count
            buffers += count if BUFFER.fullmatch(cell_type) else 0
            flops += count if FLOP.fullmatch(cell_type) else 0
    memo[name] = (cells, buffers, flops, area if area else area_own)
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--blackbox", required=True)
    parser.add_argument("--abc-script", required=True)
    parser.add_argument("--window-depth", type=int)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    json_path = os.path.join(args.work, "stat.json")
    run_yosys(args, json_path)
    modules = json.load(open(json_path))["modules"]
    modules = {name.lstrip("\\"): data for name, data in modules.items()}
    for data in modules.values():
        data["num_cells_by_type"] = {cell.lstrip("\\"): count
                                     for cell, count in data.get("num_cells_by_type", {}).items()}

    # Units are the top's instances, with array indices folded together.
    # The frontend gives each instance its own module, named after it.
    memo = {}
    units = {}
    top = modules["mures_rbf"]
    for cell_type, count in top["num_cells_by_type"].items():
        if cell_type in modules:
            module, _, path = cell_type.partition("$mures_rbf.")
            if path:
                folded = re.sub(r"\[\d+\]", "[*]", path)
                unit = f"{folded} ({unit_name(module)})"
            else:
                unit = unit_name(cell_type)
            sub = totals(modules, cell_type, memo)
            entry = units.setdefault(unit, [0, 0, 0, 0, 0.0])
            entry[0] += count
            for index in range(4):
                entry[index + 1] += sub[index] * count
        else:
            entry = units.setdefault("(top level)", [0, 0, 0, 0, 0.0])
            entry[1] += count
            entry[2] += count if BUFFER.fullmatch(cell_type) else 0
            entry[3] += count if FLOP.fullmatch(cell_type) else 0

    lines = [f"Window depth: {args.window_depth or 'RTL default'}",
             "",
             f"{'unit':<48} {'copies':>6} {'cells':>8} {'buffers':>8} {'logic':>8} {'flops':>7}"]
    sums = [0, 0, 0]
    for unit, (copies, cells, buffers, flops, _) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:<48} {copies or '':>6} {cells:>8} {buffers:>8} {cells - buffers:>8} {flops:>7}")
        sums[0] += cells
        sums[1] += buffers
        sums[2] += flops
    lines.append(f"{'total':<48} {'':>6} {sums[0]:>8} {sums[1]:>8} {sums[0] - sums[1]:>8} {sums[2]:>7}")
    design_area = top.get("area")
    if design_area:
        lines.append(f"\nChip area from yosys stat: {design_area:.0f} um2")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


main()
