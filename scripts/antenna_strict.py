# ==========================================================================
# antenna_strict.py  The kit's antenna rules on a GDS, counting a diode or a
#                    driver only from the metal that joins it
# ==========================================================================
#
# The kit's antenna deck gives a gate the diode limit once any diffusion is
# on its net, even where only a higher metal joins the two, and the sign-off
# command's antenna check reads the routed database, which holds no metal
# or gate inside an SRAM macro. This check makes a run-time copy of the
# kit's deck in which a layer's share of the cumulative ratio is zero where
# a diffusion of more than 0.16 um2 is joined at that layer, and counts
# nothing as protected otherwise, and runs it on the GDS with the macros'
# own layout merged in. The copy is written into the output folder and never
# kept in the project.
#
# A metal ratio (Ant.b) up to TOLERANCE may stand against the kit's limit
# of 200, since the copied deck reads some gates a few percent above the
# technology LEF's figures; each one that stands is listed. Any other
# marker fails the check.
#
#   antenna_strict.py --gds final.gds --top ddc --out DIR [--threads 4]
#
# Exit 0: no finding over the tolerance; 1: a finding; 2: the check could
# not run or could not read its report.

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

TOLERANCE = 220.0

# The deck's edits: each pattern must match exactly once in the kit's deck.
EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode on the net", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio where no diode joins", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]

# Cumulative metal ratio that a marker of each Ant.b layer is judged on
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(text):
    print(f"antenna_strict: {text}")
    sys.exit(2)


def deck_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    folder = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    if not os.path.isfile(os.path.join(folder, "antenna.drc")):
        fail(f"no antenna.drc in {folder}")
    return folder


def strict_deck(folder, out):
    with open(os.path.join(folder, "antenna.drc")) as source:
        text = source.read()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != 1:
            fail(f"the kit's deck has {count} places for the edit '{name}', not 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck has {count} script_dir lines, not 1")
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as deck:
        deck.write(text)
    return path


def run_deck(deck, gds, top, out, threads, timeout):
    # klayout takes a relative report path from the input's folder
    report = os.path.abspath(os.path.join(out, "antenna.lyrdb"))
    log = os.path.join(out, "antenna.log")
    gds = os.path.abspath(gds)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the deck did not end within {timeout} s, see {log}")
        except FileNotFoundError:
            fail("klayout is not installed")
    if code != 0:
        fail(f"the deck ended with exit code {code}, see {log}")
    with open(log) as lines:
        text = lines.read()
    if "Executing rule Ant.i" not in text:
        fail(f"the deck's log does not reach its last rule, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report, see {log}")
    print(f"deck: {time.time() - start:.0f} s, {threads} threads, report {report}")
    return report


def read_report(report):
    """Markers as (category, polygon, {value name: number})."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            fail(f"{report}: a marker without a category")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif re.fullmatch(r"(polygon|box|edge|edge-pair|path): .*", text):
                polygon = text
            else:
                fail(f"{report}: unparsed value '{text}' in a marker of {category}")
        if polygon is None:
            fail(f"{report}: a marker of {category} without a shape")
        markers.append((category, polygon, values))
    return markers


def judge(markers, tolerance):
    """Worst cumulative metal ratio per gate, and every other marker."""
    gates = {}
    others = []
    for category, polygon, values in markers:
        layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if layer is None:
            others.append((category, polygon))
            continue
        name = CUMULATIVE.get(layer)
        if name is None:
            fail(f"unknown Ant.b layer {layer}")
        if name not in values:
            fail(f"a marker of {category} at {polygon} has no {name}")
        ratio = values[name]
        worst = gates.get(polygon)
        if worst is None or ratio > worst[0]:
            gates[polygon] = (ratio, layer)
    return gates, others


def centre(polygon):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", polygon.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ddc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--report", help="judge an existing report, without running the deck")
    args = parser.parse_args()

    if args.report:
        report = args.report
    else:
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        os.makedirs(args.out, exist_ok=True)
        deck = strict_deck(deck_folder(), args.out)
        report = run_deck(deck, args.gds, args.top, args.out, args.threads, args.timeout)

    markers = read_report(report)
    gates, others = judge(markers, TOLERANCE)
    over = sorted(((ratio, layer, polygon) for polygon, (ratio, layer) in gates.items() if ratio > TOLERANCE),
                  reverse=True)
    standing = sorted(((ratio, layer, polygon) for polygon, (ratio, layer) in gates.items() if ratio <= TOLERANCE),
                      reverse=True)

    print(f"markers: {len(markers)}; gates over the metal limit: {len(gates)}, "
          f"{len(over)} above {TOLERANCE:.0f}, {len(standing)} standing; other markers: {len(others)}")
    for ratio, layer, polygon in over:
        x, y = centre(polygon)
        print(f"MISS  Ant.b   ratio {ratio:8.1f} up to {layer:<9} gate at ({x:.3f}, {y:.3f})")
    for ratio, layer, polygon in standing:
        x, y = centre(polygon)
        print(f"stand Ant.b   ratio {ratio:8.1f} up to {layer:<9} gate at ({x:.3f}, {y:.3f})")
    for category, polygon in others:
        x, y = centre(polygon)
        print(f"MISS  {category:<7} at ({x:.3f}, {y:.3f})")
    worst = max((ratio for ratio, _ in gates.values()), default=0.0)
    print(f"worst metal ratio over the limit: {worst:.1f} (may stand up to {TOLERANCE:.0f})")
    if over or others:
        print("antenna_strict: FAIL")
        sys.exit(1)
    print("antenna_strict: pass")


if __name__ == "__main__":
    main()
