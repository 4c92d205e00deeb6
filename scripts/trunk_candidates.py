#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# trunk_candidates.py : table of the trunk balance candidates
# ---------------------------------------------------------------------------
# Reads, for each candidate, the metal-only stage's log and the sign-off
# reading of its routed top (scripts/trunk_check.sh), and the reading of the
# top before the change. Every figure comes from those files; a missing file
# or an unparsed log stops the table.
import argparse
import os
import re
import sys

SLOW_LIMIT_NS = 0.050


def fail(message):
    sys.exit("trunk candidates: FAIL " + message)


def read_arrivals(folder, corner):
    path = os.path.join(folder, corner + "_func", "trunk.tsv")
    if not os.path.isfile(path):
        fail("missing file " + path)
    rows = [line.split("\t") for line in open(path).read().splitlines()[1:]]
    arrivals = {row[1]: float(row[2]) for row in rows}
    if len(arrivals) != 4:
        fail("%d partition pins in %s" % (len(arrivals), path))
    return arrivals


def pin_slew(folder, partition):
    path = os.path.join(folder, "slow_func", "trunk.rpt")
    if not os.path.isfile(path):
        fail("missing file " + path)
    for line in open(path):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "pin" and fields[1] == partition + "/pix_clk":
            return float(fields[4])
    fail("no pin line for %s in %s" % (partition, path))


def read_stage(path):
    if not os.path.isfile(path):
        fail("missing file " + path)
    text = open(path).read()
    stage = {"failed": None, "wire": 0.0, "slews": []}
    found = re.search(r"^FLOW-FAIL: (.*)$", text, re.M)
    if found:
        stage["failed"] = found.group(1)
        return stage
    for key, pattern in (("pin", r"^trunk eco: candidate \S+, earliest pin (\S+),"),
                         ("used", r"^trunk eco: cells used: (.*?)\s+\("),
                         ("freed", r"^trunk eco: cells freed as spares: (.*)$"),
                         ("nets", r"^trunk eco: nets rerouted: (\d+)"),
                         ("layers", r"^trunk eco: layers changed: (.*)$")):
        found = re.search(pattern, text, re.M)
        if not found:
            fail("no '%s' line in %s" % (key, path))
        stage[key] = found.group(1)
    for length in re.findall(r"^trunk eco: net \S+ rerouted, ([0-9.]+) um of wire", text, re.M):
        stage["wire"] += float(length)
    stage["slews"] = [float(value) for value in re.findall(r"^trunk eco: slew\s+([0-9.]+) ns at", text, re.M)]
    return stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off reading of the top before the change")
    parser.add_argument("--folder", required=True, help="folder holding one folder per candidate")
    parser.add_argument("candidates", nargs="+")
    arguments = parser.parse_args()

    before = {corner: read_arrivals(arguments.before, corner) for corner in ("slow", "fast")}
    spread_before = {corner: max(values.values()) - min(values.values()) for corner, values in before.items()}
    early = min(before["slow"], key=before["slow"].get)

    print("Candidates for the trunk balance on release 1.2's routed top, earliest pin %s" % early)
    print("(before: slow spread %.1f ps, fast spread %.1f ps; sign-off reading of each routed result)" %
          (1000 * spread_before["slow"], 1000 * spread_before["fast"]))
    print()
    header = ("candidate", "cells used", "freed", "nets", "wire um", "slow +ps", "fast +ps",
              "slow spread", "fast spread", "pin slew ps", "net slew ps", "verdict")
    rows = []
    for name in arguments.candidates:
        folder = os.path.join(arguments.folder, name)
        stage = read_stage(os.path.join(folder, "stage.log"))
        if stage["failed"]:
            rows.append((name, "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "stage failed: " + stage["failed"]))
            continue
        after = {corner: read_arrivals(os.path.join(folder, "reading"), corner) for corner in ("slow", "fast")}
        spread = {corner: max(values.values()) - min(values.values()) for corner, values in after.items()}
        added = {corner: 1000 * (after[corner][early] - before[corner][early]) for corner in ("slow", "fast")}
        passes = spread["slow"] <= SLOW_LIMIT_NS + 0.0005 and spread["fast"] <= spread_before["fast"] + 0.0005
        rows.append((name, stage["used"], stage["freed"], stage["nets"], "%.0f" % stage["wire"],
                     "%+.1f" % added["slow"], "%+.1f" % added["fast"],
                     "%.1f" % (1000 * spread["slow"]), "%.1f" % (1000 * spread["fast"]),
                     "%.1f" % pin_slew(os.path.join(folder, "reading"), early),
                     "%.0f" % (1000 * max(stage["slews"])) if stage["slews"] else "-",
                     "meets both" if passes else "misses"))

    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()
    print("slow +ps and fast +ps: change of %s's arrival; spreads in ps against %.0f ps (slow) and %.1f ps (fast, "
          "before); pin slew: slow slew at %s's first cell inside; net slew: worst slew on the changed nets in the "
          "stage's own extraction" % (early, 1000 * SLOW_LIMIT_NS, 1000 * spread_before["fast"], early))


if __name__ == "__main__":
    main()
