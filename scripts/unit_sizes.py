#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_sizes.py : cells, registers and area of each unit
# ---------------------------------------------------------------------------
"""Sum a synthesis cell report, written with every module kept, into units.

SRAM wrappers and clock-gate wrappers count in the unit that holds them.
Logic cells leave out the buffers and ties of synthesis, as the sign-off
size figure does. Area is that of the standard cells alone.

usage: unit_sizes.py CELLS_REPORT TOP [--tsv FILE]
"""
import re
import sys

UNIT_TOTAL = ("cells", "logic", "registers", "buffers", "area")


def fail(message):
    sys.exit("unit_sizes: " + message)


def parse(path):
    modules = {}
    hierarchy_cells = None
    current = None
    in_hierarchy = False
    in_submodules = False
    for number, line in enumerate(open(path), 1):
        header = re.match(r"=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            in_submodules = False
            if name == "design hierarchy":
                in_hierarchy = True
                current = None
            elif in_hierarchy:
                current = None
            elif name in modules:
                fail("%s:%d: module %s listed twice" % (path, number, name))
            else:
                current = name
                modules[name] = {"cells": {}, "submodules": {}, "total": None}
            continue
        fields = line.split()
        if not fields:
            continue
        if in_hierarchy:
            if len(fields) == 3 and fields[2] == "cells" and hierarchy_cells is None:
                hierarchy_cells = int(fields[0])
            continue
        if current is None:
            continue
        module = modules[current]
        if fields[-1] == "submodules" or fields[-2:] == ["-", "submodules"]:
            in_submodules = True
        elif in_submodules and len(fields) == 3 and fields[1] == "-":
            module["submodules"][fields[2]] = module["submodules"].get(fields[2], 0) + int(fields[0])
        elif len(fields) == 3 and fields[2] == "cells":
            module["total"] = int(fields[0])
        elif len(fields) == 3 and re.fullmatch(r"\d+", fields[0]) and re.fullmatch(r"[\d.]+", fields[1]):
            module["cells"][fields[2]] = (int(fields[0]), float(fields[1]))
        elif re.match(r"(\d+\s+-\s+port|Chip area|of which)", line.strip()):
            continue
        else:
            fail("%s:%d: line not understood: %s" % (path, number, line.rstrip()))
    if not modules or hierarchy_cells is None:
        fail("%s: no module sections or no design hierarchy total" % path)
    return modules, hierarchy_cells


def kind(cell):
    if cell.startswith("RM_IHP"):
        return "macro"
    if re.match(r"sg13g2_(buf_|tie)", cell):
        return "buffer"
    if re.match(r"sg13g2_(dfr|sdf|dll|dlh)", cell):
        return "register"
    if cell.startswith("sg13g2_"):
        return "logic"
    return "block"


def unit_of(module):
    # Copies of a module carry $N, and each parameter set a hash of its own
    return re.sub(r"__[0-9a-f]{8}$", "", module.split("$")[0])


def main():
    args = sys.argv[1:]
    tsv = None
    if "--tsv" in args:
        index = args.index("--tsv")
        tsv = args[index + 1]
        del args[index:index + 2]
    if len(args) != 2:
        fail(__doc__.strip().splitlines()[-1])
    path, top = args
    modules, hierarchy_cells = parse(path)
    if top not in modules:
        fail("%s: top %s not found" % (path, top))

    totals = {}

    def walk(name, count, unit):
        module = modules[name]
        own = sum(n for n, _ in module["cells"].values())
        if module["total"] is not None and own != module["total"]:
            fail("module %s: %d cells listed, %d counted" % (name, module["total"], own))
        row = totals.setdefault(unit, dict.fromkeys(UNIT_TOTAL, 0))
        for cell, (n, area) in module["cells"].items():
            what = kind(cell)
            row["cells"] += n * count
            if what != "buffer":
                row["logic"] += n * count
            if what == "register":
                row["registers"] += n * count
            if what == "buffer":
                row["buffers"] += n * count
            if what not in ("macro", "block"):
                row["area"] += area * count
        for child, n in module["submodules"].items():
            if child not in modules:
                fail("submodule %s of %s has no section" % (child, name))
            base = unit_of(child)
            wrapper = base.startswith("sce_sram") or base.startswith("sce_clock_gate")
            walk(child, count * n, unit if wrapper else base)

    walk(top, 1, top)
    all_cells = sum(row["cells"] for row in totals.values())
    if all_cells != hierarchy_cells:
        fail("units hold %d cells, the design hierarchy %d" % (all_cells, hierarchy_cells))

    rows = sorted(totals.items(), key=lambda item: -item[1]["logic"])
    rows.append(("total", {key: sum(row[key] for _, row in rows) for key in UNIT_TOTAL}))
    print("%-22s %8s %8s %10s %8s %12s" % ("unit", "cells", "logic", "registers", "buffers", "area_um2"))
    for unit, row in rows:
        print("%-22s %8d %8d %10d %8d %12.0f" % (unit, row["cells"], row["logic"], row["registers"],
                                                row["buffers"], row["area"]))
    if tsv:
        with open(tsv, "w") as out:
            out.write("unit\t" + "\t".join(UNIT_TOTAL) + "\n")
            for unit, row in rows:
                out.write("%s\t%d\t%d\t%d\t%d\t%.0f\n" % (unit, row["cells"], row["logic"], row["registers"],
                                                          row["buffers"], row["area"]))


if __name__ == "__main__":
    main()
