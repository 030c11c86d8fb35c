#!/usr/bin/env python3
# ==========================================================================
# views_compare.py  Slacks from the views against the final database
# ==========================================================================

import argparse
import json
import os
import re
import sys

# The netlist view and the database are timed by the same engine with the
# same Liberty, SPEF and SDC, and the slacks are printed to 0.1 ps, so a
# difference over 1 ps means a connection, cell or parasitic that the views
# lost.
NETLIST_TOLERANCE = 0.001

# The timing model has the flat paths' delays as scalars at the SDC's load,
# written to 10 fs, and no clock reconvergence credit.
MODEL_TOLERANCE = 0.005

# Budgets resolved to numbers lose the reconvergence credit between the
# reference register's clock path and the capturing one, so the stand-alone
# SDC may be pessimistic against the committed one, but optimistic only by
# the latencies' rounding to 0.1 ps.
BUDGET_TOLERANCE = 0.001

FIGURE = re.compile(r"^(slack|bb)\s+(views|database|model)\s+(\w+)\s+(\w+)\s+setup\s+(\S+)\s+hold\s+(\S+)$")
COMMITTED = re.compile(r"^views: committed (\w+) (\w+) setup (\S+) hold (\S+)$")

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

misses = 0


def verdict(ok, group, text):
    global misses
    print(f"{'PASS' if ok else 'MISS'}  {group:<12} {text}")
    misses += 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs of views_timing.tcl, views_liberty.tcl and the budget sessions")
    parser.add_argument("--signoff", help="the sign-off report.json of the same database, printed beside")
    args = parser.parse_args()

    figures, committed = {}, {}
    for path in args.logs:
        if not os.path.isfile(path):
            verdict(False, "logs", f"no {path}")
            continue
        for line in open(path):
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match:
                kind, source, mode, corner, setup, hold = match.groups()
                figures[(kind, source, mode, corner)] = (float(setup), float(hold))
            match = COMMITTED.match(line)
            if match:
                committed[(match[1], match[2])] = (float(match[3]), float(match[4]))

    signoff = {}
    if args.signoff:
        with open(args.signoff) as handle:
            signoff = json.load(handle).get("figures", {})

    pairs = sorted({(mode, corner) for kind, source, mode, corner in figures if kind == "slack"})
    if not pairs:
        verdict(False, "timing", "no slack figures in the logs")

    print(f"{'Mode':<6}{'Corner':<7}{'Check':<7}{'Views':>9}{'Database':>10}{'Committed':>11}{'Sign-off':>10}")
    for mode, corner in pairs:
        views = figures.get(("slack", "views", mode, corner))
        database = figures.get(("slack", "database", mode, corner))
        for index, check in enumerate(["setup", "hold"]):
            row = [views[index] if views else None, database[index] if database else None,
                   committed[(mode, corner)][index] if (mode, corner) in committed else None,
                   signoff.get(f"{check}_slack_{mode}_{CORNER_NAMES[corner]}_ns")]
            text = "".join(f"{value:>{width}.4f}" if value is not None else f"{'-':>{width}}"
                           for value, width in zip(row, [9, 10, 11, 10]))
            print(f"{mode:<6}{corner:<7}{check:<7}{text}")

    for mode, corner in pairs:
        views = figures.get(("slack", "views", mode, corner))
        database = figures.get(("slack", "database", mode, corner))
        if views is None or database is None:
            verdict(False, "timing", f"{mode} {corner}: no {'views' if views is None else 'database'} figure")
            continue
        worst = max(abs(a - b) for a, b in zip(views, database))
        verdict(worst <= NETLIST_TOLERANCE, "timing",
                f"{mode} {corner}: views and database differ by {worst * 1000:.1f} ps, at most {NETLIST_TOLERANCE * 1000:.0f}")
        if (mode, corner) in committed:
            gain = max(a - b for a, b in zip(database, committed[(mode, corner)]))
            verdict(gain <= BUDGET_TOLERANCE, "budgets",
                    f"{mode} {corner}: stand-alone SDC {gain * 1000:+.1f} ps against the committed one")

    for (kind, source, mode, corner), model in sorted(figures.items()):
        if kind != "bb" or source != "model":
            continue
        flat = figures.get(("bb", "database", mode, corner))
        if flat is None:
            verdict(False, "model", f"{corner}: no flat baseband figure")
            continue
        worst = max(abs(a - b) for a, b in zip(model, flat))
        verdict(worst <= MODEL_TOLERANCE, "model",
                f"{corner}: baseband setup {model[0]:.4f} hold {model[1]:.4f}, flat {flat[0]:.4f} {flat[1]:.4f}, "
                f"differ by {worst * 1000:.1f} ps, at most {MODEL_TOLERANCE * 1000:.0f}")

    if misses:
        print(f"views_compare: {misses} checks failed")
        sys.exit(1)
    print("views_compare: the views time as the database")


if __name__ == "__main__":
    main()
