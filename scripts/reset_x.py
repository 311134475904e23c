#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_x.py   Four-state power-up reset simulation in Icarus
# ------------------------------------------------------------------

import argparse
import sys
import time
from pathlib import Path

from kit_models import ROOT, compile_bench, fail, run_bench

BENCH = ROOT / "tb" / "mures_rbf_reset_x_tb.sv"
TOP = "mures_rbf_reset_x_tb"

SCENARIOS = {0: "rst_h_n and rst_s_n released while the clocks are stopped",
             1: "rst_h_n and rst_s_n released three clk_h cycles after the clocks start"}

parser = argparse.ArgumentParser(description="Power-up reset with every flop unknown")
parser.add_argument("design", help="'rtl' or a gate netlist")
parser.add_argument("--work", help="build folder, default build/reset_x/NAME")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
arguments = parser.parse_args()

name = "rtl" if arguments.design == "rtl" else Path(arguments.design).stem
work = Path(arguments.work) if arguments.work else ROOT / "build" / "reset_x" / name
work.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------

start = time.time()
try:
    program = compile_bench(BENCH, TOP, arguments.design, work, work / "compile.log")
except RuntimeError as error:
    fail(str(error))
print(f"compiled {arguments.design} in {time.time() - start:.0f} s")

failed = []
for scenario, text in SCENARIOS.items():
    start = time.time()
    log = work / f"scenario_{scenario}.log"
    try:
        lines = run_bench(program, [f"+scenario={scenario}"], log, arguments.timeout)
    except RuntimeError as error:
        fail(str(error))
    print(f"scenario {scenario}: {text} ({time.time() - start:.0f} s)")
    for line in lines:
        if line.startswith("RESET-X"):
            print("  " + line[len("RESET-X "):])
    verdicts = [line for line in lines if line.startswith("RESET-X PASS") or line.startswith("RESET-X FAIL")]
    if verdicts != ["RESET-X PASS"]:
        failed.append(scenario)

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if failed:
    fail(f"unknown or wrong control outputs after reset in scenario {', '.join(map(str, failed))}")
print("PASS every control output known after reset")
sys.exit(0)
