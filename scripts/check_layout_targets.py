#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout_targets.py : outline, channels, ports, spares and seam landing
# ---------------------------------------------------------------------------

import argparse
import math
import re
import shutil
import subprocess
import sys
import tomllib

import numpy
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

PARTITION_UTILIZATION = 0.54
SPINE_UTILIZATION = 0.52
CHANNEL_LIMIT_UM = 40.0
SEAM_LANDING_LIMIT = 4
ASPECT_RANGE = (4.5, 5.5)
PORT_BUFFER_LIMIT_UM = 100.0
PARTITION_MASTER = "sce_stripe"
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap|filler)")
ANTENNA_DIODE = re.compile(r"^sg13g2_antenna")
STRIPE_PORT = re.compile(r"^stripe(\d)_(pixel_in\[\d+\]|valid_in|line_in|frame_in)$")
STRIPE_GROUPS = 4
STRIPE_GROUP_PORTS = 15
PARTITION_PIN = {"pixel_in": "pix_data_in", "valid_in": "pix_valid_in", "line_in": "pix_line_in", "frame_in": "pix_frame_in"}
# Hold repair names its buffers hold*, but delay cells also turn up under
# other names, so both are taken as hold cells
HOLD_NAME = re.compile(r"^hold\d")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
# A port's path to its partition pin is a few repeaters long, so a trace
# that grows past this has left the path
PATH_CELL_LIMIT = 64
FAULT_DISTANCE_UM = 500.0

# Spare cells (specification section 10.7): every logic cell has each kind
# within the reach, centre to centre. The bands above and below the
# partitions hold only port repeaters and need only the band's kinds.
SPARE_REACH_UM = 110.0
SPARE_NAME = re.compile(r"^spare_(\d+)_")
SPARE_MIX = ["sg13g2_inv_2", "sg13g2_buf_4", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1",
             "sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_sdfrbpq_1"]
SPARE_BAND_MIX = ["sg13g2_inv_2", "sg13g2_buf_4"]
SPARE_TIES = re.compile(r"^sg13g2_tie(lo|hi)$")
SETTING = r"^set\s+%s\s+([0-9.]+)"

SEAM_RTL = ["rtl/sce_pkg.sv", "rtl/sce_clock_gate.sv", "tb/cells/sg13g2_slgcp_1.v",
            "rtl/sce_closure_queue.sv", "tests/fixtures/seam_landing_tb.sv"]
# The bad input delays the record port by four cycles in front of the
# landing, which lands a record in five
LATE_LANDING = [
    ("  localparam int DEPTH = CLOSURE_CREDITS;\n",
     "  localparam int DEPTH = CLOSURE_CREDITS;\n"
     "  logic [3:0]       late_valid;\n"
     "  logic [3:0]       late_last;\n"
     "  logic [3:0][95:0] late_data;\n"
     "  always_ff @(posedge clk) begin\n"
     "    late_valid <= {late_valid[2:0], rec_valid_in};\n"
     "    late_last  <= {late_last[2:0], rec_last_in};\n"
     "    late_data  <= {late_data[2:0], rec_data_in};\n"
     "  end\n"),
    ("= rec_valid_in & ~rec_last_in;", "= late_valid[3] & ~late_last[3];"),
    ("= rec_valid_in & rec_last_in;", "= late_valid[3] & late_last[3];"),
    ("rec_data_in[", "late_data[3]["),
]

class Miss(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_path(path):
    path = Path(path)
    if not path.is_file():
        raise Miss("missing file %s" % path)
    return path


def read_text(path):
    return read_path(path).read_text()


def kit_lefs(kit):
    lefs = [Path(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    return lefs + sorted(Path(kit, "sg13g2_sram", "lef").glob("*.lef"))


def read_lef_sizes(kit):
    sizes = {}
    for lef in kit_lefs(kit):
        macro = None
        for line in read_text(lef).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Miss("no cell sizes read from %s" % kit)
    return sizes


def read_lef_outputs(kit):
    outputs = {}
    for lef in kit_lefs(kit):
        macro = pin = None
        for line in read_text(lef).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro] = set()
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    if not any(outputs.values()):
        raise Miss("no output pins read from %s" % kit)
    return outputs


def read_goal(path, figure):
    with open(read_path(path), "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return float(goal["max"])
    raise Miss("no %s goal in %s" % (figure, path))


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Miss("no %s section in %s" % (name, path))
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path, connectivity=False):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Miss("no units or die area in %s" % path)
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = int(match.group(6)) / scale, int(match.group(7)) / scale
        rows.append((match.group(1), x, y, count_x, count_y, step_x, step_y))
    if not rows:
        raise Miss("no rows in %s" % path)

    components = []
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise Miss("unplaced component %s in %s" % (words[0], path))
        components.append({"name": words[0], "master": words[1],
                           "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
                           "orient": place.group(4)})
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": rows, "components": components}
    if connectivity:
        layout["pins"] = read_pins(text, path, scale)
        layout["nets"] = read_nets(text, path)
    return layout


def read_pins(text, path, scale):
    # Centre of the first port's shapes, turned by the pin's orientation
    pins = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = re.findall(r"\+ (?:LAYER \S+|POLYGON \S+)((?: \( -?\d+ -?\d+ \))+)",
                            statement.split("+ PORT")[1] if "+ PORT" in statement else statement)
        if not place or not shapes:
            continue
        points = [(int(x), int(y)) for shape in shapes for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", shape)]
        offset_x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2
        offset_y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2
        turn = {"N": (offset_x, offset_y), "S": (-offset_x, -offset_y),
                "W": (-offset_y, offset_x), "E": (offset_y, -offset_x),
                "FN": (-offset_x, offset_y), "FS": (offset_x, -offset_y),
                "FW": (offset_y, offset_x), "FE": (-offset_y, -offset_x)}
        if place.group(4) not in turn:
            raise Miss("pin %s has orientation %s in %s" % (words[0], place.group(4), path))
        shift_x, shift_y = turn[place.group(4)]
        pins[words[0]] = ((int(place.group(2)) + shift_x) / scale, (int(place.group(3)) + shift_y) / scale)
    return pins


def read_nets(text, path):
    nets = {}
    for statement in section(text, "NETS", path):
        head = statement.split(" + ")[0]
        nets[head.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return nets


def core_box(layout, sizes):
    # Rows may be cut around macros, so the core is the box around all rows
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sizes:
            raise Miss("no size for row site %s" % site)
        width, height = sizes[site]
        boxes.append((x, y, x + count_x * max(step_x, width), y + count_y * max(step_y, height)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(component, sizes):
    if component["master"] not in sizes:
        raise Miss("no size for master %s of %s" % (component["master"], component["name"]))
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print("%-4s %s" % ("ok" if condition else "FAIL", message))
        if not condition:
            self.failures.append(message)


def partition_utilization(layout, sizes):
    core = core_box(layout, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in layout["components"]:
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        box = footprint(component, sizes)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if component["master"].startswith("RM_IHPSG13"):
            macros += area
        else:
            cells += area
    return core, cells, macros, (cells + macros) / core_area


def read_setting(root, level, name):
    path = Path(root, "flow", level, "settings.tcl")
    match = re.search(SETTING % name, read_text(path), re.M)
    if not match:
        raise Miss("no setting %s in %s" % (name, path))
    return float(match.group(1))


def placeable_utilization(layout, sizes, area, halo):
    # Standard cells over the area that the SRAMs and their halos leave free
    lx, ly, ux, uy = area
    free = (ux - lx) * (uy - ly)
    cells = 0.0
    for component in layout["components"]:
        if component["master"] == PARTITION_MASTER or PHYSICAL_ONLY.match(component["master"]):
            continue
        box = footprint(component, sizes)
        if component["master"].startswith("RM_IHPSG13"):
            box = (max(box[0] - halo, lx), max(box[1] - halo, ly), min(box[2] + halo, ux), min(box[3] + halo, uy))
            if box[0] < box[2] and box[1] < box[3]:
                free -= (box[2] - box[0]) * (box[3] - box[1])
        elif lx <= (box[0] + box[2]) / 2 <= ux:
            cells += (box[2] - box[0]) * (box[3] - box[1])
    return cells, free


def check_partition(checker, layout, sizes, root):
    core, cells, macros, utilization = partition_utilization(layout, sizes)
    print("partition core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2" %
          (core[2] - core[0], core[3] - core[1], cells, macros))
    print("partition utilization %.1f%% (target %.0f%% at the floorplan)" % (100 * utilization, 100 * PARTITION_UTILIZATION))
    checker.expect(cells > 0 and macros > 0, "partition holds standard cells and SRAMs")
    halo = read_setting(root, "sce_stripe", "macro_halo")
    cells, free = placeable_utilization(layout, sizes, core, halo)
    print("partition standard cells %.0f um2 over %.0f um2 placeable (SRAMs and %.0f um halos out): %.1f%%" %
          (cells, free, halo, 100 * cells / free))


def check_top(checker, layout, sizes, partition_die, root):
    width = partition_die[2] - partition_die[0]
    height = partition_die[3] - partition_die[1]
    sizes = dict(sizes)
    sizes[PARTITION_MASTER] = (width, height)

    partitions = sorted((component for component in layout["components"] if component["master"] == PARTITION_MASTER),
                        key=lambda component: component["x"])
    checker.expect(len(partitions) == 4, "four partitions placed in the top (%d found)" % len(partitions))
    if len(partitions) != 4:
        return
    boxes = [footprint(component, sizes) for component in partitions]
    core = core_box(layout, sizes)

    # Spine between the second and third partitions, over the core height
    spine = (boxes[1][2], core[1], boxes[2][0], core[3])
    spine_area = (spine[2] - spine[0]) * (spine[3] - spine[1])
    inside = outside = macros = 0.0
    for component in layout["components"]:
        if component["master"] == PARTITION_MASTER or PHYSICAL_ONLY.match(component["master"]):
            continue
        box = footprint(component, sizes)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if component["master"].startswith("RM_IHPSG13"):
            macros += area
        elif spine[0] <= box[0] and box[2] <= spine[2]:
            inside += area
        else:
            outside += area
    utilization = (inside + macros) / spine_area
    print("spine %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, cells outside the spine %.0f um2" %
          (spine[2] - spine[0], spine[3] - spine[1], inside, macros, outside))
    print("spine utilization %.1f%% (target %.0f%% at the floorplan)" % (100 * utilization, 100 * SPINE_UTILIZATION))
    halo = read_setting(root, "sce_top", "sram_halo")
    cells, free = placeable_utilization(layout, sizes, spine, halo)
    checker.expect(0 < free and 0 < cells < free,
                   "spine standard cells %.0f um2 over %.0f um2 placeable (SRAMs and %.0f um halos out): %.1f%%" %
                   (cells, free, halo, 100 * cells / free if free > 0 else 0.0))

    # Channels of the west and east pairs, over the partitions' height
    for left, right, name in ((0, 1, "west"), (2, 3, "east")):
        channel = (boxes[left][2], max(boxes[left][1], boxes[right][1]),
                   boxes[right][0], min(boxes[left][3], boxes[right][3]))
        gap = channel[2] - channel[0]
        checker.expect(0 < gap <= CHANNEL_LIMIT_UM + 1e-6,
                       "%s channel %s-%s is %.2f um wide (at most %.0f um)" %
                       (name, partitions[left]["name"], partitions[right]["name"], gap, CHANNEL_LIMIT_UM))
        intruders = [component["name"] for component in layout["components"]
                     if component["master"] != PARTITION_MASTER and overlap(footprint(component, sizes), channel)]
        checker.expect(not intruders, "%s channel holds no cells (%d found%s)" %
                       (name, len(intruders), ", first " + intruders[0] if intruders else ""))


def check_outline(checker, partition, top, root):
    for name, layout, limits in (("partition", partition, "sce_stripe.limits.toml"),
                                 ("top", top, "sce_top.limits.toml")):
        width = layout["die"][2] - layout["die"][0]
        height = layout["die"][3] - layout["die"][1]
        goal = read_goal(Path(root, "signoff", limits), "die_area_um2")
        print("%s die %.2f x %.2f um, %.0f um2 (goal at most %.0f um2, judged by sign-off)" %
              (name, width, height, width * height, goal))

    width = top["die"][2] - top["die"][0]
    height = top["die"][3] - top["die"][1]
    ratio = max(width, height) / min(width, height)
    checker.expect(ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1],
                   "top die aspect ratio %.2f:1 (%.1f to %.1f)" % (ratio, ASPECT_RANGE[0], ASPECT_RANGE[1]))


def centre(component, sizes):
    box = footprint(component, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def trace_stripe_ports(layout, outputs):
    # Each stripe input is followed through its repeaters to the partition pin
    cells = {component["name"]: component for component in layout["components"]}
    driven = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in cells and pin in outputs.get(cells[instance]["master"], ()):
                driven.setdefault(instance, []).append(net)

    def sinks(net):
        found = []
        for instance, pin in layout["nets"].get(net, []):
            if instance == "PIN":
                continue
            if instance not in cells:
                raise Miss("net %s connects unknown instance %s" % (net, instance))
            master = cells[instance]["master"]
            if ANTENNA_DIODE.match(master) or pin in outputs.get(master, ()):
                continue
            found.append((cells[instance], pin))
        return found

    paths = {}
    for port in sorted(layout["pins"]):
        match = STRIPE_PORT.match(port)
        if not match:
            continue
        if port not in layout["nets"]:
            raise Miss("no net on port %s" % port)
        first = [cell for cell, pin in sinks(port)]
        if not first:
            raise Miss("port %s drives no cell" % port)
        chain, ends, pending = [], [], [port]
        while pending:
            for cell, pin in sinks(pending.pop()):
                if cell["master"] == PARTITION_MASTER:
                    ends.append((cell["name"], pin))
                elif all(cell["name"] != seen["name"] for seen in chain):
                    chain.append(cell)
                    pending += driven.get(cell["name"], [])
            if len(chain) > PATH_CELL_LIMIT:
                raise Miss("path from port %s passes more than %d cells" % (port, PATH_CELL_LIMIT))
        name, bit = re.match(r"(\w+)(.*)", match.group(2)).groups()
        paths[port] = {"group": int(match.group(1)), "pin": layout["pins"][port],
                       "end": ("u_stripe" + match.group(1), PARTITION_PIN[name] + bit),
                       "first": first, "chain": chain, "ends": ends}
    return paths


def farthest(ports, cells_of, sizes):
    worst = (-1.0, None, None)
    for port, path in ports.items():
        for cell in cells_of(path):
            cell_x, cell_y = centre(cell, sizes)
            distance = abs(cell_x - path["pin"][0]) + abs(cell_y - path["pin"][1])
            if distance > worst[0]:
                worst = (distance, port, cell["name"])
    return worst


def is_hold_cell(cell):
    return bool(HOLD_NAME.match(cell["name"]) or HOLD_MASTER.match(cell["master"]))


def check_stripe_ports(checker, layout, sizes, outputs):
    paths = trace_stripe_ports(layout, outputs)
    print("stripe port distances are Manhattan, from the pin shape's centre to the cell's centre")
    for group in range(STRIPE_GROUPS):
        ports = {port: path for port, path in paths.items() if path["group"] == group}
        instance = "u_stripe%d" % group
        checker.expect(len(ports) == STRIPE_GROUP_PORTS,
                       "stripe%d has %d input ports (%d found)" % (group, STRIPE_GROUP_PORTS, len(ports)))
        if not ports:
            continue
        strays = sorted(port for port, path in ports.items() if path["ends"] != [path["end"]])
        checker.expect(not strays, "stripe%d ports each reach only their own pin of %s (%d do not%s)" %
                       (group, instance, len(strays), ", first " + strays[0] if strays else ""))

        distance, port, cell = farthest(ports, lambda path: path["first"], sizes)
        checker.expect(distance <= PORT_BUFFER_LIMIT_UM,
                       "stripe%d port buffers at most %.0f um from their ports (farthest %.1f um, %s to %s)" %
                       (group, PORT_BUFFER_LIMIT_UM, distance, port, cell))

        distance, port, cell = farthest(ports, lambda path: [cell for cell in path["chain"] if is_hold_cell(cell)], sizes)
        if port is None:
            print("stripe%d paths hold no cell named hold* or delay cell, so no hold cell distance is checked" % group)
        else:
            checker.expect(distance <= PORT_BUFFER_LIMIT_UM,
                           "stripe%d hold cells at most %.0f um from their ports (farthest %.1f um, %s to %s)" %
                           (group, PORT_BUFFER_LIMIT_UM, distance, port, cell))

        distance, port, cell = farthest(ports, lambda path: path["chain"], sizes)
        print("stripe%d paths pass at most %d cells, the farthest %.1f um from its port (%s to %s)" %
              (group, max(len(path["chain"]) for path in ports.values()), distance, port, cell))


def spare_use(layout, outputs):
    # A spare is in use once an input leaves its tie net or an output gains a load
    cells = {component["name"]: component for component in layout["components"]}
    tie_nets = set()
    pins_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in cells and SPARE_TIES.match(cells[instance]["master"]):
                tie_nets.add(net)
            pins_of.setdefault(instance, []).append((pin, net, len(connections)))
    used = set()
    for name, component in cells.items():
        if not SPARE_NAME.match(name) or SPARE_TIES.match(component["master"]):
            continue
        for pin, net, count in pins_of.get(name, []):
            if pin in outputs.get(component["master"], ()):
                if count > 1:
                    used.add(name)
            elif pin != "CLK" and net not in tie_nets:
                used.add(name)
    return used


def check_spares(checker, level, layout, sizes, outputs, bands):
    spares = [component for component in layout["components"]
              if SPARE_NAME.match(component["name"]) and not SPARE_TIES.match(component["master"])]
    logic = [component for component in layout["components"]
             if component["master"].startswith("sg13g2_") and not SPARE_NAME.match(component["name"])
             and not PHYSICAL_ONLY.match(component["master"]) and not ANTENNA_DIODE.match(component["master"])
             and not SPARE_TIES.match(component["master"])]
    clusters = {SPARE_NAME.match(component["name"]).group(1) for component in spares}
    area = sum((footprint(component, sizes)[2] - component["x"]) * (footprint(component, sizes)[3] - component["y"])
               for component in layout["components"] if SPARE_NAME.match(component["name"]))
    used = spare_use(layout, outputs)
    print("%s spares: %d clusters, %d spare cells (%.1f%% of %d logic cells), %.0f um2 with their ties, %d in use" %
          (level, len(clusters), len(spares), 100.0 * len(spares) / max(len(logic), 1), len(logic), area, len(used)))
    if used:
        print("%s spares in use: %s" % (level, ", ".join(sorted(used))))
    checker.expect(len(spares) > 0 and len(logic) > 0, "%s holds spare cells and logic cells" % level)
    if not spares or not logic:
        return

    centres = numpy.array([centre(component, sizes) for component in logic])
    in_band = numpy.zeros(len(logic), dtype=bool)
    for low, high in bands:
        in_band |= (centres[:, 0] >= low) & (centres[:, 0] <= high)
    print("%s spare reach is the distance between cell centres; %d cells lie in the port bands" % (level, in_band.sum()))
    for kind in SPARE_MIX:
        needed = centres if kind in SPARE_BAND_MIX else centres[~in_band]
        names = [component["name"] for component in logic]
        if kind not in SPARE_BAND_MIX:
            names = [name for name, band in zip(names, in_band) if not band]
        if len(needed) == 0:
            continue
        figures = []
        for pool in (spares, [component for component in spares if component["name"] not in used]):
            places = numpy.array([centre(component, sizes) for component in pool if component["master"] == kind])
            if len(places) == 0:
                figures.append((float("inf"), None))
                continue
            nearest = numpy.full(len(needed), numpy.inf)
            for start in range(0, len(places), 64):
                block = places[start:start + 64]
                distance = numpy.hypot(needed[:, None, 0] - block[None, :, 0], needed[:, None, 1] - block[None, :, 1])
                nearest = numpy.minimum(nearest, distance.min(axis=1))
            worst = int(nearest.argmax())
            figures.append((float(nearest[worst]), names[worst]))
        (distance, name), (free_distance, _) = figures
        count = sum(1 for component in spares if component["master"] == kind)
        checker.expect(distance <= SPARE_REACH_UM,
                       "%s %s: %d spares, every logic cell within %.0f um (farthest %.1f um, %s; %.1f um to a free one)" %
                       (level, kind, count, SPARE_REACH_UM, distance, name, free_distance))


def remove_spare_cluster(layout, sizes):
    # The cluster nearest the core's middle goes, with its ties
    core = core_box(layout, sizes)
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    spares = [component for component in layout["components"] if SPARE_NAME.match(component["name"])]
    if not spares:
        raise Miss("no spare cluster to take out")
    nearest = min(spares, key=lambda component: math.dist(centre(component, sizes), middle))
    cluster = SPARE_NAME.match(nearest["name"]).group(1)
    layout["components"] = [component for component in layout["components"]
                            if not (SPARE_NAME.match(component["name"]) and
                                    SPARE_NAME.match(component["name"]).group(1) == cluster)]
    print("fault: spare cluster %s taken out of the partition" % cluster)


def check_seam_wiring(checker, root):
    top = read_text(Path(root, "rtl", "sce_top.sv"))
    record_path = read_text(Path(root, "rtl", "sce_record_path.sv"))
    for port, net in (("rec_valid_out", "rec_valid"), ("rec_last_out", "rec_last"), ("rec_data_out", "rec_data")):
        wired = re.findall(r"\.%s\s*\(\s*%s\[(\d)\]\s*\)" % (port, net), top)
        checker.expect(sorted(wired) == ["0", "1", "2", "3"], "partition %s drives %s[k] of the top directly" % (port, net))
        assigned = re.search(r"(assign\s+%s\b|\b%s\s*(\[[^]]*\])?\s*<=)" % (net, net), top)
        checker.expect(not assigned, "%s is not assigned or registered in the top" % net)
        into = re.search(r"\.%s\s*\(\s*%s\s*\)" % (port.replace("_out", "_in"), net), top)
        checker.expect(bool(into), "%s feeds the record path unchanged" % net)
        lane = re.search(r"\.%s\s*\(\s*%s\[k\]\s*\)" % (port.replace("_out", "_in"), port.replace("_out", "_in")),
                         record_path)
        checker.expect(bool(lane), "%s reaches the lane's landing unit unchanged" % port.replace("_out", "_in"))


def check_seam_latency(checker, root, work, late_landing):
    work = Path(work)
    shutil.rmtree(work / "rtl", ignore_errors=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    files = []
    for name in SEAM_RTL:
        source = Path(root, name)
        text = read_text(source)
        if late_landing and source.name == "sce_closure_queue.sv":
            for before, after in LATE_LANDING:
                if before not in text:
                    raise Miss("line %r not found in %s" % (before.strip(), source))
                text = text.replace(before, after)
        target = work / "rtl" / source.name
        target.write_text(text)
        files.append(str(target))

    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--top-module", "seam_landing_tb", "-Mdir", str(work / "obj"), "-j", "2"] + files,
                           capture_output=True, text=True)
    if build.returncode != 0:
        raise Miss("seam landing bench did not build:\n" + build.stderr[-2000:])
    run = subprocess.run([str(work / "obj" / "Vseam_landing_tb")], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    figure = re.search(r"^FIGURE seam_landing_cycles (\d+)$", run.stdout, re.M)
    if run.returncode != 0 or not figure or "BENCH PASS" not in run.stdout:
        raise Miss("seam landing bench failed, see %s" % (work / "run.log"))
    cycles = int(figure.group(1))
    checker.expect(cycles <= SEAM_LANDING_LIMIT,
                   "seam records land in %d cycles after the partition port flop (at most %d)" % (cycles, SEAM_LANDING_LIMIT))


# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

def move_into_channel(layout, sizes, partition_die):
    width = partition_die[2] - partition_die[0]
    partitions = sorted((component for component in layout["components"] if component["master"] == PARTITION_MASTER),
                        key=lambda component: component["x"])
    victim = next(component for component in layout["components"]
                  if component["master"].startswith("sg13g2_") and not PHYSICAL_ONLY.match(component["master"]))
    victim["x"] = partitions[0]["x"] + width + 5.0
    victim["y"] = partitions[0]["y"] + 100.0
    print("fault: %s moved into the west channel" % victim["name"])


def stretch_die(path, work):
    # The longer side grows by half in a copy of the DEF
    text = read_text(path)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise Miss("no die area in %s" % path)
    left, bottom, right, top = (int(value) for value in die.groups())
    if right - left >= top - bottom:
        right = left + (right - left) * 3 // 2
    else:
        top = bottom + (top - bottom) * 3 // 2
    copy = Path(work, "layout", "stretched.def")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:die.start()] + "DIEAREA ( %d %d ) ( %d %d )" % (left, bottom, right, top) + text[die.end():])
    print("fault: die stretched by half along its longer side in %s" % copy)
    return copy


def move_port_buffer(layout):
    port = "stripe0_valid_in"
    if port not in layout["pins"] or port not in layout["nets"]:
        raise Miss("no port %s to move the buffer of" % port)
    cells = {component["name"]: component for component in layout["components"]}
    buffer = next((cells[instance] for instance, pin in layout["nets"][port]
                   if instance in cells and not ANTENNA_DIODE.match(cells[instance]["master"])), None)
    if buffer is None:
        raise Miss("port %s drives no cell" % port)
    pin_x, pin_y = layout["pins"][port]
    inward = -1.0 if pin_y > (layout["die"][1] + layout["die"][3]) / 2 else 1.0
    buffer["x"], buffer["y"] = pin_x, pin_y + inward * FAULT_DISTANCE_UM
    print("fault: %s, the buffer of %s, moved %.0f um from the port" % (buffer["name"], port, FAULT_DISTANCE_UM))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True, help="build folder for the seam landing bench and faulted layouts")
    parser.add_argument("--root", default=".")
    parser.add_argument("--fault", choices=["channel", "seam", "outline", "port-buffer", "spare-cluster"])
    arguments = parser.parse_args()

    checker = Checker()
    try:
        sizes = read_lef_sizes(arguments.kit)
        outputs = read_lef_outputs(arguments.kit)
        partition = read_def(arguments.partition_def, connectivity=True)
        top_def = arguments.top_def
        if arguments.fault == "outline":
            top_def = stretch_die(top_def, arguments.work)
        top = read_def(top_def, connectivity=True)
        print("partition layout %s" % arguments.partition_def)
        check_partition(checker, partition, sizes, arguments.root)
        if arguments.fault == "spare-cluster":
            remove_spare_cluster(partition, sizes)
        check_spares(checker, "partition", partition, sizes, outputs, [])
        print("top layout %s" % top_def)
        if arguments.fault == "channel":
            move_into_channel(top, sizes, partition["die"])
        check_top(checker, top, sizes, partition["die"], arguments.root)
        width = partition["die"][2] - partition["die"][0]
        bands = [(component["x"], component["x"] + width) for component in top["components"]
                 if component["master"] == PARTITION_MASTER]
        check_spares(checker, "top", top, sizes, outputs, bands)
        check_outline(checker, partition, top, arguments.root)
        if arguments.fault == "port-buffer":
            move_port_buffer(top)
        check_stripe_ports(checker, top, sizes, outputs)
        check_seam_wiring(checker, arguments.root)
        if arguments.fault == "seam":
            print("fault: record port four cycles late at the landing")
        check_seam_latency(checker, arguments.root, arguments.work, arguments.fault == "seam")
    except Miss as miss:
        print("layout targets: FAIL %s" % miss)
        return 1

    if checker.failures:
        print("layout targets: FAIL %d of the checks above" % len(checker.failures))
        return 1
    print("layout targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
