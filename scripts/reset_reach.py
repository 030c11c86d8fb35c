#!/usr/bin/env python3
# ==============================================================================
# reset_reach.py  Reset assertion paths into port, crossing and held data
# ==============================================================================
"""Fails where an asynchronously asserted reset reaches the data input of a
port register or of a multi-bit crossing register, or can change a word
that a multi-bit crossing register captures from another clock.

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

A register of another clock behind the data input of a multi-bit crossing
register, whatever its width, holds a word that the crossing captures. Its
clear, if it has one, must be clocked, and no reset net and no
asynchronously cleared register of any clock may reach its data or enable
input, so that a reset's assertion cannot load it in whole or in part while
the other clock captures it. A register with no clear that such a path
reaches keeps what it took at the first edge after the reset falls, so its
output counts as such a path too. A one-bit stage that samples a reset with
no logic between takes it whole and is exempt, and a clear of either kind
stops the path.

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

# Held words of the coefficient FIFO, which its protocol protects
HELD_EXEMPT = {
    "u_ctrl.u_cfg_sync.u_coef_fifo.entries":
        "an entry is published only by the write pointer, and clk_adc's level synchronizer of "
        "ring_rst_n samples the reset itself, so it stops the reads before the pointer's "
        "synchronizer can show an entry written at the reset's first edge",
    "u_ctrl.u_cfg_sync.u_coef_fifo.write_gray":
        "Gray pointer reached only through its one-bit step, so an edge changes one bit at most",
    "u_ctrl.u_cfg_sync.u_coef_fifo.read_gray":
        "Gray pointer reached only through its one-bit step, so an edge changes one bit at most",
}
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
            inputs = [pin for pin in cell["connections"]
                      if directions.get(pin) == "input" and not pin.endswith("_CLK")]
            found[name] = {"clock": net.pin_bits(name, clocks[0])[0], "async": [], "data": inputs,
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


def reset_stages(net, regs, reset_ports):
    """One-bit registers that sample a reset, or such a stage, with no logic."""
    stages = set()
    changed = True
    while changed:
        changed = False
        for name, reg in regs.items():
            if name in stages or reg["width"] != 1 or reg["data"] != ["D"]:
                continue
            bit = net.pin_bits(name, "D")[0]
            source = net.driver.get(bit, (None,))[0]
            if (isinstance(bit, str) and reg["async"]
                    or net.input_bits.get(bit, (None,))[0] in reset_ports
                    or source in stages):
                stages.add(name)
                changed = True
    return stages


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

def propagate(net, regs, group, reset_ports, stages):
    """Each bit gets labels (kind, clock group) -> an example origin.

    R: a reset net or reset port, A: output of an asynchronously cleared
    register, Q: output of any register (to find crossings), T: output of a
    register without a clear that R, A or T reaches. T's origin is the
    register and the R or A that it takes. A reset synchronizer stage takes
    its one bit whole, so it passes no T.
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
        for name, pin, index in net.loads.get(bit, []):
            if name in regs:
                if name not in stages:
                    taint(net, regs, group, labels, add, bit, name, pin, index)
                continue
            if net.cells[name]["type"] in CLOCK_PATHS and pin == "CLK":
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


def taint(net, regs, group, labels, add, bit, name, pin, index):
    reg = regs[name]
    if reg["async"] or pin not in reg["data"]:
        return
    q_bits = [reg["q"][index]] if pin == "D" else reg["q"]
    for (kind, _), origin in list(labels[bit].items()):
        if kind == "T":
            root = origin[1]
        elif kind in ("R", "A"):
            root = f"{'reset' if kind == 'R' else 'asynchronously cleared'} {origin}"
        else:
            continue
        for q_bit in q_bits:
            add(q_bit, ("T", group[name]), (name, root))


def data_labels(net, regs, labels, name):
    found = {}
    for pin in regs[name]["data"]:
        for bit in net.pin_bits(name, pin):
            if isinstance(bit, int):
                for key, origin in labels.get(bit, {}).items():
                    # Own output through a load enable
                    if key[0] == "T" and origin[0] == name:
                        continue
                    found.setdefault(key, origin)
    return found


def held_words(net, regs, group, crossings):
    """Registers of another clock behind the data of multi-bit crossings."""
    found = set()
    for name, foreign in crossings.items():
        seen = set()
        stack = [bit for pin in regs[name]["data"] for bit in net.pin_bits(name, pin)]
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in net.driver:
                continue
            seen.add(bit)
            source, _, _ = net.driver[bit]
            if source in regs:
                if group[source] in foreign and not regs[source].get("sram"):
                    found.add(source)
                continue
            cell = net.cells[source]
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input" and not (cell["type"] in CLOCK_PATHS and pin == "CLK"):
                    stack.extend(bit for bit in bits if isinstance(bit, int))
    return found


def exempt_group(name):
    """The HELD_EXEMPT entry that a register or memory word belongs to."""
    base = name.removeprefix("$memory\\").split("$")[0]
    base = base.split("[")[0] if base.endswith("]") else base
    return base if base in HELD_EXEMPT else None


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
    stages = reset_stages(net, regs, reset_ports)
    labels = propagate(net, regs, group, reset_ports, stages)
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
    crossings = {}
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
        crossings[name] = foreign
        for (kind, origin_group), origin in sorted(found.items(), key=str):
            if kind == "R":
                findings.append(f"crossing register {name} ({group[name]}): reset {origin} reaches its data input")
            elif kind == "A" and origin_group in foreign:
                findings.append(f"crossing register {name} ({group[name]}): asynchronously cleared "
                                f"{origin} ({origin_group}) reaches its data input")

    # Held words
    held = held_words(net, regs, group, crossings)
    exempt = {name for name in held if exempt_group(name)}
    unused = set(HELD_EXEMPT) - {exempt_group(name) for name in exempt}
    if unused:
        findings.append(f"exempt held words not found: {', '.join(sorted(unused))}")
    for name in sorted(held - exempt):
        if regs[name]["async"] and not regs[name]["clocked"]:
            findings.append(f"held word {name} ({group[name]}) has an asynchronous reset")
        for (kind, origin_group), origin in sorted(data_labels(net, regs, labels, name).items(), key=str):
            if kind == "R":
                findings.append(f"held word {name} ({group[name]}): reset {origin} reaches its data input")
            elif kind == "A" and origin != name:
                findings.append(f"held word {name} ({group[name]}): asynchronously cleared "
                                f"{origin} ({origin_group}) reaches its data input")
            elif kind == "T":
                findings.append(f"held word {name} ({group[name]}): {origin[0]} ({origin_group}), which has "
                                f"no clear, takes {origin[1]} and reaches its data input")

    clocked = sum(1 for reg in regs.values() if reg.get("clocked"))
    print(f"reset-reach: {len(regs)} registers ({clocked} with a clocked clear), {port_count} port registers, "
          f"{len(crossings)} multi-bit crossing registers ({single_bit} single-bit synchronizer stages not judged)")
    unreset = sum(1 for name in held if not regs[name]["async"])
    held_clocked = sum(1 for name in held if regs[name]["clocked"])
    print(f"reset-reach: {len(held)} held words read by another clock's crossing registers "
          f"({unreset} without a clear, {held_clocked} with a clocked clear)")
    for group_name in sorted({exempt_group(name) for name in exempt}):
        print(f"reset-reach: exempt {group_name}: {HELD_EXEMPT[group_name]}")
    if port_count == 0 or not crossings or not held - exempt:
        fail("found no port register, crossing register or held word to judge")
    for line in findings:
        print(f"FAIL  {line}")
    if findings:
        print(f"FAIL  reset-reach: {len(findings)} findings")
        return 1
    print("PASS  reset-reach: no reset assertion reaches port data, crossing data or a held word")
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
