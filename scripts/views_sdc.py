#!/usr/bin/env python3
# ==========================================================================
# views_sdc.py  Stand-alone SDC of one mode, budgets as numbers
# ==========================================================================

import argparse
import re
import sys
from collections import OrderedDict

CORNERS = ["slow", "typ", "fast"]
TITLES = {"func": "Functional", "shift": "Scan shift"}

REFERENCED = re.compile(
    r"^(?P<command>set_input_delay|set_output_delay) (?P<value>-?[0-9.]+) "
    r"-clock \[get_clocks \{(?P<clock>[^}]+)\}\] (?P<side>-min |-max )?(?P<flags>(?:-[a-z_]+ )*)"
    r"-reference_pin \[get_pins \{(?P<register>[^}]+)\}\] (?P<ports>\[get_ports \{[^}]+\}\])$")


def fail(message):
    sys.exit(f"views_sdc: {message}")


def statements(path):
    """The SDC's commands, continuation lines joined."""
    result, pending = [], ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line + "\n"
                continue
            result.append(pending + line)
            pending = ""
    return result


def latencies(path):
    """{(clock, side): (offset, latency, insertion, register)} from the budget session."""
    table = {}
    with open(path) as handle:
        for line in handle:
            clock, side, offset, latency, insertion, register = line.rstrip("\n").split("\t")
            table[(clock, side)] = (float(offset), float(latency), float(insertion), register)
    return table


def resolve(statement, table):
    """The statement's port delays as numbers, one for each side."""
    match = REFERENCED.match(statement)
    if not match:
        fail(f"unparsed reference-pin statement: {statement}")
    sides = [match["side"].strip()] if match["side"] else ["-max", "-min"]
    flags = match["flags"].split()
    if "-add_delay" not in flags:
        flags.append("-add_delay")
    result = []
    for side in sides:
        key = (match["clock"], "max" if side == "-max" else "min")
        if key not in table:
            fail(f"no latency for {key[0]} ({key[1]})")
        offset = table[key][0]
        value = float(match["value"]) + (offset if match["command"] == "set_input_delay" else -offset)
        result.append(((match["command"], match["clock"], side, " ".join(flags), f"{value:.4f}"),
                       match["ports"]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--work", required=True, help="folder of MODE_CORNER.sdc and .tsv")
    parser.add_argument("--source", required=True, help="the committed SDC, for the comments")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bodies, blocks, tables = {}, {}, {}
    for corner in CORNERS:
        tables[corner] = latencies(f"{args.work}/{args.mode}_{corner}.tsv")
        body, groups, first = [], OrderedDict(), None
        for statement in statements(f"{args.work}/{args.mode}_{corner}.sdc"):
            if statement.startswith("#") or not statement.strip():
                continue
            if "-reference_pin" in statement:
                if first is None:
                    first = len(body)
                    body.append(None)
                for key, ports in resolve(statement, tables[corner]):
                    groups.setdefault(key, []).append(ports)
            else:
                body.append(statement)
        bodies[corner], blocks[corner] = body, groups

    # Everything but the referenced port delays must be the same at every corner.
    for corner in CORNERS[1:]:
        if bodies[corner] != bodies[CORNERS[0]]:
            fail(f"the {corner} constraints differ from the {CORNERS[0]} ones beyond the port budgets")
    if not blocks[CORNERS[0]]:
        fail("no port budget counts from a mean clock arrival")

    name = args.out.rsplit("/", 1)[-1]
    lines = [
        "# " + "=" * 74,
        f"# {name}  {TITLES.get(args.mode, args.mode)} mode constraints for integration",
        "# " + "=" * 74,
        "",
        f"# Written by flow/views.tcl and scripts/views_sdc.py from {args.source}",
        "# on the final database; rebuilt by 'make views', never edited.",
        "#",
        "# The committed constraints count each port budget from the mean clock",
        "# arrival at the registers, by a reference pin on the register nearest",
        "# that mean at every corner. Here the budgets count from the clock at its",
        "# own port instead. The register's clock latency is added to an input",
        "# budget and taken off an output budget, the late latency for -max and",
        "# the early one for -min, with propagated clocks on this layout's",
        "# extraction and the SDC's derates. A generated clock's input and output",
        "# delays already count from its source pin, so the insertion up to that",
        "# pin is taken off its latency first. Both lead to the same slacks as the",
        "# reference pins, except for the clock reconvergence credit of the common",
        "# clock path, which a number cannot carry.",
        "#",
        "# The corner is named before the file is read, as set ddc_corner slow,",
        "# typ or fast. Latencies in ns, with the insertion at a generated clock's",
        "# source pin:",
        "#",
        f"#   {'Clock':<10}{'Corner':<8}{'Early':>8}{'Late':>8}{'Insert':>8}  Register",
    ]
    for corner in CORNERS:
        for clock in sorted({clock for clock, side in tables[corner]}):
            early, late = tables[corner][(clock, "min")], tables[corner][(clock, "max")]
            lines.append(f"#   {clock:<10}{corner:<8}{early[1]:8.4f}{late[1]:8.4f}{late[2]:8.4f}  {late[3]}")
    lines += [
        "",
        "if {![info exists ddc_corner] || $ddc_corner ni {slow typ fast}} {",
        f"  error \"{name}: set ddc_corner to slow, typ or fast before reading\"",
        "}",
        "",
    ]

    for statement in bodies[CORNERS[0]]:
        if statement is not None:
            lines.append(statement)
            continue
        lines.append("")
        for corner in CORNERS:
            lines.append(f"# Port budgets at the {corner} corner")
            lines.append(f"if {{$ddc_corner eq \"{corner}\"}} {{")
            for (command, clock, side, flags, value), ports in blocks[corner].items():
                names = " ".join(re.sub(r"^\[get_ports \{(.*)\}\]$", r"\1", port) for port in ports)
                lines.append(f"  {command} {value} -clock [get_clocks {{{clock}}}] {side} {flags} "
                             f"[get_ports {{{names}}}]")
            lines.append("}")
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(len(ports) for ports in blocks[CORNERS[0]].values())
    print(f"views_sdc: {args.out}, {count} port delays resolved at each of {len(CORNERS)} corners")


if __name__ == "__main__":
    main()
