# ==========================================================================
# move_wires.py  Moves routed wires of a DEF onto forbidden layers
# ==========================================================================

import re
import sys

# The first plain segment of each kind is moved: a signal wire to TopMetal1,
# a Metal5 supply strap to Metal3 and a TopMetal1 supply strap to TopMetal2.
SIGNAL_MOVE = ("Metal[2-5]", "TopMetal1")
SUPPLY_MOVES = [("Metal5", "Metal3"), ("TopMetal1", "TopMetal2")]

POINTS = r"( \( \S+ \S+ \) \( \S+ \S+ \)\s*)$"
SUPPLY = re.compile(r"\+ USE (POWER|GROUND)\b")


def segment(layer):
    return re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(" + layer + r")( \d+ \+ SHAPE \w+)?" + POINTS)


def move(lines, pattern, target):
    """Moves the first match in lines, and tells what was moved."""
    for index, line in enumerate(lines):
        found = pattern.match(line)
        if found:
            lines[index] = found.group(1) + target + (found.group(3) or "") + found.group(4)
            return f"{lines[0].split()[1]} {found.group(2)}{found.group(4).rstrip()} to {target}"
    return ""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: move_wires.py IN.def OUT.def")
    signal_pattern = segment(SIGNAL_MOVE[0])
    supply_patterns = [(segment(source), target) for source, target in SUPPLY_MOVES]
    section = ""
    net = []
    moved = {}
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            words = line.split()
            if not section:
                if words and words[0] in ("NETS", "SPECIALNETS") and not line[0].isspace():
                    section = words[0]
                target.write(line)
                continue
            if words[:1] == ["END"]:
                section = ""
                target.write(line)
                continue

            # Each net is held until its closing semicolon.
            net.append(line)
            if not line.rstrip().endswith(";"):
                continue
            supply = any(SUPPLY.search(held) for held in net)
            if section == "NETS" and not supply and "signal" not in moved:
                text = move(net, signal_pattern, SIGNAL_MOVE[1])
                if text:
                    moved["signal"] = text
            if section == "SPECIALNETS" and supply:
                for pattern, layer in supply_patterns:
                    if layer not in moved:
                        text = move(net, pattern, layer)
                        if text:
                            moved[layer] = text
            target.writelines(net)
            net = []

    for text in moved.values():
        print(f"moved {text}")
    if len(moved) != 1 + len(SUPPLY_MOVES):
        sys.exit(f"move_wires: only {len(moved)} of {1 + len(SUPPLY_MOVES)} moves found in {sys.argv[1]}")


if __name__ == "__main__":
    main()
