# ------------------------------------------------------------------
# kit_models.py   Kit simulation models for Icarus runs
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SRAM_NAME = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Clock-to-output delay given to every kit flip-flop (ns)
CLOCK_TO_Q = 0.1


def kit_folder():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RuntimeError("PDK_ROOT is not set")
    folder = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    if not folder.is_dir():
        raise RuntimeError(f"no IHP SG13G2 kit under {folder}")
    return folder


def cell_models(work):
    """Writes the standard-cell models with a delay on each flop output
    and returns every model file that a simulation of the block needs.

    The kit's models have no delay, so a flop behind a clock gate or a
    test multiplexer samples its neighbour's new output in the same time
    step. The delay lets every clock edge arrive before any data moves.
    """
    kit = kit_folder()
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    sources = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", sram / f"{SRAM_NAME}.v", sram / SRAM_CORE]
    for source in sources:
        if not source.is_file():
            raise RuntimeError(f"missing kit model {source}")

    text = sources[0].read_text()
    modules = re.split(r"(?m)^(?=module )", text)
    delayed = 0
    for index, module in enumerate(modules):
        if re.search(r"\bihp_dff", module):
            module, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({CLOCK_TO_Q}) (\1, ", module)
            if count == 0:
                raise RuntimeError("a flip-flop model has no output buffer to delay")
            modules[index] = module
            delayed += 1
    if delayed == 0:
        raise RuntimeError("no flip-flop found in the kit's cell models")

    work.mkdir(parents=True, exist_ok=True)
    patched = work / "sg13g2_stdcell_delayed.v"
    patched.write_text("".join(modules))
    return [patched] + sources[1:]


def design_files(design):
    """RTL files from design.json for 'rtl', else the netlist given."""
    if design == "rtl":
        import json
        config = json.loads((ROOT / "design.json").read_text())
        return [ROOT / name for name in config["files"]]
    netlist = Path(design).resolve()
    if not netlist.is_file():
        raise RuntimeError(f"netlist {design} not found")
    return [netlist]


def compile_bench(bench, top, design, work, log):
    """Compiles the bench, the design and the kit models into one vvp file."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} not found")
    output = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(output), "-s", top, str(bench)]
    command += [str(name) for name in design_files(design)]
    command += [str(name) for name in cell_models(work)]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.is_file():
        raise RuntimeError(f"iverilog failed (exit {result.returncode}), see {log}")
    return output


def run_bench(program, arguments, log, timeout):
    """Runs vvp and returns its output lines."""
    command = ["vvp", "-n", str(program)] + arguments
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"vvp timed out after {timeout} s")
    Path(log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"vvp failed (exit {result.returncode}), see {log}")
    return result.stdout.splitlines()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
