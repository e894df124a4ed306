#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strip_ports.py  Turn output ports of a flat netlist into plain wires
# ---------------------------------------------------------------------------
"""Copies a flat Verilog netlist with the named output ports turned into
wires, so that the equivalence check compares the scan netlist in function
without the scan outputs that the RTL leaves open."""

import re
import sys


def strip(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("strip_ports: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: no such port: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration for {port}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: strip_ports.py IN.v OUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
