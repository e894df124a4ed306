#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_stage_slack.py  Delay-lock stage slacks: positive and within spread
# ---------------------------------------------------------------------------
"""Reads the 'stage_slack:' lines of the stage report and fails unless all
sixteen delay-lock stages have a positive worst setup slack that lies within
15% of the clk_core period of the others, unless signoff/pending lists the
key dll_stage_slack."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^stage_slack: stage\s+(\d+) registers\s+(\d+) slack\s+(-?\d+\.\d+) ns ends (\S+)$")
STAGES = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--period", type=float, default=6.45)
    parser.add_argument("--share", type=float, default=0.15)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    if not args.log.exists():
        print(f"check_stage_slack: FAIL, no report {args.log}")
        return 2

    slacks = {}
    for line in args.log.read_text().splitlines():
        if not line.startswith("stage_slack:"):
            continue
        match = LINE.match(line.strip())
        if not match:
            print(f"check_stage_slack: FAIL, unparsed line: {line.strip()}")
            return 2
        slacks[int(match.group(1))] = (float(match.group(3)), match.group(4))

    missing = [stage for stage in range(1, STAGES + 1) if stage not in slacks]
    if missing:
        print(f"check_stage_slack: FAIL, no slack for stages {missing}")
        return 2

    limit = args.share * args.period
    worst = min(slack for slack, _ in slacks.values())
    best = max(slack for slack, _ in slacks.values())
    for stage in range(1, STAGES + 1):
        slack, end = slacks[stage]
        print(f"check_stage_slack: t+{stage:<2d} {slack:7.3f} ns  {end}")
    print(f"check_stage_slack: worst {worst:.3f} ns, spread {best - worst:.3f} ns, limit {limit:.3f} ns")
    failed = worst <= 0 or best - worst > limit
    listed = args.pending.exists() and any(
        line.split()[:1] == ["dll_stage_slack"] for line in args.pending.read_text().splitlines())
    if failed and listed:
        print("check_stage_slack: OPEN (dll_stage_slack is listed in signoff/pending)")
        return 0
    print("check_stage_slack: FAIL" if failed else "check_stage_slack: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
