#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py  Chain lengths for the scan shift simulation
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
CLOCKS = ("hclk", "clk_core")

HEADER = re.compile(r"^chain\s+clock\s+flops\b")
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(-?\d+(?:\.\d+)?),\s*(-?\d+(?:\.\d+)?)$")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"no chain report {path}")
    lines = path.read_text().splitlines()
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines or not HEADER.match(lines[0]):
        fail(f"{path}: first line is not the chain report header")

    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        match = ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line '{line}'")
        chain, clock, flops = int(match.group(1)), match.group(2), int(match.group(3))
        if chain in chains:
            fail(f"{path}:{number}: chain {chain} listed twice")
        if clock not in CLOCKS:
            fail(f"{path}:{number}: chain {chain} on unknown clock '{clock}'")
        if flops < 1:
            fail(f"{path}:{number}: chain {chain} has no flops")
        chains[chain] = (clock, flops)

    if not chains:
        fail(f"{path}: no chain found")
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    extra = [chain for chain in chains if chain >= CHAINS]
    if missing or extra:
        fail(f"{path}: chains missing {missing}, beyond the ports {extra}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the chain lengths of a scan chain report as plus arguments.")
    parser.add_argument("report", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    chains = read_report(args.report)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as output:
        for chain in range(CHAINS):
            clock, flops = chains[chain]
            output.write(f"+chain{chain}_length={flops}\n")
            output.write(f"+chain{chain}_clock={clock}\n")

    total = sum(flops for _, flops in chains.values())
    print(f"scan_shift: {len(chains)} chains, {total} flops, longest {max(f for _, f in chains.values())}")


if __name__ == "__main__":
    main()
