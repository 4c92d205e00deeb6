# ---------------------------------------------------------------------------
# handoff_compare.py : pin lists of abstract, models and netlists
# ---------------------------------------------------------------------------

import argparse
import re
import sys

LEVELS = ("sce_stripe", "sce_top")
SUPPLIES = {"VDD", "VSS"}


def read_pins(paths):
    found = {}
    for path in paths:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                print("handoff check: FAIL unparsed line in %s: %r" % (path, line))
                sys.exit(1)
            view, level, name, direction = fields[:4]
            found.setdefault((view, level), {})[name] = direction
    return found


# A Liberty bus is listed once as a whole and once per bit, and only the
# bits are compared
def bits_only(pins):
    buses = {name.split("[")[0] for name in pins if "[" in name}
    return {name: direction for name, direction in pins.items() if name not in buses}


def module_ports(path, module):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(module), text, re.S)
    if not match:
        print("handoff check: FAIL no module %s in %s" % (module, path))
        sys.exit(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("pins", nargs="+")
arguments = parser.parse_args()

found = read_pins(arguments.pins)
failures = []

for level in LEVELS:
    lef = found.get(("lef", level))
    if not lef:
        failures.append("%s: no LEF pins" % level)
        continue
    lef_signals = {name: direction for name, direction in lef.items() if name not in SUPPLIES}
    lef_supplies = set(lef) & SUPPLIES

    lists = {"lef": lef_signals}
    for view in ("liberty_slow", "liberty_typ", "liberty_fast", "netlist"):
        pins = found.get((view, level))
        if not pins:
            failures.append("%s: no %s pins" % (level, view))
            continue
        lists[view] = bits_only(pins) if view.startswith("liberty") else pins
    supplies_netlist = "%s/%s/%s_supplies.v" % (arguments.views, level, level)
    lists["supplies netlist"] = {
        name: direction for name, direction in module_ports(supplies_netlist, level).items() if name not in SUPPLIES
    }

    # Every list against the LEF, by name and direction
    for view, pins in lists.items():
        if view == "lef":
            continue
        missing = sorted(set(lef_signals) - set(pins))
        extra = sorted(set(pins) - set(lef_signals))
        turned = sorted(name for name in set(pins) & set(lef_signals) if pins[name] != lef_signals[name])
        for label, names in (("in the LEF, not in the %s" % view, missing),
                             ("in the %s, not in the LEF" % view, extra),
                             ("with another direction in the %s" % view, turned)):
            if names:
                failures.append("%s: %d pins %s: %s" % (level, len(names), label, " ".join(names[:8])))

    netlist_supplies = set(module_ports(supplies_netlist, level)) & SUPPLIES
    if lef_supplies != SUPPLIES:
        failures.append("%s: LEF supply pins %s" % (level, sorted(lef_supplies)))
    if netlist_supplies != lef_supplies:
        failures.append("%s: supply pins %s in the supplies netlist, %s in the LEF"
                        % (level, sorted(netlist_supplies), sorted(lef_supplies)))
    print("handoff check: %-10s %4d signal pins and %d supply pins in LEF, %s"
          % (level, len(lef_signals), len(lef_supplies), ", ".join("%s %d" % (view, len(pins)) for view, pins in lists.items() if view != "lef")))

for failure in failures:
    print("handoff check: FAIL " + failure)
if failures:
    sys.exit(1)
print("handoff check: PASS, pin lists agree at both levels")
