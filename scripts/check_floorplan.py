#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed partition against its floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_\d+_")

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

UTILIZATION_TOLERANCE = 0.04
PLACED_UTILIZATION_LIMIT = 0.70
CHAIN_SPREAD = 0.01
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BAND_MASTERS = ("RM_IHPSG13_2P_512x32", "RM_IHPSG13_2P_512x16")
COLUMN_MASTER = "RM_IHPSG13_1P_256x64"
PIXEL_PINS = re.compile(r"pix_(data|valid|line|frame)_in")
REPAIR_CELLS = re.compile(r"^(load_slew|rebuffer|fanout|split|wire|hold|max_length|input|output|place)\d*")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(kit):
    sizes = {}
    lefs = list(Path(kit, "sg13g2_stdcell", "lef").glob("sg13g2_stdcell.lef"))
    lefs += list(Path(kit, "sg13g2_sram", "lef").glob("*.lef"))
    for lef in lefs:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    start = text.index("\n%s " % section)
    end = text.index("\nEND %s" % section, start)
    body = text[text.index("\n", start + 1):end]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[0]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins[name] = {
            "layers": layers,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in statement,
        }

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD)?\s*(\w+) \d+", text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers}


def unescape(name):
    return name.replace("\\", "")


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


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(check, design, settings):
    die = design["die"]
    check.expect(abs(die[2] - float(settings["die_width"])) < 0.01 and abs(die[3] - float(settings["die_height"])) < 0.01,
                 "outline %.2f x %.2f um as set" % (die[2], die[3]))


def check_utilization(check, design, settings, sizes):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[2] - 2 * margin) * (die[3] - 2 * margin)
    total = 0.0
    design_cells = 0.0
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        total += width * height
        if not REPAIR_CELLS.match(name) and not component["master"].startswith("sg13g2_tie"):
            design_cells += width * height
    target = float(settings["target_util"])
    check.expect(abs(design_cells / core - target) <= UTILIZATION_TOLERANCE,
                 "utilization of the synthesized cells and SRAMs %.1f%% (target %.0f%% +- %.0f)"
                 % (100 * design_cells / core, 100 * target, 100 * UTILIZATION_TOLERANCE))
    check.expect(total / core <= PLACED_UTILIZATION_LIMIT,
                 "placed utilization with repair cells %.1f%% (at most %.0f%%)"
                 % (100 * total / core, 100 * PLACED_UTILIZATION_LIMIT))


def check_macros(check, design, settings, sizes):
    die = design["die"]
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    check.expect(len(macros) == 4, "four SRAMs placed (%d)" % len(macros))
    boxes = {}
    for name, component in sorted(macros.items()):
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), "%s is fixed" % name)
        box = macro_box(component, sizes)
        boxes[name] = box
        inside = box[0] >= margin - 0.01 and box[1] >= margin - 0.01 and \
            box[2] <= die[2] - margin + 0.01 and box[3] <= die[3] - margin + 0.01
        check.expect(inside, "%s inside the core" % name)
        master = component["master"]
        if master.startswith(BAND_MASTERS):
            check.expect(component["orient"] == "N", "%s upright (R0), pins facing south" % name)
            check.expect(die[3] - margin - box[3] < 2 * float(settings["row_height"]) + 0.01,
                         "%s in the north band" % name)
        elif master.startswith(COLUMN_MASTER):
            west = box[0] < die[2] / 2
            wanted = "W" if west else "E"
            check.expect(component["orient"] == wanted,
                         "%s turned %s so that its pins face the middle" % (name, "R90" if west else "R270"))
            edge = box[0] - margin if west else die[2] - margin - box[2]
            check.expect(edge < 0.5, "%s on the %s edge" % (name, "west" if west else "east"))

    # Keep-outs: no standard cell within a halo of a macro
    intruders = 0
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for box in boxes.values():
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] + halo and cell[3] > box[1] - halo:
                intruders += 1
    check.expect(intruders == 0, "no cell inside the %.0f um keep-out of a macro (%d)" % (halo, intruders))


def check_pins(check, design, settings):
    die = design["die"]
    south_west = 0
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            check.expect(all(layer == SUPPLY_PIN_LAYER for layer in pin["layers"]),
                         "supply pin %s on %s" % (name, SUPPLY_PIN_LAYER))
            continue
        plain = unescape(name)
        if pin["x"] is None:
            wrong.append(plain + " (unplaced)")
            continue
        north = abs(pin["y"] - die[3]) < 2.0
        south = pin["y"] < 2.0
        if PIXEL_PINS.match(plain):
            if not north:
                wrong.append(plain + " (not north)")
        elif plain == settings["clock_pin"]:
            check.expect(south and abs(pin["x"] - die[2] / 2) < 0.01 * die[2],
                         "clock pin at the middle of the south edge (x %.2f)" % pin["x"])
        else:
            if not south or pin["x"] > die[2] / 2:
                wrong.append(plain + " (not south-west)")
            else:
                south_west += 1
        if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER) for layer in pin["layers"]):
            wrong.append(plain + " (above %s)" % TOP_SIGNAL_LAYER)
    check.expect(not wrong, "pin sides and layers (%d south-west pins; wrong: %s)"
                 % (south_west, ", ".join(wrong[:8]) or "none"))


def check_routing_layers(check, design, settings):
    top = settings["signal_layers"].split("-")[-1]
    check.expect(LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                 "signal layers %s end at or below %s" % (settings["signal_layers"], TOP_SIGNAL_LAYER))
    above = [layer for layer in design["special_layers"]
             if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(SUPPLY_PIN_LAYER)]
    check.expect(not above, "grid ends at %s (found above: %s)" % (SUPPLY_PIN_LAYER, ", ".join(above) or "none"))


def check_chains(check, design, settings):
    components = design["components"]
    loads = {}
    driven = {}
    port_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_net[unescape(pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
                if pin in ("Q", "X", "Y"):
                    driven[(instance, pin)] = net

    def next_flops(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "SCD":
                found.append((instance, depth))
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)) and depth < 24:
                out = driven.get((instance, "X" if BUFFERS.match(master) else "Y"))
                if out:
                    found += next_flops(out, depth + (1 if INVERTERS.match(master) else 0))
        return found

    def reaches(net, target, inversions=0, depth=0):
        if net == target:
            return inversions % 2 == 0
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)) and depth < 24:
                out = driven.get((instance, "X" if BUFFERS.match(master) else "Y"))
                if out and reaches(out, target, inversions + (1 if INVERTERS.match(master) else 0), depth + 1):
                    return True
        return False

    # Spare flops (specification, section 10.7) are placed after the chains
    # are stitched and stay out of them
    scan = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    spares = {name for name in scan if SPARE_NAME.match(name)}
    flops = scan - spares
    chains = int(settings["scan_chains"])
    seen = set()
    lengths = []
    for chain in range(chains):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        inverted = 0
        tail = port_net.get("scan_out[%d]" % chain)
        while net is not None and not reaches(net, tail):
            found = next_flops(net)
            if len(found) != 1:
                break
            flop, inversions = found[0]
            inverted += inversions
            if flop in seen:
                break
            seen.add(flop)
            length += 1
            net = driven.get((flop, "Q"))
        closed = net is not None and reaches(net, tail)
        check.expect(closed and inverted % 2 == 0,
                     "chain %d runs from scan_in[%d] to scan_out[%d] (%d flops)" % (chain, chain, chain, length))
        lengths.append(length)
    check.expect(seen == flops, "every scan flop but the spares sits on exactly one chain (%d of %d)" % (len(seen), len(flops)))
    check.expect(not (seen & spares), "no spare flop sits on a chain (%d spares, %d on chains)" % (len(spares), len(seen & spares)))
    if lengths and min(lengths) > 0:
        check.expect((max(lengths) - min(lengths)) <= max(1, CHAIN_SPREAD * max(lengths)),
                     "chains balanced (%s)" % " ".join(str(length) for length in lengths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("kit")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.kit)
    design = read_def(args.def_file)

    check = Checker()
    check_outline(check, design, settings)
    check_utilization(check, design, settings, sizes)
    check_macros(check, design, settings, sizes)
    check_pins(check, design, settings)
    check_routing_layers(check, design, settings)
    check_chains(check, design, settings)

    if check.failures:
        print("FLOORPLAN CHECK FAIL: %d item(s)" % len(check.failures))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
