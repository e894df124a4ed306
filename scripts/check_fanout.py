#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_fanout.py  Register loads and broadcast duplicates from a DEF
# ---------------------------------------------------------------------------
"""Counts the loads of every register output in a placed or routed DEF,
following buffer and inverter trees to their leaves, and fails when a
register of the front end, the lanes or the delay-lock unit drives more than
the limit, unless signoff/pending lists the key register_fanout. Lists the
front end's broadcast registers, one copy per lane group, with their loads."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?dfr\w*|dfrbpq?\w*|sdfrbpq?\w*)$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y"}
CHECKED_UNITS = ("u_frontend.", "gen_lane[", "u_dll.")
BROADCAST = re.compile(r"^u_frontend\.g_group\[(\d+)\]\.(\w+)")


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    cells = {}
    nets = []
    section = None
    pending = ""
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        pending += " " + stripped
        if not stripped.endswith(";"):
            continue
        statement, pending = pending.strip(), ""
        if section == "components":
            fields = statement.split()
            if len(fields) < 3 or fields[0] != "-":
                raise SystemExit(f"check_fanout: unparsed component: {statement[:80]}")
            cells[unescape(fields[1])] = fields[2]
        else:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            nets.append([(unescape(instance), pin) for instance, pin in pins])
    if not cells or not nets:
        raise SystemExit(f"check_fanout: no components or nets in {path}")
    return cells, nets


def build_graph(cells, nets):
    loads = defaultdict(list)
    for pins in nets:
        drivers = [(instance, pin) for instance, pin in pins
                   if instance != "PIN" and pin in OUTPUT_PINS and instance in cells]
        sinks = [(instance, pin) for instance, pin in pins if (instance, pin) not in drivers]
        for driver in drivers:
            loads[driver].extend(sinks)
    return loads


def leaf_count(loads, cells, driver, seen):
    count = 0
    for instance, pin in loads.get(driver, []):
        cell = cells.get(instance, "")
        if REPEATER.match(cell) and instance not in seen:
            seen.add(instance)
            outputs = [key for key in loads if key[0] == instance]
            for output in outputs:
                count += leaf_count(loads, cells, output, seen)
        else:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    if not args.def_file.exists():
        print(f"check_fanout: FAIL, no DEF {args.def_file}")
        return 2

    cells, nets = parse_def(args.def_file)
    loads = build_graph(cells, nets)
    outputs_of = defaultdict(list)
    for instance, pin in loads:
        outputs_of[instance].append(pin)

    worst = {}
    over = []
    broadcast = defaultdict(list)
    registers = 0
    for instance, cell in cells.items():
        if not REGISTER.match(cell):
            continue
        registers += 1
        total = sum(leaf_count(loads, cells, (instance, pin), set()) for pin in outputs_of[instance])
        unit = next((prefix for prefix in CHECKED_UNITS if instance.startswith(prefix)), None)
        if unit:
            if total > worst.get(unit, ("", -1))[1]:
                worst[unit] = (instance, total)
            if total > args.limit:
                over.append((instance, total))
        match = BROADCAST.match(instance)
        if match:
            broadcast[int(match.group(1))].append((instance, total))

    if registers == 0:
        print("check_fanout: FAIL, no registers found")
        return 2
    lines = [f"check_fanout: {registers} registers in {args.def_file}"]
    for unit in CHECKED_UNITS:
        if unit not in worst:
            lines.append(f"check_fanout: FAIL, no registers of {unit}")
            over.append((unit, -1))
            continue
        instance, total = worst[unit]
        lines.append(f"check_fanout: most loads in {unit:12s} {total:4d}  {instance}")
    lines.append("check_fanout: broadcast registers by lane group (copies, most and mean loads)")
    for group in sorted(broadcast):
        totals = [total for _, total in broadcast[group]]
        lines.append(f"check_fanout:   group {group}  {len(totals):4d} registers  most {max(totals):3d}  "
                     f"mean {sum(totals) / len(totals):5.1f}")
    if not broadcast:
        lines.append("check_fanout: FAIL, no broadcast registers found")
        over.append(("broadcast", -1))
    for instance, total in over:
        if total >= 0:
            lines.append(f"check_fanout: FAIL {instance} drives {total} loads (limit {args.limit})")
    listed = args.pending.exists() and any(
        line.split()[:1] == ["register_fanout"] for line in args.pending.read_text().splitlines())
    if over and listed:
        lines.append("check_fanout: OPEN (register_fanout is listed in signoff/pending)")
    else:
        lines.append("check_fanout: FAIL" if over else "check_fanout: PASS")
    text = "\n".join(lines)
    print(text)
    if args.report:
        detail = [text, "", "register  loads"]
        for group in sorted(broadcast):
            detail += [f"{instance}  {total}" for instance, total in sorted(broadcast[group])]
        args.report.write_text("\n".join(detail) + "\n")
    return 1 if over and not listed else 0


if __name__ == "__main__":
    sys.exit(main())
