#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain of a netlist
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tb" / "scan" / "scan_shift_tb.sv"
CELL_MODELS = Path("libs.ref", "sg13g2_stdcell", "verilog")
SRAM_MODELS = Path("libs.ref", "sg13g2_sram", "verilog")
SRAM_CORES = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
INVERTING_OUTPUTS = {"Q_N"}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
MODEL_OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


class ChainError(Exception):
    pass


class ChainHidden(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

class Netlist:

    def __init__(self, path, top, output_pins):
        self.text = Path(path).read_text()
        start, end = self.module_span(top)
        self.top = top
        body = self.text[start:end]

        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            self.ports[name] = (direction, width)

        self.assigns = {}
        for target, source in ASSIGN.findall(body):
            self.assigns[target] = source

        self.cells = {}
        self.drivers = {}
        self.hidden = {}
        for match in STATEMENT.finditer(body):
            cell, instance = match.group(1), match.group(2)
            if cell in ("module", "assign", "input", "output", "inout", "wire"):
                continue
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                offset = start + match.start(3) + pin.start(2)
                pins[pin.group(1)] = (pin.group(2), offset, offset + len(pin.group(2)))
            self.cells[instance] = (cell, pins)
            if cell not in output_pins:
                for net, _, _ in pins.values():
                    for part in self.concatenation_parts(net):
                        self.hidden[part] = instance
            for pin in output_pins.get(cell, ()):
                if pin in pins and pins[pin][0]:
                    self.drivers[pins[pin][0]] = (instance, pin)

    # A bus pin of a hardened block is often bound to a concatenation
    @staticmethod
    def concatenation_parts(net):
        text = net.strip()
        if not (text.startswith("{") and text.endswith("}")):
            return [text]
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]

    def module_span(self, top):
        for match in re.finditer(r"^module\s+(\S+)\s*\(", self.text, re.M):
            if match.group(1) == top:
                end = self.text.index("\nendmodule", match.end())
                return match.start(), end
        raise SystemExit("scan_shift: module %s not found" % top)

    def macros(self):
        return sorted({cell for cell, _ in self.cells.values() if cell.startswith("RM_IHPSG13_")})

    # Walks back from scan_out[chain] through buffers and inverters to each
    # flop's SCD, so the chain is read head first and its inversion is known
    def trace(self, chain):
        net = "scan_out[%d]" % chain
        head = "scan_in[%d]" % chain
        flops = []
        invert = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError("loop at net %s" % net)
            seen.add(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net == head:
                break
            if net.startswith("scan_in["):
                raise ChainError("reaches %s after %d flops" % (net, len(flops)))
            if net and net in self.hidden and net not in self.drivers:
                raise ChainHidden("crosses %s %s" % (self.cells[self.hidden[net]][0], self.hidden[net]))
            if not net or net not in self.drivers:
                raise ChainError("net '%s' has no driver after %d flops" % (net, len(flops)))
            instance, pin = self.drivers[net]
            cell, pins = self.cells[instance]
            if "SCD" in pins:
                flops.append(instance)
                invert ^= pin in INVERTING_OUTPUTS
                net = pins["SCD"][0]
            elif BUFFERS.match(cell) and "A" in pins:
                net = pins["A"][0]
            elif INVERTERS.match(cell) and "A" in pins:
                invert ^= 1
                net = pins["A"][0]
            else:
                raise ChainError("passes through %s %s after %d flops" % (cell, instance, len(flops)))
        flops.reverse()
        return flops, invert


def read_output_pins(model_files):
    outputs = {}
    for path in model_files:
        for module in MODEL_MODULE.finditer(Path(path).read_text(errors="replace")):
            names = []
            for group in MODEL_OUTPUT.findall(module.group(3)):
                names += [name.strip() for name in group.split(",") if name.strip()]
            outputs[module.group(1)] = names
    return outputs


def find_top(path):
    text = Path(path).read_text()
    tops = [match.group(1) for match in re.finditer(r"^module\s+(\S+)\s*\(", text, re.M)]
    with_scan = [top for top in tops if re.search(r"^\s*input\s+\[\d+:\d+\]\s+scan_in\s*;",
                                                   text[text.index("module " + top):], re.M)]
    if len(with_scan) != 1:
        raise SystemExit("scan_shift: name the top module (--top), candidates %s" % (with_scan or tops))
    return with_scan[0]


# ---------------------------------------------------------------------------
# Faults for the check of the check
# ---------------------------------------------------------------------------

def apply_fault(netlist, chains, fault):
    words = fault.split(":")
    edits = []
    if words[0] == "cut" and len(words) in (2, 3):
        chain = int(words[1])
        flops = chains[chain][0]
        position = int(words[2]) if len(words) == 3 else len(flops) // 2
        instance = flops[position]
        _, start, end = netlist.cells[instance][1]["SCD"]
        edits.append((start, end, ""))
        note = "chain %d cut at flop %d of %d (%s SCD left open)" % (chain, position, len(flops), instance)
    elif words[0] == "swap" and len(words) == 3:
        first, second = int(words[1]), int(words[2])
        heads = [netlist.cells[chains[chain][0][0]][1]["SCD"] for chain in (first, second)]
        edits.append((heads[0][1], heads[0][2], heads[1][0]))
        edits.append((heads[1][1], heads[1][2], heads[0][0]))
        note = "chains %d and %d swapped at their heads (%s, %s)" % (first, second, heads[0][0], heads[1][0])
    else:
        raise SystemExit("scan_shift: --fault takes cut:CHAIN[:POSITION] or swap:CHAIN:CHAIN")

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, note


# ---------------------------------------------------------------------------
# Bench files
# ---------------------------------------------------------------------------

def write_setup(path, netlist, chains, lengths, inverts, args):
    width = netlist.ports["scan_in"][1]
    cycles = max(lengths) + args.extra
    connections = []
    for name, (direction, port_width) in sorted(netlist.ports.items()):
        if name in args.clock:
            value = "clk"
        elif name == "scan_in":
            value = "chain_in" if chains == width else "{%d'b0, chain_in}" % (width - chains)
        elif name == "scan_out":
            value = "chain_out" if chains == width else "{unused_out, chain_out}"
        elif name in args.holds:
            value = "%d'b%s" % (max(port_width, 1), args.holds[name])
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%-24s (%s)" % (name, value))

    lines = [
        "// " + "-" * 75,
        "// %s : shift set-up for %s, written by scan_shift.py" % (path.name, netlist.top),
        "// " + "-" * 75,
        "package scan_shift_setup_pkg;",
        "",
        "  localparam int          CHAINS = %d;" % chains,
        "  localparam int          CYCLES = %d;" % cycles,
        "  localparam real         PERIOD = %g;" % args.period,
        "  localparam int unsigned SEED   = 32'd%d;" % args.seed,
        "  localparam int          LENGTH [CHAINS] = '{%s};" % ", ".join(map(str, lengths)),
        "  localparam bit          INVERT [CHAINS] = '{%s};" % ", ".join(map(str, inverts)),
        "",
        "endpackage",
        "",
        "module scan_shift_dut (",
        "  input  logic                                   clk,",
        "  input  logic [scan_shift_setup_pkg::CHAINS-1:0] chain_in,",
        "  output logic [scan_shift_setup_pkg::CHAINS-1:0] chain_out",
        ");",
        "",
    ]
    if chains < width:
        lines += ["  wire [%d:0] unused_out;" % (width - chains - 1), ""]
    lines += ["  %s u_netlist (" % netlist.top, ",\n".join(connections), "  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("--library", action="append", default=[],
                        help="further netlist compiled with it, such as a partition's under the top")
    parser.add_argument("--top", help="module to test (default: the one with a scan_in bus)")
    parser.add_argument("--chains", type=int, help="chains to shift (default: width of scan_in)")
    parser.add_argument("--lengths", help="expected lengths, comma separated (default: traced), "
                        "needed where a chain crosses a module that is not a kit cell")
    parser.add_argument("--clock", action="append", default=[], help="clock port, repeatable")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=BIT",
                        help="input held at a level (scan_en, test_mode and every *rst_n are held at 1)")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=64, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", help="cut:CHAIN[:POSITION] or swap:CHAIN:CHAIN on a copy of the netlist")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, {files} is replaced by the file list")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    return parser.parse_args()


def main():
    args = parse_arguments()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    pdk = Path(args.pdk)
    cell_file = pdk / CELL_MODELS / "sg13g2_stdcell.v"
    primitive_file = pdk / CELL_MODELS / "sg13g2_udp.v"

    # Netlist and chains
    top = args.top or find_top(args.netlist)
    sram_files = sorted((pdk / SRAM_MODELS).glob("RM_IHPSG13_*_bm_bist.v"))
    netlist = Netlist(args.netlist, top, read_output_pins([cell_file] + sram_files))
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise SystemExit("scan_shift: %s has no scan_in and scan_out buses" % top)
    width = netlist.ports["scan_in"][1]
    chains = args.chains or width
    if chains > width:
        raise SystemExit("scan_shift: %d chains asked, scan_in is %d bits" % (chains, width))

    args.holds = {"scan_en": "1", "test_mode": "1"}
    args.holds.update({name: "1" for name, (direction, _) in netlist.ports.items()
                       if direction == "input" and name.endswith("rst_n")})
    for hold in args.hold:
        name, _, bit = hold.partition("=")
        args.holds[name] = bit
    for name in list(args.holds) + args.clock:
        if name not in netlist.ports:
            raise SystemExit("scan_shift: %s has no port %s" % (top, name))
    if not args.clock:
        raise SystemExit("scan_shift: name the shift clock ports (--clock)")

    traced = {}
    hidden = []
    failures = []
    for chain in range(chains):
        try:
            traced[chain] = netlist.trace(chain)
        except ChainHidden as error:
            hidden.append("chain %d: %s" % (chain, error))
        except ChainError as error:
            failures.append("chain %d: %s" % (chain, error))

    if args.lengths:
        lengths = [int(word) for word in args.lengths.split(",")]
        if len(lengths) != chains:
            raise SystemExit("scan_shift: %d lengths for %d chains" % (len(lengths), chains))
    elif failures or hidden:
        print("\n".join("TRACE " + line for line in failures + hidden))
        raise SystemExit("scan_shift: chains could not be traced, no lengths to expect")
    else:
        lengths = [len(traced[chain][0]) for chain in range(chains)]
    inverts = [traced[chain][1] if chain in traced else 0 for chain in range(chains)]

    for line in hidden:
        print("TRACE not traced, " + line)
    for chain in range(chains):
        if chain in traced:
            flops, invert = traced[chain]
            print("TRACE chain %2d  %5d flops  %s  head %s  tail %s" % (
                chain, len(flops), "inverted" if invert else "straight", flops[0], flops[-1]))
        if chain in traced and len(traced[chain][0]) != lengths[chain]:
            failures.append("chain %d: traced %d flops, expected %d" % (chain, len(traced[chain][0]), lengths[chain]))

    # Faulty copy
    netlist_file = Path(args.netlist).resolve()
    if args.fault:
        if len(traced) != chains:
            raise SystemExit("scan_shift: a fault needs a netlist whose chains all trace")
        text, note = apply_fault(netlist, traced, args.fault)
        netlist_file = build / "netlist_fault.v"
        netlist_file.write_text(text)
        print("FAULT " + note)
        failures = []
        faulty = Netlist(netlist_file, top, read_output_pins([cell_file] + sram_files))
        for chain in range(chains):
            try:
                flops, _ = faulty.trace(chain)
                if len(flops) != lengths[chain]:
                    failures.append("chain %d: traced %d flops, expected %d" % (chain, len(flops), lengths[chain]))
            except (ChainError, ChainHidden) as error:
                failures.append("chain %d: %s" % (chain, error))
    for line in failures:
        print("TRACE FAIL " + line)

    # Bench
    setup = build / "scan_shift_setup.sv"
    write_setup(setup, netlist, chains, lengths, inverts, args)
    sources = [primitive_file, cell_file]
    for macro in netlist.macros():
        sources.append(pdk / SRAM_MODELS / (macro + ".v"))
    for kind in sorted({macro.split("_")[2] for macro in netlist.macros()}):
        sources.append(pdk / SRAM_MODELS / SRAM_CORES[kind])
    sources += [Path(library).resolve() for library in args.library]
    sources += [netlist_file, setup, BENCH]
    file_list = build / "files.f"
    file_list.write_text("".join("%s\n" % source for source in sources))
    print("BENCH %d chains, %d cycles at %g ns" % (chains, max(lengths) + args.extra, args.period))

    # Simulation
    command = [word.replace("{files}", str(file_list)) for word in shlex.split(args.simulator)]
    log = build / "simulation.log"
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.call(command, cwd=build, stdout=stream, stderr=subprocess.STDOUT)
    elapsed = time.time() - started
    output = log.read_text(errors="replace")
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line)
    print("TIME simulation %.1f s" % elapsed)

    passed = status == 0 and "\nSCAN PASS" in "\n" + output and not failures
    if status != 0 and "SCAN " not in output:
        print("\n".join(output.splitlines()[-15:]))
    print("scan shift %s: %s" % (top, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
