#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py   Scan shift simulation through every chain
# ------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

from kit_models import ROOT, compile_bench, fail, run_bench

BENCH = ROOT / "tb" / "mures_rbf_scan_tb.sv"
TOP = "mures_rbf_scan_tb"
CHAINS = 16

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
parser.add_argument("netlist", help="gate netlist with the chains stitched")
parser.add_argument("--max-length", type=int, default=2048, help="longest chain looked for")
parser.add_argument("--pattern", type=int, default=512, help="pseudo-random bits after the marker")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--work", help="build folder, default build/scan_shift/NAME")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
arguments = parser.parse_args()

netlist = Path(arguments.netlist)
if not netlist.is_file():
    fail(f"netlist {netlist} not found")
work = Path(arguments.work) if arguments.work else ROOT / "build" / "scan_shift" / netlist.stem
work.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------
# Scan flops in the netlist
# ------------------------------------------------------------------

text = netlist.read_text()
scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w*\s", text, re.M))
plain_flops = len(re.findall(r"^\s*sg13g2_df\w*\s", text, re.M))
print(f"{netlist}: {scan_flops} scan flops, {plain_flops} flops without scan")
if scan_flops == 0:
    fail("the netlist has no scan flops")

# ------------------------------------------------------------------
# Compile and shift
# ------------------------------------------------------------------

start = time.time()
try:
    program = compile_bench(BENCH, TOP, str(netlist), work, work / "compile.log")
    print(f"compiled in {time.time() - start:.0f} s")
    start = time.time()
    lines = run_bench(program, [f"+max_length={arguments.max_length}", f"+pattern={arguments.pattern}",
                       f"+seed={arguments.seed}"],
                      work / "shift.log", arguments.timeout)
except RuntimeError as error:
    fail(str(error))
print(f"shifted in {time.time() - start:.0f} s")

lengths = {}
for line in lines:
    if line.startswith("SCAN"):
        print("  " + line[len("SCAN "):])
    match = re.match(r"SCAN (\d+)\s+(-?\d+)\s+\d+\s+\d+\s+\d+$", line)
    if match:
        lengths[int(match.group(1))] = int(match.group(2))

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

verdicts = [line for line in lines if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")]
if verdicts != ["SCAN PASS"]:
    fail("a chain lost or changed the pattern")
if sorted(lengths) != list(range(CHAINS)):
    fail(f"lengths read for {len(lengths)} of {CHAINS} chains")
total = sum(lengths.values())
if total != scan_flops:
    fail(f"the chains hold {total} flops, the netlist has {scan_flops} scan flops")
print(f"PASS {CHAINS} chains, {total} flops, longest {max(lengths.values())}")
sys.exit(0)
