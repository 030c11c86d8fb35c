# ==========================================================================
# make_cases.py  Small GDS cases for the strict antenna check
# ==========================================================================
#
# Each case is one gate of 0.5 x 2 um (1 um2) on the kit's layers, its poly
# joined by a contact to a Metal1 line 1 um wide:
#
#   over   300 um2 of Metal1, no diode: ratio 300, above the tolerance
#   late   300 um2 of Metal1, and a diode that only Metal2 joins: the kit's
#          deck counts the diode, the strict copy does not (ratio 300)
#   stand  210 um2 of Metal1, no diode: over the limit of 200, within the
#          tolerance, so it stands and is listed
#   clean  300 um2 of Metal1, and a diode that Metal1 joins: no marker
#
#   make_cases.py CASE OUT.gds

import sys

import klayout.db as db

CASES = {
    "over": (300.0, None),
    "late": (300.0, "Metal2"),
    "stand": (210.0, None),
    "clean": (300.0, "Metal1"),
}

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def main():
    name, path = sys.argv[1], sys.argv[2]
    metal, diode = CASES[name]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ddc")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0, 0, 4, 2)
    box(GATPOLY, 1.75, -1, 2.25, 4)
    box(GATPOLY, 1.5, 3, 2.5, 4)
    box(CONT, 1.92, 3.42, 2.08, 3.58)
    box(METAL1, 1.5, 3.2, 2.5, 3.2 + metal)
    if diode:
        # 1 um2 of n diffusion, away from the gate, with its contact and Metal1
        box(ACTIV, 8, 3, 9, 4)
        box(CONT, 8.42, 3.42, 8.58, 3.58)
        box(METAL1, 8.2, 3.2, 8.8, 3.8)
        if diode == "Metal1":
            box(METAL1, 2.5, 3.2, 8.2, 3.8)
        else:
            # Via1 on each end and a Metal2 bridge between them
            box(VIA1, 2.9, 3.4, 3.1, 3.6)
            box(VIA1, 8.4, 3.4, 8.6, 3.6)
            box(METAL1, 2.5, 3.2, 3.5, 3.8)
            box(METAL2, 2.7, 3.2, 8.8, 3.8)
    layout.write(path)


if __name__ == "__main__":
    main()
