# ---------------------------------------------------------------------------
# pin_table.py : pin table by side from a block abstract
# ---------------------------------------------------------------------------

import argparse
import re
import sys

SIDES = ("north", "south", "west", "east")


def fail(message):
    print("pin table: FAIL " + message)
    sys.exit(1)


def read_macro(path, macro):
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "", "rects": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1].lower()
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["rects"].append((layer, [float(value) for value in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == macro):
            if words[0] == "END":
                break
            pin = None
    if size is None or not pins:
        fail("no macro %s with pins in %s" % (macro, path))
    return size, pins


def side_of(rect, size):
    left, bottom, right, top = rect
    width, height = size
    distances = {"south": bottom, "north": height - top, "west": left, "east": width - right}
    return min(distances, key=distances.get)


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

size, pins = read_macro(arguments.lef, arguments.macro)

# ---------------------------------------------------------------------------
# Signal pins, one row per bus or single pin
# ---------------------------------------------------------------------------

buses = {}
for name, pin in pins.items():
    if pin["use"] in ("power", "ground"):
        continue
    if not pin["rects"]:
        fail("pin %s has no shape" % name)
    layer, rect = pin["rects"][0]
    match = re.match(r"(.+)\[(\d+)\]$", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    entry = buses.setdefault(base, {"direction": pin["direction"], "bits": [], "layers": set(), "sides": set(),
                                    "x": [], "y": []})
    entry["bits"].append(bit)
    entry["layers"].add(layer)
    entry["sides"].add(side_of(rect, size))
    entry["x"].append((rect[0] + rect[2]) / 2)
    entry["y"].append((rect[1] + rect[3]) / 2)

rows = []
for base, entry in buses.items():
    if len(entry["sides"]) != 1:
        fail("%s spreads over the sides %s" % (base, sorted(entry["sides"])))
    side = entry["sides"].pop()
    bits = [bit for bit in entry["bits"] if bit is not None]
    label = "%s[%d:%d]" % (base, max(bits), min(bits)) if bits else base
    span = lambda values: "%.2f" % values[0] if max(values) - min(values) < 0.005 else "%.2f to %.2f" % (min(values), max(values))
    rows.append((SIDES.index(side), min(entry["x"]) if side in ("north", "south") else min(entry["y"]),
                 [side, "``%s``" % label, entry["direction"], ", ".join(sorted(entry["layers"])),
                  span(sorted(entry["x"])), span(sorted(entry["y"]))]))
rows.sort(key=lambda row: (row[0], row[1]))

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

supplies = []
for name, pin in sorted(pins.items()):
    if pin["use"] not in ("power", "ground"):
        continue
    layers = sorted({layer for layer, _ in pin["rects"]})
    widths = sorted({round(min(rect[2] - rect[0], rect[3] - rect[1]), 2) for _, rect in pin["rects"]})
    supplies.append([name, pin["use"], ", ".join(layers), str(len(pin["rects"])), ", ".join("%.2f" % width for width in widths)])
if {row[0] for row in supplies} != {"VDD", "VSS"}:
    fail("supply pins %s" % [row[0] for row in supplies])


def table(handle, widths, headings, body):
    handle.write(".. list-table::\n   :header-rows: 1\n   :widths: %s\n\n" % " ".join(str(width) for width in widths))
    for row in [headings] + body:
        for index, value in enumerate(row):
            handle.write("   %s %s\n" % ("* -" if index == 0 else "  -", value))
    handle.write("\n")


with open(arguments.out, "w") as handle:
    handle.write("The signal pins of ``%s`` (%.2f x %.2f um) are given below by side, west to east and south to\n"
                 "north, with pin centres in um from the lower left corner of the block in R0.\n\n" % ((arguments.macro,) + size))
    table(handle, [8, 30, 8, 10, 24, 20], ["Side", "Pin", "Direction", "Layer", "x (um)", "y (um)"], [row[2] for row in rows])
    handle.write("The supply pins are given below. Each shape is a strap across the block.\n\n")
    table(handle, [12, 12, 16, 12, 16], ["Pin", "Use", "Layer", "Shapes", "Width (um)"], supplies)
print("pin table: %d signal pins in %d rows, written to %s" % (sum(len(entry["bits"]) for entry in buses.values()), len(rows), arguments.out))
