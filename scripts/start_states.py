#!/usr/bin/env python3
# ==========================================================================
# start_states.py  Bench runs of a netlist from many start states
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import design_periods

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "scripts" / "start_states_tb.sv"
STATE_DIR = ROOT / "tests" / "cases" / "start_states"
DESIGN = ROOT / "design.json"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBERTY = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Verilator's own start states: 0 clears every variable, 1 sets it to ones
# and 2 draws it from the seed and the variable's name. A recorded state
# starts from zeros, so that only its own registers and edges differ.
ZEROS = 0
ONES = 1
RANDOM = 2

# The clk_adc/2 divider, which has no reset, in both views
DIVIDER = ("u_clk_div2.divided", "u_clk_div2.divided")

# A simulation that has not ended after this much wall time fails. Alone, a
# gate-level run of 1.0's layout takes 60 to 80 s of wall time (30 s of
# CPU); in make signoff's lane, at nice 10 beside the layout flows and
# sign-off's DRC, runs went past 120 s (r43, r45, r46) and passed again
# alone. The limit only stops a run that would not end.
RUN_SECONDS = 600

failures = []


def miss(text):
    failures.append(text)
    print(f"MISS  {text}", flush=True)


def fatal(text):
    miss(text)
    print("START STATES FAIL", flush=True)
    sys.exit(1)


# --------------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[A-Za-z0-9_.!\-+*]+|[{}();:,]', re.S)


def liberty_groups(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    stream = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif stream[position] == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    children.append(group(name, values))
                elif stream[position] == ";":
                    position += 1
        return (kind, arguments, attributes, children)

    return group("root", [])


def verilog_function(text):
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\s+", " ", text).strip()


def read_liberty(path, wanted):
    library = liberty_groups(path.read_text())
    cells = {}
    for kind, arguments, _, children in library[3][0][3]:
        if kind != "cell" or arguments[0] not in wanted:
            continue
        cell = {"pins": [], "functions": {}, "ff": None, "statetable": None}
        for child_kind, child_arguments, child_attributes, _ in children:
            if child_kind == "pin":
                direction = child_attributes.get("direction", "")
                if direction in ("input", "output"):
                    cell["pins"].append((child_arguments[0], direction))
                function = child_attributes.get("function") or child_attributes.get("state_function")
                if direction == "output" and function:
                    cell["functions"][child_arguments[0]] = function
            elif child_kind == "ff":
                cell["ff"] = (child_arguments, child_attributes)
            elif child_kind == "statetable":
                cell["statetable"] = (child_arguments, child_attributes["table"])
            elif child_kind in ("latch", "ff_bank", "latch_bank"):
                fatal(f"{arguments[0]}: {child_kind} group not modelled")
        for pin, direction in cell["pins"]:
            if direction == "output" and pin not in cell["functions"]:
                fatal(f"{arguments[0]}: output {pin} has no function")
        cells[arguments[0]] = cell
    return cells


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

# A clear held from time zero has no falling edge, so every clearing
# flip-flop is also cleared when gate_power::on rises at time zero. That
# second process only clears, so that power-on is never taken for a clock
# edge.
def flop_model(name, cell):
    (state, state_n), attributes = cell["ff"]
    clock = attributes["clocked_on"]
    if not re.fullmatch(r"\w+", clock):
        fatal(f"{name}: clock {clock} not modelled")
    next_state = verilog_function(attributes["next_state"])
    events = [f"posedge {clock}"]
    controls = []
    for level, value in ((attributes.get("clear"), 0), (attributes.get("preset"), 1)):
        if not level:
            continue
        level = verilog_function(level)
        found = re.fullmatch(r"(~?)\s*(\w+)", level)
        if not found:
            fatal(f"{name}: asynchronous control {level} not modelled")
        events.append(f"{'negedge' if found.group(1) else 'posedge'} {found.group(2)}")
        controls.append(f"if ({level}) {state} <= 1'b{value};")
    lines = [f"  logic {state};",
             f"  always @({' or '.join(events)})",
             "    " + "\n    else ".join(controls + [f"{state} <= {next_state};"])]
    if controls:
        lines += ["  always @(posedge gate_power::on)", "    " + "\n    else ".join(controls)]
    lines.append(f"  wire {state_n} = ~{state};")
    return lines


def latch_model(name, cell):
    (inputs, outputs), table = cell["statetable"]
    names = inputs.split()
    state = outputs.split()[0]
    branches = []
    for row in table.replace("\\", "").split(","):
        columns = [part.split() for part in row.split(":")]
        if len(columns) != 3:
            fatal(f"{name}: statetable row {row.strip()} not read")
        levels, _, result = columns
        terms = [f"{'~' if level == 'L' else ''}{pin}" for pin, level in zip(names, levels) if level in ("L", "H")]
        if result[0] == "N":
            continue
        branches.append(f"if ({' & '.join(terms) or '1'}) {state} = 1'b{1 if result[0] == 'H' else 0};")
    return [f"  logic {state};", "  always_latch", "    " + "\n    else ".join(branches)]


def write_cell_models(cells, target):
    lines = ["// Generated by scripts/start_states.py from the kit's Liberty; do not edit.", "",
             "package gate_power;", "  bit on = 1'b0;", "endpackage", ""]
    for name in sorted(cells):
        cell = cells[name]
        ports = ", ".join(f"{direction} wire {pin}" for pin, direction in cell["pins"])
        lines.append(f"module {name} ({ports});")
        if cell["ff"]:
            lines += flop_model(name, cell)
        elif cell["statetable"]:
            lines += latch_model(name, cell)
        for pin, function in cell["functions"].items():
            lines.append(f"  assign {pin} = {verilog_function(function)};")
        lines += ["endmodule", ""]
    target.write_text("\n".join(lines))


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def netlist_instances(path):
    instances = {}
    for cell, instance in INSTANCE.findall(path.read_text()):
        instances[instance.lstrip("\\")] = cell
    return instances


# An RTL register becomes the flip-flop named after it, with the type of
# flip-flop that synthesis appended.
def netlist_flop(instances, register):
    found = [name for name in instances if name.startswith(register + "$_") and "DFF" in name
             and not re.search(r"_\d+$", name)]
    if len(found) != 1:
        fatal(f"register {register}: {len(found)} flip-flops in the netlist")
    return found[0]


# --------------------------------------------------------------------------
# Start states
# --------------------------------------------------------------------------

def read_state(path):
    """Rows of register, netlist register and start value."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("0", "1"):
            fatal(f"{path.name} line {number}: expected register, netlist register and 0 or 1")
        rows.append(tuple(fields))
    if not rows:
        fatal(f"{path.name} sets no register")
    return rows


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# A register is reached through its flip-flop's state variable in the
# netlist and by its RTL path otherwise.
def state_target(register, netlist_name, instances):
    if instances is None:
        return f"bench.dut.{register}"
    flop = netlist_flop(instances, netlist_name)
    return f"bench.dut.{escaped(flop)}.IQ"


def write_state_include(states, instances, target):
    lines = ["// Generated by scripts/start_states.py from tests/cases/start_states; do not edit."]
    for name, rows in states.items():
        lines.append(f"if (state == \"{name}\") begin")
        for register, netlist_name, value in rows:
            lines.append(f"  {state_target(register, netlist_name, instances)} = 1'b{value};")
        lines += ["  applied = 1'b1;", "end"]
    lines.append(f"if (divider_given) {state_target(*DIVIDER, instances)} = divider;")
    target.write_text("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

def compile_bench(design, netlist, out_dir, states):
    object_dir = out_dir / "obj"
    bench = design["bench"]
    sources = []
    if netlist:
        instances = netlist_instances(netlist)
        if not instances:
            fatal(f"no kit cells in {netlist}")
        sources += [netlist]
        print(f"netlist {netlist}: {len(instances)} instances")
    else:
        instances = None
        sources += [ROOT / name for name in design["files"]]
        print(f"RTL: {len(design['files'])} files")

    # Kit cells of the netlist, or those that the RTL instantiates itself
    if netlist:
        used = {cell for cell in instances.values() if cell.startswith("sg13g2_")}
    else:
        used = {cell for path in sources for cell in re.findall(r"^\s*(sg13g2_\w+)\s", path.read_text(), re.M)}
    cells = read_liberty(LIBERTY, used)
    missing = sorted(used - set(cells))
    if missing:
        fatal(f"cells without a Liberty model: {', '.join(missing)}")
    write_cell_models(cells, out_dir / "cells.sv")
    sources.insert(0, out_dir / "cells.sv")
    print(f"{len(cells)} kit cells modelled from {LIBERTY.name}")
    sources += [SRAM_DIR / name for name in SRAM_MODELS]
    sources += [ROOT / name for name in bench["files"]] + [WRAPPER]
    bench_dir = (ROOT / bench["files"][0]).parent
    rtl_dir = (ROOT / design["files"][0]).parent
    for path in sources:
        if not Path(path).is_file():
            fatal(f"missing file {path}")
    write_state_include(states, instances, out_dir / "start_state.svh")

    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "start_states_tb", "-j", "4", "--output-split-cfuncs", "1000",
               "-CFLAGS", "-O1", "--Mdir", str(object_dir), "-o", "bench",
               f"-I{out_dir}", f"-I{bench_dir}", f"-I{rtl_dir}"] + [str(path) for path in sources]
    log = out_dir / "build.log"
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    binary = object_dir / "bench"
    if result.returncode != 0 or not binary.is_file():
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("%Error"):
                print(line)
        fatal(f"verilator failed (exit {result.returncode}), see {log}")
    print(f"built in {time.time() - start:.0f} s")
    return binary


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

def run_one(binary, out_dir, test, start, cases, adc_period):
    kind, value, divider = start
    arguments = [f"+test={test}"]
    if cases:
        arguments.append(f"+cases={cases}")
    if kind == "ones":
        arguments += [f"+verilator+rand+reset+{ONES}", "+verilator+seed+1"]
    elif kind == "seed":
        arguments += [f"+verilator+rand+reset+{RANDOM}", f"+verilator+seed+{value}"]
    else:
        arguments += [f"+verilator+rand+reset+{ZEROS}", f"+start_state={value}"]
    if divider is not None:
        arguments.append(f"+divider={divider}")
    arguments.append(f"+period_ns={adc_period / 1000:.3f}")
    name = f"{test}.{value}" if kind == "state" else f"{test}.{kind}{value}"
    if divider is not None:
        name += f".divider{divider}"
    log = out_dir / "runs" / f"{name}.log"
    log.parent.mkdir(exist_ok=True)
    command = [str(binary)] + arguments
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    (out_dir / "runs" / f"{name}.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
    return name, code, log


def judge(name, code, log):
    text = log.read_text(errors="replace") if log.is_file() else ""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "Assertion failed" in line]
    if code != 0 or not lines or lines[-1] != "BENCH PASS" or errors:
        first = errors[0] if errors else (lines[-1] if lines else "no output")
        miss(f"{name}: {first} ({len(errors)} errors, exit {code})")
        return False
    print(f"PASS  {name}", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description="Bench runs of a netlist or the RTL from many start states")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist; without it the RTL is run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tests", default="nocommit", help="comma-separated bench runs")
    parser.add_argument("--seeds", type=int, default=12, help="random start states, seeds 1 to N")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--states", default="all", help="recorded start states, comma-separated, all or none")
    parser.add_argument("--no-ones", action="store_true", help="leave out the all-ones start")
    parser.add_argument("--dividers", default="drawn",
                        help="divider start values for the seeds: drawn, or a comma-separated list of 0 and 1")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in --out")
    parser.add_argument("--design", type=Path, default=DESIGN, help="design description of the RTL and bench")
    parser.add_argument("--cases", help="case folder of the bench, from the project's root")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    try:
        periods = design_periods.clock_periods(arguments.design)
    except ValueError as error:
        fatal(str(error))
    print(design_periods.period_line(periods))
    out_dir = arguments.out.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    if arguments.netlist and not arguments.netlist.is_file():
        fatal(f"missing netlist {arguments.netlist}")

    every_state = {path.stem: read_state(path) for path in sorted(STATE_DIR.glob("*.txt"))}
    if arguments.states == "all":
        chosen = list(every_state)
    elif arguments.states == "none":
        chosen = []
    else:
        chosen = arguments.states.split(",")
    unknown = [name for name in chosen if name not in every_state]
    if unknown:
        fatal(f"no recorded start state {', '.join(unknown)} in {STATE_DIR}")
    binary = out_dir / "obj" / "bench"
    if not (arguments.reuse and binary.is_file()):
        binary = compile_bench(design, arguments.netlist, out_dir, every_state)

    dividers = [None] if arguments.dividers == "drawn" else [int(value) for value in arguments.dividers.split(",")]
    if any(divider not in (None, 0, 1) for divider in dividers):
        fatal(f"divider start values {arguments.dividers}, expected drawn or 0 and 1")
    seeds = range(arguments.first_seed, arguments.first_seed + arguments.seeds)
    starts = [] if arguments.no_ones else [("ones", "", None)]
    starts += [("seed", seed, divider) for seed in seeds for divider in dividers]
    starts += [("state", name, None) for name in chosen]
    jobs = [(test, start) for test in arguments.tests.split(",") for start in starts]
    if not jobs:
        fatal("no run chosen")

    passed = 0
    adc_period = periods["clk_adc"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, 4)) as pool:
        futures = [pool.submit(run_one, binary, out_dir, test, start, arguments.cases, adc_period)
                   for test, start in jobs]
        for future in futures:
            passed += judge(*future.result())

    print(f"SUMMARY {passed} of {len(jobs)} runs passed on {arguments.netlist or 'the RTL'}")
    print("START STATES PASS" if not failures else "START STATES FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
