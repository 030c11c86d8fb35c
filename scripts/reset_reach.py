#!/usr/bin/env python3
# ==============================================================================
# reset_reach.py  Reset assertion paths into port and crossing data
# ==============================================================================
"""Fails where an asynchronously asserted reset reaches the data input of a
port register or of a multi-bit crossing register.

The netlist is Yosys's generic synthesis of the RTL (proc, flatten, memories
as registers), so every register keeps its RTL name. A reset reaches a data
input through logic from a reset net, a reset port, or the output of a
register that a reset clears asynchronously. A clear pin driven only by
registers of the same clock that have no clear of their own (and by
static ports such as scan_mode) is a clocked clear: it changes just after
a clock edge, like any register, so it counts as neither. Port registers may take no such
path, except the valid bits named in VALID_BITS. A register that samples
another clock's register is a crossing register; if it is wider than one bit,
no reset net and no asynchronously cleared register of the other clock may
reach its data input.

Exit 0 when nothing is found, 1 for a finding, 2 when the check cannot run.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

VALID_BITS = {("ring_out_valid", 0), ("bb_valid", 0), ("tx_out", 96)}
PORT_BUSES = ["ring_out_data", "bb_i", "bb_q", "tx_out"]

FLOPS = {
    "$dff": ("CLK", [], ["D"]),
    "$dffe": ("CLK", [], ["D", "EN"]),
    "$adff": ("CLK", ["ARST"], ["D"]),
    "$adffe": ("CLK", ["ARST"], ["D", "EN"]),
    "$sdff": ("CLK", [], ["D", "SRST"]),
    "$sdffe": ("CLK", [], ["D", "EN", "SRST"]),
    "$sdffce": ("CLK", [], ["D", "EN", "SRST"]),
    "$dffsr": ("CLK", ["SET", "CLR"], ["D"]),
    "$dffsre": ("CLK", ["SET", "CLR"], ["D", "EN"]),
    "$aldff": ("CLK", ["ALOAD", "AD"], ["D"]),
    "$aldffe": ("CLK", ["ALOAD", "AD"], ["D", "EN"]),
    "$dlatch": ("EN", [], ["D"]),
    "$adlatch": ("EN", ["ARST"], ["D"]),
}

# Kit cells in the RTL: clock cells pass a clock, the SRAMs are registers
CLOCK_PATHS = {"sg13g2_slgcp_1": ["CLK"], "sg13g2_buf_4": ["A"], "sg13g2_mux2_2": ["A0", "A1"]}
SRAM_PREFIX = "RM_IHPSG13_"


def fail(message, code=2):
    print(f"FAIL  reset-reach: {message}")
    sys.exit(code)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def plain(name):
    return name.removeprefix("$driver$")


def synthesize(root, json_path):
    design = json.load(open(os.path.join(root, "design.json")))
    files = [os.path.join(root, name) for name in design["files"]]
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libs = [os.path.join(kit, "sg13g2_stdcell_slow_1p08V_125C.lib")]
    for master in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"):
        libs.append(os.path.join(sram, f"{master}_slow_1p08V_125C.lib"))
    for path in libs + files:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    script = "".join(f"read_liberty -lib {lib}\n" for lib in libs)
    script += f"read_slang --top {design['top']} -D SYNTHESIS --ignore-assertions {' '.join(files)}\n"
    script += f"hierarchy -check -top {design['top']}\nproc\nflatten\nmemory_collect\nmemory_map\n"
    script += f"opt_clean\nwrite_json {json_path}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", handle.name], capture_output=True, text=True)
    os.unlink(handle.name)
    if result.returncode != 0 or not os.path.isfile(json_path):
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        fail("yosys did not write the netlist")
    return design["top"]


class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        if top not in data.get("modules", {}):
            fail(f"module {top} not in {path}")
        module = data["modules"][top]
        self.ports = module["ports"]
        self.cells = {plain(name): cell for name, cell in module["cells"].items()}
        self.names = {}
        for name, net in ((plain(name), net) for name, net in module["netnames"].items()):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or net.get("hide_name", 0) == 0):
                    self.names.setdefault(bit, f"{name}[{index}]")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.input_bits = {}
        self.output_bits = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    (self.input_bits if port["direction"] == "input" else self.output_bits)[bit] = (name, index)

    def pin_bits(self, name, pin):
        return self.cells[name]["connections"].get(pin, [])


# ------------------------------------------------------------------------------
# Registers and clocks
# ------------------------------------------------------------------------------

def registers(net):
    found = {}
    for name, cell in net.cells.items():
        kind = cell["type"]
        if kind in FLOPS:
            clock_pin, async_pins, data_pins = FLOPS[kind]
            async_bits = [bit for pin in async_pins for bit in net.pin_bits(name, pin) if isinstance(bit, int)]
            found[name] = {"clock": net.pin_bits(name, clock_pin)[0], "async": async_bits,
                           "data": data_pins, "q": net.pin_bits(name, "Q"),
                           "width": len(net.pin_bits(name, "Q"))}
        elif kind.startswith(SRAM_PREFIX):
            directions = cell["port_directions"]
            clocks = [pin for pin in cell["connections"] if pin.endswith("_CLK")]
            outputs = [bit for pin, bits in cell["connections"].items()
                       if directions.get(pin) == "output" for bit in bits]
            found[name] = {"clock": net.pin_bits(name, clocks[0])[0], "async": [], "data": [],
                           "q": outputs, "width": len(outputs), "sram": True}
    return found


def clear_sources(net, regs, bit, seen):
    """Registers and ports behind a clear pin, through logic."""
    if bit in seen or not isinstance(bit, int):
        return set()
    seen.add(bit)
    if bit in net.input_bits:
        return {("port", net.input_bits[bit][0])}
    if bit not in net.driver:
        return set()
    name, _, _ = net.driver[bit]
    if name in regs:
        return {("register", name)}
    cell = net.cells[name]
    directions = cell.get("port_directions", {})
    found = set()
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "input":
            for source in bits:
                found |= clear_sources(net, regs, source, seen)
    return found


def mark_clocked(net, regs, group, reset_ports):
    """A register whose clears all come from plain registers of its own clock."""
    for name, reg in regs.items():
        sources = set()
        for bit in reg["async"]:
            sources |= clear_sources(net, regs, bit, set())
        reg["clocked"] = bool(reg["async"]) and all(
            (kind == "port" and origin not in reset_ports)
            or (kind == "register" and not regs[origin]["async"] and group[origin] == group[name])
            for kind, origin in sources)


def clock_group(net, regs, bit, seen=None):
    """Root clock ports behind a clock pin; a divided clock joins its source."""
    seen = seen or set()
    if bit in seen or not isinstance(bit, int):
        return set()
    seen.add(bit)
    if bit in net.input_bits:
        return {net.input_bits[bit][0]}
    if bit not in net.driver:
        return set()
    name, pin, _ = net.driver[bit]
    cell = net.cells[name]
    if name in regs:
        return clock_group(net, regs, regs[name]["clock"], seen)
    inputs = CLOCK_PATHS.get(cell["type"])
    if inputs is None:
        directions = cell.get("port_directions", {})
        inputs = [pin for pin in cell["connections"] if directions.get(pin) == "input"]
    roots = set()
    for pin in inputs:
        for source in net.pin_bits(name, pin):
            roots |= clock_group(net, regs, source, seen)
    return roots


# ------------------------------------------------------------------------------
# Labels through logic
# ------------------------------------------------------------------------------

def propagate(net, regs, group, reset_ports):
    """Each bit gets labels (kind, clock group) -> an example origin.

    R: a reset net or reset port, A: output of an asynchronously cleared
    register, Q: output of any register (to find crossings).
    """
    labels = defaultdict(dict)
    queue = deque()

    def add(bit, key, origin):
        if isinstance(bit, int) and key not in labels[bit]:
            labels[bit][key] = origin
            queue.append(bit)

    for name, reg in regs.items():
        cleared = reg["async"] and not reg["clocked"]
        for bit in reg["async"] if cleared else []:
            add(bit, ("R", None), net.names.get(bit, name))
        for bit in reg["q"]:
            add(bit, ("Q", group[name]), name)
            if cleared:
                add(bit, ("A", group[name]), name)
    for bit, (port, _) in net.input_bits.items():
        if port in reset_ports:
            add(bit, ("R", None), port)

    while queue:
        bit = queue.popleft()
        for name, pin, _ in net.loads.get(bit, []):
            if name in regs or net.cells[name]["type"] in CLOCK_PATHS and pin == "CLK":
                continue
            cell = net.cells[name]
            directions = cell.get("port_directions", {})
            for out_pin, bits in cell["connections"].items():
                if directions.get(out_pin) != "output":
                    continue
                for out_bit in bits:
                    for key, origin in labels[bit].items():
                        add(out_bit, key, origin)
    return labels


def data_labels(net, regs, labels, name):
    found = {}
    for pin in regs[name]["data"]:
        for bit in net.pin_bits(name, pin):
            if isinstance(bit, int):
                for key, origin in labels.get(bit, {}).items():
                    found.setdefault(key, origin)
    return found


def port_registers(net, regs):
    """Registers whose output reaches a port bit through wires and buffers."""
    found = defaultdict(set)
    for bit, (port, index) in net.output_bits.items():
        source = bit
        for _ in range(8):
            if source not in net.driver:
                break
            name, pin, _ = net.driver[source]
            if name in regs:
                found[name].add((port, index))
                break
            if net.cells[name]["type"] in ("$pos", "sg13g2_buf_4"):
                source = net.pin_bits(name, "A")[0]
                continue
            break
    return found


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(net, reset_ports):
    regs = registers(net)
    group = {}
    for name, reg in regs.items():
        roots = clock_group(net, regs, reg["clock"])
        if len(roots) > 1:
            roots.discard("scan_clk")
        group[name] = "+".join(sorted(roots)) or "none"
    mark_clocked(net, regs, group, reset_ports)
    labels = propagate(net, regs, group, reset_ports)
    findings = []

    # Port registers
    ports = port_registers(net, regs)
    covered = {port for bits in ports.values() for port, _ in bits}
    missing = [port for port in PORT_BUSES if port in net.ports and port not in covered]
    if missing:
        fail(f"no register found at {', '.join(missing)}")
    port_count = 0
    for name, bits in sorted(ports.items()):
        if bits <= VALID_BITS:
            continue
        port_count += 1
        if regs[name]["async"] and not regs[name]["clocked"]:
            findings.append(f"port register {name} has an asynchronous reset")
        for (kind, _), origin in sorted(data_labels(net, regs, labels, name).items(), key=str):
            if kind in ("R", "A"):
                what = "reset" if kind == "R" else "asynchronously cleared register"
                findings.append(f"port register {name}: {what} {origin} reaches its data input")

    # Crossing registers
    crossing_count = 0
    single_bit = 0
    for name in sorted(regs):
        if regs[name].get("sram"):
            continue
        found = data_labels(net, regs, labels, name)
        foreign = {g for (kind, g) in found if kind == "Q" and g not in (group[name], "none")}
        if not foreign:
            continue
        if regs[name]["width"] == 1:
            single_bit += 1
            continue
        crossing_count += 1
        for (kind, origin_group), origin in sorted(found.items(), key=str):
            if kind == "R":
                findings.append(f"crossing register {name} ({group[name]}): reset {origin} reaches its data input")
            elif kind == "A" and origin_group in foreign:
                findings.append(f"crossing register {name} ({group[name]}): asynchronously cleared "
                                f"{origin} ({origin_group}) reaches its data input")

    clocked = sum(1 for reg in regs.values() if reg.get("clocked"))
    print(f"reset-reach: {len(regs)} registers ({clocked} with a clocked clear), {port_count} port registers, "
          f"{crossing_count} multi-bit crossing registers ({single_bit} single-bit synchronizer stages not judged)")
    if port_count == 0 or crossing_count == 0:
        fail("found no port or no crossing register to judge")
    for line in findings:
        print(f"FAIL  {line}")
    if findings:
        print(f"FAIL  reset-reach: {len(findings)} findings")
        return 1
    print("PASS  reset-reach: no reset assertion reaches port or crossing data")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="source root holding design.json")
    parser.add_argument("--out", default="build/reset_reach", help="folder for the netlist")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    json_path = os.path.join(args.out, "generic.json")
    if os.path.exists(json_path):
        os.unlink(json_path)
    top = synthesize(args.root, json_path)
    design = json.load(open(os.path.join(args.root, "design.json")))
    reset_ports = {design["reset"]["port"]} | {entry["port"] for entry in design.get("more_resets", [])}
    sys.exit(check(Netlist(json_path, top), reset_ports))


if __name__ == "__main__":
    main()
