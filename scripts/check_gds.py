# ==========================================================================
# check_gds.py  TopMetal2 shapes, TM2.bR and outline of a GDS
# ==========================================================================

import argparse
import os
import re
import sys
import traceback

try:
    import klayout.db as db
except ImportError as error:
    print(f"check_gds: {error}")
    sys.exit(2)

CHIP_LAYER = "TopMetal2"

# TM2.bR of the kit, in um
WIDE_LINE    = 5.0
WIDE_SPACING = 5.0
PARALLEL_RUN = 50.0

misses = 0


def verdict(ok, item, text):
    global misses
    print(f"{'ok  ' if ok else 'MISS'}  {item:<12} {text}")
    if not ok:
        misses += 1


def fail(text):
    print(f"check_gds: {text}")
    sys.exit(2)


# --------------------------------------------------------------------------
# Kit layer map
# --------------------------------------------------------------------------

def chip_purposes(map_file):
    """Datatypes of the chip layer by GDS layer number, with the map's purposes."""
    purposes = {}
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                fail(f"unparsed line in {map_file}: {line.strip()}")
            name, purpose, number, datatype = fields
            if name == "NAME" and purpose.startswith(CHIP_LAYER + "/"):
                purpose = "NAME " + purpose.split("/", 1)[1]
            elif name != CHIP_LAYER:
                continue
            purposes.setdefault(int(number), {})[int(datatype)] = purpose
    if not purposes:
        fail(f"{map_file} has no {CHIP_LAYER} entry")
    return purposes


def drawing_datatype(purposes):
    for datatype, purpose in purposes.items():
        if "NET" in purpose.split(","):
            return datatype
    fail(f"the map gives no NET purpose for {CHIP_LAYER}")


# --------------------------------------------------------------------------
# DEF die area
# --------------------------------------------------------------------------

def die_area(def_file):
    units = None
    with open(def_file) as lines:
        for line in lines:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                while ";" not in line:
                    line += next(lines)
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) < 2:
                    fail(f"unparsed DIEAREA in {def_file}: {line.strip()}")
                xs = [int(x) / units for x, _ in points]
                ys = [int(y) / units for _, y in points]
                return db.DBox(min(xs), min(ys), max(xs), max(ys))
            if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                break
    fail(f"no DIEAREA in {def_file}")


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def main():
    default_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map")
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top")
    parser.add_argument("--map", default=default_map)
    options = parser.parse_args()

    purposes = chip_purposes(options.map)
    die = die_area(options.def_file)
    for number in sorted(purposes):
        listed = ", ".join(f"{number}/{datatype} {purpose}" for datatype, purpose in sorted(purposes[number].items()))
        print(f"note  {'layer map':<12} {CHIP_LAYER} {listed}")

    layout = db.Layout()
    layout.read(options.gds)
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail(f"{options.gds} has no cell {options.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{options.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    # Every datatype on the chip layer's numbers counts, not only those in the map.
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in purposes:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            purpose = purposes[info.layer].get(info.datatype, "not in the map")
            print(f"note  {'chip':<12} {count} shapes on {info.layer}/{info.datatype} ({purpose})")
        total += count
    verdict(total == 0, "chip", f"{total} {CHIP_LAYER} shapes in the flattened {top.name}")

    # TM2.bR: parts wider than the limit survive an undersize and oversize by half of it.
    drawing = layout.find_layer(min(purposes), drawing_datatype(purposes[min(purposes)]))
    metal = db.Region()
    if drawing is not None:
        metal = db.Region(top.begin_shapes_rec(drawing)).merged()
    half = int(round(WIDE_LINE / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, int(round(WIDE_SPACING / layout.dbu)), False, db.Region.Projection,
                                   None, int(round(PARALLEL_RUN / layout.dbu)) + 1, None)
    verdict(pairs.is_empty(), "TM2.bR",
            f"{pairs.count()} places under {WIDE_SPACING:g} um beside a line wider than {WIDE_LINE:g} um "
            f"over more than {PARALLEL_RUN:g} um, among {metal.count()} {CHIP_LAYER} shapes")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox().to_dtype(layout.dbu)
        verdict(False, "TM2.bR", f"{pair.distance() * layout.dbu:.3f} um at {box}")

    # Outline
    bbox = top.dbbox()
    margins = (bbox.left - die.left, bbox.bottom - die.bottom, die.right - bbox.right, die.top - bbox.top)
    step = layout.dbu / 2
    inside = all(margin > -step for margin in margins)
    same = all(abs(margin) < step for margin in margins)
    text = f"{top.name} spans {bbox}, the DEF's die area {die}"
    if not same:
        text += " (margins west, south, east, north " + ", ".join(f"{margin:.3f}" for margin in margins) + " um)"
    verdict(inside, "outline", text)

    if misses:
        print(f"check_gds: {misses} misses")
        sys.exit(1)
    print("check_gds: all targets met")


# A crash exits with 2, the code of a check that could not run.
if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        sys.exit(2)
