#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_capacitance.py  Total net capacitance of SPEF files
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def total_capacitance(path):
    unit = None
    total = 0.0
    nets = 0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                match = re.match(r"^\*C_UNIT\s+(\S+)\s+(FF|PF|NF)\s*$", line)
                if not match:
                    raise ValueError(f"{path}: unreadable line {line.strip()!r}")
                unit = float(match.group(1)) * UNITS[match.group(2)]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"{path}: unreadable line {line.strip()!r}")
                total += float(fields[2])
                nets += 1
    if unit is None or nets == 0:
        raise ValueError(f"{path}: no capacitance unit or no nets")
    return total * unit, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", type=Path)
    parser.add_argument("corners", nargs="+", help="NAME=FILE")
    parser.add_argument("--base", help="NAME of a second reference among the corners")
    args = parser.parse_args()

    try:
        nominal, nominal_nets = total_capacitance(args.nominal)
        print(f"views: nominal parasitics {nominal:10.3f} pF on {nominal_nets} nets")
        totals = {}
        for item in args.corners:
            name, _, file_name = item.partition("=")
            capacitance, nets = total_capacitance(Path(file_name))
            if nets != nominal_nets:
                print(f"views: {name} parasitics hold {nets} nets, the nominal {nominal_nets}")
                return 1
            totals[name] = capacitance
    except (OSError, ValueError) as error:
        print(f"views: {error}")
        return 1
    if args.base and args.base not in totals:
        print(f"views: no parasitics named {args.base}")
        return 1

    for name, capacitance in totals.items():
        line = f"views: {name:4s} parasitics {capacitance:10.3f} pF, {capacitance / nominal:.3f} times the nominal"
        if args.base:
            line += f", {capacitance / totals[args.base]:.3f} times {args.base}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
