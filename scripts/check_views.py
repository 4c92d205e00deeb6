# ---------------------------------------------------------------------------
# check_views.py : timing views against their corner's parasitics
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# Factor of each corner on the kit's nominal capacitance, as sign-off reads it
CORNER_SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# A view matches its reading where every port load lies within 0.2 fF and
# 0.5%, and every clock insertion within 5 ps. A clock-to-output arc lies
# within 5 ps of its reading on the optimistic side (a late arc below it, an
# early arc above it) and within 5 ps or 1% of the arrival, the larger, on
# the pessimistic side. The layout tool's model writer takes its arcs from
# the layout tool's own timing, which on the long repeated nets after a
# partition's scan outputs puts late arrivals later and early arrivals
# earlier than the sign-off timer does: by up to 0.22% of the arrival at the
# slow corner, 0.16% at the typical and 0.49% (late) and 0.44% (early) at the
# fast corner, where the cells are quickest against the wires' delay.
LOAD_LIMIT_PF = 0.0002
LOAD_SHARE = 0.005
DELAY_LIMIT_NS = 0.005
PESSIMISTIC_SHARE = 0.01


def fail(message):
    print("view check: FAIL %s" % message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


# Each group is (kind, arguments, attributes, groups); an attribute that
# repeats keeps its last value
def parse_group(words, at):
    kind = words[at]
    at += 2
    arguments = []
    while words[at] != ")":
        if words[at] != ",":
            arguments.append(words[at].strip('"'))
        at += 1
    at += 1
    attributes, groups = {}, []
    if words[at] != "{":
        return (kind, arguments, attributes, groups), at + 1
    at += 1
    while words[at] != "}":
        if words[at + 1] == ":":
            attributes[words[at]] = words[at + 2].strip('"')
            at += 3
            if words[at] == ";":
                at += 1
        elif words[at + 1] == "(":
            group, at = parse_group(words, at)
            groups.append(group)
        else:
            at += 1
    return (kind, arguments, attributes, groups), at + 1


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def axes_of(group, templates):
    found = dict(templates.get(group[1][0], {}))
    for kind, arguments, _, _ in group[3]:
        if kind.startswith("index_"):
            found[kind] = numbers(arguments[0])
    return found


# The row of a table at an input transition of 0, as its load axis and
# values; a clock tree path has the transition axis alone
def first_row(group, templates):
    axes = axes_of(group, templates)
    values = [value for kind, arguments, _, _ in group[3] if kind == "values"
              for argument in arguments for value in numbers(argument)]
    first, second = axes.get("variable_1"), axes.get("variable_2")
    if group[1][0] == "scalar":
        return [], values
    if first == "total_output_net_capacitance" and second is None:
        return axes["index_1"], values
    if first != "input_net_transition" or second not in (None, "total_output_net_capacitance"):
        fail("table %s has the axes %s and %s" % (group[1][0], first, second))
    if axes["index_1"][0] != 0.0:
        fail("table %s does not start at an input transition of 0" % group[1][0])
    loads = axes.get("index_2", [])
    return loads, values[:max(len(loads), 1)]


def pins_of(cell):
    found = {}
    for group in cell[3]:
        if group[0] == "pin":
            found[group[1][0]] = group
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    found[member[1][0]] = member
    return found


# Early times stand in the timing groups that carry an sdf_cond
def read_view(path):
    words = tokens(open(path).read())
    library, _ = parse_group(words, 0)
    templates = {}
    for kind, arguments, attributes, inner in library[3]:
        if kind == "lu_table_template":
            axes = {axis: numbers(values[0]) for axis, values, _, _ in inner if axis.startswith("index_")}
            templates[arguments[0]] = dict(attributes, **axes)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        fail("%s holds %d cells, not one" % (path, len(cells)))
    view = {"capacitance": {}, "insertion": {}, "clock_to_output": {}}
    for name, pin in pins_of(cells[0]).items():
        _, _, attributes, inner = pin
        if attributes.get("direction") == "input" and "rise_capacitance" in attributes:
            view["capacitance"][name] = max(float(attributes["rise_capacitance"]), float(attributes["fall_capacitance"]))
        for timing in inner:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            side = "min" if "sdf_cond" in timing[2] else "max"
            for arc in timing[3]:
                if arc[0] not in ("cell_rise", "cell_fall"):
                    continue
                edge = arc[0][5:]
                loads, values = first_row(arc, templates)
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    view["insertion"][(name, kind[:3], edge)] = values[0]
                elif kind == "rising_edge":
                    view["clock_to_output"][(name, related, side, edge)] = (loads, values)
    return view


def at_load(loads, values, load):
    if len(values) == 1:
        return values[0]
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            share = (load - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])


# ---------------------------------------------------------------------------
# Reading of the level with the corner's parasitics
# ---------------------------------------------------------------------------

def capacitance_unit(spef):
    with open(spef) as handle:
        for line in handle:
            found = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
            if found:
                return float(found.group(1))
            if line.startswith("*D_NET"):
                break
    fail("no capacitance unit in %s" % spef)


def read_reading(path):
    reading = {"load": {}, "insertion": {}, "arrival": {}}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "load":
            reading["load"][fields[1]] = float(fields[2])
        elif fields[0] == "insertion":
            reading["insertion"][(fields[1], fields[2], fields[3])] = float(fields[4])
        elif fields[0] == "arrival":
            reading["arrival"][(fields[1], fields[2], fields[3], fields[4])] = (float(fields[5]), float(fields[6]))
    return reading


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_SCALES))
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--partition-lib", default="")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    for path in (options.view, options.netlist, options.spef, options.sdc):
        if not os.path.isfile(path):
            fail("missing file %s" % path)

    # The reading itself must be sign-off's, or a nominal view would pass
    unit = capacitance_unit(options.spef)
    expected = CORNER_SCALES[options.corner]
    if abs(unit - expected) > 1e-6:
        fail("%s has a capacitance unit of %g pF, not the %s corner's %g pF" % (options.spef, unit, options.corner, expected))

    os.makedirs(options.work, exist_ok=True)
    reading_path = os.path.join(options.work, "reading_%s_%s.tsv" % (options.design, options.corner))
    log_path = os.path.join(options.work, "reading_%s_%s.log" % (options.design, options.corner))
    environment = dict(os.environ, VIEW_DESIGN=options.design, VIEW_CORNER=options.corner, VIEW_NETLIST=options.netlist,
                       VIEW_SPEF=options.spef, VIEW_SDC=options.sdc, VIEW_PARTITION_LIB=options.partition_lib,
                       VIEW_READING=reading_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_reading.tcl")
    with open(log_path, "w") as log:
        status = subprocess.call(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.isfile(reading_path):
        fail("the timer's reading stopped (see %s)" % log_path)

    reading = read_reading(reading_path)
    view = read_view(options.view)
    misses = {"load": [], "insertion": [], "clock_to_output": []}
    compared = {"load": 0, "insertion": 0, "clock_to_output": 0}
    largest = {"load": 0.0, "insertion": 0.0, "clock_to_output": 0.0}
    unmodelled = 0

    for port, load in sorted(reading["load"].items()):
        if port not in view["capacitance"]:
            misses["load"].append((0.0, "%s has no capacitance in the view" % port))
            continue
        modelled = view["capacitance"][port]
        compared["load"] += 1
        largest["load"] = max(largest["load"], abs(modelled - load))
        if abs(modelled - load) > max(LOAD_LIMIT_PF, LOAD_SHARE * load):
            misses["load"].append((abs(modelled - load), "%s load %.5f pF in the view, %.5f pF in the reading"
                                   % (port, modelled, load)))

    for key, latency in sorted(reading["insertion"].items()):
        if key not in view["insertion"]:
            misses["insertion"].append((0.0, "%s %s %s insertion missing from the view" % key))
            continue
        modelled = view["insertion"][key]
        compared["insertion"] += 1
        largest["insertion"] = max(largest["insertion"], abs(modelled - latency))
        if abs(modelled - latency) > DELAY_LIMIT_NS:
            misses["insertion"].append((abs(modelled - latency), "%s %s %s insertion %.4f ns in the view, %.4f ns in the reading"
                                        % (key + (modelled, latency))))

    for key, (arrival, load) in sorted(reading["arrival"].items()):
        if key not in view["clock_to_output"]:
            unmodelled += 1
            continue
        modelled = at_load(*view["clock_to_output"][key], load)
        compared["clock_to_output"] += 1
        largest["clock_to_output"] = max(largest["clock_to_output"], abs(modelled - arrival))
        # Later than the reading is pessimistic for a late arc, earlier for
        # an early arc
        pessimistic = max(DELAY_LIMIT_NS, PESSIMISTIC_SHARE * arrival)
        above, below = (pessimistic, DELAY_LIMIT_NS) if key[2] == "max" else (DELAY_LIMIT_NS, pessimistic)
        if modelled - arrival > above or arrival - modelled > below:
            misses["clock_to_output"].append((abs(modelled - arrival), "%s from %s %s %s clock to output %.4f ns in the view, "
                                              "%.4f ns in the reading" % (key + (modelled, arrival))))

    name = os.path.basename(options.view)
    print("view check: %s against %s (C_UNIT %g pF)" % (name, os.path.basename(options.spef), unit))
    for kind, label, unit in (("load", "port loads", "pF"), ("insertion", "clock insertions", "ns"),
                              ("clock_to_output", "clock-to-output arcs", "ns")):
        print("  %-22s %4d compared, %4d differ, largest difference %.5f %s"
              % (label, compared[kind], len(misses[kind]), largest[kind], unit))
        for _, message in sorted(misses[kind], reverse=True)[:5]:
            print("    %s" % message)
    if unmodelled:
        print("  %d clock-to-output arrivals of the reading have no arc in the view" % unmodelled)
    if not compared["load"] or not compared["insertion"]:
        fail("%s: nothing to compare" % name)
    count = sum(len(found) for found in misses.values())
    if count:
        fail("%s: %d values differ from the corner's parasitics" % (name, count))
    print("view check: PASS %s" % name)


if __name__ == "__main__":
    main()
