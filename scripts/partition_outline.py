#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# partition_outline.py : partition outline from the synthesized netlist
# ---------------------------------------------------------------------------
"""Derive the partition's outline by the rules of the specification.

The core width puts the standard cells, counted with the scan twins that
replace their flops after the floorplan, and the SRAMs at the given
utilization. The core height is chosen from whole rows so that the top's
die, which adds channels, the spine, the corridor, the port band and its
margins to four partitions, comes closest to the wanted aspect ratio.

usage: partition_outline.py NETLIST [--rows N] [--ratio 5.0]
"""
import argparse
import math
import os
import re
import sys

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def fail(message):
    sys.exit("partition outline: FAIL " + message)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def cell_counts(netlist):
    counts = {}
    for line in open(netlist):
        match = re.match(r"\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+\\?\S+\s*\(", line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        fail("no cells found in %s" % netlist)
    return counts


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--margin", type=float, default=10.08)
    parser.add_argument("--rows", type=int, help="core rows; by default chosen for the ratio")
    parser.add_argument("--ratio", type=float, default=5.0)
    # The top's rules (specification, section 10.1)
    parser.add_argument("--channel", type=float, default=39.84)
    parser.add_argument("--spine", type=float, default=1176.96, help="spine width at its floor")
    parser.add_argument("--corridor", type=float, default=130.95, help="corridor before whole rows")
    parser.add_argument("--port-band", type=float, default=40.0)
    parser.add_argument("--top-margin-x", type=float, default=20.16)
    parser.add_argument("--top-margin-y", type=float, default=22.68)
    args = parser.parse_args()

    lefs = [os.path.join(args.kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_folder = os.path.join(args.kit, "sg13g2_sram", "lef")
    counts = cell_counts(args.netlist)
    lefs += [os.path.join(sram_folder, name + ".lef") for name in counts if name.startswith("RM_IHPSG13_")]
    sizes = lef_sizes(lefs)

    cell_area = sram_area = 0.0
    for name, count in counts.items():
        master = SCAN_TWINS.get(name, name)
        if master not in sizes:
            fail("no LEF size for %s" % master)
        width, height = sizes[master]
        if name.startswith("RM_IHPSG13_"):
            sram_area += count * width * height
        else:
            cell_area += count * width * height
    area = cell_area + sram_area

    def outline(rows):
        core_height = rows * ROW_HEIGHT
        core_width = snap_up(area / (args.utilization * core_height), SITE_WIDTH)
        width = core_width + 2 * args.margin
        height = core_height + 2 * args.margin
        top_rows = math.ceil((height + args.port_band + args.corridor) / ROW_HEIGHT - 1e-9)
        top_height = top_rows * ROW_HEIGHT + 2 * args.top_margin_y
        top_width = 4 * width + 2 * args.channel + args.spine + 2 * args.top_margin_x
        return core_width, core_height, width, height, top_width, top_height

    if args.rows:
        rows = args.rows
    else:
        candidates = range(150, 600)
        rows = min(candidates, key=lambda n: abs(outline(n)[4] / outline(n)[5] - args.ratio))
    core_width, core_height, width, height, top_width, top_height = outline(rows)

    print("Quantity\tValue")
    print("Standard cells with scan flops\t%.0f um2" % cell_area)
    print("SRAMs\t%.0f um2" % sram_area)
    print("Standard cells and SRAMs\t%.0f um2" % area)
    print("Core height, %d rows of %.2f um\t%.2f um" % (rows, ROW_HEIGHT, core_height))
    print("Core width at %.0f%%, rounded up to whole sites\t%.2f um" % (100 * args.utilization, core_width))
    print("Utilization of that core\t%.1f%%" % (100 * area / (core_width * core_height)))
    print("Die, with %.2f um of core margin\t%.2f x %.2f um" % (args.margin, width, height))
    print("Die area\t%.0f um2" % (width * height))
    print("Top die by section 10.1's rules\t%.2f x %.2f um, %.2f:1, %.2f mm2" %
          (top_width, top_height, top_width / top_height, top_width * top_height / 1e6))
    print("set die_height        %.2f" % height)
    print("set die_width         %.2f" % width)


if __name__ == "__main__":
    main()
