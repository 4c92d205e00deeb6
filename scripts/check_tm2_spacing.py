#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR) on a DEF
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

LAYER = "TopMetal2"
DEFAULT_WIRE_WIDTH = 2.0


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

def statements(text, section):
    match = re.search(r"^\s*%s\b.*?;(.*?)^\s*END %s\b" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip()]


def path_rects(layer, width, points, extension):
    rects = []
    half = width / 2.0
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if y1 == y2:
            lo, hi = sorted((x1, x2))
            rects.append((layer, lo - extension, y1 - half, hi + extension, y1 + half))
        elif x1 == x2:
            lo, hi = sorted((y1, y2))
            rects.append((layer, x1 - half, lo - extension, x1 + half, hi + extension))
    if len(points) == 1:
        x, y = points[0]
        rects.append((layer, x - half, y - half, x + half, y + half))
    return rects


def parse_points(tokens, start):
    points = []
    vias = []
    index = start
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            x = tokens[index + 1]
            y = tokens[index + 2]
            end = tokens.index(")", index)
            px = last[0] if x == "*" else float(x)
            py = last[1] if y == "*" else float(y)
            last = (px, py)
            points.append(last)
            index = end + 1
        elif re.match(r"^[A-Za-z_][\w\.\-\[\]]*$", token) and token not in ("NEW", "+") and last is not None:
            vias.append((token, last))
            index += 1
        else:
            break
    return points, vias, index


def via_extents(text, scale):
    """TopMetal2 pads of the vias defined in the DEF, relative to the via origin."""
    pads = {}
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        if "VIARULE" in statement and LAYER in statement:
            numbers = lambda key, count: [float(v) for v in re.search(
                r"\+ %s%s" % (key, r"\s+(\S+)" * count), statement).groups()]
            layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement).groups()
            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            enc = numbers("ENCLOSURE", 4)
            rows, cols = (1, 1)
            if "+ ROWCOL" in statement:
                rows, cols = [int(v) for v in numbers("ROWCOL", 2)]
            array_x = cols * cut_x + (cols - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            enc_x, enc_y = (enc[0], enc[1]) if layers[0] == LAYER else (enc[2], enc[3])
            half_x = array_x / 2 + enc_x
            half_y = array_y / 2 + enc_y
            pads[name] = [(-half_x / scale, -half_y / scale, half_x / scale, half_y / scale)]
        else:
            found = re.findall(r"\+ RECT\s+%s\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)" % LAYER, statement)
            if found:
                pads[name] = [tuple(float(v) / scale for v in rect) for rect in found]
    return pads


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pads = via_extents(text, scale)
    rects = []
    unknown_vias = set()

    def add_vias(vias, net):
        for name, (x, y) in vias:
            if name in pads:
                for lx, ly, ux, uy in pads[name]:
                    rects.append((net, x / scale + lx, y / scale + ly, x / scale + ux, y / scale + uy))
            elif LAYER.lower() in name.lower() or "top2" in name.lower():
                unknown_vias.add(name)

    # Special wiring has flush ends; regular wiring extends half its width.
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in statements(text, section):
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            net = tokens[1]
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens) \
                        and not tokens[index + 1] == "(":
                    layer = tokens[index + 1]
                    index += 2
                    width = DEFAULT_WIRE_WIDTH
                    if special:
                        width = float(tokens[index]) / scale
                        index += 1
                    while index < len(tokens) and tokens[index] == "+":
                        index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
                    if index < len(tokens) and tokens[index] == "TAPER":
                        index += 1
                    points, vias, index = parse_points(tokens, index)
                    points = [(x / scale, y / scale) for x, y in points]
                    if layer == LAYER:
                        extension = 0.0 if special else width / 2
                        rects += [(net,) + r[1:] for r in path_rects(layer, width, points, extension)]
                    add_vias(vias, net)
                # Taken as absolute, as in special wiring. Regular wiring gives
                # patches relative to the last point, which the top never puts on
                # this layer.
                elif token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == LAYER:
                    values = [float(v) / scale for v in tokens[index + 2:index + 10] if v not in "()"]
                    rects.append((net, values[0], values[1], values[2], values[3]))
                    index += 8
                else:
                    index += 1

    # Pin shapes, placed without rotation as the grid and pin placer write them
    for statement in statements(text, "PINS"):
        net = re.search(r"\+ NET\s+(\S+)", statement)
        net = net.group(1) if net else statement.split()[1]
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = float(place.group(1)), float(place.group(2))
            for lx, ly, ux, uy in re.findall(
                    r"\+ LAYER\s+%s(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)" % LAYER, port):
                if place.group(3) not in ("N", "FN", "S", "FS"):
                    raise ValueError("pin %s has orientation %s" % (net, place.group(3)))
                sign_x = -1 if place.group(3) in ("S", "FN") else 1
                sign_y = -1 if place.group(3) in ("S", "FS") else 1
                xs = sorted((px + sign_x * float(lx), px + sign_x * float(ux)))
                ys = sorted((py + sign_y * float(ly), py + sign_y * float(uy)))
                rects.append((net, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    return rects, unknown_vias


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

def drop_contained(rects):
    """Remove shapes that lie inside another one (via pads, pins on straps)."""
    order = sorted(rects, key=lambda r: -(r[3] - r[1]) * (r[4] - r[2]))
    kept = []
    buckets = defaultdict(list)
    step = 200.0
    for rect in order:
        _, lx, ly, ux, uy = rect
        cell = (int(lx // step), int(ly // step))
        inside = False
        for other in buckets[cell]:
            if other[1] <= lx + 1e-6 and other[2] <= ly + 1e-6 and other[3] >= ux - 1e-6 and other[4] >= uy - 1e-6:
                inside = True
                break
        if inside:
            continue
        kept.append(rect)
        for bx in range(int(lx // step), int(ux // step) + 1):
            for by in range(int(ly // step), int(uy // step) + 1):
                buckets[(bx, by)].append(rect)
    return kept


def measure(rects, wide_width, wide_space, wide_run):
    shapes = drop_contained(rects)
    wide = [r for r in shapes if min(r[3] - r[1], r[4] - r[2]) > wide_width + 1e-6]
    step = 200.0
    buckets = defaultdict(list)
    for index, (_, lx, ly, ux, uy) in enumerate(shapes):
        for bx in range(int((lx - wide_space) // step), int((ux + wide_space) // step) + 1):
            for by in range(int((ly - wide_space) // step), int((uy + wide_space) // step) + 1):
                buckets[(bx, by)].append(index)

    violations = {}
    closest = None
    for a in wide:
        _, alx, aly, aux, auy = a
        candidates = set()
        for bx in range(int((alx - wide_space) // step), int((aux + wide_space) // step) + 1):
            for by in range(int((aly - wide_space) // step), int((auy + wide_space) // step) + 1):
                candidates.update(buckets[(bx, by)])
        for index in candidates:
            b = shapes[index]
            if b is a:
                continue
            _, blx, bly, bux, buy = b
            run_x = min(aux, bux) - max(alx, blx)
            run_y = min(auy, buy) - max(aly, bly)
            gap_y = max(bly - auy, aly - buy)
            gap_x = max(blx - aux, alx - bux)
            for run, gap in ((run_x, gap_y), (run_y, gap_x)):
                if run > wide_run + 1e-6 and gap > 1e-6:
                    if closest is None or gap < closest[0]:
                        closest = (gap, a, b)
                    if gap < wide_space - 1e-6:
                        key = tuple(sorted((a, b)))
                        violations[key] = (gap, run)
    return shapes, wide, violations, closest


def describe(rect):
    net, lx, ly, ux, uy = rect
    return "%s (%.2f %.2f) (%.2f %.2f)" % (net, lx, ly, ux, uy)


def check(path, wide_width, wide_space, wide_run, quiet=False):
    rects, unknown_vias = read_def(path)
    shapes, wide, violations, closest = measure(rects, wide_width, wide_space, wide_run)
    say = (lambda *a: None) if quiet else print
    say("%s: %d shapes, %d wider than %.1f um" % (LAYER, len(shapes), len(wide), wide_width))
    if not shapes:
        say("warning: the layout holds no %s shapes" % LAYER)
    if unknown_vias:
        say("warning: %d via masters without a known %s pad: %s" % (
            len(unknown_vias), LAYER, " ".join(sorted(unknown_vias)[:5])))
    if closest:
        say("closest wide-line pair with a run over %.0f um: %.3f um" % (wide_run, closest[0]))
        say("  %s" % describe(closest[1]))
        say("  %s" % describe(closest[2]))
    for (a, b), (gap, run) in sorted(violations.items(), key=lambda item: item[1][0]):
        say("VIOLATION space %.3f um < %.1f um over %.1f um" % (gap, wide_space, run))
        say("  %s" % describe(a))
        say("  %s" % describe(b))
    say("%s: %d violations" % ("FAIL" if violations else "PASS", len(violations)))
    return 1 if violations else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def sample_def(straps, wires=()):
    lines = ["VERSION 5.8 ;", "DESIGN sample ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 400000 ) ;",
             "VIAS 1 ;",
             "    - via_top2 + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2 "
             " + CUTSPACING 1060 1060  + ENCLOSURE 590 500 500 590  + ROWCOL 3 3  ;",
             "END VIAS", "SPECIALNETS %d ;" % len(straps)]
    for index, (width, x1, y1, x2, y2) in enumerate(straps):
        lines.append("    - NET%d ( * VDD )" % index)
        lines.append("      + ROUTED TopMetal2 %d + SHAPE STRIPE ( %d %d ) ( %d %d )" % (
            width * 1000, x1 * 1000, y1 * 1000, x2 * 1000, y2 * 1000))
        lines.append("      NEW TopMetal1 2200 + SHAPE STRIPE ( %d %d ) via_top2 ;" % (x1 * 1000 + 20000, y1 * 1000))
    lines.append("END SPECIALNETS")
    lines.append("NETS %d ;" % len(wires))
    for index, (x1, y1, x2, y2) in enumerate(wires):
        lines.append("    - sig%d ( PIN sig%d ) + ROUTED TopMetal2 ( %d %d ) ( %d %d ) ;" % (
            index, index, x1 * 1000, y1 * 1000, x2 * 1000, y2 * 1000))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def self_test():
    cases = [
        ("wide pair 4 um apart over 100 um", 1, [(10, 0, 10, 100, 10), (10, 0, 24, 100, 24)], ()),
        ("wide pair 5 um apart over 100 um", 0, [(10, 0, 10, 100, 10), (10, 0, 25, 100, 25)], ()),
        ("wide pair 4 um apart over 40 um", 0, [(10, 0, 10, 40, 10), (10, 0, 24, 40, 24)], ()),
        ("5 um lines 3 um apart", 0, [(5, 0, 10, 300, 10), (5, 0, 18, 300, 18)], ()),
        ("signal wire 3 um from a wide strap", 1, [(10, 0, 100, 300, 100)], [(50, 109, 200, 109)]),
        ("upright wide pair 2 um apart", 1, [(12, 100, 0, 100, 200), (12, 114, 0, 114, 200)], ()),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, expected, straps, wires in cases:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(sample_def(straps, wires))
            result = check(path, 5.0, 5.0, 50.0, quiet=True)
            verdict = "ok" if result == expected else "WRONG"
            failures += result != expected
            print("%-40s expected %s, got %s: %s" % (name, "fail" if expected else "pass",
                                                     "fail" if result else "pass", verdict))
    print("self-test %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Space from wide TopMetal2 lines to their neighbours in a DEF layout.",
        epilog="Exit status 1 on a violation, 2 when the layout cannot be read.")
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this are wide (um)")
    parser.add_argument("--space", type=float, default=5.0, help="least space to a wide line (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run over which the space applies (um)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.layout:
        parser.error("a DEF layout is needed")
    try:
        return check(args.layout, args.width, args.space, args.run)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print("cannot read %s: %s" % (args.layout, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
