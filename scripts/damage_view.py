#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# damage_view.py  Damaged copies of a Liberty model or an abstract
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0 and index > start:
            return index
    raise ValueError(f"unbalanced group from line {start + 1}")


def find_pin(lines, pin):
    for index, line in enumerate(lines):
        if line.strip() == f'pin("{pin}") {{':
            return index
    raise ValueError(f"no pin {pin}")


def scale_arc(lines, pin, timing_type, factor):
    start = find_pin(lines, pin)
    end = block_end(lines, start)
    for index in range(start, end):
        if lines[index].strip() == f"timing_type : {timing_type};":
            group_end = block_end(lines, index - 2)
            for row in range(index, group_end):
                if "values(" in lines[row] or lines[row].lstrip().startswith('"'):
                    lines[row] = re.sub(r"-?\d+\.\d+(?:e-?\d+)?",
                                        lambda match: f"{float(match.group()) * factor:.5f}", lines[row])
            return lines
    raise ValueError(f"pin {pin} has no {timing_type} arc")


def drop_liberty_pin(lines, pin):
    start = find_pin(lines, pin)
    return lines[:start] + lines[block_end(lines, start) + 1:]


def drop_lef_pin(lines, pin):
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            for end in range(index, len(lines)):
                if lines[end].strip() == f"END {pin}":
                    return lines[:index] + lines[end + 1:]
    raise ValueError(f"no PIN {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scale-arc", "drop-pin", "drop-lef-pin"])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--factor", type=float, default=1.2)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines()
    try:
        if args.kind == "scale-arc":
            lines = scale_arc(lines, args.pin, args.timing_type, args.factor)
        elif args.kind == "drop-pin":
            lines = drop_liberty_pin(lines, args.pin)
        else:
            lines = drop_lef_pin(lines, args.pin)
    except ValueError as error:
        print(f"damage_view: {args.source}: {error}")
        return 1
    args.target.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
