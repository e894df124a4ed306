#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slack.py  Stage slack against the pending list
# ---------------------------------------------------------------------------
"""Reads the worst slack of each group from a flow stage's log (lines such as
'place: worst slack of clk_core -0.120 ns') and fails on a negative one
unless signoff/pending lists the key STAGE_setup_slack (STAGE_hold_slack
for hold groups, which end in _hold)."""

import argparse
import re
import sys
from pathlib import Path


def read_slacks(log, stage):
    placed = re.compile(rf"^{re.escape(stage)}: worst slack of (\S+)\s+(-?\d+(?:\.\d+)?) ns$")
    timed = re.compile(rf"^{re.escape(stage)}: (setup|hold)\s+(\S+)\s+worst\s+(-?\d+(?:\.\d+)?) ns")
    slacks = {}
    for line in log.read_text().splitlines():
        match = placed.match(line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
            continue
        match = timed.match(line.strip())
        if match:
            name = match.group(2) if match.group(1) == "setup" else f"{match.group(2)}_hold"
            slacks[name] = float(match.group(3))
    return slacks


def pending_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("stage")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--groups", default="clk_core,hclk,asynchronous")
    args = parser.parse_args()

    if not args.log.exists():
        print(f"check_slack: FAIL, no log {args.log}")
        return 2
    slacks = read_slacks(args.log, args.stage)
    missing = [group for group in args.groups.split(",") if group not in slacks]
    if missing:
        print(f"check_slack: FAIL, no slack for {', '.join(missing)} in {args.log}")
        return 2

    keys = pending_keys(args.pending)
    failed = False
    opened = False
    for group, slack in sorted(slacks.items()):
        key = f"{args.stage}_{'hold' if group.endswith('_hold') else 'setup'}_slack"
        listed = key in keys
        verdict = "met" if slack >= 0 else ("pending" if listed else "FAIL")
        failed |= verdict == "FAIL"
        opened |= verdict == "pending"
        print(f"check_slack: {args.stage} {group:20s} {slack:8.3f} ns  {verdict}")
    if failed:
        print(f"check_slack: FAIL, negative slack that {args.pending} does not list")
        return 1
    print("check_slack: OPEN (listed in signoff/pending)" if opened else "check_slack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
