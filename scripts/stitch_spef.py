#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stitch_spef.py : one flat SPEF from the top's and partitions' SPEF
# ---------------------------------------------------------------------------

import argparse
import re
import sys

UNIT_SCALE = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
JUNCTION = 900000
INNER_BASE = 1000000


class Miss(Exception):
    pass


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.cap_scale = self.res_scale = None
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*D_NET":
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head[1:].lower()
                elif head == "*END":
                    net = None
                    section = "between"
                elif section == "header":
                    if head == "*C_UNIT":
                        self.cap_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    elif head == "*R_UNIT":
                        self.res_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    self.header.append(line.rstrip("\n"))
                elif section == "names":
                    self.names[head[1:]] = words[1]
                elif section == "ports":
                    self.ports.append(words)
                elif section in ("conn", "cap", "res") and net is not None:
                    net[section].append(words)
                else:
                    raise Miss("unparsed line in %s: %s" % (self.path, line.strip()))
        if self.cap_scale is None or self.res_scale is None:
            raise Miss("no C_UNIT or R_UNIT in %s" % self.path)
        for net in self.nets:
            net["name"] = self.resolve(net["name"])

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        index, separator, rest = token[1:].partition(":")
        if index not in self.names:
            raise Miss("unknown name *%s in %s" % (index, self.path))
        return self.names[index] + separator + rest


# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------

def write_net(out, name, conns, caps, resistors):
    total = sum(value for _, value in caps)
    out.write("*D_NET %s %.6g\n*CONN\n" % (name, total))
    for words in conns:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for number, (node, value) in enumerate(caps, 1):
        out.write("%d %s %.6g\n" % (number, node, value))
    out.write("*RES\n")
    for number, (first, second, value) in enumerate(resistors, 1):
        out.write("%d %s %s %.6g\n" % (number, first, second, value))
    out.write("*END\n\n")


def translate(spef, net, rename):
    """Names resolved and renamed; coupling capacitance is grounded at this net's own node."""
    own = {rename(spef.resolve(words[1])) for words in net["conn"]}
    prefix = rename(net["name"] + ":0").rsplit(":", 1)[0] + ":"
    conns = []
    for words in net["conn"]:
        conns.append((words[0], spef.resolve(words[1]), words[2:]))
    caps = []
    for words in net["cap"]:
        nodes = [rename(spef.resolve(word)) for word in words[1:-1]]
        value = float(words[-1]) * spef.cap_scale
        if len(nodes) == 1:
            caps.append((nodes[0], value))
        elif value > 0:
            mine = [node for node in nodes if node in own or node.startswith(prefix)]
            caps.append((mine[0] if mine else nodes[0], value))
    resistors = [(rename(spef.resolve(words[1])), rename(spef.resolve(words[2])), float(words[3]) * spef.res_scale)
                 for words in net["res"]]
    return conns, caps, resistors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top)
        partition = Spef(arguments.partition)
    except Miss as miss:
        print("stitch: FAIL %s" % miss)
        return 1

    port_nets = {}
    for net in partition.nets:
        for words in net["conn"]:
            if words[0] == "*P":
                port_nets[partition.resolve(words[1])] = net
    instances = set(arguments.instances)
    merged = set()
    counts = {"top": 0, "joined": 0, "inner": 0}

    with open(arguments.out, "w") as out:
        for line in top.header:
            if line.startswith("*C_UNIT"):
                line = "*C_UNIT 1 PF"
            elif line.startswith("*R_UNIT"):
                line = "*R_UNIT 1 OHM"
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for words in top.ports:
            out.write(" ".join([top.resolve(words[0])] + words[1:]) + "\n")
        out.write("\n")

        # Top nets, each joined to the inner port nets it reaches
        for net in top.nets:
            name = net["name"]
            crossings = []
            for words in net["conn"]:
                pin = top.resolve(words[1])
                instance, _, port = pin.partition(":")
                if words[0] == "*I" and instance in instances:
                    if port not in port_nets:
                        print("stitch: FAIL %s has no port net %s" % (arguments.partition, port))
                        return 1
                    crossings.append((instance, port))
            junctions = {"%s:%s" % crossing: "%s:%d" % (name, JUNCTION + number)
                         for number, crossing in enumerate(crossings)}
            conns, caps, resistors = translate(top, net, lambda node: junctions.get(node, node))
            conns = [(kind, pin, rest) for kind, pin, rest in conns if pin not in junctions]
            for number, (instance, port) in enumerate(crossings):
                inner = port_nets[port]
                base = INNER_BASE * (number + 1)
                junction = junctions["%s:%s" % (instance, port)]

                def rename(node, instance=instance, port=port, inner_name=inner["name"], base=base, junction=junction):
                    if node == port:
                        return junction
                    if node.startswith(inner_name + ":") and node[len(inner_name) + 1:].isdigit():
                        return "%s:%d" % (name, base + int(node[len(inner_name) + 1:]))
                    return "%s/%s" % (instance, node)

                inner_conns, inner_caps, inner_resistors = translate(partition, inner, rename)
                conns += [(kind, "%s/%s" % (instance, pin), rest) for kind, pin, rest in inner_conns if kind != "*P"]
                caps += inner_caps
                resistors += inner_resistors
                merged.add((instance, port))
            write_net(out, name, [[kind, pin] + rest for kind, pin, rest in conns], caps, resistors)
            counts["joined" if crossings else "top"] += 1

        # Nets inside each partition
        for instance in arguments.instances:
            for net in partition.nets:
                port = next((partition.resolve(words[1]) for words in net["conn"] if words[0] == "*P"), None)
                if port and (instance, port) in merged:
                    continue
                name = "%s/%s" % (instance, net["name"])

                def rename(node, instance=instance, port=port, name=name):
                    if port and node == port:
                        return "%s:%d" % (name, JUNCTION)
                    return "%s/%s" % (instance, node)

                conns, caps, resistors = translate(partition, net, rename)
                conns = [[kind, "%s/%s" % (instance, pin)] + rest for kind, pin, rest in conns if kind != "*P"]
                write_net(out, name, conns, caps, resistors)
                counts["inner"] += 1

    print("stitch: %d top nets, %d joined across partition pins, %d inside partitions" %
          (counts["top"], counts["joined"], counts["inner"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
