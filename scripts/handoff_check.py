#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_check.py   Hand-off views timed alone against sign-off
# ------------------------------------------------------------------

# Each mode and corner is timed in a plain OpenSTA session that reads only
# the hand-off netlist, SPEF and SDC with the kit's Liberty files
# (scripts/handoff_timing.tcl). Its worst setup and hold slack must equal
# sign-off's figures in report.json to within the tolerance. Sign-off takes
# the register nearest each clock's mean arrival at each corner as the
# reference of the port delays, and the hand-off SDC one register for all
# three, so a port path may differ by that register's offset from the mean,
# which the SDC's header gives. The tolerance is 1 ps beyond the largest.

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

from handoff_manifest import sha256

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class Failure(Exception):
    pass


def plain_session(handoff, work, mode, corner):
    log = os.path.join(work, f"check_{mode}_{corner}.log")
    environment = dict(os.environ, HANDOFF=handoff, MODE=mode, CORNER=corner, OUT="")
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_splash", "-exit", os.path.join(PROJECT, "scripts", "handoff_timing.tcl")],
                       cwd=PROJECT, stdout=output, stderr=subprocess.STDOUT, env=environment)
    with open(log) as source:
        found = re.search(rf"^handoff timing: {mode} {corner} setup (\S+) hold (\S+)$", source.read(), re.M)
    if not found:
        raise Failure(f"{mode} {corner}: the plain session gave no slack, see {log}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default=os.path.join(PROJECT, "build", "handoff"))
    parser.add_argument("--signoff", default=os.path.join(PROJECT, "build", "signoff", "mures_rbf", "report.json"))
    parser.add_argument("--odb", default=os.path.join(PROJECT, "build", "flow", "final.odb"))
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "handoff_work"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--margin", type=float, default=0.001, help="ns beyond the largest offset")
    arguments = parser.parse_args()
    handoff = os.path.abspath(arguments.handoff)
    os.makedirs(arguments.work, exist_ok=True)

    # Sign-off's figures, of this database
    if not os.path.isfile(arguments.signoff):
        raise Failure(f"{arguments.signoff} does not exist; run make signoff")
    with open(arguments.signoff) as source:
        report = json.load(source)
    judged = [digest for path, digest in report.get("inputs", {}).items() if path.endswith("final.odb")]
    if len(judged) != 1:
        raise Failure(f"{arguments.signoff} names no single final.odb among its inputs")
    if sha256(arguments.odb) != judged[0]:
        raise Failure(f"sign-off's report judged another database than {arguments.odb}")
    figures = report.get("figures", {})

    # Offsets of the reference pins
    largest = 0.0
    for mode in arguments.modes:
        path = os.path.join(handoff, f"mures_rbf_{mode}.sdc")
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
        with open(path) as source:
            header = source.read(20000)
        values = [float(value) for line in re.findall(r"^#     ([-+0-9., ]+)$", header, re.M)
                  for value in line.split(",")]
        if not values:
            raise Failure(f"{path} gives no offsets of its reference pins")
        largest = max([largest] + [abs(value) for value in values])
    tolerance = largest + arguments.margin

    # Plain sessions
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)
    sessions = {(mode, corner): pool.submit(plain_session, handoff, arguments.work, mode, corner)
                for mode in arguments.modes for corner in arguments.corners}

    print(f"{'mode':<6} {'corner':<6} {'setup, sign-off':>16} {'setup, plain':>13} {'difference':>11}"
          f" {'hold, sign-off':>15} {'hold, plain':>12} {'difference':>11}")
    print("-" * 98)
    faults = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            plain = sessions[mode, corner].result()
            row = [mode, corner]
            for check, value in zip(("setup", "hold"), plain):
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures:
                    raise Failure(f"{arguments.signoff} has no figure {key}")
                difference = value - figures[key]
                if abs(difference) > tolerance:
                    faults += 1
                row += [f"{figures[key]:.6f}", f"{value:.6f}", f"{difference:+.6f}"]
            print(f"{row[0]:<6} {row[1]:<6} {row[2]:>16} {row[3]:>13} {row[4]:>11} {row[5]:>15} {row[6]:>12} {row[7]:>11}")
    print()
    print(f"slack in ns; sign-off's from {os.path.relpath(arguments.signoff, PROJECT)}, the plain sessions' from "
          f"{os.path.relpath(handoff, PROJECT)} alone")
    print(f"tolerance {tolerance:.4f} ns: reference pins up to {largest:.4f} ns from the mean, "
          f"and {arguments.margin:.4f} ns beyond")
    verdict = "FAIL" if faults else "PASS"
    print(f"handoff check: {verdict}, {faults} figures differ by more than the tolerance")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("handoff check: FAIL")
        sys.exit(1)
