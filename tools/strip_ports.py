#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strip_ports.py : netlist copy without the named output ports
# ---------------------------------------------------------------------------
import re
import sys


def strip(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", header)
    header = re.sub(r",\s*$", "", header)
    body = text[header_end:]
    for port in ports:
        body = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s;" % re.escape(port),
                      r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
    return header + body


def main():
    source, target = sys.argv[1], sys.argv[2]
    ports = sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
