#!/usr/bin/env python3
# ==========================================================================
# four_state.py  Four-state RTL simulation of the outputs after reset
# ==========================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import design_periods

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "four_state_tb.sv"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
MODELS = [
    CELL_DIR / "sg13g2_stdcell.v",
    CELL_DIR / "sg13g2_udp.v",
    SRAM_DIR / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# --------------------------------------------------------------------------
# Checked outputs
# --------------------------------------------------------------------------

# Every output that a receiver acts on without a qualifier. bb_i and bb_q
# are left out because they hold their last value and are read only with
# bb_valid, and tx_out[95:0] because it follows tx_in whatever the valid
# bit. The bench checks tx_out[95:0] whenever tx_out[96] is set.
CONTROL_OUTPUTS = {
    "bb_clk":         "forwarded clk_dec, unknown if the divider phase is",
    "bb_valid":       "qualifies bb_i and bb_q at the baseband receiver",
    "ring_out_valid": "qualifies ring_out_data at the next ring node",
    "tx_out[96]":     "the TX valid bit, qualifies tx_out[95:0]",
    "scan_out":       "tied low in the RTL and compared by the tester",
    "ring_out_data":  "zero while ring_out_valid is low, so known in every cycle",
}

# Runs: the divider register's start value (it has no reset), and the
# clk_ring and clk_tx periods at both ends of their ranges. The minimum reset
# lengths are set by the slow ends.
RUNS = {
    "divider0_fast": (0, 50000, 8000),
    "divider1_fast": (1, 50000, 8000),
    "divider0_slow": (0, 100000, 16000),
    "divider1_slow": (1, 100000, 16000),
}

# Icarus warnings that the RTL draws and that change nothing: an edge path
# with ifnone in the kit models, and always_comb blocks made sensitive to a
# whole vector where a constant select names part of it.
HARMLESS = re.compile(r"ifnone with an edge-sensitive path|constant selects in always_\* processes")

failures = []


def miss(text):
    failures.append(text)
    print(f"MISS  {text}", flush=True)


def fatal(text):
    miss(text)
    print("FOUR-STATE FAIL")
    sys.exit(1)


# --------------------------------------------------------------------------
# RTL copy
# --------------------------------------------------------------------------

# Icarus has no unpacked or packed array parameters. A constant table
# becomes one flat vector, element 0 lowest, and each index a part select.
def flatten_tables(text):
    tables = []

    def flatten(found):
        kind, high, name, body = found.group(1), int(found.group(2)), found.group(3), found.group(4)
        items = [item.strip() for item in body.split(",") if item.strip()]
        tables.append((name, high + 1))
        return f"localparam {kind} [{len(items) * (high + 1) - 1}:0] {name} = {{{', '.join(reversed(items))}}};"

    pattern = r"localparam\s+(logic|bit)\s*\[(\d+):0\]\s*(\w+)\s*\[\w+\]\s*=\s*'\{(.*?)\};"
    text = re.sub(pattern, flatten, text, flags=re.S)
    for name, width in tables:
        text, uses = re.subn(rf"\b{name}\[([^\]]+)\]", rf"{name}[(\1) * {width} +: {width}]", text)
        if uses == 0:
            fatal(f"table {name} is flattened but never indexed")
    return text, [name for name, _ in tables]


def copy_rtl(source_dir, out_dir):
    target = out_dir / "rtl"
    if target.resolve() == source_dir.resolve():
        fatal(f"the RTL copy would replace its source {source_dir}")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    sources = sorted(source_dir.glob("*.sv"))
    if not sources:
        fatal(f"no RTL in {source_dir}")
    flattened = []
    for source in sources:
        text, tables = flatten_tables(source.read_text())
        flattened += [f"{source.name}:{name}" for name in tables]
        (target / source.name).write_text(text)
    print(f"copied {len(sources)} RTL files, tables flattened for Icarus: {', '.join(flattened) or 'none'}")
    return sorted(target.glob("*.sv"))


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# -gsupported-assertions keeps the immediate assertions of the channel
# filter and drops the two concurrent ones (front end and NCO), which
# Icarus cannot elaborate. -gno-assertions would drop all of them.
def compile_bench(rtl_files, out_dir):
    for path in [BENCH] + MODELS:
        if not path.is_file():
            fatal(f"missing file {path}")
    image = out_dir / "four_state.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", str(image),
               str(BENCH)] + [str(path) for path in rtl_files] + [str(path) for path in MODELS]
    log = out_dir / "compile.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = log.read_text(errors="replace").splitlines()
    serious = [line for line in lines if re.search(r"error|sorry", line, re.I) and not HARMLESS.search(line)]
    if result.returncode != 0 or serious or not image.is_file():
        for line in serious[:20]:
            print(line)
        fatal(f"iverilog failed (exit {result.returncode}), see {log}")
    return image


def run_case(image, out_dir, name, adc_period, timeout):
    divider, ring_period, tx_period = RUNS[name]
    arguments = [f"+divider={divider}", f"+adc_period_ps={adc_period}", f"+ring_period_ps={ring_period}",
                 f"+tx_period_ps={tx_period}"]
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


def judge(name, code, log):
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    if code != 0:
        miss(f"{name}: vvp ended with {code}, see {log}")
    for line in lines:
        if line.startswith("MISS"):
            print(f"{name}: {line}")
        elif re.search(r"assert|error|fatal", line, re.I):
            miss(f"{name}: {line.strip()}")
    checked = {}
    for line in lines:
        found = re.match(r"^CHECKED\s+(\S+)\s+samples\s+(\d+)\s+unknown\s+(\d+)$", line)
        if found:
            checked[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    for output in CONTROL_OUTPUTS:
        if output not in checked:
            miss(f"{name}: no result for {output}")
            continue
        samples, unknown = checked[output]
        if samples == 0 or unknown:
            miss(f"{name}: {output} unknown in {unknown} of {samples} samples")
    for output in checked:
        if output not in CONTROL_OUTPUTS:
            miss(f"{name}: the bench checks {output}, which this script does not list")
    ending = [line for line in lines if "$finish called" not in line]
    if not ending or ending[-1].strip() != "FOUR-STATE PASS":
        miss(f"{name}: the bench did not end with FOUR-STATE PASS, see {log}")
    counted = next((line for line in lines if line.startswith("COUNTED")), "COUNTED nothing")
    return counted


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state RTL simulation of the control outputs after reset")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/sim/four_state")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per simulation")
    parser.add_argument("--design", type=Path, default=design_periods.DESIGN,
                        help="design description that gives the clk_adc period")
    options = parser.parse_args()

    started = time.time()
    try:
        periods = design_periods.clock_periods(options.design)
    except ValueError as error:
        fatal(str(error))
    print(design_periods.period_line(periods))
    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    rtl_files = copy_rtl(Path(options.rtl), out_dir)
    image = compile_bench(rtl_files, out_dir)

    adc_period = periods["clk_adc"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda name: run_case(image, out_dir, name, adc_period, options.timeout), RUNS))
    for name, code, seconds, log in results:
        divider, ring_period, tx_period = RUNS[name]
        before = len(failures)
        counted = judge(name, code, log)
        verdict = "pass" if len(failures) == before else "FAIL"
        print(f"{name:14s}  divider {divider}  clk_ring {ring_period / 1000:5.1f} ns  "
              f"clk_tx {tx_period / 1000:4.1f} ns  {seconds:3.0f} s  {counted}  {verdict}")

    print(f"total {time.time() - started:.0f} s")
    if failures:
        print("FOUR-STATE FAIL")
        return 1
    print("FOUR-STATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
