# ------------------------------------------------------------------
# idle_power.py   Idle against full-load standard-cell power
# ------------------------------------------------------------------

# Run under "openroad -python". Idle power over the limit, or any step
# that cannot be completed, gives a non-zero exit.

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

import openroad

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

CELL_LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
BANK_LIBERTY = f"{SRAM_DIR}/lib/{BANK}_typ_1p20V_25C.lib"
BANK_MODELS = [f"{SRAM_DIR}/verilog/{BANK}.v",
               f"{SRAM_DIR}/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

LIMIT = 0.15
WINDOWS = {"workload": ("load_start_ns", "load_end_ns"),
           "idle": ("idle_start_ns", "idle_end_ns")}
SCOPE = "power_top/bench/dut"


class Failure(Exception):
    pass


def run(command, log, cwd=PROJECT, timeout=None):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if status:
        raise Failure(f"{os.path.basename(command[0])} failed with status {status}, see {log}")


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


# ------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------

def liberty_cells(text):
    """Cells of a Liberty file as {name: (kind, arguments, attributes, children)}."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            word = tokens[position]
            position += 1
            if word == "}":
                break
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                attributes[word] = tokens[position + 1].strip('"')
                position += 2
            elif following == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, values))
        return (kind, arguments, attributes, children)

    root = group("root", [])
    libraries = [child for child in root[3] if child[0] == "library"]
    if not libraries:
        raise Failure("no library group in the Liberty file")
    return {cell[1][0]: cell for cell in libraries[0][3] if cell[0] == "cell"}


class Expression:
    """A Liberty function in Verilog: ! and ' negate, * & and space AND, + | OR, ^ XOR."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() not in (None, "+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.unary()
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("missing ')'")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(function):
    return Expression(function).parse()


def event_of(condition):
    """An asynchronous clear or preset as an event: X' or !X is negedge X, X is posedge X."""
    match = re.fullmatch(r"\s*(?:!\s*(\w+)|(\w+)\s*')\s*", condition)
    if match:
        return "negedge " + (match.group(1) or match.group(2))
    match = re.fullmatch(r"\s*(\w+)\s*", condition)
    if match:
        return "posedge " + match.group(1)
    raise ValueError(f"clear or preset '{condition}' is not a single pin")


def cell_model(name, cell):
    attributes, children = cell[2], cell[3]
    pins = {group[1][0]: group[2] for group in children if group[0] == "pin"}
    ports = [(pin, values["direction"]) for pin, values in pins.items()
             if values.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction:<6} wire {pin}" for pin, direction in ports))
    lines.append(");")

    # Clock gates
    if "clock_gating_integrated_cell" in attributes:
        if attributes["clock_gating_integrated_cell"] not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ValueError(f"clock gate kind {attributes['clock_gating_integrated_cell']}")
        clock = [pin for pin, values in pins.items() if values.get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin, values in pins.items()
                   if "true" in (values.get("clock_gate_enable_pin"), values.get("clock_gate_test_pin"))]
        output = [pin for pin, values in pins.items() if values.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(output) != 1 or not enables:
            raise ValueError("clock gate pins not found")
        lines.append("  reg enable_latched;")
        lines.append(f"  always_latch if (!{clock[0]}) enable_latched = {' | '.join(enables)};")
        lines.append(f"  assign {output[0]} = {clock[0]} & enable_latched;")
        return "\n".join(lines + ["endmodule", ""])

    # Flip-flops and latches
    for group in children:
        if group[0] not in ("ff", "latch"):
            continue
        state, inverse = group[1]
        values = group[2]
        clear, preset = values.get("clear"), values.get("preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        body = []
        if clear:
            body.append(f"if ({verilog(clear)}) {state} {{0}} 1'b0;")
        if preset:
            body.append(f"{'else ' if body else ''}if ({verilog(preset)}) {state} {{0}} 1'b1;")
        if group[0] == "ff":
            clock = values["clocked_on"].strip()
            if not re.fullmatch(r"\w+", clock):
                raise ValueError(f"clock '{clock}' is not a single pin")
            events = [f"posedge {clock}"] + [event_of(value) for value in (clear, preset) if value]
            body.append(f"{'else ' if body else ''}{state} {{0}} {verilog(values['next_state'])};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    ".join(line.format("<=") for line in body))
        else:
            body.append(f"{'else ' if body else ''}if ({verilog(values['enable'])}) "
                        f"{state} {{0}} {verilog(values['data_in'])};")
            lines.append("  always_latch")
            lines.append("    " + "\n    ".join(line.format("=") for line in body))

    # Outputs
    for pin, direction in ports:
        if direction != "output":
            continue
        values = pins[pin]
        if "function" not in values:
            raise ValueError(f"output {pin} has no function")
        function = verilog(values["function"])
        if "three_state" in values:
            function = f"{verilog(values['three_state'])} ? 1'bz : {function}"
        lines.append(f"  assign {pin} = {function};")
    return "\n".join(lines + ["endmodule", ""])


def write_cell_models(masters, path):
    with open(CELL_LIBERTY) as source:
        cells = liberty_cells(source.read())
    with open(path, "w") as output:
        output.write("// Functional models of the kit cells, from the typical Liberty\n\n")
        for master in sorted(masters):
            if master not in cells:
                raise Failure(f"{master} is not in {os.path.basename(CELL_LIBERTY)}")
            try:
                output.write(cell_model(master, cells[master]) + "\n")
            except (ValueError, KeyError) as error:
                raise Failure(f"no model for {master}: {error}")


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# The simulator's activity file always counts from time 0, so each
# window is taken as the difference of two runs that stop at its start
# and at its end. The bench itself is not changed.
PROBE = """`timescale 1ns/1ps
module power_top;
  mures_rbf_tb bench ();
  real   stop_ns;
  string file;
  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns) && $value$plusargs("power_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(stop_ns);
      $dumpflush;
      $display("POWER STOP %0.1f", $realtime);
      $finish;
    end
  end
endmodule
"""

# Only the nets of the netlist are traced, which keeps the build short.
# A file that is not traced hides every instance declared in it too, so
# the bench stays traced. Netlist names often start with an underscore,
# which tracing skips by default.
TRACE_CONFIG = """`verilator_config
tracing_off -file "*/RM_IHPSG13_2P_*"
tracing_off -file "*cells.v"
"""


def build_simulator(design, netlist, cells, work, jobs):
    bench = design["bench"]
    sources = [os.path.join(PROJECT, path) for path in bench["files"]]
    for path in sources + BANK_MODELS:
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
    probe = os.path.join(work, "power_top.sv")
    config = os.path.join(work, "trace.vlt")
    with open(probe, "w") as output:
        output.write(PROBE)
    with open(config, "w") as output:
        output.write(TRACE_CONFIG)

    files = [config, cells] + BANK_MODELS + [netlist] + sources + [probe]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_top", "-o", "sim", "--Mdir", os.path.join(work, "obj"),
               "-j", str(jobs), "--output-split", "20000", "--output-split-cfuncs", "1000",
               "--output-split-ctrace", "1000", "-CFLAGS", "-O1"] + files

    # The build takes several minutes, so an unchanged one is kept
    stamp = os.path.join(work, "sim.sha256")
    binary = os.path.join(work, "obj", "sim")
    key = digest(files, " ".join(command))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command, os.path.join(work, "build.log"))
    with open(stamp, "w") as output:
        output.write(key)
    return binary


def simulate(binary, test, period, work, stop=None):
    name = f"{test}_to_{stop:.0f}" if stop is not None else test
    log = os.path.join(work, f"{name}.log")
    saif = os.path.join(work, f"{name}.saif")
    command = [binary, "+verilator+seed+1", f"+test={test}", f"+period_ns={period}"]
    if stop is not None:
        command += [f"+power_stop_ns={stop}", f"+power_file={saif}"]
    run(command, log, timeout=7200)
    with open(log) as source:
        text = source.read()
    if stop is not None:
        if "POWER STOP" not in text or re.search(r"BENCH FAIL|^ERROR", text, re.M):
            raise Failure(f"{test}: the run to {stop} ns did not reach its end cleanly, see {log}")
        return saif
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise Failure(f"{test}: the bench does not pass on the netlist, see {log}")
    return dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))


# ------------------------------------------------------------------
# Window activity
# ------------------------------------------------------------------

def read_saif(path):
    """Duration and {net: (high time, toggles)} of the netlist's own scope, in ps."""
    with open(path) as source:
        text = source.read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        raise Failure(f"{path} has no TIMESCALE or DURATION")
    factor = int(scale.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[scale.group(2)]
    scope = re.search(r"\(INSTANCE dut\s*\(NET(.*?)\n\s*\)", text, re.S)
    if not scope:
        raise Failure(f"{path} holds no nets of the netlist")
    nets = {}
    for name, high, toggles in re.findall(r"\(\s*(\S+)\s+\(T0 \d+\)\s*\(T1 (\d+)\).*?\(TC (\d+)\)",
                                          scope.group(1)):
        nets[re.sub(r"\\(.)", r"\1", name)] = (int(high) * factor, int(toggles))
    return int(duration.group(1)) * factor, nets


def window_activity(before, after):
    """Activity between two runs of the same test that stop at the window's ends."""
    start, first = read_saif(before)
    end, second = read_saif(after)
    if end <= start:
        raise Failure(f"empty window between {before} and {after}")
    window = {}
    for net, (high, toggles) in second.items():
        earlier = first.get(net, (0, 0))
        window[net] = (high - earlier[0], toggles - earlier[1])
    return end - start, window


# The reader takes instance names as they stand, escapes included
SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def write_pin_saif(path, duration, window, block):
    """The net activity on every pin of the net, in the reader's instance scopes."""
    def entry(pin, high, toggles):
        return f"({pin} (T0 {round(duration - high)}) (T1 {round(high)}) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {round(duration)})",
             "(INSTANCE power_top (INSTANCE bench (INSTANCE dut", "(NET"]
    matched = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        for name in (plain(bterm.getName()), plain(net.getName()) if net else None):
            if name in window:
                lines.append(entry(plain(bterm.getName()), *window[name]))
                matched.add(net.getName() if net else name)
                break
    lines.append(")")
    skipped = 0
    for inst in block.getInsts():
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or plain(net.getName()) not in window:
                continue
            pins.append(entry(iterm.getMTerm().getName(), *window[plain(net.getName())]))
            matched.add(net.getName())
        if not pins:
            continue
        if not SAIF_NAME.match(inst.getName()):
            skipped += 1
            continue
        lines.append(f"(INSTANCE {inst.getName()} (NET {' '.join(pins)}))")
    lines.append(")))")
    lines.append(")")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    signal_nets = [net for net in block.getNets() if not net.isSpecial()]
    return len(matched), len(signal_nets), skipped


# ------------------------------------------------------------------
# Power of one window
# ------------------------------------------------------------------

def measure(arguments):
    """One window in a session of its own, so that no annotation carries over."""
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.odb)
    tcl = design.evalTclString
    tcl(f"read_liberty {CELL_LIBERTY}")
    tcl(f"read_liberty {BANK_LIBERTY}")
    tcl(f"read_sdc {arguments.sdc}")
    if arguments.spef:
        tcl(f"read_spef {arguments.spef}")
    else:
        tcl(f"source {FLOW_HOME}/platforms/ihp-sg13g2/setRC.tcl")
        tcl("estimate_parasitics -placement")
    tcl(f"read_saif -scope {SCOPE} {arguments.saif}")
    annotation = tcl("tee -quiet -variable annotation_report {report_activity_annotation}; set annotation_report")
    report = tcl("tee -quiet -variable power_report {report_power -format json -digits 6}; set power_report")
    counts = dict((kind, int(count)) for kind, count in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M))
    print("MEASURED " + json.dumps({"power": json.loads(report), "annotation": counts}))


def power_of(arguments, saif, work, name):
    log = os.path.join(work, f"{name}_power.log")
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--measure",
               "--odb", arguments.odb, "--sdc", arguments.sdc, "--saif", saif]
    if arguments.spef:
        command += ["--spef", arguments.spef]
    run(command, log, timeout=3600)
    with open(log) as source:
        found = re.findall(r"^MEASURED (.*)$", source.read(), re.M)
    if not found:
        raise Failure(f"{name}: no power figures, see {log}")
    return json.loads(found[-1])


def group_power(report, group):
    for key, values in report.items():
        if key.lower() == group:
            return values
    raise Failure(f"the power report has no '{group}' group: {sorted(report)}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "func.sdc"))
    parser.add_argument("--design", default=os.path.join(PROJECT, "design.json"))
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "idle_power"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--measure", action="store_true")
    parser.add_argument("--saif")
    arguments = parser.parse_args()
    arguments.odb = os.path.abspath(arguments.odb)
    arguments.sdc = os.path.abspath(arguments.sdc)
    if arguments.spef:
        arguments.spef = os.path.abspath(arguments.spef)

    if arguments.measure:
        measure(arguments)
        return 0

    for path in (arguments.odb, arguments.sdc, arguments.design, CELL_LIBERTY, BANK_LIBERTY) + \
            ((arguments.spef,) if arguments.spef else ()):
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    with open(arguments.design) as source:
        design = json.load(source)
    period = design["clocks"][0]["period_ns"]

    # Netlist and cell models
    tech = openroad.Tech()
    database = openroad.Design(tech)
    database.readDb(arguments.odb)
    block = database.getBlock()
    masters = {inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock()}
    netlist = os.path.join(work, "netlist.v")
    database.evalTclString(f"write_verilog {netlist}")
    cells = os.path.join(work, "cells.v")
    write_cell_models(masters, cells)

    binary = build_simulator(design, netlist, cells, work, arguments.jobs)

    # Each run passes whole first and gives its window
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)
    whole = {test: pool.submit(simulate, binary, test, period, work) for test in WINDOWS}
    windows = {}
    for test, (start_name, end_name) in WINDOWS.items():
        figures = whole[test].result()
        if start_name not in figures or end_name not in figures:
            raise Failure(f"{test}: the bench printed no {start_name} or {end_name}")
        windows[test] = (float(figures[start_name]), float(figures[end_name]))
        if windows[test][1] <= windows[test][0]:
            raise Failure(f"{test}: empty window {windows[test]}")

    # Then again up to each end of its window
    stops = {(test, stop): pool.submit(simulate, binary, test, period, work, stop)
             for test, window in windows.items() for stop in window}
    annotation = {}
    for test, (start, end) in windows.items():
        duration, window = window_activity(stops[test, start].result(), stops[test, end].result())
        pin_saif = os.path.join(work, f"{test}_pins.saif")
        annotation[test] = write_pin_saif(pin_saif, duration, window, block)
    measured = {test: pool.submit(power_of, arguments, os.path.join(work, f"{test}_pins.saif"), work, test)
                for test in WINDOWS}

    # Table
    print()
    print(f"{'run':<10} {'window (ns)':>21} {'nets':>7} {'pins':>7} {'internal':>9} {'switching':>10} "
          f"{'leakage':>9} {'cells (mW)':>11}")
    print("-" * 90)
    cell_power = {}
    for test in WINDOWS:
        result = measured[test].result()
        report = result["power"]
        total = group_power(report, "total")
        macro = group_power(report, "macro")
        parts = [float(total[key]) - float(macro[key]) for key in ("internal", "switching", "leakage")]
        cell_power[test] = sum(parts)
        matched, nets, skipped = annotation[test]
        counts = result["annotation"]
        annotated = counts.get("saif", 0)
        pins = annotated + counts.get("unannotated", 0)
        if annotated == 0 or matched == 0:
            raise Failure(f"{test}: the activity annotated no pin")
        start, end = windows[test]
        print(f"{test:<10} {start:>10.1f}-{end:<10.1f} {100 * matched / nets:>6.1f}% {100 * annotated / pins:>6.1f}% "
              f"{1e3 * parts[0]:>9.3f} {1e3 * parts[1]:>10.3f} {1e3 * parts[2]:>9.3f} {1e3 * cell_power[test]:>11.3f}")
        if skipped:
            print(f"note: {test}: {skipped} instances have names that the activity file cannot carry")
    ratio = cell_power["idle"] / cell_power["workload"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    parasitics = f"from {os.path.basename(arguments.spef)}" if arguments.spef else "estimated from placement"
    print()
    print(f"idle / full load {100 * ratio:.1f}% against at most {100 * LIMIT:.0f}%")
    print("typical corner, standard cells only with the banks left out, activity from a zero-delay "
          f"simulation of the database's netlist under the bench, parasitics {parasitics}")
    print(f"idle power: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("idle power: FAIL")
        sys.exit(1)
