# ==========================================================================
# gds.py  Final DEF to GDS with the kit's cell layouts
# ==========================================================================

import os
import re
import sys

import pya

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_masters = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
top = "ddc"

def_file = os.path.join(flow_dir, "final.def")
gds_file = os.path.join(flow_dir, "final.gds")

lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in sram_masters]

cell_gds = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(sram_dir, "gds", name + ".gds") for name in sram_masters
]

for path in [def_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing input {path}")

# --------------------------------------------------------------------------
# DEF with abstracts
# --------------------------------------------------------------------------

# The LEF files are named with full paths, because the technology file's
# own list counts from the DEF's folder and would lose the vias silently.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Each cell's abstract is replaced by its layout from the kit.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# --------------------------------------------------------------------------
# Top cell alone
# --------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM bit cells of the kit's macros are drawn empty by design.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")

result.write(gds_file)
box = result.top_cell().dbbox()
print(f"gds: wrote {gds_file}, {result.cells()} cells, top {box.width():.2f} x {box.height():.2f} um")
