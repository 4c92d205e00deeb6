# ---------------------------------------------------------------------------
# stream.py : sce_top DEF merged with kit and partition GDS
# ---------------------------------------------------------------------------

import os
import sys

import pya

design = "sce_top"
partition = "sce_stripe"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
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
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams] + [
    os.path.abspath(os.environ["STRIPE_LEF"])
]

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
# Partition layout
# ---------------------------------------------------------------------------

# The partition's GDS holds its own copies of the kit cells and via cells
# named as the top's. Its shapes are copied into the partition cell, kit
# cells are referred to by name, and every other child gets the partition's
# name as a prefix, so no top via is overwritten and no kit cell doubled.
source = pya.Layout()
source.read(os.environ["STRIPE_GDS"])
source_top = source.cell(partition)
if source_top is None:
    print("gds: no %s cell in %s" % (partition, os.environ["STRIPE_GDS"]))
    sys.exit(1)

if source.dbu != layout.dbu:
    print("gds: partition database unit %g against %g" % (source.dbu, layout.dbu))
    sys.exit(1)

target = layout.cell(partition)
copies = {}


def copied(index):
    if index in copies:
        return copies[index]
    child = source.cell(index)
    kit_cell = child.name.startswith("sg13g2_") or child.name.startswith("RM_IHPSG13_")
    if kit_cell and layout.has_cell(child.name):
        copies[index] = layout.cell(child.name).cell_index()
    else:
        cell = layout.create_cell(partition + "_" + child.name)
        copy_into(child, cell)
        copies[index] = cell.cell_index()
    return copies[index]


def copy_into(origin, cell):
    for layer in source.layer_indexes():
        cell.shapes(layout.layer(source.get_info(layer))).insert(origin.shapes(layer))
    for instance in origin.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copied(instance.cell_index)
        cell.insert(array)


copy_into(source_top, target)

# ---------------------------------------------------------------------------
# Keep the design tree alone and check it
# ---------------------------------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

empty = []
for cell in output.each_cell():
    if cell.bbox().empty() and "BITKIT" not in cell.name:
        empty.append(cell.name)
if empty:
    print("gds: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

orphans = [cell.name for cell in output.top_cells() if cell.name != design]
if orphans:
    print("gds: extra top cells: " + " ".join(orphans))
    sys.exit(1)

output.write(os.environ["GDS"])
print("gds: %s written, %d cells" % (os.environ["GDS"], output.cells()))
