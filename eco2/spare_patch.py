#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_patch.py  Changed register cones mapped onto spare cells
# ---------------------------------------------------------------------------

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from itertools import product
from pathlib import Path

import numpy as np
from pysat.solvers import Solver

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import cone_patch as cone  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+?)(\d+)$")
TIE_NET = re.compile(r"^spare_(\d+)_(\d+)_(tielo|tiehi)_net\d+$")

# spare kinds: master, input pins, output pin
KINDS = {
    "inv":   ("sg13g2_inv_2", ["A"], "Y"),
    "nand":  ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor":   ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "xnor":  ("sg13g2_xnor2_1", ["A", "B"], "Y"),
    "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
    "a22oi": ("sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"], "Y"),
    "mux":   ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
}
FLOP_KIND = "dff"

# Only these drive a wire that leaves their cluster: the stage budget of
# 0.6 ns holds for them at the load of the spare reach.
LONG_WIRE_KINDS = {"inv", "nand", "mux"}

# loads of one net, the limit of the constraints and the cells' Liberty
FANOUT_LIMIT = 8

# truth tables over the base b and two more inputs x and y, minterm b x y
FULL = 0xFF
LITERALS = {"b": 0xF0, "x": 0xCC, "y": 0xAA, "0": 0x00, "1": 0xFF}


def evaluate_kind(kind, values):
    if kind == "inv":
        return FULL & ~values[0]
    if kind == "nand":
        return FULL & ~(values[0] & values[1])
    if kind == "nor":
        return FULL & ~(values[0] | values[1])
    if kind == "xnor":
        return FULL & ~(values[0] ^ values[1])
    if kind == "a21oi":
        return FULL & ~((values[0] & values[1]) | values[2])
    if kind == "o21ai":
        return FULL & ~((values[0] | values[1]) & values[2])
    if kind == "a22oi":
        return FULL & ~((values[0] & values[1]) | (values[2] & values[3]))
    a0, a1, select = values
    return (FULL & ~select & a0) | (select & a1)


def fail(message):
    print(f"spare_patch: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Spare networks
# ---------------------------------------------------------------------------

# A network is a literal name or (kind, (inputs...)). Networks of up to
# three spares are enumerated once; for each truth table a few networks
# with different kind counts are kept, cheapest first.
def kinds_of(network):
    if isinstance(network, str):
        return Counter()
    count = Counter({network[0]: 1})
    for part in network[1]:
        count += kinds_of(part)
    return count


def size_of(network):
    return sum(kinds_of(network).values())


class Library:
    KEEP = 8

    def __init__(self):
        self.by_table = defaultdict(list)
        self.seen = set()
        level = {0: [(table, name) for name, table in LITERALS.items()]}
        for name, table in LITERALS.items():
            self.add(table, name)
        level[1] = self.grow(level, 1)
        level[2] = self.grow(level, 2)
        level[3] = self.grow(level, 3)
        for table in self.by_table:
            self.by_table[table].sort(key=lambda network: (size_of(network), str(network)))

    def add(self, table, network):
        key = (table, tuple(sorted(kinds_of(network).items())), isinstance(network, str) or network[0])
        if key in self.seen:
            return False
        entries = self.by_table[table]
        if len(entries) >= self.KEEP * 4:
            return False
        self.seen.add(key)
        entries.append(network)
        return True

    # gates whose inputs add up to size - 1 spares
    def grow(self, level, size):
        made = []
        reps = {cost: self.representatives(level[cost]) for cost in level}
        for kind, (_, pins, _) in KINDS.items():
            for costs in self.splits(size - 1, len(pins)):
                pools = [reps[cost] for cost in costs]
                for inputs in product(*pools):
                    table = evaluate_kind(kind, [entry[0] for entry in inputs])
                    network = (kind, tuple(entry[1] for entry in inputs))
                    if self.add(table, network):
                        made.append((table, network))
        return made

    @staticmethod
    def representatives(entries):
        chosen = {}
        for table, network in entries:
            chosen.setdefault(table, (table, network))
        return list(chosen.values())

    @staticmethod
    def splits(total, parts):
        if parts == 0:
            return [()] if total == 0 else []
        found = []
        for first in range(total + 1):
            for rest in Library.splits(total - first, parts - 1):
                found.append((first,) + rest)
        return found

    def matches(self, on, care, top_kinds=None):
        found = []
        for table, networks in self.by_table.items():
            if (table ^ on) & care:
                continue
            for network in networks:
                if top_kinds is not None and (isinstance(network, str) or network[0] not in top_kinds):
                    continue
                found.append(network)
        found.sort(key=lambda network: (size_of(network), str(network)))
        return found


# ---------------------------------------------------------------------------
# Layout places
# ---------------------------------------------------------------------------

BANDED = set()


# A spare lies in a channel when an SRAM's halo lies within this distance
# above it and another's below it, overlaps included.
CHANNEL_HEIGHT = 150.0


def between_srams(point):
    above = below = False
    for x0, y0, x1, y1 in MACRO_BOXES:
        if x0 <= point[0] <= x1:
            above = above or -CHANNEL_HEIGHT <= y0 - point[1] <= CHANNEL_HEIGHT
            below = below or -CHANNEL_HEIGHT <= point[1] - y1 <= CHANNEL_HEIGHT
    return above and below


# A relay beside the end of an SRAM shares the channel's exit with its
# read-data wires, so relays keep this far from every SRAM halo.
SRAM_CLEARANCE = 50.0


def clear_of_srams(point):
    return all(point[0] < x0 - SRAM_CLEARANCE or point[0] > x1 + SRAM_CLEARANCE or
               point[1] < y0 - SRAM_CLEARANCE or point[1] > y1 + SRAM_CLEARANCE
               for x0, y0, x1, y1 in MACRO_BOXES)


def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = cone.plain(match.group(1)).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                    if "+ REGION " in line:
                        BANDED.add(name)
    if not places:
        fail(f"{path}: no placed components")
    return places


# ---------------------------------------------------------------------------
# Patterns and proofs
# ---------------------------------------------------------------------------

class Patterns:
    def __init__(self, seed, count):
        self.random = random.Random(seed)
        self.width = count
        self.leaves = {}
        self.extra = []

    def leaf(self, key):
        if key not in self.leaves:
            value = self.random.getrandbits(self.width)
            for position, assignment in enumerate(self.extra):
                bit = assignment.get(key, self.random.getrandbits(1))
                value |= bit << (self.width - len(self.extra) + position)
            self.leaves[key] = value
        return self.leaves[key]

    def add(self, assignment):
        self.width += 1
        position = self.width - 1
        for key in self.leaves:
            bit = assignment.get(key, self.random.getrandbits(1))
            self.leaves[key] |= bit << position
        self.extra.append(assignment)

    @property
    def mask(self):
        return (1 << self.width) - 1


def leaf_key(netlist, net):
    if cone.is_constant(net):
        return ("const", int(net[-1]))
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    if driver[0] == "port":
        return ("port", net)
    name, pin = driver
    master = netlist.cells[name][0]
    if master in cone.TIES:
        return ("const", cone.TIES[master])
    if cone.STATE.match(master):
        return ("state", name, pin)
    return None


def values_of(netlist, nets, patterns, cache):
    mask = patterns.mask
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in cache:
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                if key[0] == "const":
                    cache[net] = mask if key[1] else 0
                elif key[0] == "undriven":
                    cache[net] = 0
                else:
                    cache[net] = patterns.leaf(key)
                continue
            name, pin = netlist.driver[net]
            inputs = netlist.gate_inputs(name)
            if not expanded:
                stack.append((net, True))
                stack.extend((source, False) for _, source in inputs if source not in cache)
                continue
            master = netlist.cells[name][0]
            pins = {input_pin: cache[source] for input_pin, source in inputs}
            cache[net] = cone.simulate(cone.FUNCTIONS[master][pin], pins) & mask
    return cache


class Encoder:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.leaves = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def tree(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            variable = self.variable()
            self.clauses.append([variable if tree[1] else -variable])
            return variable
        if kind == "not":
            return -self.tree(tree[1], pins)
        parts = [self.tree(part, pins) for part in tree[1]]
        while len(parts) > 1:
            a, b = parts.pop(), parts.pop()
            out = self.variable()
            if kind == "and":
                self.clauses.extend([[-out, a], [-out, b], [out, -a, -b]])
            elif kind == "or":
                self.clauses.extend([[out, -a], [out, -b], [-out, a, b]])
            else:
                self.clauses.extend([[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]])
            parts.append(out)
        return parts[0]

    def net(self, netlist, start, literals):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in literals:
                continue
            key = leaf_key(netlist, net)
            if key is not None:
                if key[0] == "const":
                    variable = self.variable()
                    self.clauses.append([variable if key[1] else -variable])
                    literals[net] = variable
                elif key[0] == "undriven":
                    literals[net] = self.leaf(("undriven", id(netlist), net))
                else:
                    literals[net] = self.leaf(key)
                continue
            name, pin = netlist.driver[net]
            inputs = netlist.gate_inputs(name)
            if not expanded:
                stack.append((net, True))
                stack.extend((source, False) for _, source in inputs if source not in literals)
                continue
            master = netlist.cells[name][0]
            pins = {input_pin: literals[source] for input_pin, source in inputs}
            literals[net] = self.tree(cone.FUNCTIONS[master][pin], pins)
        return literals[start]

    def table(self, table, inputs):
        out = self.variable()
        for minterm in range(8):
            bits = [(minterm >> 2) & 1, (minterm >> 1) & 1, minterm & 1]
            condition = [-literal if bit else literal for literal, bit in zip(inputs, bits)]
            value = (table >> minterm) & 1
            self.clauses.append(condition + [out if value else -out])
        return out


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map the register cones that a new netlist changes onto the spare cells of a layout.")
    parser.add_argument("--new", type=Path, required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", type=Path, required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF of the layout")
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--prove", action="append", default=[])
    parser.add_argument("--macro-lef", type=Path, action="append", default=[], help="LEF of a macro that wires run around")
    parser.add_argument("--halo", type=float, default=10.0, help="keep-out around each macro, um")
    parser.add_argument("--depth", type=int, default=8, help="logic levels searched behind each changed input")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.new, args.layout, args.def_path] + args.lib:
        if not path.is_file():
            fail(f"no file {path}")
    if not args.prove:
        fail("no patched module named with --prove")

    cone.DIRECTIONS, cone.FUNCTIONS = cone.read_liberty(args.lib)
    new = cone.Netlist(args.new)
    layout = cone.Netlist(args.layout)
    places = read_places(args.def_path)
    sizes = {}
    for path in args.macro_lef:
        text = path.read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    for name, (master, x, y) in places.items():
        if master in sizes:
            width, height = sizes[master]
            MACRO_BOXES.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))
    if args.macro_lef and not MACRO_BOXES:
        fail("no SRAM of the LEF files is placed in the DEF")
    log_lines = []

    def log(line):
        print(line)
        log_lines.append(line)

    # -----------------------------------------------------------------------
    # Spares of the layout
    # -----------------------------------------------------------------------

    clusters = defaultdict(lambda: defaultdict(list))
    tie_nets = defaultdict(lambda: defaultdict(list))
    for name, (master, conns) in layout.cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster = (int(match.group(1)), int(match.group(2)))
        kind = match.group(3)
        if kind in ("tielo", "tiehi"):
            net = next(iter(conns.values()))
            tie_nets[cluster][kind].append(net)
            continue
        free = all(TIE_NET.match(net) for pin, net in conns.items()
                   if not cone.is_output(master, pin) and pin != "CLK")

        # The channels between facing SRAMs are full of read-data wires,
        # and a patch there made the router move them, so spares in a
        # capture band or between two SRAMs are left out.
        if free and name not in BANDED and not between_srams(places[name][1:]):
            clusters[cluster][kind].append(name)
    if not clusters:
        fail("the layout has no free spare cells")

    def cluster_place(cluster):
        members = [places[name] for kinds in clusters[cluster].values() for name in kinds]
        return (sum(member[1] for member in members) / len(members), sum(member[2] for member in members) / len(members))

    cluster_places = {cluster: cluster_place(cluster) for cluster in clusters}

    # -----------------------------------------------------------------------
    # Changed and new registers, as the 1.1 cone comparison finds them
    # -----------------------------------------------------------------------

    spare_names = {name for name in layout.cells if SPARE.match(name)}
    classes = cone.Classes()
    new_class = classes.of_netlist(new)
    layout_class = classes.of_netlist(layout)
    simulation = cone.Simulation(args.seed)
    new_value = simulation.of_netlist(new)
    layout_value = simulation.of_netlist(layout)
    prover = cone.Prover()

    new_registers = {name for name, (master, _) in new.cells.items() if cone.FLOP.match(master)}
    layout_registers = {name for name, (master, _) in layout.cells.items()
                        if cone.FLOP.match(master) and name not in spare_names}
    added = sorted(new_registers - layout_registers)
    gone = sorted(layout_registers - new_registers)
    if gone:
        fail(f"registers of the layout are not in the new netlist: {gone[:5]}")

    layout_sinks = layout.sinks()
    changed = []
    for key, net in sorted(new.sinks().items()):
        name, pin = key
        if name in added or (name == "port" and pin.startswith("scan_out")):
            continue
        if key not in layout_sinks:
            fail(f"input {name}/{pin} of the new netlist is not in the layout")
        layout_net = layout_sinks[key]
        if new_class[net] == layout_class[layout_net]:
            continue
        if new_value[net] != layout_value[layout_net]:
            changed.append(key)
            continue
        if any(name.startswith(prefix) for prefix in args.prove):
            verdict = prover.equal(new, net, layout, layout_net)
            if verdict is False:
                changed.append(key)
            elif verdict is None:
                fail(f"undecided input {name}/{pin}")
    for name, pin in changed:
        master = new.cells[name][0] if name != "port" else "port"
        if name == "port" or not cone.FLOP.match(master):
            fail(f"{master} {name} pin {pin} changes, which a spare patch does not handle")
        if pin in cone.CONTROL_PINS:
            fail(f"clock, reset or scan pin of register {name} changes")
    for name in added:
        master, conns = new.cells[name]
        for pin in conns:
            if pin in ("SET_B",) or (pin not in ("D", "Q", "CLK", "RESET_B") and not cone.is_output(master, pin)):
                fail(f"new register {name} has pin {pin}, which a spare flip-flop does not offer")
    log(f"spare_patch: changed register inputs {len(changed)}, new registers {len(added)}")
    for name, pin in changed:
        log(f"spare_patch: changed input {name} {pin}")
    for name in added:
        log(f"spare_patch: new register {name}")

    # -----------------------------------------------------------------------
    # Candidate nets
    # -----------------------------------------------------------------------

    # Layout nets within a few levels behind the old inputs of the changed
    # registers and behind every register input of the patched units.
    def fan_in(start, depth, found):
        frontier = [start]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in found or cone.is_constant(net):
                    continue
                found.add(net)
                driver = layout.combinational_driver(net)
                if driver is not None:
                    following.extend(source for _, source in layout.gate_inputs(driver[0]))
            frontier = following
        found.update(net for net in frontier if not cone.is_constant(net))

    pool = set()
    for name, pin in changed:
        fan_in(layout_sinks[(name, pin)], args.depth, pool)
    for (name, pin), net in layout_sinks.items():
        if name != "port" and any(name.startswith(prefix) for prefix in args.prove) and pin == "D":
            fan_in(net, 3, pool)
    pool = sorted(net for net in pool if net in layout.driver and not net.startswith("scan_out")
                  and not TIE_NET.match(net))
    log(f"spare_patch: candidate layout nets {len(pool)}")

    # new registers enter as leaves of their own
    register_leaf = {name: ("state", name, "Q") for name in added}
    register_q = {name: new.cells[name][1]["Q"] for name in added}

    # -----------------------------------------------------------------------
    # Rectification: new input = F(base, x, y)
    # -----------------------------------------------------------------------

    patterns = Patterns(args.seed, 2048)
    library = Library()
    log(f"spare_patch: spare networks of up to three cells for {len(library.by_table)} truth tables")

    targets = []
    for name in added:
        targets.append({"sink": (name, "D"), "new": new.cells[name][1]["D"], "base": ("reg", name), "register": name})
    for name, pin in changed:
        targets.append({"sink": (name, pin), "new": new.sinks()[(name, pin)], "base": ("net", layout_sinks[(name, pin)]),
                        "register": None})

    def signal_value(signal, cache_layout):
        kind, value = signal
        if kind == "reg":
            return patterns.leaf(register_leaf[value])
        return cache_layout[value]

    def prove(target, inputs, table, fixed):
        encoder = Encoder()
        for name, level in fixed.items():
            variable = encoder.leaf(register_leaf[name])
            encoder.clauses.append([variable if level else -variable])
        new_literals = {}
        for name in added:
            new_literals[register_q[name]] = encoder.leaf(register_leaf[name])
        target_literal = encoder.net(new, target["new"], new_literals)
        layout_literals = {}
        literals = []
        for kind, value in inputs:
            if kind == "reg":
                literals.append(encoder.leaf(register_leaf[value]))
            else:
                literals.append(encoder.net(layout, value, layout_literals))
        while len(literals) < 3:
            literals.append(encoder.variable())
        patch_literal = encoder.table(table, literals)
        miter = encoder.variable()
        encoder.clauses.extend([[-miter, target_literal, patch_literal], [-miter, -target_literal, -patch_literal],
                                [miter, -target_literal, patch_literal], [miter, target_literal, -patch_literal], [miter]])
        with Solver(name="cadical153", bootstrap_with=encoder.clauses) as solver:
            solver.conf_budget(200000)
            result = solver.solve_limited()
            if result is False:
                return None
            if result is None:
                fail(f"undecided proof for {target['sink']}")
            model = set(literal for literal in solver.get_model() if literal > 0)
        return {key: int(variable in model) for key, variable in encoder.leaves.items()}

    # new input = F(base, x, y), found on the patterns and then proved
    def solve(target, base, fixed, widths=(0, 1, 2)):
        others = [("reg", name) for name in added if name not in fixed] + [("net", net) for net in pool]
        others = [signal for signal in others if signal != base]
        rounds = 0
        while True:
            rounds += 1
            if rounds > 400:
                fail(f"no patch found for {target['sink']} in 400 rounds")
            for name, level in fixed.items():
                patterns.leaves[register_leaf[name]] = patterns.mask if level else 0
            new_cache = {register_q[name]: patterns.leaf(register_leaf[name]) for name in added}
            values_of(new, [target["new"]], patterns, new_cache)
            layout_cache = {}
            values_of(layout, pool + ([base[1]] if base[0] == "net" else []), patterns, layout_cache)
            want = new_cache[target["new"]]
            mask = patterns.mask
            base_value = signal_value(base, layout_cache)
            values = {signal: signal_value(signal, layout_cache) for signal in others}
            found = search(base_value, values, others, want, patterns.width, library, widths)
            if found is None:
                return None
            cost, combo, on, care = found
            inputs = [base] + list(combo)
            network = library.matches(on, care)[0]
            table = evaluate_network(network, {"b": LITERALS["b"], "x": LITERALS["x"], "y": LITERALS["y"]})
            counter = prove(target, inputs, table, fixed)
            if counter is None:
                # every other table that agrees on the seen minterms is
                # proved too, so that any of them may be wired
                tables = {table}
                free_minterms = FULL & ~care
                subset = free_minterms
                while True:
                    other = on | subset
                    if other not in tables and prove(target, inputs, other, fixed) is None:
                        tables.add(other)
                    if subset == 0:
                        break
                    subset = (subset - 1) & free_minterms
                return {"inputs": inputs, "on": on, "care": care, "table": table, "tables": tables, "rounds": rounds}
            patterns.add(counter)

    # Shannon split on a new register: each half is a function of the old
    # input and two layout nets, and a mux picks one
    def try_split(target, base):
        for name in added:
            if ("reg", name) == base:
                continue
            halves = []
            for level in (0, 1):
                half = solve(target, base, {name: level})
                if half is None:
                    break
                halves.append(half)
            patterns.leaves.pop(register_leaf[name], None)
            if len(halves) == 2:
                target["parts"] = halves
                target["select"] = ("reg", name)
                return True
        return False

    def report(target):
        for index, part in enumerate(target["parts"]):
            names = ", ".join(describe(signal) for signal in part["inputs"])
            split = "" if target["select"] is None else f" with {describe(target['select'])} = {index}"
            log(f"spare_patch: {target['sink'][0]} {target['sink'][1]}{split} = F({names}), "
                f"seen {part['on']:02x} on {part['care']:02x}, tables proved "
                f"{' '.join(f'{table:02x}' for table in sorted(part['tables']))} after {part['rounds']} rounds")

    # one or two inputs beside the old one first, then a split on a new
    # register, then three inputs
    solutions = []
    for target in targets:
        base = target["base"]
        found = solve(target, base, {}, (0, 1))
        if found is None and not try_split(target, base):
            found = solve(target, base, {})
            if found is None:
                fail(f"no function of its old input and two layout nets gives {target['sink']}")
        if found is not None:
            target["parts"] = [found]
            target["select"] = None
        report(target)
        solutions.append(target)

    # buffered copies of each input net, by structure
    by_class = defaultdict(list)
    for net in layout.order:
        if net in layout.driver and not net.startswith("scan_out") and not TIE_NET.match(net):
            by_class[layout_class[net]].append(net)
    # A copy that drives an SRAM pin, or a clock net, is not tapped: its wire
    # was timed against the SRAM's own checks or the tree's.
    def tappable(net):
        if net.startswith("clknet"):
            return False
        return not any(name != "port" and layout.cells[name][0].startswith("RM_IHPSG13")
                       for name, _ in layout.loads.get(net, []))

    equivalents = {}
    for target in solutions:
        for part in target["parts"]:
            for kind, value in part["inputs"]:
                if kind == "net":
                    copies = [net for net in by_class[layout_class[value]][:64] if tappable(net)]
                    equivalents[value] = copies or [value]
    write_patch(args, layout, places, clusters, cluster_places, equivalents, solutions, added, library, log)
    with args.log.open("w") as handle:
        for line in log_lines:
            handle.write(line + "\n")


def words(value, width):
    count = (width + 63) // 64
    return np.frombuffer(value.to_bytes(count * 8, "little"), dtype="<u8")


# Input sets whose values on the patterns determine the wanted value,
# fewest inputs first and among them the cheapest spare network. Values
# are packed 64 patterns to a word.
def search(base_value, values, others, want, width, library, widths=(0, 1, 2)):
    full = words((1 << width) - 1, width)
    base = words(base_value, width)
    wanted = words(want, width)
    unwanted = full ^ wanted
    matrix = np.array([words(values[signal], width) for signal in others]) if others else np.zeros((0, len(full)), "<u8")
    inverse = full[None, :] ^ matrix

    def tables(selects):
        ones = {minterm: ((select & wanted) != 0).any(axis=1) for minterm, select in selects.items()}
        zeros = {minterm: ((select & unwanted) != 0).any(axis=1) for minterm, select in selects.items()}
        rows = next(iter(ones.values())).shape[0]
        consistent = np.ones(rows, bool)
        for minterm in selects:
            consistent &= ~(ones[minterm] & zeros[minterm])
        found = []
        for row in np.nonzero(consistent)[0]:
            on = 0
            care = 0
            for minterm in selects:
                if ones[minterm][row] or zeros[minterm][row]:
                    care |= 1 << minterm
                    if ones[minterm][row]:
                        on |= 1 << minterm
            found.append((row, on, care))
        return found

    def best_of(found, combo_of):
        best = None
        for row, on, care in found:
            networks = library.matches(on, care)
            if not networks:
                continue
            cost = size_of(networks[0])
            if best is None or cost < best[0]:
                best = (cost, combo_of(row), on, care)
        return best

    base_levels = {0: full ^ base, 1: base}
    best = None
    if 0 in widths:
        selects = {minterm << 2: base_levels[minterm][None, :] for minterm in (0, 1)}
        best = best_of(tables(selects), lambda row: ())
        if best is not None:
            return best
    if 1 in widths and len(others) > 0:
        selects = {}
        for b_bit in (0, 1):
            for x_bit, column in ((0, inverse), (1, matrix)):
                selects[(b_bit << 2) | (x_bit << 1)] = base_levels[b_bit][None, :] & column
        best = best_of(tables(selects), lambda row: (others[row],))
        if best is not None:
            return best
    if 2 in widths:
        for first in range(len(others) - 1):
            selects = {}
            for b_bit in (0, 1):
                for x_bit, column in ((0, inverse), (1, matrix)):
                    head = base_levels[b_bit] & column[first]
                    if not head.any():
                        continue
                    for y_bit, rest in ((0, inverse[first + 1:]), (1, matrix[first + 1:])):
                        selects[(b_bit << 2) | (x_bit << 1) | y_bit] = head[None, :] & rest
            if not selects:
                continue
            found = best_of(tables(selects), lambda row, first=first: (others[first], others[first + 1 + row]))
            if found is not None and (best is None or found[0] < best[0]):
                best = found
                if best[0] <= 1:
                    break
    return best


def literals_of(network):
    if isinstance(network, str):
        return {network}
    found = set()
    for part in network[1]:
        found |= literals_of(part)
    return found


def describe(signal):
    kind, value = signal
    return f"new register {value}" if kind == "reg" else value


def evaluate_network(network, literals):
    if isinstance(network, str):
        return literals[network] if network in literals else LITERALS[network]
    kind, parts = network
    return evaluate_kind(kind, [evaluate_network(part, literals) for part in parts])


# ---------------------------------------------------------------------------
# Spare assignment
# ---------------------------------------------------------------------------

# SRAM boxes with their halo, set from the DEF. A wire between two points
# on opposite sides of one runs around its nearer end.
MACRO_BOXES = []


def distance(a, b):
    length = abs(a[0] - b[0]) + abs(a[1] - b[1])
    for x0, y0, x1, y1 in MACRO_BOXES:
        low_y, high_y = sorted((a[1], b[1]))
        if low_y < y0 and high_y > y1 and x0 < a[0] < x1 and x0 < b[0] < x1:
            length = max(length, high_y - low_y + min(a[0] + b[0] - 2 * x0, 2 * x1 - a[0] - b[0]))
        low_x, high_x = sorted((a[0], b[0]))
        if low_x < x0 and high_x > x1 and y0 < a[1] < y1 and y0 < b[1] < y1:
            length = max(length, high_x - low_x + min(a[1] + b[1] - 2 * y0, 2 * y1 - a[1] - b[1]))
    return length


def tcl_word(name):
    return "{" + name + "}"


def db_name(name, layout):
    return cone.database_name(name, name in layout.escaped)


def gates_of(network, leaves, gates, target):
    """Flattens a network into gates; returns the signal of its output."""
    if isinstance(network, str):
        if network in ("0", "1"):
            return ("const", int(network))
        return leaves[network]
    kind, parts = network
    inputs = [gates_of(part, leaves, gates, target) for part in parts]
    gates.append({"kind": kind, "inputs": inputs, "target": target})
    return ("gate", len(gates) - 1)


def write_patch(args, layout, places, clusters, cluster_places, equivalents, solutions, added, library, log):
    if len(added) > 1:
        fail("a patch with more than one new register is not handled")
    register = added[0] if added else None

    base_signals = {target["base"] for target in solutions}

    # A new load far from a weak driver slows the 1.1 path that it joins,
    # so the wire from a single-strength cell counts three times.
    def drive_weight(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port":
            return 1.0
        strength = re.search(r"_(\d+)$", layout.cells[driver[0]][0])
        if strength is None:
            return 1.0
        return {1: 3.0, 2: 2.0}.get(int(strength.group(1)), 1.0)

    def driver_place(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return places[driver[0].replace("\\", "")][1:]

    # A layout net may be offered with its buffered copies; each patch
    # input takes the copy whose driver is nearest.
    def source_choice(signal, place):
        kind, value = signal
        if kind != "net":
            return value, 0.0
        best = None
        for net in equivalents.get(value, [value]):
            where = driver_place(net)
            if where is None:
                continue
            if net != value and len(layout.loads.get(net, [])) >= FANOUT_LIMIT:
                continue
            if net == value and signal not in base_signals and len(layout.loads.get(net, [])) >= FANOUT_LIMIT:
                continue
            cost = drive_weight(net) * distance(where, place)
            if best is None or cost < best[1]:
                best = (net, cost)
        return best if best is not None else (value, 0.0)

    def sink_place(target):
        if target["register"] is not None:
            return None
        return places[target["sink"][0].replace("\\", "")][1:]

    def target_inputs(target):
        inputs = [signal for part in target["parts"] for signal in part["inputs"]]
        if target["select"] is not None:
            inputs.append(target["select"])
        return inputs

    placement_costs = {}

    def placement_cost(target, cluster):
        key = (id(target), cluster)
        if key not in placement_costs:
            placement_costs[key] = wire_cost(target, cluster)
        return placement_costs[key]

    def wire_cost(target, cluster):
        place = cluster_places[cluster]
        cost = sum(source_choice(signal, place)[1] for signal in target_inputs(target))
        sink = sink_place(target)
        if sink is not None:
            cost += distance(place, sink)
        return cost

    # networks of each target, cheapest first; a network whose output
    # leaves the cluster ends in one of the long-wire kinds
    network_cache = {}

    def networks_for(target, internal):
        key = (id(target), internal)
        if key not in network_cache:
            network_cache[key] = list_networks(target, internal)
        return network_cache[key]

    # only networks whose whole table was proved, on the part's own inputs
    def proved_networks(part, tops):
        letters = set("bxy"[:len(part["inputs"])]) | {"0", "1"}
        found = []
        for network in library.matches(part["on"], part["care"], tops):
            table = evaluate_network(network, {"b": LITERALS["b"], "x": LITERALS["x"], "y": LITERALS["y"]})
            if table in part["tables"] and literals_of(network) <= letters:
                found.append(network)
        return found

    def list_networks(target, internal):
        tops = None if internal else LONG_WIRE_KINDS
        options = []
        parts = target["parts"]
        if target["select"] is None:
            kinds_seen = set()
            for network in proved_networks(parts[0], tops):
                key = tuple(sorted(kinds_of(network).items()))
                if key in kinds_seen:
                    continue
                kinds_seen.add(key)
                options.append(("plain", network, None))
        else:
            lows = proved_networks(parts[0], None)[:4]
            highs = proved_networks(parts[1], None)
            kinds_seen = set()
            for low in lows:
                for high in highs:
                    key = tuple(sorted((kinds_of(low) + kinds_of(high)).items()))
                    if key in kinds_seen:
                        continue
                    kinds_seen.add(key)
                    options.append(("split", low, high))
            options.sort(key=lambda option: size_of(option[1]) + size_of(option[2]))
        return options

    def option_kinds(option):
        kind, first, second = option
        if kind == "plain":
            return kinds_of(first)
        return kinds_of(first) + kinds_of(second) + Counter({"mux": 1})

    def fits(free, need):
        return all(len(free.get(kind, [])) >= count for kind, count in need.items())

    def reserve(free, need):
        for kind, count in need.items():
            free[kind] = free[kind][count:]

    uses_register = [target for target in solutions if ("reg", register) in target_inputs(target)]

    # export of the new register's output from its cluster: a mux with
    # both data inputs on it, or two inverting spares
    EXPORTS = [Counter({"mux": 1}), Counter({"nor": 1, "inv": 1}), Counter({"nor": 1, "nand": 1}),
               Counter({"nand": 2}), Counter({"nand": 1, "inv": 1})]

    # A weak driver far from its patch cluster feeds it through a pair of
    # inverting spares: the first, in the cluster nearest the driver, drives
    # the long wire, and the second, in the patch cluster, restores the
    # polarity.
    TAP_DISTANCE = 120.0
    TAP_FIRST = ("inv", "nand")
    TAP_SECOND = ("nor", "nand", "xnor", "inv")

    def plan_tap(signal, cluster, free):
        if signal[0] != "net":
            return None
        net, cost = source_choice(signal, cluster_places[cluster])
        where = driver_place(net)
        if where is None or drive_weight(net) < 2.0 or distance(where, cluster_places[cluster]) <= TAP_DISTANCE:
            return None
        tap_cluster = min((other for other in cluster_places if clear_of_srams(cluster_places[other])),
                          key=lambda other: distance(cluster_places[other], where))
        if tap_cluster == cluster:
            return None
        first = next((kind for kind in TAP_FIRST if free[tap_cluster].get(kind)), None)
        if first is None:
            return None
        second = next((kind for kind in TAP_SECOND
                       if len(free[cluster].get(kind, [])) > (1 if cluster == tap_cluster and kind == first else 0)), None)
        if second is None:
            return None
        free[tap_cluster][first] = free[tap_cluster][first][1:]
        free[cluster][second] = free[cluster][second][1:]
        tap_cost = drive_weight(net) * distance(where, cluster_places[tap_cluster]) + \
            distance(cluster_places[tap_cluster], cluster_places[cluster]) + 10.0
        return (tap_cluster, first, second, tap_cost, net)

    def plan(home, export, order):
        taps = {}
        free = {cluster: {kind: list(kinds.get(kind, [])) for kind in list(KINDS) + [FLOP_KIND]}
                for cluster, kinds in clusters.items()}
        choice = {}
        total = 0.0
        if register is not None:
            need = export + Counter({FLOP_KIND: 1})
            if not fits(free[home], need):
                return None
            reserve(free[home], need)
        for target in order:
            internal = target["register"] is not None
            candidates = [home] if internal else nearest[id(target)]
            best = None
            for cluster in candidates:
                for option in networks_for(target, internal):
                    need = option_kinds(option)
                    if not fits(free[cluster], need):
                        continue
                    cost = placement_cost(target, cluster) + 5.0 * sum(need.values())
                    if target in uses_register and cluster != home:
                        cost += distance(cluster_places[cluster], cluster_places[home])
                    if best is None or cost < best[0]:
                        best = (cost, cluster, option)
                    break
            if best is None:
                return None
            cost, cluster, option = best
            reserve(free[cluster], option_kinds(option))
            choice[id(target)] = (cluster, option)
            total += cost
            for signal in sorted(set(target_inputs(target))):
                tap = plan_tap(signal, cluster, free)
                if tap is not None:
                    taps[(id(target), signal)] = tap
                    total += tap[3] - source_choice(signal, cluster_places[cluster])[1]
        return total, choice, export, taps

    nearest = {id(target): sorted(cluster_places, key=lambda cluster: placement_cost(target, cluster))[:6]
               for target in solutions}

    from itertools import permutations
    if register is not None:
        homes = sorted(cluster_places, key=lambda cluster: sum(
            placement_cost(target, cluster) for target in uses_register))[:8]
        exports = EXPORTS
    else:
        homes = [None]
        exports = [Counter()]
    plans = []
    for home in homes:
        for export in exports:
            for order in permutations(solutions):
                found = plan(home, export, order)
                if found is not None:
                    plans.append((found, home))
    if not plans:
        fail("no cluster near the changed registers has the spares that the patch needs")
    (cost, choice, export, taps), home = min(plans, key=lambda entry: entry[0][0])
    if home is not None:
        log(f"spare_patch: new register in cluster {home[0]}_{home[1]}")
    log(f"spare_patch: placement cost {cost:.0f} um of weighted wire")

    # -----------------------------------------------------------------------
    # Gates and their spares
    # -----------------------------------------------------------------------

    free = {cluster: {kind: sorted(names, key=lambda name: distance(places[name][1:], cluster_places[cluster]))
                      for kind, names in kinds.items()} for cluster, kinds in clusters.items()}

    def take(cluster, kind):
        if not free[cluster].get(kind):
            fail(f"cluster {cluster} has no free {kind} left")
        return free[cluster][kind].pop(0)

    lines = ["# generated by eco2/spare_patch.py from the patched netlist and the routed 1.1 layout"]
    used = []
    net_count = [0]

    def new_net():
        net_count[0] += 1
        name = f"eco2_net_{net_count[0]}"
        lines.append(f"eco2::net {name}")
        return name

    register_net = None
    flop = None
    if register is not None:
        flop = take(home, FLOP_KIND)
        register_net = new_net()
        lines.append(f"eco2::register {tcl_word(flop)} {tcl_word(register)} {register_net}")
        used.append((flop, FLOP_KIND, home, register_net))

    exported = None
    if register is not None:
        exported = new_net()
        if export == Counter({"mux": 1}):
            mux = take(home, "mux")
            lines.append(f"eco2::pin {tcl_word(mux)} A0 {register_net}")
            lines.append(f"eco2::pin {tcl_word(mux)} A1 {register_net}")
            lines.append(f"eco2::pin {tcl_word(mux)} X {exported}")
            used.append((mux, "mux", home, exported))
        else:
            first_kind, second_kind = sorted(export.elements(), key=lambda kind: kind not in ("nor",))[:2]
            if first_kind not in ("nor", "nand"):
                first_kind, second_kind = second_kind, first_kind
            first = take(home, first_kind)
            middle = new_net()
            for pin in KINDS[first_kind][1]:
                lines.append(f"eco2::pin {tcl_word(first)} {pin} {register_net}")
            lines.append(f"eco2::pin {tcl_word(first)} {KINDS[first_kind][2]} {middle}")
            second = take(home, second_kind)
            for pin in KINDS[second_kind][1]:
                lines.append(f"eco2::pin {tcl_word(second)} {pin} {middle}")
            lines.append(f"eco2::pin {tcl_word(second)} {KINDS[second_kind][2]} {exported}")
            used.append((first, first_kind, home, middle))
            used.append((second, second_kind, home, exported))

    tap_nets = {}

    # an inverting spare with every input on one net, or an XNOR with its
    # second input left tied low
    def inverter(spare, kind, net_in, net_out):
        pins = KINDS[kind][1]
        if kind == "xnor":
            pins = pins[:1]
        for pin in pins:
            lines.append(f"eco2::pin {tcl_word(spare)} {pin} {tcl_word(net_in)}")
        lines.append(f"eco2::pin {tcl_word(spare)} {KINDS[kind][2]} {net_out}")

    def tapped(target, signal, cluster):
        key = (id(target), signal)
        if key not in taps:
            return None
        if key not in tap_nets:
            tap_cluster, first_kind, second_kind, _, net = taps[key]
            first = take(tap_cluster, first_kind)
            middle = new_net()
            inverter(first, first_kind, db_name(net, layout), middle)
            used.append((first, first_kind, tap_cluster, middle))
            second = take(cluster, second_kind)
            output = new_net()
            inverter(second, second_kind, middle, output)
            used.append((second, second_kind, cluster, output))
            log(f"spare_patch: {net} reaches cluster {cluster[0]}_{cluster[1]} through {first} and {second}")
            tap_nets[key] = output
        return tap_nets[key]

    def signal_net(signal, cluster, gate_nets, target=None):
        kind, value = signal
        if kind == "net":
            through = tapped(target, signal, cluster) if target is not None else None
            if through is not None:
                return through
            return db_name(source_choice(signal, cluster_places[cluster])[0], layout)
        if kind == "reg":
            return register_net if cluster == home else exported
        if kind == "gate":
            return gate_nets[value]
        return None

    for target in solutions:
        cluster, option = choice[id(target)]
        gates = []
        parts = target["parts"]
        if option[0] == "plain":
            leaves = dict(zip("bxy", parts[0]["inputs"]))
            top = gates_of(option[1], leaves, gates, target)
        else:
            low = gates_of(option[1], dict(zip("bxy", parts[0]["inputs"])), gates, target)
            high = gates_of(option[2], dict(zip("bxy", parts[1]["inputs"])), gates, target)
            gates.append({"kind": "mux", "inputs": [low, high, target["select"]], "target": target})
            top = ("gate", len(gates) - 1)
        if top[0] != "gate":
            fail(f"the patch of {target['sink']} has no gate")
        gate_nets = {}
        for index, gate in enumerate(gates):
            spare = take(cluster, gate["kind"])
            output = new_net()
            gate_nets[index] = output
            master, pins, out_pin = KINDS[gate["kind"]]
            for pin, signal in zip(pins, gate["inputs"]):
                if signal[0] == "const":
                    lines.append(f"eco2::tie {tcl_word(spare)} {pin} {signal[1]}")
                else:
                    lines.append(f"eco2::pin {tcl_word(spare)} {pin} {tcl_word(signal_net(signal, cluster, gate_nets, target))}")
            lines.append(f"eco2::pin {tcl_word(spare)} {out_pin} {output}")
            used.append((spare, gate["kind"], cluster, output))
        sink_name, sink_pin = target["sink"]
        if target["register"] is not None:
            lines.append(f"eco2::pin {tcl_word(flop)} D {gate_nets[top[1]]}")
        else:
            lines.append(f"eco2::sink {tcl_word(db_name(sink_name, layout))} {sink_pin} {gate_nets[top[1]]}")

    # -----------------------------------------------------------------------
    # Reset, scan enable and scan link of the new register
    # -----------------------------------------------------------------------

    if register is not None:
        unit = register.split(".")[0] + "."
        flop_place = places[flop][1:]
        peers = []
        for name, (master, conns) in layout.cells.items():
            if not name.startswith(unit) or not cone.FLOP.match(master):
                continue
            scan_net = conns.get("SCD")
            if scan_net is None or "RESET_B" not in conns or TIE_NET.match(scan_net):
                continue
            peers.append((distance(places[name.replace("\\", "")][1:], flop_place), name, conns))
        if not peers:
            fail(f"no scan register of unit {unit} to join")
        peers.sort()
        _, neighbour, conns = peers[0]

        # reset and scan enable from the nearest peer whose net has room
        def with_room(pin):
            for _, name, other in peers:
                if len(layout.loads.get(other[pin], [])) < FANOUT_LIMIT:
                    return other[pin]
            fail(f"no {pin} net of unit {unit} has room for another load")

        lines.append(f"eco2::control {tcl_word(flop)} {tcl_word(db_name(with_room('RESET_B'), layout))} "
                     f"{tcl_word(db_name(with_room('SCE'), layout))}")
        lines.append(f"eco2::scan {tcl_word(flop)} {tcl_word(db_name(neighbour, layout))} {exported}")
        log(f"spare_patch: {flop} joins the scan chain ahead of {neighbour}, {peers[0][0]:.0f} um away")

    with args.tcl.open("w") as handle:
        for line in lines:
            handle.write(line + "\n")

    counts = Counter(kind for _, kind, _, _ in used)
    log(f"spare_patch: spares used {len(used)} ({', '.join(f'{kind} {count}' for kind, count in sorted(counts.items()))})")
    for spare, kind, cluster, output in used:
        log(f"spare_patch: uses {spare} {KINDS.get(kind, ('sg13g2_sdfrbpq_1',))[0]} cluster {cluster[0]}_{cluster[1]} drives {output}")


if __name__ == "__main__":
    main()
