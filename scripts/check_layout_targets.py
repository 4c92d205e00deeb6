#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout_targets.py : utilization, partition channels and seam landing latency
# ---------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

PARTITION_UTILIZATION = 0.54
SPINE_UTILIZATION = 0.52
CHANNEL_LIMIT_UM = 40.0
SEAM_LANDING_LIMIT = 4
PARTITION_MASTER = "sce_stripe"
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap|filler)")

SEAM_RTL = ["rtl/sce_pkg.sv", "rtl/sce_clock_gate.sv", "tb/cells/sg13g2_slgcp_1.v",
            "rtl/sce_closure_queue.sv", "tests/fixtures/seam_landing_tb.sv"]
# The bad input delays the landing flops by three more cycles
LATE_LANDING = [
    ("  logic [95:0] land_data;\n",
     "  logic [95:0] land_data;\n"
     "  logic [2:0]       valid_late;\n"
     "  logic [2:0]       last_late;\n"
     "  logic [2:0][95:0] data_late;\n"
     "  always_ff @(posedge clk) begin\n"
     "    valid_late <= {valid_late[1:0], rec_valid_in};\n"
     "    last_late  <= {last_late[1:0], rec_last_in};\n"
     "    data_late  <= {data_late[1:0], rec_data_in};\n"
     "  end\n"),
    ("land_valid <= rec_valid_in;", "land_valid <= valid_late[2];"),
    ("land_last  <= rec_last_in;", "land_last  <= last_late[2];"),
    ("land_data <= rec_data_in;", "land_data <= data_late[2];"),
]

class Miss(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Miss("missing file %s" % path)
    return path.read_text()


def read_lef_sizes(kit):
    sizes = {}
    lefs = [Path(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(Path(kit, "sg13g2_sram", "lef").glob("*.lef"))
    for lef in lefs:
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


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Miss("no %s section in %s" % (name, path))
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path):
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
    return {"die": [int(value) / scale for value in die.groups()], "rows": rows, "components": components}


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


def check_partition(checker, layout, sizes):
    core, cells, macros, utilization = partition_utilization(layout, sizes)
    print("partition core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2" %
          (core[2] - core[0], core[3] - core[1], cells, macros))
    print("partition utilization %.1f%% (target %.0f%% at the floorplan)" % (100 * utilization, 100 * PARTITION_UTILIZATION))
    checker.expect(cells > 0 and macros > 0, "partition holds standard cells and SRAMs")


def check_top(checker, layout, sizes, partition_die):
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
    shutil.rmtree(work, ignore_errors=True)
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
                            "--top-module", "seam_landing_tb", "-Mdir", str(work / "obj"), "-j", "3"] + files,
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True, help="build folder for the seam landing bench")
    parser.add_argument("--root", default=".")
    parser.add_argument("--fault", choices=["channel", "seam"])
    arguments = parser.parse_args()

    checker = Checker()
    try:
        sizes = read_lef_sizes(arguments.kit)
        partition = read_def(arguments.partition_def)
        top = read_def(arguments.top_def)
        print("partition layout %s" % arguments.partition_def)
        check_partition(checker, partition, sizes)
        print("top layout %s" % arguments.top_def)
        if arguments.fault == "channel":
            move_into_channel(top, sizes, partition["die"])
        check_top(checker, top, sizes, partition["die"])
        check_seam_wiring(checker, arguments.root)
        if arguments.fault == "seam":
            print("fault: landing flops three cycles late")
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
