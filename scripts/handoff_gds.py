# ---------------------------------------------------------------------------
# handoff_gds.py : copy and check the hand-off GDS of both levels
# ---------------------------------------------------------------------------

import argparse
import shutil
import sys

import klayout.db as db


def fail(message):
    print("handoff gds: FAIL " + message)
    sys.exit(1)


def outline(lef_path, macro):
    inside = False
    for line in open(lef_path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail("no SIZE of %s in %s" % (macro, lef_path))


def read(path, name):
    layout = db.Layout()
    layout.read(path)
    top_cells = [cell.name for cell in layout.top_cells()]
    if top_cells != [name]:
        fail("%s has top cells %s, expected %s alone" % (path, top_cells, name))
    return layout


# Kit cells without drawn shapes of their own (the SRAMs' bit cell arrays)
# are allowed, as in the stream step
def empty_cells(layout):
    return [cell.name for cell in layout.each_cell() if cell.bbox().empty() and "BITKIT" not in cell.name]


def check_size(layout, name, lef_path):
    width, height = outline(lef_path, name)
    box = layout.cell(name).dbbox()
    if box.right - box.left < width - 0.01 or box.top - box.bottom < height - 0.01:
        fail("%s spans %.2f x %.2f um, less than its outline %.2f x %.2f um"
             % (name, box.width(), box.height(), width, height))
    print("handoff gds: %s %.2f x %.2f um, outline %.2f x %.2f um" % (name, box.width(), box.height(), width, height))


parser = argparse.ArgumentParser()
parser.add_argument("--partition-gds", required=True)
parser.add_argument("--top-gds", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--top-lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--instances", type=int, default=4)
arguments = parser.parse_args()

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

partition = read(arguments.partition_gds, "sce_stripe")
empty = empty_cells(partition)
if empty:
    fail("partition cells without layout: " + " ".join(sorted(empty)[:20]))
check_size(partition, "sce_stripe", arguments.partition_lef)

# ---------------------------------------------------------------------------
# Top with the partitions merged in
# ---------------------------------------------------------------------------

top = read(arguments.top_gds, "sce_top")
empty = empty_cells(top)
if empty:
    fail("top cells without layout: " + " ".join(sorted(empty)[:20]))
check_size(top, "sce_top", arguments.top_lef)

merged = top.cell("sce_stripe")
if merged is None:
    fail("the top holds no sce_stripe cell")
placed = sum(1 for instance in top.cell("sce_top").each_inst() if instance.cell_index == merged.cell_index())
if placed != arguments.instances:
    fail("the top places sce_stripe %d times, expected %d" % (placed, arguments.instances))

# The merged partition must hold what the partition's own GDS holds
source = partition.cell("sce_stripe")
counts = []
for label, cell in (("partition", source), ("merged", merged)):
    shapes = sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())
    counts.append((cell.child_instances(), shapes))
    print("handoff gds: %s sce_stripe %d instances, %d shapes" % (label, cell.child_instances(), shapes))
if counts[0] != counts[1]:
    fail("merged sce_stripe differs from the partition's GDS: %s against %s" % (counts[1], counts[0]))
check_size(top, "sce_stripe", arguments.partition_lef)

shutil.copyfile(arguments.partition_gds, arguments.out + "/sce_stripe/sce_stripe.gds")
shutil.copyfile(arguments.top_gds, arguments.out + "/sce_top/sce_top.gds")
print("handoff gds: PASS, sce_stripe placed %d times in sce_top" % placed)
