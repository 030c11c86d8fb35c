#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan chain trace and gate-level shift simulation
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
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
SETTINGS = ROOT / "flow" / "settings.tcl"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Reset pin levels (adc_rst_n, ring_rst_n, tx_rst_n) held through a run
RESET_CASES = {
    "all_high":  (1, 1, 1),
    "all_low":   (0, 0, 0),
    "adc_low":   (0, 1, 1),
    "ring_low":  (1, 0, 1),
    "tx_low":    (1, 1, 0),
}

# Bits shifted after the longest chain is full; the bench's pattern plan
# needs at least this many.
PATTERN_BITS = 512

# Icarus evaluates zero-delay cells in delta cycles, so a flip-flop behind a
# deeper clock tree would capture its neighbour's new Q. Every flip-flop
# model gets this clock-to-Q delay to keep the shift exact.
Q_DELAY_NS = 0.1

BUFFER_CELL = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")

failures = []


def miss(text):
    failures.append(text)
    print(f"MISS  {text}", flush=True)


def fatal(text):
    miss(text)
    print("SCAN FAIL", flush=True)
    sys.exit(1)


# --------------------------------------------------------------------------
# Netlist reading
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


# An instance name loses its escape. A net keeps it, so that the escaped
# name \scan_out[3] never meets the port bit scan_out[3].
def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.module = ""
        self.ports = {}          # port name -> (direction, width or None)
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin) or ("", port bit)


def read_netlist(path):
    text = path.read_text()
    stream = list(tokens(text))
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else ""

    def expression():
        token = take()
        if token == ")":
            return None
        if token == "{":
            parts = []
            while True:
                parts.append(expression())
                token = take()
                if token == "}":
                    return parts
                if token != ",":
                    raise ValueError(f"unexpected {token} in a concatenation near token {position}")
        name = token
        if peek() == "[":
            take()
            index = take()
            if take() != "]":
                raise ValueError(f"unexpected part select of {name}")
            name = f"{name}[{index}]"
        return name

    if take() != "module":
        raise ValueError("the netlist does not start with a module")
    netlist.module = plain_name(take())
    while take() != ";":
        pass

    while position < len(stream):
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            names = []
            while True:
                token = take()
                if token == ";":
                    break
                if token != ",":
                    names.append(token)
            if keyword != "wire":
                for name in names:
                    netlist.ports[name] = (keyword, width)
            continue
        if keyword == "assign":
            left = expression()
            if take() != "=":
                raise ValueError(f"unexpected assign to {left}")
            right = expression()
            if take() != ";":
                raise ValueError(f"unexpected assign to {left}")
            instance = f"assign {left}"
            netlist.cells[instance] = "assign"
            netlist.pins[instance] = {"A": right, "X": left}
            continue

        cell = keyword
        instance = plain_name(take())
        if take() != "(":
            raise ValueError(f"unexpected text after instance {instance}")
        connections = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise ValueError(f"positional connection on {instance}")
            pin = take()
            if take() != "(":
                raise ValueError(f"unexpected connection of {instance}/{pin}")
            net = expression()
            if net is not None and take() != ")":
                raise ValueError(f"unexpected connection of {instance}/{pin}")
            if isinstance(net, list):
                # A bus pin: the last element is bit 0
                for bit, part in enumerate(reversed(net)):
                    if isinstance(part, list):
                        raise ValueError(f"nested concatenation on {instance}/{pin}")
                    connections[f"{pin}[{bit}]"] = part
            elif net is not None:
                connections[pin] = net
        if take() != ";":
            raise ValueError(f"missing semicolon after {instance}")
        netlist.cells[instance] = cell
        netlist.pins[instance] = connections
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, (kind, width) in netlist.ports.items():
        if kind != direction:
            continue
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = 1 if high >= low else -1
            bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
    return bits


# Output pins of every cell, from the kit's models
def cell_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in path.read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if found and module:
                names = [name.strip() for name in found.group(1).split(",")]
                outputs[module].update(name for name in names if name)
    return outputs


def connect(netlist, outputs):
    for name in port_bits(netlist, "input"):
        netlist.driver[name] = ("", name)
    for instance, cell in netlist.cells.items():
        if cell == "assign":
            cell_pins = {"X"}
        elif cell in outputs:
            cell_pins = outputs[cell]
        else:
            fatal(f"netlist cell {cell} ({instance}) has no model")
        for pin, net in netlist.pins[instance].items():
            if re.match(r"^\d+'", net):
                continue
            if pin.split("[")[0] in cell_pins:
                if net in netlist.driver:
                    miss(f"net {net} has two drivers: {netlist.driver[net]} and {instance}/{pin}")
                netlist.driver[net] = (instance, pin)


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

def read_settings(path):
    text = path.read_text()
    found = re.search(r"^set scan_chains\s+\{([^}]*)\}", text, re.M)
    if not found:
        fatal(f"no scan_chains in {path}")
    chains = found.group(1).split()
    roots = dict(re.findall(r"^set clock_root\((\w+)\)\s+(\S+)", text, re.M))
    if not roots or any(domain not in roots for domain in chains):
        fatal(f"clock roots in {path} do not cover the chains {chains}")
    return chains, roots


# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------

def is_flop(netlist, instance):
    pins = netlist.pins[instance]
    return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and netlist.cells[instance].startswith("sg13g2_")


def is_scan_flop(netlist, instance):
    return is_flop(netlist, instance) and netlist.cells[instance].startswith("sg13g2_sdf")


def clock_domain(netlist, instance, roots):
    by_root = {root: domain for domain, root in roots.items()}
    net = netlist.pins[instance].get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in by_root:
            return by_root[net]
        source, pin = netlist.driver.get(net, (None, None))
        if source is None or source == "":
            return ""
        if source in by_root:
            return by_root[source]
        cell = netlist.cells[source]
        if re.match(r"^sg13g2_mux2_", cell):
            net = netlist.pins[source].get("A0")
        elif re.match(r"^sg13g2_\w*lgcp_", cell):
            net = netlist.pins[source].get("CLK")
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell) or cell == "assign":
            net = netlist.pins[source].get("A")
        else:
            return ""
    return ""


# clk_adc and clk_dec are timed together, as in the flow's stitching
def timing_group(domain):
    return "clk_adc" if domain == "clk_dec" else domain


def driver_through_buffers(netlist, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source, pin = netlist.driver.get(net, (None, None))
        if not source:
            return None
        cell = netlist.cells[source]
        if not (BUFFER_CELL.match(cell) or cell == "assign"):
            return source
        net = netlist.pins[source].get("A")
    return None


def first_stage_reason(netlist, instance, domain, domains):
    if re.search(r"\.stage1", instance):
        return "named as a synchronizer's first stage"
    source = driver_through_buffers(netlist, netlist.pins[instance].get("D"))
    if source and is_flop(netlist, source):
        other = domains.get(source, "")
        if timing_group(other) != timing_group(domain):
            return f"loaded from {source} on {other or 'no known tree'}"
    return ""


# Walks from scan_out[index] back through buffers, inverters and flip-flops
# (Q to SCD) to a port. Returns the flip-flops reached, in shift order, the
# inversion parity and whether scan_in[index] was reached.
def trace_chain(netlist, index):
    chain = []
    inverted = 0
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        if net is None:
            miss(f"chain {index}: an unconnected scan input, {len(chain)} flip-flops from scan_out")
            break
        if re.match(r"^\d+'", net):
            miss(f"chain {index}: a scan input is tied to {net}, {len(chain)} flip-flops from scan_out")
            break
        source, pin = netlist.driver.get(net, (None, None))
        if source is None:
            miss(f"chain {index}: net {net} has no driver")
            break
        if source == "":
            if pin == f"scan_in[{index}]":
                return chain[::-1], inverted, True
            miss(f"chain {index}: reaches input port {pin}, not scan_in[{index}]")
            break
        if source in visited:
            miss(f"chain {index}: loops back to {source}")
            break
        visited.add(source)
        cell = netlist.cells[source]
        if BUFFER_CELL.match(cell) or cell == "assign":
            net = netlist.pins[source].get("A")
        elif INVERTER_CELL.match(cell):
            inverted ^= 1
            net = netlist.pins[source].get("A")
        elif is_scan_flop(netlist, source) and pin in ("Q", "Q_N"):
            inverted ^= pin == "Q_N"
            chain.append(source)
            net = netlist.pins[source].get("SCD")
        else:
            miss(f"chain {index}: net {net} is driven by {source}/{pin} ({cell}), "
                 f"not by a flip-flop, buffer, inverter or scan_in[{index}]")
            break
    return chain[::-1], inverted, False


def trace(netlist, chain_domains, roots):
    flops = [name for name in netlist.cells if is_flop(netlist, name)]
    domains = {name: clock_domain(netlist, name, roots) for name in flops}
    for name in flops:
        if not is_scan_flop(netlist, name):
            miss(f"flip-flop {name} ({netlist.cells[name]}) is not a scan flip-flop")

    inputs = set(port_bits(netlist, "input"))
    outputs = set(port_bits(netlist, "output"))
    chains = {}
    owner = {}
    for index, domain in enumerate(chain_domains):
        if f"scan_in[{index}]" not in inputs or f"scan_out[{index}]" not in outputs:
            fatal(f"the netlist lacks scan_in[{index}] or scan_out[{index}]")
        chain, inverted, complete = trace_chain(netlist, index)
        if complete and not chain:
            miss(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flip-flop")
        if complete and inverted:
            miss(f"chain {index}: an odd number of inversions between scan_in and scan_out")

        # A broken chain's flip-flops up to the break still count as reached
        for name in chain:
            if name in owner:
                miss(f"chain {index}: flip-flop {name} is also in chain {owner[name]}")
            owner[name] = index
            if domains[name] != domain:
                miss(f"chain {index}: flip-flop {name} is on {domains[name] or 'no known tree'}, "
                     f"so the chain leaves {domain}")
        if chain:
            reason = first_stage_reason(netlist, chain[-1], domain, domains)
            if reason:
                miss(f"chain {index}: ends on {chain[-1]}, {reason}")
        if complete and chain:
            chains[index] = chain

    scan_flops = [name for name in flops if is_scan_flop(netlist, name)]
    outside = [name for name in scan_flops if name not in owner]
    if outside:
        miss(f"{len(outside)} scan flip-flops are on no path from scan_in to scan_out, first {outside[0]}")
    return chains, len(scan_flops)


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# The kit's cell models with a clock-to-Q delay on every flip-flop
def write_cell_models(out_dir):
    source = CELL_DIR / "sg13g2_stdcell.v"
    modules = re.split(r"(?=^`timescale)", source.read_text(), flags=re.M)
    changed = 0
    for number, module in enumerate(modules):
        if not re.search(r"\bihp_dff", module):
            continue
        module, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({Q_DELAY_NS}) (\2, ", module, flags=re.M)
        changed += count > 0
        modules[number] = module
    if changed == 0:
        fatal(f"no flip-flop output found in {source}")
    target = out_dir / "sg13g2_stdcell_qdelay.v"
    header = (f"// Generated by scripts/scan_shift.py from {source}:\n"
              f"// every flip-flop output delayed by {Q_DELAY_NS} ns.\n")
    target.write_text(header + "".join(modules))
    return target, changed


def compile_bench(netlist_path, out_dir):
    models, changed = write_cell_models(out_dir)
    image = out_dir / "scan_shift.vvp"
    sources = [str(BENCH), str(netlist_path), str(models), str(CELL_DIR / "sg13g2_udp.v")]
    sources += [str(SRAM_DIR / name) for name in SRAM_MODELS]
    for name in sources:
        if not Path(name).is_file():
            fatal(f"missing file {name}")
    # The kit models' edge-sensitive ifnone paths draw a "sorry" from
    # Icarus; specify blocks are not used, so the warning is harmless.
    command = ["iverilog", "-g2012", "-gno-specify", "-s", "scan_shift_tb", "-o", str(image)] + sources
    log = out_dir / "compile.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    errors = [line for line in log.read_text().splitlines()
              if ("error" in line.lower() or "sorry" in line.lower()) and "ifnone" not in line]
    if result.returncode != 0 or errors or not image.is_file():
        for line in errors[:20]:
            print(line)
        fatal(f"iverilog failed (exit {result.returncode}), see {log}")
    print(f"compiled with {changed} flip-flop models delayed by {Q_DELAY_NS} ns")
    return image


def run_case(image, out_dir, name, levels, lengths, adc_period, seed, timeout):
    adc, ring, tx = levels
    arguments = [f"+adc_rst_n={adc}", f"+ring_rst_n={ring}", f"+tx_rst_n={tx}",
                 f"+seed={seed}", f"+pattern_bits={PATTERN_BITS}", f"+adc_period_ps={adc_period}"]
    arguments += [f"+length{index}={length}" for index, length in enumerate(lengths)]
    log = out_dir / f"{name}.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", str(image)] + arguments, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return name, code, time.time() - start, log


# Each chain must report every compared bit and no mismatch or X.
def judge(name, code, log, lengths):
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    passed = True
    if code != 0:
        miss(f"{name}: vvp ended with {code}, see {log}")
        passed = False
    for line in lines:
        if line.startswith("MISS"):
            print(f"{name}: {line}")
    totals = max(lengths) + PATTERN_BITS
    seen = {}
    for line in lines:
        found = re.match(r"^CHAIN\s+(\d+)\s+length\s+(\d+)\s+compared\s+(\d+)\s+wrong\s+(\d+)\s+unknown\s+(\d+)$", line)
        if found:
            seen[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
    for index, length in enumerate(lengths):
        if index not in seen:
            miss(f"{name}: no result line for chain {index}")
            passed = False
            continue
        reported, compared, wrong, unknown = seen[index]
        if reported != length or compared != totals - length or wrong or unknown:
            miss(f"{name}: chain {index} length {reported} compared {compared} of {totals - length}, "
                 f"{wrong} wrong, {unknown} unknown")
            passed = False
    # Icarus adds its own line at $finish
    ending = [line for line in lines if "$finish called" not in line]
    if not ending or ending[-1].strip() != "SCAN PASS":
        miss(f"{name}: the bench did not end with SCAN PASS, see {log}")
        passed = False
    return passed


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--out", default="build/sim/scan_shift")
    parser.add_argument("--cases", default=",".join(RESET_CASES),
                        help="reset cases to run: " + ", ".join(RESET_CASES))
    parser.add_argument("--lengths", help="chain lengths (JSON from an earlier trace) to expect in the "
                                          "simulation instead of the traced ones")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    parser.add_argument("--design", type=Path, default=design_periods.DESIGN,
                        help="design description that gives the clk_adc period")
    options = parser.parse_args()

    started = time.time()
    netlist_path = Path(options.netlist)
    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in [netlist_path, SETTINGS, BENCH, CELL_DIR / "sg13g2_stdcell.v"]:
        if not path.is_file():
            fatal(f"missing file {path}")

    # Trace
    chain_domains, roots = read_settings(SETTINGS)
    try:
        netlist = read_netlist(netlist_path)
    except (ValueError, IndexError) as error:
        fatal(f"cannot read {netlist_path}: {error}")
    if netlist.module != "ddc":
        fatal(f"{netlist_path} holds module {netlist.module}, not ddc")
    outputs = cell_outputs([CELL_DIR / "sg13g2_stdcell.v"] + [SRAM_DIR / name for name in SRAM_MODELS])
    connect(netlist, outputs)
    chains, scan_count = trace(netlist, chain_domains, roots)
    trace_failed = bool(failures)

    for index, domain in enumerate(chain_domains):
        if index in chains:
            chain = chains[index]
            print(f"chain {index}  {domain:9s}  {len(chain):5d} flip-flops  last {chain[-1]}")
    total = sum(len(chain) for chain in chains.values())
    print(f"traced {total} of {scan_count} scan flip-flops in {len(chains)} of {len(chain_domains)} chains "
          f"({time.time() - started:.0f} s)")
    (out_dir / "chains.json").write_text(json.dumps(
        {"netlist": str(netlist_path),
         "lengths": [len(chains.get(index, [])) for index in range(len(chain_domains))],
         "chains": {str(index): chain for index, chain in chains.items()}}, indent=1) + "\n")

    if options.lengths:
        if not Path(options.lengths).is_file():
            fatal(f"missing file {options.lengths}")
        lengths = json.loads(Path(options.lengths).read_text())["lengths"]
        print(f"expecting the lengths of {options.lengths}: {lengths}")
    elif trace_failed:
        print("SCAN FAIL")
        return 1
    else:
        lengths = [len(chains[index]) for index in range(len(chain_domains))]
    if options.trace_only:
        print("SCAN FAIL" if failures else "SCAN PASS (trace only)")
        return 1 if failures else 0
    if len(lengths) != len(chain_domains) or min(lengths) < 1:
        fatal(f"unusable chain lengths {lengths}")

    # Simulation
    try:
        periods = design_periods.clock_periods(options.design)
    except ValueError as error:
        fatal(str(error))
    print(design_periods.period_line(periods))
    compiled = time.time()
    image = compile_bench(netlist_path, out_dir)
    print(f"compiled in {time.time() - compiled:.0f} s")
    names = [name.strip() for name in options.cases.split(",") if name.strip()]
    for name in names:
        if name not in RESET_CASES:
            fatal(f"unknown reset case {name}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = [pool.submit(run_case, image, out_dir, name, RESET_CASES[name], lengths, periods["clk_adc"],
                            options.seed + number, options.timeout)
                for number, name in enumerate(names)]
        results = [run.result() for run in runs]
    for name, code, seconds, log in results:
        adc, ring, tx = RESET_CASES[name]
        verdict = "pass" if judge(name, code, log, lengths) else "FAIL"
        print(f"case {name:9s}  adc_rst_n {adc}  ring_rst_n {ring}  tx_rst_n {tx}  {seconds:5.0f} s  {verdict}")

    print(f"total {time.time() - started:.0f} s")
    if failures:
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
