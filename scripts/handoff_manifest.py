#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_manifest.py   Manifest of the hand-off folder
# ------------------------------------------------------------------

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The kit's Liberty files that the views were made and checked with.
# They are not copied: the chip reads them from its own installation.
KIT_LIBERTY = [
    ("slow", f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("slow", f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{BANK}_slow_1p08V_125C.lib"),
    ("typ", f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("typ", f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{BANK}_typ_1p20V_25C.lib"),
    ("fast", f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"),
    ("fast", f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{BANK}_fast_1p32V_m55C.lib"),
]

VERDICT = re.compile(r"^([a-z][a-z _]*): (PASS|FAIL)\b.*$|^Worst setup \S+ ns, worst hold \S+ ns$", re.M)


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], cwd=PROJECT, capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", default="manifest.txt")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        print("handoff manifest: FAIL, no run name")
        return 1

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain").splitlines()
    state = "clean" if not changes else f"not clean, {len(changes)} paths changed or untracked"

    files = []
    for folder, _, names in os.walk(arguments.handoff):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.handoff)
            if relative == arguments.output or relative.endswith(".new"):
                continue
            files.append(relative)
    files.sort(key=lambda name: (os.path.dirname(name), name))

    lines = ["Mures-RBF hand-off manifest",
             "",
             f"Run:     {arguments.run}",
             f"Commit:  {commit} ({state})",
             f"Written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
             "",
             "Files, with size in bytes and SHA-256:",
             ""]
    for name in files:
        path = os.path.join(arguments.handoff, name)
        lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {name}")

    lines += ["", "Kit Liberty files that the views were made and checked with (not copied):", ""]
    for corner, path in KIT_LIBERTY:
        if not os.path.isfile(path):
            print(f"handoff manifest: FAIL, {path} does not exist")
            return 1
        lines.append(f"{corner:<5} {sha256(path)}  {path}")

    lines += ["", "Report verdicts:", ""]
    for name in files:
        if not name.startswith("reports" + os.sep):
            continue
        with open(os.path.join(arguments.handoff, name), errors="replace") as source:
            found = [match.group(0) for match in VERDICT.finditer(source.read())]
        for line in found:
            lines.append(f"{os.path.basename(name):<26} {line}")

    target = os.path.join(arguments.handoff, arguments.output)
    with open(target + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(target + ".new", target)
    print(f"handoff manifest: {len(files)} files, commit {commit[:12]} ({state}), run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
