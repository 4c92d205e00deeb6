#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_sources.py : sign-off supply feed points on the top's ring
# ---------------------------------------------------------------------------
"""Write or check the [power] sources of the top's sign-off configuration.

The chip's grid joins the block's ring along its north and south TopMetal2
lines, so a feed point stands on each of those lines every PITCH um from
x = START. The points are taken from the ring in the top's DEF. The block
between the marker lines of the configuration is generated; --check fails
when it differs from what the DEF gives.

usage: power_sources.py DEF CONFIG [--check]
"""
import re
import sys

PITCH = 250.0
START = 20.0
BEGIN = "# Begin of the generated feed points (scripts/power_sources.py)"
END = "# End of the generated feed points"


def fail(message):
    sys.exit("power sources: FAIL " + message)


def ring_lines(path):
    units = None
    lines = {}
    net = None
    in_special = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            shape = re.search(r"TopMetal2 \d+ \+ SHAPE RING \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape and net:
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                if y0 == y1:
                    lines.setdefault(net, []).append((min(x0, x1), max(x0, x1), y0))
    if units is None:
        fail("%s has no UNITS line" % path)
    return {net: [(x0 / units, x1 / units, y / units) for x0, x1, y in found] for net, found in lines.items()}


def block_for(lines):
    text = [BEGIN]
    for net in ("VDD", "VSS"):
        found = sorted(lines.get(net, []), key=lambda line: -line[2])
        if len(found) != 2:
            fail("%d horizontal TopMetal2 ring lines of %s, expected 2" % (len(found), net))
        points = []
        for x0, x1, y in found:
            x = START
            while x <= x1:
                if x >= x0:
                    points.append('["TopMetal2", %.2f, %.2f]' % (x, y))
                x += PITCH
        text.append("sources.%s = [" % net)
        for index in range(0, len(points), 4):
            text.append("  " + ", ".join(points[index:index + 4]) + ",")
        text.append("]")
    text.append(END)
    return "\n".join(text)


def main():
    args = sys.argv[1:]
    check = "--check" in args
    args = [arg for arg in args if arg != "--check"]
    if len(args) != 2:
        fail("usage: power_sources.py DEF CONFIG [--check]")
    definition, config = args
    block = block_for(ring_lines(definition))
    text = open(config).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        fail("%s holds no single generated block" % config)
    if check:
        if pattern.search(text).group(0) != block:
            fail("the feed points of %s do not lie on the ring of %s" % (config, definition))
        print("power sources: PASS %d feed points on the ring of %s" % (block.count("TopMetal2"), definition))
    else:
        open(config, "w").write(pattern.sub(lambda match: block, text))
        print("power sources: %d feed points written to %s" % (block.count("TopMetal2"), config))


if __name__ == "__main__":
    main()
