#!/usr/bin/env python3
# ==========================================================================
# rerouted.py  Nets whose wires differ between two routed DEFs
# ==========================================================================

import argparse
import re
import sys


def net_routes(path):
    """Each regular net's routing statements, by name."""
    routes = {}
    with open(path) as handle:
        in_nets = False
        name = None
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
                routing = False
            if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text):
                routing = True
            if routing:
                lines.append(re.sub(r"\s+", " ", text.rstrip(";")))
            if text.endswith(";"):
                routes[name] = "\n".join(lines)
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--out", required=True, help="table of the rerouted nets")
    args = parser.parse_args()

    start = net_routes(args.start)
    final = net_routes(args.final)
    if not start or not final:
        sys.exit("rerouted: a DEF has no routed nets")
    with open(args.changed) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}

    rows = []
    for name, route in final.items():
        plain = name.replace("\\", "")
        if name not in start:
            rows.append(("new", plain))
        elif route != start[name]:
            rows.append(("pins changed" if plain in changed else "wires only", plain))
    removed = [name for name in start if name not in final]

    counts = {}
    for kind, _ in rows:
        counts[kind] = counts.get(kind, 0) + 1
    with open(args.out, "w") as handle:
        for kind, name in sorted(rows):
            handle.write(f"{kind:14s} {name}\n")
        for name in sorted(removed):
            handle.write(f"{'removed':14s} {name}\n")
    print(f"rerouted: {len(rows)} nets with new wires: "
          + ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in ("new", "pins changed", "wires only"))
          + f"; {len(removed)} nets removed; {len(final)} nets in the final DEF")


if __name__ == "__main__":
    main()
