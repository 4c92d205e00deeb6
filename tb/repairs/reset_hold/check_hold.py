#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_hold.py : reset structure of held crossing registers in a netlist
# ---------------------------------------------------------------------------
# check_hold.py NETLIST_JSON TOP
#
# A register whose output another clock domain captures through logic, that
# is not through a plain two-flop synchroniser, must not change because of
# its own domain's reset. It therefore has no asynchronous clear or set, and
# neither its data nor the enable of its clock gate is formed from a reset
# input.
import json
import re
import sys

ASYNC_PINS = ("RESET_B", "SET_B")
CONSTANT_NETS = ("0", "1", "x", "z")


def base_name(cell_name):
    name = re.sub(r"\$.*$", "", cell_name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    netlist_path, top = sys.argv[1], sys.argv[2]
    design = json.load(open(netlist_path))
    module = design["modules"][top]
    # A black box without directions (a partition) is left out of every cone
    cells = {name: cell for name, cell in module["cells"].items() if "port_directions" in cell}

    # Net drivers
    driver = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                driver[bit] = ("port", port)
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = ("cell", name, pin)

    def is_register(cell):
        pins = cell["port_directions"]
        return "CLK" in pins and "GCLK" not in pins

    def is_clock_gate(cell):
        return "GCLK" in cell["port_directions"]

    def is_tie(cell):
        return all(direction == "output" for direction in cell["port_directions"].values())

    # Combinational cone of one net: registers, input ports and the number
    # of cells passed with more than one input
    def cone(net):
        registers, ports, passed = set(), set(), 0
        stack, seen = [net], set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in CONSTANT_NETS:
                continue
            seen.add(bit)
            source = driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                ports.add(source[1])
                continue
            cell = cells[source[1]]
            if is_register(cell) or is_clock_gate(cell):
                registers.add(source[1])
                continue
            if is_tie(cell):
                continue
            inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
            if len(inputs) > 1:
                passed += 1
            for pin in inputs:
                stack.extend(cell["connections"][pin])
        return registers, ports, passed

    # Clock port of a register, through buffers and clock gates
    def clock_of(name):
        bit = cells[name]["connections"]["CLK"][0]
        gates = []
        for _ in range(64):
            source = driver.get(bit)
            if source is None:
                return None, gates
            if source[0] == "port":
                return source[1], gates
            cell = cells[source[1]]
            if is_clock_gate(cell):
                gates.append(source[1])
                bit = cell["connections"]["CLK"][0]
            else:
                inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
                if len(inputs) != 1:
                    return None, gates
                bit = cell["connections"][inputs[0]][0]
        return None, gates

    def tied_inactive(cell, pin):
        bit = cell["connections"][pin][0]
        if bit == "1":
            return True
        source = driver.get(bit)
        return source is not None and source[0] == "cell" and is_tie(cells[source[1]])

    registers = [name for name, cell in cells.items() if is_register(cell)]
    clocks = {name: clock_of(name) for name in registers}

    # Reset inputs are the ports that reach an asynchronous pin
    reset_ports = set()
    for name in registers:
        cell = cells[name]
        for pin in ASYNC_PINS:
            if pin in cell["connections"] and not tied_inactive(cell, pin):
                reset_ports |= cone(cell["connections"][pin][0])[1]

    # Crossings into every register
    held = {}
    synchronisers = 0
    for name in registers:
        domain, gates = clocks[name]
        sources, _, passed = cone(cells[name]["connections"]["D"][0])
        for source in sources:
            if not is_register(cells[source]):
                continue
            source_domain = clocks[source][0]
            if source_domain is None or domain is None or source_domain == domain:
                continue
            if passed == 0 and not gates and len(sources) == 1:
                synchronisers += 1
            else:
                held.setdefault(source, set()).add(name)

    if not held:
        print("CHECK FAIL no held crossing register found in %s" % top)
        print("HOLD FAIL")
        return 1

    faults = {}
    for source, captures in sorted(held.items()):
        cell = cells[source]
        domain, gates = clocks[source]
        reasons = []
        for pin in ASYNC_PINS:
            if pin in cell["connections"] and not tied_inactive(cell, pin):
                reached = sorted(cone(cell["connections"][pin][0])[1]) or ["logic"]
                reasons.append("asynchronous %s from %s" % (pin, ",".join(reached)))
        data_resets = cone(cell["connections"]["D"][0])[1] & reset_ports
        if data_resets:
            reasons.append("data formed from %s" % ",".join(sorted(data_resets)))
        for gate in gates:
            enable_resets = cone(cells[gate]["connections"]["GATE"][0])[1] & reset_ports
            if enable_resets:
                reasons.append("clock gate %s opened by %s" % (base_name(gate), ",".join(sorted(enable_resets))))
        group = base_name(source)
        entry = faults.setdefault(group, {"bits": 0, "faulty": 0, "reasons": set(), "domain": domain,
                                          "captures": set()})
        entry["bits"] += 1
        entry["captures"] |= {base_name(capture) for capture in captures}
        if reasons:
            entry["faulty"] += 1
            entry["reasons"] |= set(reasons)

    print("FIGURE %d synchroniser inputs, %d held bits in %d registers, reset inputs %s"
          % (synchronisers, len(held), len(faults), ",".join(sorted(reset_ports))))
    status = 0
    for group, entry in sorted(faults.items()):
        captured = ",".join(sorted(entry["captures"]))
        if entry["faulty"]:
            status = 1
            print("CHECK FAIL %s (%s, %d of %d bits, captured by %s): %s"
                  % (group, entry["domain"], entry["faulty"], entry["bits"], captured,
                     "; ".join(sorted(entry["reasons"]))))
        else:
            print("HELD OK %s (%s, %d bits, captured by %s)" % (group, entry["domain"], entry["bits"], captured))
    print("HOLD PASS" if status == 0 else "HOLD FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
