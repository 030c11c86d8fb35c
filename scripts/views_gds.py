# ==========================================================================
# views_gds.py  Hand-off GDS read back against the database's facts
# ==========================================================================

import argparse
import os
import sys
from collections import Counter

import pya

TOP = "ddc"

# Kit layer numbers: drawing, pin and label datatypes
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN, LABEL = 2, 25

misses = 0


def verdict(ok, group, text):
    global misses
    print(f"{'PASS' if ok else 'MISS'}  {group:<12} {text}")
    misses += 0 if ok else 1


def read_facts(path):
    die, pins, macros = None, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin":
                pins[fields[1]] = (fields[2], fields[3].split())
            elif fields[0] == "macro":
                macros[fields[1]] = int(fields[2])
    if die is None or not pins:
        sys.exit(f"views_gds: {path} holds no die or no pins")
    return die, pins, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--facts", required=True)
    args = parser.parse_args()

    die, pins, macros = read_facts(args.facts)
    if not os.path.isfile(args.gds):
        sys.exit(f"views_gds: no {args.gds}")
    layout = pya.Layout()
    layout.read(args.gds)

    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [TOP], "top", f"top cells {', '.join(tops)}")
    if tops != [TOP]:
        sys.exit(1)
    top = layout.cell(TOP)

    # Outline
    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    verdict(box.left == 0 and box.bottom == 0 and size == die, "size",
            f"{size[0]:.3f} by {size[1]:.3f} um, die {die[0]:.3f} by {die[1]:.3f} um")

    # Macros stay references to the kit's cells, by name
    placed = Counter(instance.cell.name for instance in top.each_inst() if instance.cell.name in macros)
    for name, count in sorted(macros.items()):
        verdict(placed[name] == count, "macros", f"{placed[name]} instances of {name}, database {count}")

    # Pin labels on each pin's own layer
    labels = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            labels.setdefault(shape.text.string, set()).add(name)
    wrong = 0
    for name, (kind, layers) in sorted(pins.items()):
        if labels.get(name) != set(layers):
            print(f"MISS  pins         {name} labelled on {sorted(labels.get(name, []))}, database {layers}")
            wrong += 1
    verdict(len(labels) == len(pins), "pins", f"{len(labels)} pin labels, database {len(pins)} pins")
    verdict(wrong == 0, "pins", f"{wrong} pins labelled off their database layer")

    # Layers: nothing on TopMetal2, supply on TopMetal1
    chip = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == LAYERS["TopMetal2"]:
            chip += sum(1 for _ in top.begin_shapes_rec(index))
    verdict(chip == 0, "chip", f"{chip} TopMetal2 shapes")
    straps = layout.find_layer(LAYERS["TopMetal1"], 0)
    count = 0 if straps is None else top.shapes(straps).size()
    verdict(count > 0, "supply", f"{count} TopMetal1 shapes in {TOP}")

    if misses:
        print(f"views_gds: {misses} checks failed")
        sys.exit(1)
    print("views_gds: the stream agrees with the database")


if __name__ == "__main__":
    main()
