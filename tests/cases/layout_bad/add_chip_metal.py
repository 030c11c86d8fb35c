# ==========================================================================
# add_chip_metal.py  Adds TopMetal2 shapes to a GDS
# ==========================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def drawing_layer(properties_file):
    """TopMetal2 drawing from the kit's layer properties, apart from the map that the check reads."""
    with open(properties_file) as text:
        found = re.search(r"<name>TopMetal2\.drawing</name>\s*<source>(\d+)/(\d+)</source>", text.read())
    if not found:
        sys.exit(f"add_chip_metal: no TopMetal2.drawing in {properties_file}")
    return int(found.group(1)), int(found.group(2))


# Pairs of lines (width, width, spacing, parallel run) in um. Only the first
# breaks TM2.bR. The others keep 6 um apart, run beside each other for only
# 40 um, are both narrow, or have a line of exactly 5 um.
RULE_PAIRS = [
    (6.0, 2.0, 4.0, 100.0),
    (6.0, 2.0, 6.0, 100.0),
    (6.0, 2.0, 4.0, 40.0),
    (4.0, 4.0, 3.0, 100.0),
    (5.0, 2.0, 4.0, 100.0),
]
LINE_LENGTH = 100.0


def main():
    default_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["one", "rule"])
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--properties", default=default_properties)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds_in)
    top = layout.top_cells()[0]
    layer = layout.layer(*drawing_layer(options.properties))
    box = top.dbbox()

    if options.mode == "one":
        x = box.center().x
        y = box.center().y
        top.shapes(layer).insert(db.DBox(x - 5, y - 5, x + 5, y + 5))
    else:
        x = box.left + 20.0
        y = box.bottom + 20.0
        for first, second, spacing, run in RULE_PAIRS:
            top.shapes(layer).insert(db.DBox(x, y, x + first, y + LINE_LENGTH))
            left = x + first + spacing
            shift = LINE_LENGTH - run
            top.shapes(layer).insert(db.DBox(left, y + shift, left + second, y + shift + LINE_LENGTH))
            x = left + second + 20.0

    layout.write(options.gds_out)


if __name__ == "__main__":
    main()
