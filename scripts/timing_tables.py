#!/usr/bin/env python3
# ==========================================================================
# timing_tables.py  Hold, clock and port tables over corners and modes
# ==========================================================================

import argparse
import ast
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash"]

# --------------------------------------------------------------------------
# Limits of the specification
# --------------------------------------------------------------------------

SKEW_LIMIT = 0.6
HOLD_BUFFER_SHARE = 8.0
INSERTION_TARGET = {"clk_adc": 2.7, "clk_tx": 2.7, "clk_ring": 2.7, "clk_dec": 3.0}
INSERTION_TOLERANCE = 0.10
SLEW_FAIL_LINES = 20
TREES = ["clk_adc", "clk_dec", "clk_tx", "clk_ring"]

CLASS_TITLES = {
    "crossing": "domain crossing",
    "macro": "macro pins",
    "scan": "scan shift",
    "pass": "pass-through",
    "ports": "ports",
    "other": "other",
    "untimed": "no timed path",
}



# Sign-off names each corner's SPEF after the kit's Liberty corner.
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

def session_env(args, mode, corner, out):
    env = dict(os.environ)
    env.update(TIMING_DATABASE=args.database, TIMING_CORNER=corner, TIMING_MODE=mode,
               TIMING_OUT=str(out), TIMING_SDC=args.sdc[mode], TIMING_PARASITICS=args.parasitics)
    if args.signoff_parasitics:
        env["TIMING_SPEF"] = str(Path(args.signoff_parasitics) / f"{SIGNOFF_CORNERS[corner]}.spef")
    elif args.spef:
        env["TIMING_SPEF"] = args.spef
    return env


def has_nets(spef):
    """write_spef only warns when nothing was extracted, so the file must hold a net."""
    if not spef.exists():
        return False
    with open(spef, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                return True
    return False


def prepare_parasitics(args, out):
    """Extracts a routed layout once; an unrouted one keeps the placement estimate."""
    if args.parasitics in ("placement", "global_route"):
        return
    if args.signoff_parasitics:
        for corner, name in SIGNOFF_CORNERS.items():
            if not has_nets(Path(args.signoff_parasitics) / f"{name}.spef"):
                sys.exit(f"timing_tables: no parasitics of sign-off for {corner} in {args.signoff_parasitics}")
        return
    folder = Path(args.spef_dir)
    folder.mkdir(parents=True, exist_ok=True)
    spef = folder / (re.sub(r"[^A-Za-z0-9]+", "_", str(Path(args.database).resolve()).strip("/")) + ".spef")
    if spef.exists() and spef.stat().st_mtime > Path(args.database).stat().st_mtime:
        args.spef = str(spef)
        return
    # Written under a name of its own and renamed, so that two reports can extract at once.
    partial = spef.with_name(f"{spef.name}.{os.getpid()}")
    env = session_env(args, "func", "slow", out)
    env["TIMING_EXTRACT_TO"] = str(partial)
    log = folder / f"{spef.stem}.{os.getpid()}.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(OPENROAD + ["scripts/timing_session.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode == 0 and has_nets(partial):
        os.replace(partial, spef)
        args.spef = str(spef)
        print(f"extracted parasitics in {time.time() - start:.0f} s: {spef}")
    elif "is not routed" in text:
        print("unrouted layout: parasitics estimated from placement")
    else:
        sys.exit(f"timing_tables: extraction failed, see {log}")


def run_sessions(args, script, out, extra_env=None):
    """Runs one openroad session per mode and corner; returns {(mode, corner): error or None}."""
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]

    def run(job):
        mode, corner = job
        log = out / "logs" / f"{script}_{mode}_{corner}.log"
        (out / f"{script.split('_')[0]}_{mode}_{corner}.csv").unlink(missing_ok=True)
        start = time.time()
        env = session_env(args, mode, corner, out)
        env.update(extra_env or {})
        with open(log, "w") as handle:
            result = subprocess.run(OPENROAD + [f"scripts/{script}.tcl"], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        if result.returncode != 0:
            lines = [line for line in log.read_text().splitlines()
                     if re.search(r"error|Error|ERROR|Segmentation|Signal", line)]
            reason = lines[-1] if lines else f"exit code {result.returncode}"
            return job, f"{reason} (see {log})", seconds
        return job, None, seconds

    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (mode, corner), error, seconds in pool.map(run, jobs):
            outcome[(mode, corner)] = error
            state = "failed" if error else "done"
            print(f"{script} {mode:5s} {corner:4s} {state} in {seconds:.0f} s")
    return outcome


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def table(rows, aligns, rst=False):
    """Columns aligned: '<' left, '>' right; rst rules it as a reStructuredText simple table."""
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(aligns))]
    rule = "  ".join(("=" if rst else "-") * width for width in widths)
    lines = [rule] if rst else []
    for index, row in enumerate(rows):
        cells = [f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    return lines + [rule] if rst else lines


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def figure(value, digits=3):
    """A value rounded for a table, or blank; text is read as a number first."""
    value = number(value)
    return "" if value is None else f"{value:.{digits}f}"


# --------------------------------------------------------------------------
# Hold table
# --------------------------------------------------------------------------

def hold_table(args, out):
    outcome = run_sessions(args, "hold_table", out)
    failures = []
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    slack = {}
    paths = {}
    buffers = {}
    cell_area = None

    for mode, corner in sessions:
        source = out / f"hold_{mode}_{corner}.csv"
        if outcome[(mode, corner)] or not source.exists():
            failures.append(f"{mode} {corner}: no hold report, {outcome[(mode, corner)] or 'no CSV'}")
            continue
        rows = read_rows(source)
        kinds = {row["section"] for row in rows}
        if not {"class", "worst", "area"} <= kinds:
            failures.append(f"{mode} {corner}: the report lacks a section of {sorted({'class', 'worst', 'area'} - kinds)}")
            continue
        for row in rows:
            if row["section"] == "class":
                slack[(row["name"], mode, corner)] = number(row["value"])
                paths[(row["name"], mode, corner)] = (row["startpoint"], row["endpoint"])
                if row["value"] != "none" and number(row["value"]) is None:
                    failures.append(f"{mode} {corner}: unreadable slack '{row['value']}' for {row['name']}")
            elif row["section"] == "area":
                cell_area = number(row["value"])
            elif row["section"] == "buffer":
                entry = buffers.setdefault(row["name"], {"cell": row["cell"], "area": number(row["area"]),
                                                         "class": "untimed", "slack": None, "seen": 0})
                entry["seen"] += 1
                value = number(row["value"])
                if value is not None and (entry["slack"] is None or value < entry["slack"]):
                    entry["slack"] = value
                    entry["class"] = row["class"]

    read_sessions = len([s for s in sessions if not outcome[s] and (out / f"hold_{s[0]}_{s[1]}.csv").exists()])
    uneven = [name for name, entry in buffers.items() if entry["seen"] != read_sessions]
    if uneven:
        failures.append(f"{len(uneven)} hold buffers are missing from some sessions, e.g. {uneven[0]}")
    if cell_area is None or cell_area <= 0:
        failures.append("no standard-cell area")

    # Worst slack by class
    lines = [f"Hold table of {args.database}", ""]
    lines.append("1 Worst hold slack by class (ns)")
    lines.append("")
    lines.append("A path belongs to the first class that fits it: register paths between clk_adc and clk_dec, "
                 "paths ending on an SRAM pin, shift-mode paths into a scan data pin (SCD), paths within the "
                 "TX pipeline from tx_in to tx_out, other paths from an input or to an output port, and the "
                 "rest. n/a marks a class that has no path in that mode.")
    lines.append("")
    classes = ["crossing", "macro", "scan", "pass", "ports", "other"]
    header = ["Class"] + [f"{mode} {corner}" for mode, corner in sessions]
    rows = [header]
    csv_rows = [["class", "mode", "corner", "worst_hold_slack_ns", "startpoint", "endpoint"]]
    for name in classes:
        row = [CLASS_TITLES[name]]
        for mode, corner in sessions:
            key = (name, mode, corner)
            if key not in slack:
                row.append("error")
                continue
            value = slack[key]
            row.append("n/a" if value is None else f"{value:.3f}")
            csv_rows.append([name, mode, corner, "" if value is None else f"{value:.4f}", *paths[key]])
            if value is not None and value < 0:
                failures.append(f"{CLASS_TITLES[name]} hold slack {value:.3f} ns in {mode} at {corner}, "
                                f"{paths[key][0]} to {paths[key][1]}")
        rows.append(row)
    lines += table(rows, "<" + ">" * len(sessions))
    lines.append("")
    lines.append("The worst path of each class, over all corners and modes, is listed below.")
    lines.append("")
    rows = [["Class", "Mode", "Corner", "Slack", "Startpoint", "Endpoint"]]
    for name in classes:
        found = [(slack[key], key) for key in slack if key[0] == name and slack[key] is not None]
        if found:
            value, (_, mode, corner) = min(found)
            rows.append([CLASS_TITLES[name], mode, corner, f"{value:.3f}", *paths[(name, mode, corner)]])
    lines += table(rows, "<<<><<")

    # Hold buffers
    lines += ["", "2 Hold buffers by class", ""]
    lines.append("A buffer takes the class of the worst hold path through it, over both modes and all corners.")
    lines.append("")
    rows = [["Class", "Buffers", "Area (um2)", "Share of cells"]]
    buffer_rows = [["buffer", "cell", "area_um2", "class", "worst_hold_slack_ns"]]
    total_area = 0.0
    for name in classes + ["untimed"]:
        members = [entry for entry in buffers.values() if entry["class"] == name]
        area = sum(entry["area"] for entry in members)
        total_area += area
        if members or name != "untimed":
            share = 100.0 * area / cell_area if cell_area else float("nan")
            rows.append([CLASS_TITLES[name], len(members), f"{area:.1f}", f"{share:.2f}%"])
    share = 100.0 * total_area / cell_area if cell_area else float("nan")
    rows.append(["total", len(buffers), f"{total_area:.1f}", f"{share:.2f}%"])
    lines += table(rows, "<>>>")
    lines.append("")
    lines.append(f"Standard-cell area without macros and fill: {cell_area or 0:.0f} um2. "
                 f"Limit: hold buffers under {HOLD_BUFFER_SHARE:.0f}%.")
    if not buffers:
        lines.append("No instance is named hold<N>, so the layout carries no hold repair.")
    if cell_area and share >= HOLD_BUFFER_SHARE:
        failures.append(f"hold buffers take {share:.2f}% of the standard-cell area, limit {HOLD_BUFFER_SHARE:.0f}%")
    for name, entry in sorted(buffers.items()):
        buffer_rows.append([name, entry["cell"], f"{entry['area']:.3f}", entry["class"],
                            "" if entry["slack"] is None else f"{entry['slack']:.4f}"])

    return finish(out, "hold_table", lines, failures, {"hold_table.csv": csv_rows, "hold_buffers.csv": buffer_rows})


# --------------------------------------------------------------------------
# Clock report
# --------------------------------------------------------------------------

def clock_slew_limit(paths):
    """The SDC's clock-path max transition, or None when it sets none."""
    limit = None
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                values = [float(word) for word in line.split()[1:] if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
                if not values:
                    raise SystemExit(f"timing_tables: can't read the value of '{line.strip()}' in {path}")
                limit = values[0] if limit is None else min(limit, values[0])
    return limit


CORNER_WORDS = {"slow": "slow", "typical": "typ", "typ": "typ", "fast": "fast"}


def clock_slew_bar(path):
    """The clock slew bar in ps and the corners it binds, from the limits file, else sign-off's default for its kit."""
    limits = tomllib.loads(Path(path).read_text())
    if "slower_variant" in limits.get("timing", {}):
        raise ValueError(f"{path} scales the clock slew (timing.slower_variant), which this report does not apply")
    try:
        help_text = subprocess.run(["signoff", "help", "limits"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ValueError(f"can't read the bars of sign-off ({error})")
    found = re.search(r"^clock_slew_ps = (.+?) \(or lower\): .*\bat the (\w+) corner", help_text, re.MULTILINE)
    if not found or found.group(2) not in CORNER_WORDS:
        raise ValueError("sign-off's help names no clock_slew_ps bar with its corner")
    corners = [CORNER_WORDS[found.group(2)]]

    value = limits.get("limits", {}).get("clock_slew_ps")
    source = f"clock_slew_ps of {path}"
    if value is None:
        value = ast.literal_eval(found.group(1))
        source = f"sign-off's default, as {path} sets no clock_slew_ps"
    if isinstance(value, dict):
        kit = limits.get("kit", "")
        keys = [key for key in value if key != "*" and kit.startswith(key)]
        value = value[keys[0]] if keys else value.get("*")
    if not isinstance(value, (int, float)) or value <= 0:
        raise ValueError(f"no clock slew bar for kit '{limits.get('kit')}' in {source}")
    return float(value), corners, source


def clock_report(args, out):
    for stale in out.glob("slew_*.csv"):
        stale.unlink()
    outcome = run_sessions(args, "clock_report", out)
    failures = []
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    data = {}
    for mode, corner in sessions:
        source = out / f"clock_{mode}_{corner}.csv"
        if outcome[(mode, corner)] or not source.exists():
            failures.append(f"{mode} {corner}: no clock report, {outcome[(mode, corner)] or 'no CSV'}")
            continue
        for row in read_rows(source):
            data[(mode, corner, row["section"], row["name"], row["group"])] = row
        needed = [("tree", tree, "registers") for tree in TREES] + [("slew", tree, "pins") for tree in TREES]
        needed += [("crossing", "clk_adc_clk_dec", "worst_pair")] if mode == "func" else \
                  [("design", "scan_clk", "registers")]
        for section, name, group in needed:
            if (mode, corner, section, name, group) not in data:
                failures.append(f"{mode} {corner}: the report lacks {section} {name} {group}")

    def get(mode, corner, section, name, group):
        return data.get((mode, corner, section, name, group))

    lines = [f"Clock report of {args.database}", ""]
    csv_rows = [["section", "mode", "corner", "name", "group", "count", "min_ns", "mean_ns", "max_ns",
                 "skew_ns", "limit_ns", "result"]]

    # Arrivals and skew
    lines.append("1 Clock arrival at register clock pins (ns)")
    lines.append("")
    lines.append("Arrivals are midway between the early and late arrival of the rising edge. Skew is the "
                 "latest less the earliest arrival. The SRAM clock pins, which are brought in early on "
                 "purpose, and the clk_dec divider are listed apart and judged in section 2.")
    lines.append("")
    rows = [["Mode", "Corner", "Tree", "Sinks", "Count", "Min", "Mean", "Max", "Skew", "Limit", "Result"]]
    for mode, corner in sessions:
        scopes = [("tree", tree) for tree in TREES] + ([("design", "scan_clk")] if mode == "shift" else [])
        for section, name in scopes:
            for group in ["registers", "macros", "all_sinks", "divider"]:
                row = get(mode, corner, section, name, group)
                if row is None:
                    continue
                count = int(row["count"])
                if group in ("macros", "divider") and count == 0:
                    continue
                spread = number(row["spread"])
                judged = group == "registers"
                result = ""
                if judged:
                    if count == 0 or spread is None:
                        result = "FAIL"
                        failures.append(f"{mode} {corner}: {name} reaches no register")
                    elif spread > SKEW_LIMIT:
                        result = "FAIL"
                        failures.append(f"{mode} {corner}: {name} {group} skew {spread:.3f} ns over "
                                        f"{SKEW_LIMIT} ns ({row['where']})")
                    else:
                        result = "pass"
                limit = f"{SKEW_LIMIT:.2f}" if judged else ""
                label = name if section == "tree" else f"{name} (design)"
                rows.append([mode, corner, label, group.replace("_", " "), count, figure(row["min"], 4),
                             figure(row["mean"], 4), figure(row["max"], 4),
                             figure(row["spread"], 4) if group != "divider" else "",
                             limit, result])
                csv_rows.append(["arrival", mode, corner, name, group, count, row["min"], row["mean"],
                                 row["max"], row["spread"], limit, result])
    lines += table(rows, "<<<<>>>>>><")

    # SRAMs
    lines += ["", "2 Skew between the SRAM clock pins and the registers around them (ns)", ""]
    lines.append("Each SRAM clock pin is paired with the registers that drive its inputs and those that its "
                 "outputs reach. The worst pair of each tree is listed.")
    lines.append("")
    rows = [["Mode", "Corner", "Tree", "Pairs", "Worst pair", "Limit", "Result", "Launch .. capture"]]
    for mode, corner in sessions:
        for tree in TREES:
            macros = get(mode, corner, "tree", tree, "macros")
            if macros is None or int(macros["count"]) == 0:
                continue
            pair = get(mode, corner, "macro", tree, "worst_pair")
            if pair is None:
                failures.append(f"{mode} {corner}: no SRAM pairs for {tree}")
                continue
            skew = number(pair["spread"])
            result = "pass" if skew is not None and skew <= SKEW_LIMIT else "FAIL"
            if result == "FAIL":
                failures.append(f"{mode} {corner}: SRAM skew {pair['spread']} ns on {tree} at {pair['where']}")
            rows.append([mode, corner, tree, pair["count"], pair["spread"][:6], f"{SKEW_LIMIT:.2f}", result,
                         pair["where"]])
            csv_rows.append(["macro", mode, corner, tree, "worst_pair", pair["count"], "", "", "",
                             pair["spread"], f"{SKEW_LIMIT:.2f}", result])
    lines += table(rows, "<<<>>><<")

    # Crossings
    lines += ["", "3 Skew between clk_adc and clk_dec at the crossing registers (ns)", ""]
    lines.append("The skew of a pair is the difference of the arrivals at its launch and capture registers; "
                 "the worst pair is listed, with the spread over every crossing register.")
    lines.append("")
    rows = [["Mode", "Corner", "Pairs", "Registers", "Spread", "Worst pair", "Limit", "Result", "Launch .. capture"]]
    for corner in CORNERS:
        pair = get("func", corner, "crossing", "clk_adc_clk_dec", "worst_pair")
        union = get("func", corner, "crossing", "clk_adc_clk_dec", "registers")
        if pair is None or union is None:
            continue
        skew = number(pair["spread"])
        result = "pass" if skew is not None and skew <= SKEW_LIMIT else "FAIL"
        if result == "FAIL":
            failures.append(f"func {corner}: clk_adc to clk_dec skew {pair['spread']} ns at {pair['where']}")
        rows.append(["func", corner, pair["count"], union["count"], figure(union["spread"], 4), pair["spread"][:6],
                     f"{SKEW_LIMIT:.2f}", result, pair["where"]])
        csv_rows.append(["crossing", "func", corner, "clk_adc_clk_dec", "worst_pair", pair["count"], "", "", "",
                         pair["spread"], f"{SKEW_LIMIT:.2f}", result])
    lines += table(rows, "<<>>>><<<")

    # Insertion delay
    lines += ["", "4 Insertion delay at the slow corner, function mode (ns)", ""]
    lines.append("Insertion is the mean arrival at the clock's registers from its own port; clk_dec and "
                 "bb_clk count from the clk_adc port, bb_clk at its port.")
    lines.append("")
    rows = [["Clock", "Insertion", "Target", "Window", "Result"]]
    for tree in TREES:
        row = get("func", "slow", "tree", tree, "registers")
        mean = number(row["mean"]) if row else None
        target = INSERTION_TARGET[tree]
        low, high = target * (1 - INSERTION_TOLERANCE), target * (1 + INSERTION_TOLERANCE)
        result = "pass" if mean is not None and low <= mean <= high else "FAIL"
        if result == "FAIL":
            failures.append(f"{tree} insertion {mean if mean is None else f'{mean:.3f}'} ns outside "
                            f"{low:.2f} to {high:.2f} ns")
        rows.append([tree, "none" if mean is None else f"{mean:.3f}", f"{target:.2f}", f"{low:.2f} to {high:.2f}",
                     result])
        csv_rows.append(["insertion", "func", "slow", tree, "registers", row["count"] if row else 0, "",
                         "" if mean is None else f"{mean:.4f}", "", "", f"{target:.2f}", result])
    port = get("func", "slow", "port", "bb_clk", "port")
    if port is None:
        failures.append("func slow: no arrival at the bb_clk port")
    else:
        rows.append(["bb_clk", figure(port["mean"]), "", "", "no target"])
        csv_rows.append(["insertion", "func", "slow", "bb_clk", "port", 1, "", port["mean"], "", "", "", ""])
    lines += table(rows, "<>><<")

    # Clock slew
    lines += ["", "5 Clock slew at the tree pins (ps)", ""]
    try:
        bar, bar_corners, bar_source = clock_slew_bar(args.limits)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        bar, bar_corners, bar_source = None, [], None
        failures.append(f"no clock slew bar: {error}")
    sdc_limits = {mode: clock_slew_limit([args.sdc[mode]]) for mode in MODES}

    def slew_limit(mode, corner):
        """The tightest limit on a tree pin in ps, with where it comes from."""
        found = []
        if bar is not None and corner in bar_corners:
            found.append((bar, "bar"))
        if sdc_limits[mode] is not None:
            found.append((sdc_limits[mode] * 1000.0, "SDC"))
        return min(found) if found else (None, "")

    note = ("A tree holds every pin from its clock port, or the divider register, through the root multiplexer, "
            "buffers, inverters and clock gates to the register and SRAM clock pins, antenna diodes and dummy "
            "loads included. Slew is the larger of rise and fall. ")
    if bar is not None:
        named = " and ".join(f"{corner} ({SIGNOFF_CORNERS[corner]})" for corner in bar_corners)
        note += f"The bar is {bar:g} ps at the {named} corner, {bar_source}, and binds every tree pin. "
    for mode in MODES:
        if sdc_limits[mode] is not None:
            note += f"The {mode} SDC limits the clock slew to {sdc_limits[mode]:g} ns at every corner. "
    lines.append(note.rstrip())

    slews = {}
    kinds = {}
    for mode, corner in sessions:
        source = out / f"slew_{mode}_{corner}.csv"
        if outcome.get((mode, corner)) or not source.exists():
            failures.append(f"{mode} {corner}: no pin slews")
            continue
        for row in read_rows(source):
            value = number(row["slew_ns"])
            if value is None or row["tree"] not in TREES:
                failures.append(f"{mode} {corner}: unreadable slew row {row}")
                continue
            slews[(mode, row["tree"], row["pin"], corner)] = value * 1000.0
            kinds[(mode, row["tree"], row["pin"])] = row["kind"]
    for mode in MODES:
        for corner in CORNERS:
            count = sum(1 for key in slews if key[0] == mode and key[3] == corner)
            missing = sum(1 for key in kinds if key[0] == mode and (*key, corner) not in slews)
            if missing and not outcome.get((mode, corner)):
                failures.append(f"{mode} {corner}: {missing} tree pins of other corners have no slew")
            if count == 0:
                failures.append(f"{mode} {corner}: no tree pin has a slew")

    over = {}
    for tree in TREES:
        lines += ["", f"5.{TREES.index(tree) + 1} {tree}", ""]
        lines.append(f"The worst slew on the {tree} tree at each mode and corner is listed below.")
        lines.append("")
        rows = [["Mode", "Corner", "Pins", "Worst", "Kind", "Pin", "Limit", "Over", "Result"]]
        for mode, corner in sessions:
            row = get(mode, corner, "slew", tree, "pins")
            pins = {key[2]: value for key, value in slews.items() if key[:2] == (mode, tree) and key[3] == corner}
            if row is None or not pins:
                rows.append([mode, corner, 0, "", "", "", "", "", "FAIL"])
                failures.append(f"{mode} {corner}: no pins on the {tree} tree")
                continue
            if int(row["count"]) != len(pins):
                failures.append(f"{mode} {corner}: {tree} has {row['count']} tree pins but {len(pins)} slews")
            worst_pin = max(pins, key=pins.get)
            limit, origin = slew_limit(mode, corner)
            result = ""
            names = []
            if limit is not None:
                names = sorted((name for name, value in pins.items() if value > limit), key=pins.get, reverse=True)
                result = "FAIL" if names else "pass"
                for name in names:
                    over.setdefault((mode, tree, name), []).append(corner)
                described = "the bar" if origin == "bar" else "the SDC limit"
                for name in names[:SLEW_FAIL_LINES]:
                    failures.append(f"{mode} {corner}: {tree} clock slew {pins[name]:.1f} ps over {limit:g} ps "
                                    f"({described}) at {name} ({kinds[(mode, tree, name)]})")
                if len(names) > SLEW_FAIL_LINES:
                    failures.append(f"{mode} {corner}: {tree} has {len(names) - SLEW_FAIL_LINES} more pins over "
                                    f"{limit:g} ps, listed in clock_slew_pins.csv")
            rows.append([mode, corner, len(pins), f"{pins[worst_pin]:.1f}", kinds[(mode, tree, worst_pin)],
                         worst_pin, "" if limit is None else f"{limit:g}", len(names) if limit is not None else "",
                         result])
            csv_rows.append(["slew", mode, corner, tree, "pins", len(pins), "", "", f"{pins[worst_pin] / 1000:.5f}",
                             "", "" if limit is None else f"{limit / 1000:g}", result])
        lines += table(rows, "<<>><<>><")

    # Sinks at the bar's corner
    sink_kinds = {"register", "sram", "divider"}
    lines += ["", "5.5 Register and SRAM clock pins", ""]
    lines.append("The worst slew at a register or SRAM clock pin, at the corner that the bar binds, is listed "
                 "below for each tree and mode.")
    lines.append("")
    rows = [["Mode", "Corner", "Tree", "Clock pins", "Worst", "Pin", "Over"]]
    for corner in bar_corners:
        for mode in MODES:
            for tree in TREES:
                pins = {key[2]: value for key, value in slews.items()
                        if key[:2] == (mode, tree) and key[3] == corner and kinds[key[:3]] in sink_kinds}
                if not pins:
                    continue
                worst_pin = max(pins, key=pins.get)
                rows.append([mode, corner, tree, len(pins), f"{pins[worst_pin]:.1f}", worst_pin,
                             sum(1 for value in pins.values() if value > bar)])
    lines += table(rows, "<<<>><>")

    # Every pin, for the record
    pin_rows = [["mode", "tree", "kind", "pin"] + [f"slew_{corner}_ps" for corner in CORNERS] + ["over_at"]]
    for mode, tree, name in sorted(kinds):
        values = [slews.get((mode, tree, name, corner)) for corner in CORNERS]
        pin_rows.append([mode, tree, kinds[(mode, tree, name)], name]
                        + ["" if value is None else f"{value:.2f}" for value in values]
                        + [" ".join(over.get((mode, tree, name), []))])
    lines += ["", f"Every tree pin's slew at each corner is written to clock_slew_pins.csv ({len(pin_rows) - 1} "
              f"rows), with the corners where it is over its limit."]

    return finish(out, "clock_report", lines, failures,
                  {"clock_report.csv": csv_rows, "clock_slew_pins.csv": pin_rows})


# --------------------------------------------------------------------------
# Integration tables
# --------------------------------------------------------------------------

TREE_PORTS = {"clk_adc": "clk_adc", "clk_dec": "clk_adc", "clk_tx": "clk_tx", "clk_ring": "clk_ring"}
GROUP_CHECKS = [("setup", "func"), ("hold", "func"), ("setup", "shift"), ("hold", "shift")]
OUTSIDE_KINDS = {"clock", "constant", "power", "ground"}
BB_REPORT_LINES = {
    "edge": r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock bb_clk \(rise edge\)$",
    "uncertainty": r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty$",
    "external": r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+output external delay$",
    "slack": r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$",
}


def read_groups(path):
    """Group names in table order, each with the (check, mode) cells that must hold a figure."""
    groups = {}
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 1 + len(GROUP_CHECKS) or any(word not in ("x", "-") for word in words[1:]):
            raise ValueError(f"{path}:{index}: can't read '{line.strip()}', expected a group and four marks")
        if words[0] in groups:
            raise ValueError(f"{path}:{index}: group {words[0]} is listed twice")
        groups[words[0]] = {cell for cell, mark in zip(GROUP_CHECKS, words[1:]) if mark == "x"}
    if not groups:
        raise ValueError(f"{path} lists no group")
    return groups


def read_bb_report(path):
    """Capture edge, uncertainty, output delay and slack of the one path in a bb_clk report."""
    text = path.read_text()
    found = {}
    for key, pattern in BB_REPORT_LINES.items():
        values = re.findall(pattern, text, re.MULTILINE)
        if len(values) != 1:
            raise ValueError(f"{path} holds {len(values)} lines of {key}, not one")
        found[key] = float(values[0])
    return found


def port_tables(args, out):
    try:
        groups = read_groups(args.groups)
    except (OSError, ValueError) as error:
        return finish(out, "integration_tables", [], [f"no port groups: {error}"], {})
    for stale in [*out.glob("clock_*_*.csv"), *out.glob("slew_*_*.csv"), *out.glob("bb_*.rpt")]:
        stale.unlink()
    outcome = run_sessions(args, "port_table", out, {"TIMING_PORT_GROUPS": " ".join(groups)})
    failures = []
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    read = []
    arrivals = {}
    slacks = {}
    paths = {}
    block = {}
    kinds = {}
    grouped = {}
    for mode, corner in sessions:
        sources = [out / f"clock_{mode}_{corner}.csv", out / f"port_{mode}_{corner}.csv"]
        if outcome[(mode, corner)] or not all(source.exists() for source in sources):
            failures.append(f"{mode} {corner}: no port report, {outcome[(mode, corner)] or 'no CSV'}")
            continue
        clock_rows, port_rows = read_rows(sources[0]), read_rows(sources[1])
        columns = {"section", "name", "group", "kind", "check", "slack", "startpoint", "endpoint", "clock"}
        if not clock_rows or not port_rows or not columns <= set(port_rows[0]):
            failures.append(f"{mode} {corner}: can't read the columns of {sources[1].name} and {sources[0].name}")
            continue
        read.append((mode, corner))
        for row in clock_rows:
            arrivals[(mode, corner, row["section"], row["name"], row["group"])] = row
        for row in port_rows:
            value = number(row["slack"])
            if row["slack"] and value is None:
                failures.append(f"{mode} {corner}: unreadable slack '{row['slack']}' for {row['name']}")
            if row["section"] == "port":
                kinds.setdefault(row["name"], set()).add(row["kind"])
                grouped[row["name"]] = row["group"]
            elif row["section"] == "group":
                slacks[(row["name"], row["check"], mode, corner)] = value
                paths[(row["name"], row["check"], mode, corner)] = row
            elif row["section"] == "block":
                block[(row["check"], mode, corner)] = value
            else:
                failures.append(f"{mode} {corner}: unknown section '{row['section']}' in the port report")

    # Groups. A clock port of one mode is known only when that mode was read.
    outside = {name for name, seen in kinds.items() if seen & OUTSIDE_KINDS}
    judged = sorted(kinds) if {mode for mode, _ in read} == set(MODES) else []
    for name in judged:
        if name in outside and grouped[name]:
            roles = "/".join(sorted(kinds[name] & OUTSIDE_KINDS))
            failures.append(f"port {name} ({roles}) is in group {grouped[name]}")
        elif name not in outside and not grouped[name]:
            failures.append(f"port {name} is in no group of {args.groups}")
    empty = [group for group in groups if kinds and group not in grouped.values()]
    failures += [f"group {group} matches no port" for group in empty]
    for group, cells in groups.items():
        for check, mode in GROUP_CHECKS:
            lacking = [corner for corner in CORNERS if (mode, corner) in read
                       and slacks.get((group, check, mode, corner)) is None]
            if (check, mode) in cells and lacking and group not in empty:
                failures.append(f"{group} has no constrained {check} path in {mode} at {', '.join(lacking)}")

    csv_rows = [["table", "item", "mode", "corner", "quantity", "value_ns", "startpoint", "endpoint"]]

    def arrival(mode, corner, section, name, group):
        """(min, mean, max) of a clock report row, or None, recorded as a failure."""
        row = arrivals.get((mode, corner, section, name, group))
        if row is None:
            if (mode, corner) in read:
                failures.append(f"{mode} {corner}: the clock report lacks {section} {name} {group}")
            return None
        values = [number(row[key]) for key in ("min", "mean", "max")]
        if None in values:
            failures.append(f"{mode} {corner}: unreadable arrival of {section} {name} {group}: {row}")
            return None
        return values

    def spread(values):
        return "" if values is None else f"{values[0]:.3f} to {values[2]:.3f}"

    lines = [f"Integration tables of {args.database}", ""]
    lines.append(f"Parasitics: {args.signoff_parasitics or args.spef or args.parasitics}. Groups: {args.groups}.")

    # Insertion in function
    lines += ["", "4.1 Insertion delay in function (ns)", ""]
    rows = [["Clock", "From port", "Target", "Slow", "Typ", "Fast", "Spread, slow"]]
    scopes = [(tree, tree, "registers", f"{INSERTION_TARGET[tree]:.1f}") for tree in TREES]
    sram_trees = []
    for tree in TREES:
        found = [arrivals.get(("func", corner, "tree", tree, "macros")) for corner in CORNERS]
        if any(row and number(row["count"]) for row in found):
            sram_trees.append(tree)
    for tree in sram_trees:
        label = "SRAM clock pins" if len(sram_trees) == 1 else f"SRAM clock pins, {tree}"
        scopes.append((label, tree, "macros", ""))
    for label, tree, group, target in scopes:
        values = {corner: arrival("func", corner, "tree", tree, group) for corner in CORNERS}
        rows.append([label, TREE_PORTS[tree], target]
                    + [figure(values[corner] and values[corner][1]) for corner in CORNERS] + [spread(values["slow"])])
        for corner in CORNERS:
            for quantity, value in zip(("min", "mean", "max"), values[corner] or []):
                csv_rows.append(["4.1", label, "func", corner, quantity, f"{value:.4f}", "", ""])
    lines += table(rows, "<" * 7, rst=True)

    # Insertion in shift
    lines += ["", "4.2 Insertion delay of scan_clk in shift (ns)", ""]
    rows = [["Registers", "Slow", "Typ", "Fast"]]
    scopes = [(f"{tree} tree", "tree", tree) for tree in TREES] + [("All", "design", "scan_clk")]
    for label, section, name in scopes:
        values = {corner: arrival("shift", corner, section, name, "registers") for corner in CORNERS}
        rows.append([label if section == "tree" else "All, mean"]
                    + [figure(values[corner] and values[corner][1]) for corner in CORNERS])
        if section == "design":
            rows.append(["All, spread"] + [spread(values[corner]) for corner in CORNERS])
        for corner in CORNERS:
            for quantity, value in zip(("min", "mean", "max"), values[corner] or []):
                csv_rows.append(["4.2", label, "shift", corner, quantity, f"{value:.4f}", "", ""])
    lines += table(rows, "<<<<", rst=True)

    # bb_clk and the bb outputs
    lines += ["", "4.3 bb_clk at its pin and the bb outputs (ns)", ""]
    lines.append("The window runs from the hold slack plus the hold uncertainty and output delay to the capture "
                 "edge less the setup uncertainty, output delay and slack, as the bb_clk path group's worst paths "
                 "show them.")
    lines.append("")
    rows = [["Corner", "bb_clk at pin", "Setup slack", "Hold slack", "Outputs change after"]]
    for corner in CORNERS:
        pin = arrival("func", corner, "port", "bb_clk", "port")
        found = {}
        for check in ("setup", "hold"):
            source = out / f"bb_{check}_func_{corner}.rpt"
            if ("func", corner) not in read:
                continue
            try:
                found[check] = read_bb_report(source)
            except (OSError, ValueError) as error:
                failures.append(f"func {corner}: no bb_clk {check} path: {error}")
                continue
            members = [slacks[key] for key, row in paths.items() if key[1:] == (check, "func", corner)
                       and row["clock"] == "bb_clk" and slacks[key] is not None]
            if not members or abs(min(members) - found[check]["slack"]) > 0.0005:
                failures.append(f"func {corner}: the bb_clk {check} report's slack {found[check]['slack']:.4f} ns "
                                f"is not the worst of the groups that bb_clk captures ({members and min(members)})")
        window = ""
        if len(found) == 2:
            setup, hold = found["setup"], found["hold"]
            early = hold["edge"] + hold["uncertainty"] + hold["external"] + hold["slack"]
            late = setup["edge"] + setup["uncertainty"] + setup["external"] - setup["slack"]
            window = f"{early:.2f} to {late:.2f}"
            for quantity, value in (("window_from", early), ("window_to", late)):
                csv_rows.append(["4.3", "bb outputs", "func", corner, quantity, f"{value:.4f}", "", ""])
        rows.append([corner.capitalize(), figure(pin and pin[1]), figure(found.get("setup", {}).get("slack")),
                     figure(found.get("hold", {}).get("slack")), window])
        if pin:
            csv_rows.append(["4.3", "bb_clk", "func", corner, "pin_arrival", f"{pin[1]:.4f}", "", ""])
    lines += table(rows, "<<<<<", rst=True)

    # Port groups
    lines += ["", "5 Worst slack by port group over the three corners (ns)", ""]
    rows = [["Ports", "Setup, func", "Hold, func", "Setup, shift", "Hold, shift"]]
    off_corner = []
    for group in groups:
        row = [group]
        for check, mode in GROUP_CHECKS:
            found = [(slacks[key], key[3]) for corner in CORNERS
                     if slacks.get(key := (group, check, mode, corner)) is not None]
            row.append(figure(min(found)[0]) if found else "")
            expected = slacks.get((group, check, mode, "slow" if check == "setup" else "fast"))
            if found and (expected is None or expected > min(found)[0]):
                off_corner.append(f"{group} ({check}, {mode}, {min(found)[1]})")
            for corner in CORNERS:
                key = (group, check, mode, corner)
                if slacks.get(key) is not None:
                    csv_rows.append(["5", group, mode, corner, check, f"{slacks[key]:.4f}",
                                     paths[key]["startpoint"], paths[key]["endpoint"]])
        rows.append(row)
    lines += table(rows, "<<<<<", rst=True)
    lines.append("")
    if off_corner:
        lines.append(f"Setup is worst at the slow corner and hold at the fast corner except for "
                     f"{', '.join(off_corner)}.")
    else:
        lines.append("Setup is worst at the slow corner and hold at the fast corner throughout.")

    # Block
    lines += ["", "8 Worst slack of the block (ns)", ""]
    rows = [["Mode", "Corner", "Setup slack", "Hold slack"]]
    for mode, corner in read:
        values = [block.get((check, mode, corner)) for check in ("setup", "hold")]
        if None in values:
            failures.append(f"{mode} {corner}: the port report lacks the block's worst slack")
        rows.append([mode, corner] + [figure(value) for value in values])
        for check, value in zip(("setup", "hold"), values):
            if value is not None:
                csv_rows.append(["8", "ddc", mode, corner, check, f"{value:.4f}", "", ""])
    lines += table(rows, "<<<<", rst=True)

    return finish(out, "integration_tables", lines, failures, {"integration_tables.csv": csv_rows})


# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

# --------------------------------------------------------------------------
# Setup endpoints by class
# --------------------------------------------------------------------------

def register_family(pin):
    """A register bank's name: the pin, bit indices, mapper suffixes and lane numbers taken off."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[[0-9]+\]", "", name)
    name = re.sub(r"(u_[a-z_]+?)[0-9]+(?=\.|$)", r"\1*", name)
    return name


def setup_classes(args, out):
    outcome = run_sessions(args, "setup_paths", out, {"SETUP_MARGIN": f"{args.margin}"})
    failures = []
    paths = []
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    for mode, corner in sessions:
        source = out / f"setup_{mode}_{corner}.csv"
        if outcome[(mode, corner)] or not source.exists():
            failures.append(f"{mode} {corner}: no setup report, {outcome[(mode, corner)] or 'no CSV'}")
            continue
        for row in read_rows(source):
            if number(row["slack"]) is None:
                failures.append(f"{mode} {corner}: unreadable slack '{row['slack']}' at {row['endpoint']}")
                continue
            paths.append(row)

    # The sessions must agree with sign-off's own count and worst slack.
    if args.signoff_report:
        import json
        report = json.loads(Path(args.signoff_report).read_text())
        items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
        for mode, corner in sessions:
            text = items.get(f"setup/{mode}/{SIGNOFF_CORNERS[corner]}")
            if text is None:
                failures.append(f"{mode} {corner}: sign-off's report has no setup item")
                continue
            found = [number(row["slack"]) for row in paths if row["mode"] == mode and row["corner"] == corner]
            signoff_worst = float(text.split()[0])
            missed = re.search(r"([0-9]+) of [0-9]+ endpoints miss", text)
            signoff_count = int(missed.group(1)) if missed else 0
            if signoff_worst < args.margin and (not found or abs(min(found) - signoff_worst) > 0.001):
                failures.append(f"{mode} {corner}: worst setup {min(found) if found else 'none'} ns here, "
                                f"{signoff_worst} ns in sign-off's report")
            if args.margin == 0.0 and len(found) != signoff_count:
                failures.append(f"{mode} {corner}: {len(found)} endpoints under 0 here, {signoff_count} in "
                                f"sign-off's report")

    classes = {}
    for row in paths:
        key = (row["mode"], row["corner"], register_family(row["startpoint"]), register_family(row["endpoint"]))
        entry = classes.setdefault(key, {"count": 0, "worst": None, "total": 0.0})
        slack = number(row["slack"])
        entry["count"] += 1
        entry["total"] += slack
        if entry["worst"] is None or slack < number(entry["worst"]["slack"]):
            entry["worst"] = row

    lines = [f"Setup endpoints under {args.margin:+.3f} ns of {args.database}", ""]
    lines.append("1 Endpoints by class")
    lines.append("")
    lines.append("A class is the register bank of the startpoint and of the endpoint, with bit indices and lane "
                 "numbers taken off. The worst path of each class is given by its logic levels and by its cell "
                 "and wire delay.")
    lines.append("")
    rows = [["Mode", "Corner", "From", "To", "Endpoints", "Worst", "Total", "Levels", "Cells", "Wires"]]
    csv_rows = [["mode", "corner", "from", "to", "endpoints", "worst_slack_ns", "total_slack_ns", "levels",
                 "cell_ns", "wire_ns", "startpoint", "endpoint", "cells"]]
    for key, entry in sorted(classes.items(), key=lambda item: number(item[1]["worst"]["slack"])):
        mode, corner, start, end = key
        worst = entry["worst"]
        rows.append([mode, corner, start, end, str(entry["count"]), figure(number(worst["slack"])),
                     figure(entry["total"]), worst["levels"], figure(number(worst["cell_ns"])),
                     figure(number(worst["wire_ns"]))])
        csv_rows.append([mode, corner, start, end, entry["count"], worst["slack"], f"{entry['total']:.4f}",
                         worst["levels"], worst["cell_ns"], worst["wire_ns"], worst["startpoint"],
                         worst["endpoint"], worst["cells"]])
    if len(rows) > 1:
        lines += table(rows, "<<<<>>>>>>")
    else:
        lines.append("No endpoint lies under the margin.")

    lines += ["", "2 Endpoints by mode and corner", ""]
    lines.append("Each session lists every setup endpoint under the margin with its worst path.")
    lines.append("")
    rows = [["Mode", "Corner", "Endpoints", "Worst", "Total"]]
    for mode, corner in sessions:
        found = [number(row["slack"]) for row in paths if row["mode"] == mode and row["corner"] == corner]
        rows.append([mode, corner, str(len(found)), figure(min(found)) if found else "none",
                     figure(sum(found)) if found else "0"])
    lines += table(rows, "<<>>>")

    lines += ["", "3 Worst path of each class", ""]
    lines.append("The cells of each class's worst path, startpoint to endpoint.")
    lines.append("")
    for key, entry in sorted(classes.items(), key=lambda item: number(item[1]["worst"]["slack"])):
        worst = entry["worst"]
        lines.append(f"{key[0]} {key[1]}  {worst['slack']} ns  {worst['startpoint']} to {worst['endpoint']}")
        lines.append(f"    {worst['cells']}")
    return finish(out, "setup_classes", lines, failures, {"setup_classes.csv": csv_rows})


def finish(out, name, lines, failures, tables):
    lines += ["", "Result", ""]
    if failures:
        lines += [f"FAIL  {failure}" for failure in failures]
        lines.append(f"{name}: FAIL, {len(failures)} failures")
    else:
        lines.append(f"{name}: PASS")
    (out / f"{name}.txt").write_text("\n".join(lines) + "\n")
    for file_name, rows in tables.items():
        with open(out / file_name, "w", newline="") as handle:
            csv.writer(handle).writerows(rows)
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold table, clock report, setup classes and integration tables")
    parser.add_argument("report", choices=["hold", "clock", "ports", "setup"])
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--out", default="build/timing")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--parasitics", choices=["auto", "placement", "global_route"], default="auto")
    parser.add_argument("--spef-dir", default="build/timing/parasitics")
    parser.add_argument("--signoff-parasitics", default="",
                        help="sign-off's parasitics folder, one SPEF per corner (max RC slow, min RC fast)")
    parser.add_argument("--sdc-func", default="sdc/ddc_func.sdc")
    parser.add_argument("--sdc-shift", default="sdc/ddc_shift.sdc")
    parser.add_argument("--limits", default="signoff/ddc.limits.toml")
    parser.add_argument("--margin", type=float, default=0.0, help="setup endpoints under this slack, in ns")
    parser.add_argument("--signoff-report", default="", help="sign-off's report.json of the same parasitics")
    parser.add_argument("--groups", default="scripts/port_groups.txt",
                        help="port groups of the budget table, with the cells that must hold a figure")
    args = parser.parse_args()
    args.sdc = {"func": args.sdc_func, "shift": args.sdc_shift}
    args.spef = None

    if not Path(args.database).exists():
        sys.exit(f"timing_tables: no database {args.database}")
    out = Path(args.out)
    (out / "logs").mkdir(parents=True, exist_ok=True)
    start = time.time()
    prepare_parasitics(args, out)
    report = {"hold": hold_table, "clock": clock_report, "ports": port_tables, "setup": setup_classes}[args.report]
    status = report(args, out)
    print(f"{args.report}: {time.time() - start:.0f} s in all, report in {out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
