# ---------------------------------------------------------------------------
# crossing_tables.py : partition port budgets and worst crossings
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

# Port groups of the partition, in the order of its south edge
GROUPS = [
    ("Pixel inputs", "pix_data_in* pix_valid_in pix_line_in pix_frame_in"),
    ("Reset", "pix_rst_n"),
    ("Configuration", "cfg_*"),
    ("Background", "bg_*"),
    ("Tile medians", "med_*"),
    ("Seam contacts", "edge_*"),
    ("Seam records and region closures", "rec_data_out* rec_valid_out rec_last_out"),
    ("Record credits", "rec_credit_in rec_seam_credit_in"),
    ("Status", "sta_*"),
    ("Scan", "scan_in* scan_out*"),
]
PERIOD = 8.70
SETUP_UNCERTAINTY = 0.26


def fail(message):
    print("crossing tables: FAIL " + message)
    sys.exit(1)


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns.split()):
            return name
    return None


def lef_ports(path):
    ports = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            ports[name] = words[1].lower()
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return ports


# Port sets and delays of the SDC, with its variables resolved to patterns
def sdc_delays(path, ports):
    sets = {}
    delays = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        match = re.match(r"set (\w+)\s+\[get_ports\s+(?:-filter \"direction == (\w+)\"\s+)?(\{.*\}|\S+)\]$", line)
        if match:
            sets[match.group(1)] = (match.group(2), match.group(3).strip("{}").split())
            continue
        match = re.match(r"set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+([\d.]+)\s+(.+)$", line)
        if not match:
            continue
        kind, side, value, target = match.groups()
        if target.startswith("$"):
            if target[1:] not in sets:
                fail("SDC variable %s is not a port set" % target)
            direction, patterns = sets[target[1:]]
        else:
            inner = re.match(r"\[get_ports (\{.*\}|\S+)\]$", target)
            if not inner:
                fail("unparsed SDC target %s" % target)
            direction, patterns = None, inner.group(1).strip("{}").split()
        for port, port_direction in ports.items():
            if direction and port_direction != direction:
                continue
            # A bracket in an SDC pattern is a bus index, not a character class
            if any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
                delays[(port, side)] = float(value)
    return delays


def read_tsv(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def pairs(items):
    result = {}
    for item in items:
        corner, path = item.split("=", 1)
        result[corner] = path
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--crossings", nargs="+", required=True)
parser.add_argument("--arrivals", nargs="+", required=True)
parser.add_argument("--summaries", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

ports = {name: direction for name, direction in lef_ports(arguments.lef).items()
         if name not in ("VDD", "VSS", "pix_clk", "scan_en", "test_mode")}
delays = sdc_delays(arguments.sdc, ports)
crossing_files = pairs(arguments.crossings)
arrival_files = pairs(arguments.arrivals)
corners = ["slow", "fast"]

# ---------------------------------------------------------------------------
# Worst crossing per group, direction, corner and check
# ---------------------------------------------------------------------------

worst = {}
for corner in corners:
    for row in read_tsv(crossing_files[corner]):
        port = row["pin"].split(",")[0].split("/", 1)[1]
        group = group_of(port)
        if group is None:
            fail("port %s belongs to no group" % port)
        key = (group, row["direction"], corner, row["check"])
        slack = float(row["slack_ns"])
        entry = worst.setdefault(key, {"count": 0, "slack": None})
        entry["count"] += 1
        if entry["slack"] is None or slack < entry["slack"]:
            entry.update(slack=slack, instance=row["level"], start=row["startpoint"], end=row["endpoint"])

arrivals = {}
for corner in corners:
    rows = read_tsv(arrival_files[corner])
    means = [float(row["mean_ns"]) for row in rows if row["group"].startswith("u_stripe")]
    spine = [float(row["mean_ns"]) for row in rows if row["group"] == "top registers"]
    if len(means) != 4 or len(spine) != 1:
        fail("register groups of %s incomplete" % arrival_files[corner])
    arrivals[corner] = (min(means), max(means), spine[0])


def cell(value):
    return "%.3f" % value if value is not None else "none"


def short(name):
    return "``%s``" % name.replace("\\", "")


def table(handle, widths, headings, rows):
    handle.write(".. list-table::\n   :header-rows: 1\n   :widths: %s\n\n" % " ".join(str(width) for width in widths))
    for row in [headings] + rows:
        for index, value in enumerate(row):
            handle.write("   %s %s\n" % ("* -" if index == 0 else "  -", value))
    handle.write("\n")


# Whole design from each corner's flat timing summary
whole = []
for corner, path in sorted(pairs(arguments.summaries).items(), reverse=True):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] in ("setup", "hold"):
            figures[words[0]] = words[1:]
    if set(figures) != {"setup", "hold"}:
        fail("no whole-design figures in %s" % path)
    whole.append([corner] + figures["setup"] + figures["hold"])

with open(os.path.join(arguments.out, "crossings.rst"), "w") as handle:
    handle.write("The flat timing of the top with its four partitions, in the functional mode, is given below.\n\n")
    table(handle, [16, 21, 21, 21, 21], ["Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Hold WNS (ns)", "Hold TNS (ns)"], whole)
    handle.write("The worst flat path of each port group of the four partitions is given below, with the\n"
                 "parasitics of both levels stitched at the partition pins. Direction is seen from the partition.\n"
                 "A negative slack is a miss.\n\n")
    rows = []
    misses = []
    for group, _ in GROUPS:
        for direction in ("input", "output"):
            for corner in corners:
                setup = worst.get((group, direction, corner, "setup"))
                hold = worst.get((group, direction, corner, "hold"))
                if not setup and not hold:
                    continue
                for check, entry in (("setup", setup), ("hold", hold)):
                    if entry and entry["slack"] < 0:
                        misses.append("%s %ss %s %s %.3f ns" % (group, direction, corner, check, entry["slack"]))
                path = lambda entry: "%s to %s" % (short(entry["start"]), short(entry["end"])) if entry else "none"
                rows.append([group, direction, corner, str(setup["count"] if setup else 0),
                             cell(setup["slack"] if setup else None), path(setup),
                             cell(hold["slack"] if hold else None), path(hold)])
    table(handle, [14, 7, 6, 6, 7, 27, 7, 26],
          ["Port group", "Direction", "Corner", "Paths", "Setup (ns)", "Worst setup path", "Hold (ns)",
           "Worst hold path"], rows)
    if misses:
        handle.write("The following crossings miss: %s.\n" % ", ".join(misses))
    else:
        handle.write("Every crossing meets setup and hold at both corners in its placed context.\n")

# ---------------------------------------------------------------------------
# Port budgets per group
# ---------------------------------------------------------------------------

with open(os.path.join(arguments.out, "port_budgets.rst"), "w") as handle:
    slow, fast = arrivals["slow"], arrivals["fast"]
    handle.write("The port budgets of the partition's functional SDC are given below by port group. Outside is\n"
                 "the top's share, counted from the mean clock arrival of the partition's registers, and inside\n"
                 "is what is left of the period less the setup uncertainty (%.2f - %.2f ns). In the placed context\n"
                 "that mean arrival is %.3f to %.3f ns at the slow corner and %.3f to %.3f ns at the fast corner\n"
                 "across the four partitions, against %.3f and %.3f ns for the spine's registers. The slack is the\n"
                 "worst of the four partitions in flat timing.\n\n"
                 % (PERIOD, SETUP_UNCERTAINTY, slow[0], slow[1], fast[0], fast[1], slow[2], fast[2]))
    rows = []
    for group, _ in GROUPS:
        for direction in ("input", "output"):
            members = sorted(port for port, port_direction in ports.items()
                             if port_direction == direction and group_of(port) == group)
            if not members:
                continue
            high = {delays.get((port, "max")) for port in members}
            low = {delays.get((port, "min")) for port in members}
            if None in high or None in low:
                fail("%s %ss without a delay in %s" % (group, direction, os.path.basename(arguments.sdc)))
            if len(high) > 1 or len(low) > 1:
                fail("%s %ss carry several delays" % (group, direction))
            high, low = high.pop(), low.pop()
            setup = worst.get((group, direction, "slow", "setup"))
            hold = worst.get((group, direction, "fast", "hold"))
            rows.append([group, direction, str(len(members)), "%.3f / %.3f" % (high, low),
                         "%.3f" % (PERIOD - SETUP_UNCERTAINTY - high),
                         cell(setup["slack"] if setup else None), cell(hold["slack"] if hold else None)])
    table(handle, [24, 8, 6, 14, 10, 12, 12],
          ["Port group", "Direction", "Bits", "Outside max / min (ns)", "Inside (ns)", "Setup slack, slow (ns)",
           "Hold slack, fast (ns)"], rows)

print("crossing tables: written to %s" % arguments.out)
