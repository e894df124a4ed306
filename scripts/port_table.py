#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_table.py  Port table of the routed block for integration
# ---------------------------------------------------------------------------
"""Writes the reStructuredText table of the block's signal ports, one row a
bus, from the routed DEF and the resolved function-mode SDC of the views.
Fails on a port that the DEF or the SDC leaves unexplained, and on a line
of either that it cannot parse."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
PORT_LIST = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{(\w+)\}\]")
VALUE = re.compile(r"^set_\w+ (-?[\d.]+) ")


def fail(message):
    sys.exit(f"port_table: {message}")


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Routed DEF
# ---------------------------------------------------------------------------

def parse_def(path):
    scale = None
    outline = []
    pins = {}
    masters = {}
    nets = {}
    section = None
    pending = ""
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            scale = float(stripped.split()[3])
            continue
        if stripped.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
            outline = list(zip(numbers[0::2], numbers[1::2]))
            continue
        for name in ("PINS", "COMPONENTS", "NETS"):
            if stripped.startswith(name + " "):
                section = name
                break
            if stripped.startswith("END " + name):
                section = None
                break
        else:
            if section is None:
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement, pending = pending.strip(), ""
            if section == "PINS":
                parse_pin(statement, pins)
            elif section == "COMPONENTS":
                fields = statement.split()
                if len(fields) < 3 or fields[0] != "-":
                    fail(f"unparsed component: {statement[:80]}")
                masters[unescape(fields[1])] = fields[2]
            else:
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                ports = [unescape(pin) for kind, pin in pairs if kind == "PIN"]
                for port in ports:
                    nets[port] = [(unescape(inst), pin) for inst, pin in pairs if inst != "PIN"]
    if scale is None or len(outline) < 4:
        fail(f"no units or die area in {path}")
    return scale, outline, pins, masters, nets


def parse_pin(statement, pins):
    fields = statement.split()
    if fields[0] != "-":
        fail(f"unparsed pin: {statement[:80]}")
    name = unescape(fields[1])
    if "USE POWER" in statement or "USE GROUND" in statement:
        return
    direction = re.search(r"DIRECTION (\w+)", statement)
    layer = re.search(r"LAYER (\w+)", statement)
    place = re.search(r"(FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
    if not (direction and layer and place):
        fail(f"unparsed pin: {statement[:80]}")
    pins[name] = (direction.group(1), layer.group(1), int(place.group(2)), int(place.group(3)))


def side_of(x, y, outline):
    """Name of the outline edge that a pin lies on."""
    xs = sorted({point[0] for point in outline})
    ys = sorted({point[1] for point in outline})
    west, notch_x, east = xs[0], xs[1], xs[-1]
    south, notch_y, north = ys[0], ys[1], ys[-1]
    tolerance = 1000
    if abs(x - west) <= tolerance:
        return "west"
    if abs(y - south) <= tolerance:
        return "south"
    if abs(x - east) <= tolerance and y <= notch_y:
        return "east"
    if abs(y - north) <= tolerance and x <= notch_x:
        return "north"
    if abs(x - notch_x) <= tolerance and y >= notch_y:
        return "notch west edge"
    if abs(y - notch_y) <= tolerance and x >= notch_x:
        return "notch south edge"
    fail(f"pin at {x} {y} lies on no edge of the outline")


# ---------------------------------------------------------------------------
# Resolved SDC
# ---------------------------------------------------------------------------

def parse_sdc(path):
    budgets = defaultdict(dict)
    drivers = {}
    loads = {}
    bounds = {}
    clocks = set()
    statement = ""
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        statement += line.rstrip("\\").strip() + " "
        if line.rstrip().endswith("\\"):
            continue
        text, statement = statement.strip(), ""
        command = text.split()[0]
        ports = []
        for group in PORT_LIST.findall(text):
            ports += group.split()
        if command == "create_clock":
            clocks.update(ports)
        elif command in ("set_input_delay", "set_output_delay"):
            value = VALUE.match(text)
            clock = CLOCK.search(text)
            if not (value and clock and ports):
                fail(f"unparsed delay: {text[:100]}")
            edge = "max" if " -max" in text else "min"
            for port in ports:
                budgets[port][edge] = (clock.group(1), float(value.group(1)))
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\w+)", text)
            if not (cell and ports):
                fail(f"unparsed driver: {text[:100]}")
            for port in ports:
                drivers[port] = cell.group(1)
        elif command == "set_load":
            value = re.search(r"-pin_load ([\d.]+)", text)
            if not (value and ports):
                fail(f"unparsed load: {text[:100]}")
            for port in ports:
                loads[port] = float(value.group(1)) * 1000.0
        elif command == "set_max_delay":
            value = re.search(r" ([\d.]+)$", text)
            if not value:
                fail(f"unparsed bound: {text[:100]}")
            for port in ports:
                bounds[port] = float(value.group(1))
    if not budgets or not drivers or not loads:
        fail(f"no port delays, drivers or loads in {path}")
    return budgets, drivers, loads, bounds, clocks


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def bus_name(port):
    match = BIT.match(port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def block_cell(port, direction, nets, masters):
    connected = nets.get(port)
    if not connected:
        return "not connected"
    cells = sorted({masters.get(inst, "?") for inst, pin in connected})
    if "?" in cells:
        fail(f"port {port} connects an unplaced instance")
    return ", ".join(cell.replace("sg13g2_", "") for cell in cells)


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(f"{start}" if start == previous else f"{start} to {previous}")
        if bit is not None:
            start = previous = bit
    return ("bit " if len(bits) == 1 else "bits ") + ", ".join(ranges)


def budget_text(port, direction, budgets, bounds, clocks):
    if port in clocks:
        return "clock", "", ""
    if port in bounds:
        return "", f"{bounds[port]:.1f} max delay", ""
    entry = budgets.get(port)
    if not entry or "max" not in entry or "min" not in entry:
        return None
    clock = entry["max"][0]
    return clock, f"{entry['min'][1]:.2f} / {entry['max'][1]:.2f}", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("sdc_file", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", required=True, help="name of the layout run, printed in the header")
    args = parser.parse_args()

    for path in (args.def_file, args.sdc_file):
        if not path.is_file():
            fail(f"missing {path}")
    scale, outline, pins, masters, nets = parse_def(args.def_file)
    budgets, drivers, loads, bounds, clocks = parse_sdc(args.sdc_file)

    rows = {}
    for port, (direction, layer, x, y) in pins.items():
        name, bit = bus_name(port)
        budget = budget_text(port, direction, budgets, bounds, clocks)
        if budget is None and port not in ("scan_en", "test_mode"):
            fail(f"port {port} has no input or output delay in the SDC")
        clock, window, _ = budget or ("", "case analysis", "")
        if port in bounds:
            clock = "async"
        if port in ("scan_en", "test_mode") and port not in budgets:
            clock, window = "", "constant 0"
        outside = drivers.get(port) if direction == "INPUT" else loads.get(port)
        if outside is None:
            fail(f"port {port} has no driving cell or load in the SDC")
        outside = outside.replace("sg13g2_", "") if direction == "INPUT" else f"{outside:.0f} fF"
        key = (name, direction)
        row = rows.setdefault(key, {"bits": [], "sides": set(), "layers": set(), "clock": set(),
                                    "window": set(), "outside": set(), "cells": set(), "open": []})
        if bit is not None:
            row["bits"].append(bit)
        row["sides"].add(side_of(x, y, outline))
        row["layers"].add(layer)
        row["clock"].add(clock or "none")
        row["window"].add(window)
        row["outside"].add(outside)
        cells = block_cell(port, direction, nets, masters)
        if cells == "not connected":
            row["open"].append(bit if bit is not None else -1)
        else:
            row["cells"].update(cells.split(", "))

    header = ("Port", "Dir", "Side", "Layer", "Clock", "Min / max (ns)", "Driver / load", "Block cell")
    table = []
    for (name, direction), row in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0])):
        if row["bits"]:
            bits = sorted(row["bits"])
            if bits != list(range(bits[0], bits[-1] + 1)):
                fail(f"bus {name} has gaps")
            label = f"``{name}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{name}[{bits[0]}]``"
        else:
            label = f"``{name}``"
        cells = ", ".join(sorted(row["cells"]))
        if row["open"] and len(row["open"]) == max(len(row["bits"]), 1):
            cells = "not connected"
        elif row["open"]:
            cells += f"; not connected: {bit_ranges(row['open'])}"
        table.append((label, "in" if direction == "INPUT" else "out",
                      ", ".join(sorted(row["sides"])), ", ".join(sorted(row["layers"])),
                      ", ".join(sorted(row["clock"])), " | ".join(sorted(row["window"])),
                      ", ".join(sorted(row["outside"])), cells))

    widths = [max(len(header[i]), *(len(line[i]) for line in table)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    if not args.run.strip():
        fail("no run named")
    lines = [".. Generated by scripts/port_table.py from the routed DEF and the",
             ".. function-mode SDC of the views. Do not edit.", "",
             f"The table is written from the layout of run {args.run}.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"port_table: {sum(len(r['bits']) or 1 for r in rows.values())} ports in {len(rows)} rows, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
