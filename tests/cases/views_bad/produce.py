# ==========================================================================
# produce.py  Broken abstract, stream and timing model of ddc
# ==========================================================================

import argparse
import re
import sys

# Layer numbers of the kit's map
TOP_METAL2 = 134


def move_pin(lef_in, lef_out, pin):
    """The pin's first shape goes to TopMetal2."""
    text = open(lef_in).read()
    start = text.find(f"  PIN {pin}\n")
    if start < 0:
        sys.exit(f"produce: no pin {pin} in {lef_in}")
    layer = re.compile(r"LAYER \w+ ;").search(text, start)
    text = text[:layer.start()] + "LAYER TopMetal2 ;" + text[layer.end():]
    open(lef_out, "w").write(text)


def drop_arcs(liberty_in, liberty_out, pin):
    """Every timing group of the pin is taken out."""
    text = open(liberty_in).read()
    start = text.find(f'    pin("{pin}") {{')
    if start < 0:
        sys.exit(f"produce: no pin {pin} in {liberty_in}")
    depth, index = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
        index += 1
    body = text[start:index]
    kept = re.sub(r"      timing\(\) \{.*?\n      \}\n", "", body, flags=re.S)
    if kept == body:
        sys.exit(f"produce: pin {pin} has no arc to take out")
    open(liberty_out, "w").write(text[:start] + kept + text[index:])


def add_shape(gds_in, gds_out):
    """One TopMetal2 rectangle in the top cell."""
    import pya
    layout = pya.Layout()
    layout.read(gds_in)
    top = layout.top_cells()[0]
    layer = layout.layer(TOP_METAL2, 0)
    top.shapes(layer).insert(pya.DBox(100.0, 100.0, 110.0, 110.0))
    layout.write(gds_out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "liberty", "gds"])
    parser.add_argument("file_in")
    parser.add_argument("file_out")
    parser.add_argument("--pin", default="")
    args = parser.parse_args()
    if args.kind == "lef":
        move_pin(args.file_in, args.file_out, args.pin)
    elif args.kind == "liberty":
        drop_arcs(args.file_in, args.file_out, args.pin)
    else:
        add_shape(args.file_in, args.file_out)


if __name__ == "__main__":
    main()
