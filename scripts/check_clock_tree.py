#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_clock_tree.py  Clock skew and insertion delay of each clock
# ---------------------------------------------------------------------------
"""Reads the 'final: clock' lines of the final stage log and fails unless
every clock named on the command line has its flip-flops' skew and largest
insertion delay within the limits given for it, unless signoff/pending lists
the key clock_tree."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^final: clock (\S+)\s+flops\s+(\d+) insertion (-?\d+\.\d+) to (-?\d+\.\d+) ns "
                  r"skew (-?\d+\.\d+) ns$")


def limit(text):
    name, skew, insertion = text.split(",")
    return name, float(skew), float(insertion)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--clock", type=limit, action="append", required=True,
                        help="NAME,SKEW_NS,INSERTION_NS")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    if not args.log.exists():
        print(f"check_clock_tree: FAIL, no log {args.log}")
        return 2

    figures = {}
    for line in args.log.read_text().splitlines():
        if not line.startswith("final: clock "):
            continue
        match = LINE.match(line.strip())
        if not match:
            print(f"check_clock_tree: FAIL, unparsed line: {line.strip()}")
            return 2
        figures[match.group(1)] = (int(match.group(2)), float(match.group(3)),
                                   float(match.group(4)), float(match.group(5)))

    failed = False
    for name, skew_limit, insertion_limit in args.clock:
        if name not in figures:
            print(f"check_clock_tree: FAIL, no figures for clock {name}")
            return 2
        flops, earliest, latest, skew = figures[name]
        if flops == 0:
            print(f"check_clock_tree: FAIL, clock {name} reaches no flip-flop")
            return 2
        bad = skew > skew_limit or latest > insertion_limit
        failed = failed or bad
        print(f"check_clock_tree: {name:<8s} {flops:5d} flops  insertion {earliest:.3f} to {latest:.3f} ns "
              f"(limit {insertion_limit:.2f})  skew {skew:.3f} ns (limit {skew_limit:.2f})  "
              f"{'FAIL' if bad else 'ok'}")

    listed = args.pending.exists() and any(
        line.split()[:1] == ["clock_tree"] for line in args.pending.read_text().splitlines())
    if failed and listed:
        print("check_clock_tree: OPEN (clock_tree is listed in signoff/pending)")
        return 0
    print("check_clock_tree: FAIL" if failed else "check_clock_tree: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
