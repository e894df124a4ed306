#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Floorplan, keep-out, pin, macro and scan checks
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

SETTINGS_NEEDED = (
    "core_margin_x", "core_margin_y", "target_utilization", "routed_utilization_max", "macro_halo",
    "macro_row_gap", "macro_pin_channel", "notch_clearance", "south_pair_gap",
    "scan_chain_count", "scan_fabric_clock", "scan_core_clock",
    "sync_first_register", "pin_layer_horizontal", "pin_layer_vertical",
)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    missing = [name for name in SETTINGS_NEEDED if name not in settings]
    if missing:
        raise CannotRun(f"{path}: no value for {', '.join(missing)}")
    return settings


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise CannotRun(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            signal_y = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                pins[pin_name] = direction.group(1) if direction else "INPUT"
                if use == "SIGNAL":
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                        signal_y += [float(rect.group(2)), float(rect.group(4))]
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
                "signal_y": (min(signal_y), max(signal_y)) if signal_y else None,
            }
    if not macros:
        raise CannotRun("no LEF macro read")
    return macros


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
            "STYLES", "SCANCHAINS"}
SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
          "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


def statements(tokens, start, section):
    """Statements of a section up to its END, as token lists without ';'."""
    found = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current and index + 1 < len(tokens) and tokens[index + 1] == section:
            return found, index + 2
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise CannotRun(f"section {section} has no END")


def points(tokens):
    values = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            values.append((int(tokens[index + 1]), int(tokens[index + 2])))
            index += 4
        else:
            index += 1
    return values


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace(";", " ; ").replace("\\", "").split()

    design = {"components": {}, "pins": {}, "nets": {}, "rows": [],
              "special_layers": set(), "signal_layers": set(), "die": None, "dbu": None}
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END" and tokens[index + 1:index + 2] == ["DESIGN"]:
            break
        if keyword in SIMPLE:
            end = tokens.index(";", index)
            body = tokens[index + 1:end]
            if keyword == "UNITS":
                design["dbu"] = int(body[-1])
            elif keyword == "DIEAREA":
                design["die"] = points(body)
            elif keyword == "ROW":
                design["rows"].append(body)
            index = end + 1
        elif keyword in SECTIONS:
            end = tokens.index(";", index)
            found, index = statements(tokens, end + 1, keyword)
            parse_section(design, keyword, found)
        else:
            raise CannotRun(f"{path}: unparsed DEF statement at '{' '.join(tokens[index:index + 6])}'")

    if design["die"] is None or design["dbu"] is None:
        raise CannotRun(f"{path}: no DIEAREA or UNITS")
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return design


def parse_section(design, section, found):
    for statement in found:
        if not statement or statement[0] != "-":
            raise CannotRun(f"unparsed {section} statement '{' '.join(statement[:6])}'")
        name = statement[1]
        if section == "COMPONENTS":
            component = {"master": statement[2], "status": "UNPLACED", "at": None, "orient": None}
            for index, token in enumerate(statement):
                if token in PLACEMENTS:
                    component["status"] = token
                    component["at"] = (int(statement[index + 2]), int(statement[index + 3]))
                    component["orient"] = statement[index + 5]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
            pending = []
            for index, token in enumerate(statement):
                if token == "+" and index + 1 < len(statement):
                    word = statement[index + 1]
                    if word == "NET":
                        pin["net"] = statement[index + 2]
                    elif word == "DIRECTION":
                        pin["direction"] = statement[index + 2]
                    elif word == "USE":
                        pin["use"] = statement[index + 2]
                    elif word == "LAYER":
                        layer = statement[index + 2]
                        corners = points(statement[index + 3:index + 11])
                        pending.append((layer, corners))
                    elif word in PLACEMENTS:
                        at = (int(statement[index + 3]), int(statement[index + 4]))
                        orient = statement[index + 6]
                        for layer, corners in pending:
                            pin["shapes"].append((layer, place_rect(corners, at, orient)))
                        pending = []
            design["pins"][name] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index + 3 < len(statement) and statement[index] == "(":
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            design["nets"][name] = connections
            design["signal_layers"].update(routed_layers(statement))
        elif section == "SPECIALNETS":
            design["special_layers"].update(routed_layers(statement))


def routed_layers(statement):
    layers = set()
    for index, token in enumerate(statement[:-1]):
        if token in ("ROUTED", "NEW") or (token in ("FIXED", "COVER") and statement[index - 1] == "+"):
            layers.add(statement[index + 1])
    return layers


def place_rect(corners, at, orient):
    (x0, y0), (x1, y1) = corners
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in transforms:
        raise CannotRun(f"pin orientation {orient} unknown")
    ax, ay = transforms[orient](x0, y0)
    bx, by = transforms[orient](x1, y1)
    return (min(ax, bx) + at[0], min(ay, by) + at[1], max(ax, bx) + at[0], max(ay, by) + at[1])


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def polygon_area(vertices):
    total = 0
    for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def outline(die):
    """Bounding box and inner corner of the notched die."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in die if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(die) != 6 or len(inner) != 1:
        raise CannotRun(f"die outline is not a notched rectangle: {die}")
    return box, inner[0]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, macros, dbu):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28s} {detail}")
        if not passed:
            self.failures += 1


def check_utilization(report, design, settings, macros):
    dbu = design["dbu"]
    box, (notch_x, notch_y) = outline(design["die"])
    margin_x = settings["core_margin_x"] * dbu
    margin_y = settings["core_margin_y"] * dbu
    core = ((box[2] - box[0] - 2 * margin_x) * (box[3] - box[1] - 2 * margin_y)
            - (box[2] - notch_x) * (box[3] - notch_y)) / dbu ** 2

    cell_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise CannotRun(f"component {name}: master {component['master']} not in the LEF")
        cell_area += master["width"] * master["height"]
    utilization = cell_area / core
    target = settings["target_utilization"]
    report.check(abs(utilization - target) <= 0.01, "utilization at floorplan",
                 f"{utilization:.4f} of the L-shaped core ({core:.0f} um2), target {target:.2f} +- 0.01")


def check_routed_utilization(report, design, settings, macros):
    dbu = design["dbu"]
    box, (notch_x, notch_y) = outline(design["die"])
    margin_x = settings["core_margin_x"] * dbu
    margin_y = settings["core_margin_y"] * dbu
    core = ((box[2] - box[0] - 2 * margin_x) * (box[3] - box[1] - 2 * margin_y)
            - (box[2] - notch_x) * (box[3] - notch_y)) / dbu ** 2

    cell_area = 0.0
    for name, component in design["components"].items():
        if component["master"].startswith("sg13g2_fill_"):
            continue
        master = macros.get(component["master"])
        if master is None:
            raise CannotRun(f"component {name}: master {component['master']} not in the LEF")
        cell_area += master["width"] * master["height"]
    utilization = cell_area / core
    limit = settings["routed_utilization_max"]
    report.check(utilization <= limit, "utilization after routing",
                 f"{utilization:.4f} of the L-shaped core without fill, at most {limit:.2f}")


def sram_components(design, macros):
    found = {}
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] == "BLOCK":
            found[re.sub(r"[./]u_macro$", "", name)] = (name, component)
    return found


def check_keepouts(report, design, settings, macros):
    dbu = design["dbu"]
    box, (notch_x, notch_y) = outline(design["die"])
    margin_x = settings["core_margin_x"] * dbu
    margin_y = settings["core_margin_y"] * dbu
    halo = settings["macro_halo"] * dbu
    notch = (notch_x - margin_x, notch_y - margin_y, box[2], box[3])
    core = (box[0] + margin_x, box[1] + margin_y, box[2] - margin_x, box[3] - margin_y)

    halos = []
    for wrapper, (name, component) in sram_components(design, macros).items():
        x0, y0, x1, y1 = component_box(component, macros, dbu)
        halos.append((wrapper, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))

    in_notch, in_halo, outside, unplaced = [], [], [], []
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] == "BLOCK":
            continue
        if component["at"] is None:
            unplaced.append(name)
            continue
        cell = component_box(component, macros, dbu)
        if overlaps(cell, notch):
            in_notch.append(name)
        if not (core[0] <= cell[0] and cell[2] <= core[2] and core[1] <= cell[1] and cell[3] <= core[3]):
            outside.append(name)
        for wrapper, area in halos:
            if overlaps(cell, area):
                in_halo.append(f"{name} ({wrapper})")
    report.check(not unplaced, "every cell placed", f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.check(not in_notch, "no cell in the notch", f"{len(in_notch)} found {in_notch[:3]}")
    report.check(not outside, "no cell outside the core", f"{len(outside)} found {outside[:3]}")
    report.check(not in_halo, "no cell in an SRAM halo", f"{len(in_halo)} found {in_halo[:3]}")

    rows_in_notch = []
    for row in design["rows"]:
        x, y = int(row[2]), int(row[3])
        sites, step = int(row[6]), int(row[10])
        if overlaps((x, y, x + sites * step, y + 1), notch):
            rows_in_notch.append(row[0])
    report.check(not rows_in_notch, "no row in the notch", f"{len(rows_in_notch)} found {rows_in_notch[:3]}")


# planned place of each SRAM: orientation, side its pins face
SRAM_PLAN = {
    "u_hist_m1": ("N", "south"), "u_hist_mh": ("N", "south"), "u_hist_p1": ("N", "south"),
    "u_hist_ph": ("N", "south"), "u_hist_p0": ("FS", "north"),
    "u_result": ("FS", "north"), "u_cfg_offset": ("FS", "north"), "u_cfg_code": ("N", "south"),
}


def check_macros(report, design, settings, macros):
    dbu = design["dbu"]
    box, (notch_x, notch_y) = outline(design["die"])
    core = (box[0] + settings["core_margin_x"] * dbu, box[1] + settings["core_margin_y"] * dbu,
            box[2] - settings["core_margin_x"] * dbu, box[3] - settings["core_margin_y"] * dbu)
    core_notch_y = notch_y - settings["core_margin_y"] * dbu
    core_notch_x = notch_x - settings["core_margin_x"] * dbu
    tolerance = 0.01 * dbu
    srams = sram_components(design, macros)

    report.check(sorted(srams) == sorted(SRAM_PLAN), "SRAM instances", ", ".join(sorted(srams)))
    if sorted(srams) != sorted(SRAM_PLAN):
        return
    boxes = {wrapper: component_box(component, macros, dbu) for wrapper, (_, component) in srams.items()}

    for wrapper, (orient, facing) in SRAM_PLAN.items():
        name, component = srams[wrapper]
        master = macros[component["master"]]
        low, high = master["signal_y"]
        pins_low = low < master["height"] - high
        pin_side = "south" if pins_low == (component["orient"] == "N") else "north"
        report.check(component["orient"] == orient and pin_side == facing and component["status"] == "FIXED",
                     f"{wrapper} orientation", f"{component['orient']} {component['status']}, pins {pin_side}")
        on_grid = all(value % 5 == 0 for value in component["at"])
        report.check(on_grid, f"{wrapper} on grid", f"at {component['at']}")

    def near(a, b):
        return abs(a - b) <= tolerance

    gap = settings["macro_row_gap"] * dbu
    channel = settings["macro_pin_channel"] * dbu
    row = [boxes[name] for name in ("u_hist_m1", "u_hist_mh")]
    report.check(all(near(b[3], core[3]) for b in row) and near(row[0][0], core[0])
                 and near(row[1][0] - row[0][2], gap) and row[1][2] <= core_notch_x,
                 "north SRAM row", f"tops at the core top, gap {(row[1][0] - row[0][2]) / dbu:.2f} um, "
                 f"east end {row[1][2] / dbu:.2f} um")

    column = [boxes[name] for name in ("u_result", "u_hist_p1", "u_hist_p0", "u_hist_ph")]
    clearance = settings["notch_clearance"] * dbu
    gaps = [upper[1] - lower[3] for lower, upper in zip(column, column[1:])]
    report.check(all(near(b[2], core[2]) for b in column) and near(column[0][1], core[1])
                 and near(gaps[0], channel) and near(gaps[1], gap) and near(gaps[2], channel)
                 and column[-1][3] <= core_notch_y - clearance + tolerance,
                 "east SRAM column", f"gaps {', '.join(f'{value / dbu:.2f}' for value in gaps)} um, "
                 f"top {(core_notch_y - column[-1][3]) / dbu:.2f} um under the notch")

    result, lower, upper = boxes["u_result"], boxes["u_cfg_offset"], boxes["u_cfg_code"]
    report.check(near(result[1], core[1]) and near(result[2], core[2]), "u_result corner",
                 f"at {result[0] / dbu:.2f}, {result[1] / dbu:.2f} um")
    report.check(near(lower[1], core[1]) and near(upper[1] - lower[3], channel) and near(lower[0], upper[0])
                 and near(result[0] - lower[2], settings["south_pair_gap"] * dbu),
                 "configuration SRAM pair", f"x {lower[0] / dbu:.2f} to {lower[2] / dbu:.2f} um, "
                 f"channel {(upper[1] - lower[3]) / dbu:.2f} um")


def pin_edge(shape_box, die_box, notch):
    x0, y0, x1, y1 = shape_box
    notch_x, notch_y = notch
    if x0 == die_box[0]:
        return "west"
    if y0 == die_box[1]:
        return "south"
    if x1 == die_box[2] and y1 <= notch_y:
        return "east"
    if y1 == die_box[3] and x1 <= notch_x:
        return "north"
    if x1 == notch_x and y0 >= notch_y:
        return "notch west"
    if y1 == notch_y and x0 >= notch_x:
        return "notch south"
    return "off the outline"


PIN_PLAN = [
    (r"s_axis_", "west"), (r"gnss_timestamp", "notch west"), (r"gnss_pps", "notch south"),
    (r"ahb_", "south"), (r"irq_", "south"), (r"scan_", "south"), (r"test_mode", "south"),
    (r"clk_core", "south"), (r"rst_core_n", "south"), (r"hclk", "south"), (r"hresetn", "south"),
]


def check_pins(report, design, settings, macros):
    die_box, notch = outline(design["die"])
    srams = sram_components(design, macros)
    pair_x = min(component_box(srams[name][1], macros, design['dbu'])[0] for name in ("u_cfg_code", "u_cfg_offset")) \
        if "u_cfg_code" in srams and "u_cfg_offset" in srams else die_box[2]
    allowed_layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}

    wrong, unplanned, bad_layer = [], [], []
    for name, pin in sorted(signal_pins.items()):
        plan = [edge for pattern, edge in PIN_PLAN if re.match(pattern, name)]
        if not plan:
            unplanned.append(name)
            continue
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, shape = pin["shapes"][0]
        edge = pin_edge(shape, die_box, notch)
        if edge != plan[0] or (edge == "south" and shape[2] > pair_x):
            wrong.append(f"{name} on {edge}")
        if layer not in allowed_layers:
            bad_layer.append(f"{name} on {layer}")
    report.check(not unplanned, "every port planned", f"{len(unplanned)} without a planned edge {unplanned[:3]}")
    report.check(not wrong, "pin sides", f"{len(signal_pins)} signal pins, {len(wrong)} misplaced {wrong[:4]}")
    report.check(not bad_layer, "pin layers", f"{len(bad_layer)} off {sorted(allowed_layers)} {bad_layer[:3]}")


def check_layers(report, design):
    signal = design["signal_layers"] | {layer for pin in design["pins"].values()
                                        if pin["use"] == "SIGNAL" for layer, _ in pin["shapes"]}
    high = sorted(layer for layer in signal if layer.startswith("TopMetal"))
    report.check(not high, "signals on Metal1 to Metal5", f"layers {sorted(signal)}")
    report.check("TopMetal2" not in design["special_layers"], "TopMetal2 unused",
                 f"grid layers {sorted(design['special_layers'])}")
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for layer, _ in pin["shapes"]}
    report.check(supply_pins == {"TopMetal1"}, "supply pins on TopMetal1", f"layers {sorted(supply_pins)}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
CLOCK_GATE_INPUT = "CLK"


def check_scan(report, design, settings, macros):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            direction = macros[components[owner]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def single_input(owner):
        master = macros[components[owner]["master"]]
        if CLOCK_GATE_INPUT in master["pins"] and "GCLK" in master["pins"]:
            return CLOCK_GATE_INPUT
        inputs = [pin for pin, direction in master["pins"].items()
                  if direction == "INPUT" and (owner, pin) in net_of]
        return inputs[0] if len(inputs) == 1 else None

    def source(net, depth=0):
        """Port behind a net, through buffers, inverters and clock gates."""
        if depth > 64 or net not in driver:
            return None
        owner, pin = driver[net]
        if owner == "PIN":
            return pin
        master = components[owner]["master"]
        if not (PASS_THROUGH.match(master) or "GCLK" in macros[master]["pins"]):
            return None
        input_pin = single_input(owner)
        if input_pin is None:
            return None
        return source(net_of.get((owner, input_pin)), depth + 1)

    def next_scan_loads(net):
        """Scan inputs and ports fed by a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((owner, pin))
                elif PASS_THROUGH.match(components[owner]["master"]):
                    master = macros[components[owner]["master"]]
                    outputs = [p for p, d in master["pins"].items() if d == "OUTPUT"]
                    for output in outputs:
                        if (owner, output) in net_of:
                            pending.append(net_of[(owner, output)])
        return found

    # spare flip-flops stand in no chain (specification, section 8.7)
    scan_flops = {name for name, component in components.items()
                  if "SCD" in macros[component["master"]]["pins"] and not name.startswith("spare_")}
    chain_count = int(settings["scan_chain_count"])
    first_stage = re.compile(r"\.%s(\[\d+\])?(\$|$)" % re.escape(settings["sync_first_register"]))

    seen = set()
    lengths = []
    problems = []
    for chain in range(chain_count):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if (("PIN", scan_in) not in net_of) or (("PIN", scan_out) not in net_of):
            problems.append(f"chain {chain}: port not connected")
            lengths.append(0)
            continue
        clock = settings["scan_fabric_clock"] if chain == 0 else settings["scan_core_clock"]
        net = net_of[("PIN", scan_in)]
        flops = []
        while True:
            targets = next_scan_loads(net)
            scan_targets = [target for target in targets if target[1] == "SCD"]
            ports = [target for target in targets if target[0] == "PIN"]
            if len(scan_targets) > 1:
                problems.append(f"chain {chain}: net {net} feeds {len(scan_targets)} scan inputs")
                break
            if scan_targets:
                flop = scan_targets[0][0]
                if flop in seen:
                    problems.append(f"chain {chain}: {flop} is in a chain twice")
                    break
                seen.add(flop)
                flops.append(flop)
                root = source(net_of.get((flop, "CLK")))
                if root != clock:
                    problems.append(f"chain {chain}: {flop} is clocked by {root}, not {clock}")
                enable = source(net_of.get((flop, "SCE")))
                if enable != "scan_en":
                    problems.append(f"chain {chain}: {flop} has scan enable from {enable}")
                net = net_of.get((flop, "Q"))
                if net is None:
                    problems.append(f"chain {chain}: {flop} Q is open")
                    break
                continue
            if ports != [("PIN", scan_out)]:
                problems.append(f"chain {chain}: ends at {ports or 'nothing'}, not {scan_out} alone")
            break
        if flops and first_stage.search(flops[-1]):
            problems.append(f"chain {chain}: ends on synchronizer first stage {flops[-1]}")
        lengths.append(len(flops))

    missing = sorted(scan_flops - seen)
    report.check(not missing, "every scan flop in a chain", f"{len(scan_flops)} scan flops, {len(missing)} left out {missing[:3]}")
    core_lengths = lengths[1:]
    balanced = core_lengths and max(core_lengths) - min(core_lengths) <= 2
    report.check(not problems and len(lengths) == chain_count and balanced, f"{chain_count} scan chains",
                 f"lengths {lengths}; {len(problems)} faults {problems[:4]}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def default_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set and no --lef is given")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
             "RM_IHPSG13_1P_64x64_c2_bm_bist"]
    return [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]


def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan and placement against the plan.")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid, before placement")
    parser.add_argument("--placed", required=True, help="placed DEF, scan chains stitched")
    parser.add_argument("--routed", help="routed DEF, for the utilization after routing")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        macros = read_lef(arguments.lef or default_lefs())
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)

        report = Report()
        check_utilization(report, floorplan, settings, macros)
        check_macros(report, placed, settings, macros)
        check_keepouts(report, placed, settings, macros)
        check_pins(report, placed, settings, macros)
        check_layers(report, placed)
        check_scan(report, placed, settings, macros)
        if arguments.routed:
            check_routed_utilization(report, read_def(arguments.routed), settings, macros)
    except (CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR  cannot run the check: {error}")
        return 2

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
