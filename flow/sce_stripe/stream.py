# ---------------------------------------------------------------------------
# stream.py : sce_stripe DEF merged with the kit layouts to GDS
# ---------------------------------------------------------------------------

import os
import sys

import pya

design = "sce_stripe"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# ---------------------------------------------------------------------------
# Read the DEF
# ---------------------------------------------------------------------------

# The LEF paths are given in full, because a technology file counts its own
# from the folder of the DEF and the vias are lost quietly otherwise
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)

# ---------------------------------------------------------------------------
# Replace the abstracts by the kit layouts
# ---------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))

# ---------------------------------------------------------------------------
# Keep the design tree alone and check it
# ---------------------------------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

empty = []
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") or cell.bbox().empty():
        empty.append(cell.name)
empty = [name for name in empty if not name.startswith("RM_IHPSG13_") or "BITKIT" not in name]
if empty:
    print("gds: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

orphans = [cell.name for cell in output.top_cells() if cell.name != design]
if orphans:
    print("gds: extra top cells: " + " ".join(orphans))
    sys.exit(1)

output.write(os.environ["GDS"])
print("gds: %s written, %d cells" % (os.environ["GDS"], output.cells()))
