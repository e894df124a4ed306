#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cone_patch.py  Changed register cones as a layout patch
# ---------------------------------------------------------------------------

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from pysat.solvers import Solver

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
STATE = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp_|RM_IHPSG13_)")
FLOP = re.compile(r"^sg13g2_s?df")

# inputs that commute, by cell without its drive strength
SYMMETRIC = {"nand2", "nand3", "nand4", "nor2", "nor3", "nor4", "and2", "and3", "and4",
             "or2", "or3", "or4", "xor2", "xnor2"}
GROUPED = {"a21oi", "a21o", "a22oi", "a221oi", "o21ai"}

# flop pins of scan, clock and reset
CONTROL_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE"}

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
CONFLICT_BUDGET = 20000
CONE_LIMIT = 20000

# equal layout nets offered for one input, the source and its buffered copies
MAX_CHOICES = 64


def fail(message):
    print(f"cone_patch: FAIL: {message}")
    sys.exit(1)


def base_cell(master):
    return re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", master))


def is_constant(net):
    return net.startswith(("1'b", "1'h"))


# ---------------------------------------------------------------------------
# Liberty: pin directions and functions
# ---------------------------------------------------------------------------

def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                if match.group(1) == "bus":
                    BUSES[cell].add(pin)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[cell].setdefault(pin, parse_function(match.group(1)))
    return directions, functions


# function text -> tree of ("not", x), ("and", [..]), ("or", [..]), ("xor", [..]),
# ("pin", name) and ("const", value)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def and_term():
        terms = [factor()]
        while peek() in ("*", "&"):
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = expression()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = expression()
    if position[0] != len(tokens):
        fail(f"unparsed Liberty function '{text}'")
    return tree


def simulate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ simulate(tree[1], values)
    parts = [simulate(part, values) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|\d+|[()\[\]{},;.:]")


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.escaped = set()
        self.read(path)
        self.index()
        self.order = self.topological_order()

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.escaped = {token[1:] for token in re.findall(r"\\\S+", text)}
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                fail(f"{path}: assign statements are not read")
            else:
                self.instance(tokens)

    def declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        if kind == "wire":
            return
        for name in [plain(token) for token in tokens if token != ","]:
            if width:
                bits = [f"{name}[{bit}]" for bit in range(max(width), min(width) - 1, -1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def instance(self, tokens):
        master = tokens[0]
        name = plain(tokens[1])
        if master not in DIRECTIONS:
            fail(f"{self.path}: no Liberty cell {master} for {name}")
        conns = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                token = tokens[position]
                if token not in ("{", "}", ","):
                    nets.append(plain(token))
                position += 1
            if len(nets) == 1 and pin in DIRECTIONS[master] and not self.is_bus(master, pin):
                conns[pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    conns[f"{pin}[{bit}]"] = net
        self.cells[name] = (master, conns)

    @staticmethod
    def is_bus(master, pin):
        return pin in BUSES.get(master, ())

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, conns) in self.cells.items():
            for pin, net in conns.items():
                if is_output(master, pin):
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name in self.outputs:
            self.loads[name].append(("port", name))

    def gate_inputs(self, name):
        master, conns = self.cells[name]
        return [(pin, net) for pin, net in sorted(conns.items()) if not is_output(master, pin)]

    def combinational_driver(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        master = self.cells[driver[0]][0]
        if STATE.match(master) or master in TIES:
            return None
        return driver

    # nets in an order where every gate's inputs come before its output
    def topological_order(self):
        order = []
        done = set()
        for start in list(self.driver) + list(self.loads):
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                driver = self.combinational_driver(net)
                if expanded or driver is None:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                for _, source in self.gate_inputs(driver[0]):
                    if source not in done and not is_constant(source):
                        stack.append((source, False))
        return order

    def sinks(self):
        found = {}
        for name, (master, conns) in self.cells.items():
            if STATE.match(master):
                for pin, net in conns.items():
                    if not is_output(master, pin) and pin not in ("SCD", "SCE"):
                        found[(name, pin)] = net
        for name in self.outputs:
            found[("port", name)] = name
        return found


def is_output(master, pin):
    direction = DIRECTIONS[master].get(re.sub(r"\[\d+\]$", "", pin))
    if direction is None:
        fail(f"no direction for {master}/{pin}")
    return direction == "output"


# ---------------------------------------------------------------------------
# Structural classes
# ---------------------------------------------------------------------------

# A net's class numbers its structure back to state elements, ports and
# constants. Buffers and inverter pairs are transparent and commuting inputs
# sorted, so that a net keeps its class through the layout's repairs.
class Classes:
    def __init__(self):
        self.numbers = {}
        self.keys = []

    def number(self, key):
        found = self.numbers.get(key)
        if found is None:
            found = len(self.keys)
            self.numbers[key] = found
            self.keys.append(key)
        return found

    def of_netlist(self, netlist):
        classes = {}
        for net in netlist.order:
            classes[net] = self.classify(netlist, net, classes)
        return classes

    def classify(self, netlist, net, classes):
        driver = netlist.driver.get(net)
        if driver is None:
            return self.number(("undriven", net))
        if driver[0] == "port":
            return self.number(("port", net))
        name, pin = driver
        master, conns = netlist.cells[name]
        if master in TIES:
            return self.number(("const", TIES[master]))
        if STATE.match(master):
            return self.number(("state", name, pin))

        def input_class(input_pin):
            value = conns[input_pin]
            if is_constant(value):
                return self.number(("const", int(value[-1])))
            return classes[value]

        inputs = [input_pin for input_pin, _ in netlist.gate_inputs(name)]
        if BUFFERS.match(master):
            return input_class("A")
        base = base_cell(master)
        if INVERTER.match(master):
            inner = input_class("A")
            if self.keys[inner][0] == "inv":
                return self.keys[inner][1][0]
            return self.number(("inv", (inner,)))
        if base in SYMMETRIC:
            return self.number((base, tuple(sorted(input_class(p) for p in inputs))))
        if base in GROUPED:
            groups = defaultdict(list)
            for input_pin in inputs:
                groups[input_pin[0]].append(input_class(input_pin))
            parts = [(letter, tuple(sorted(values))) for letter, values in sorted(groups.items())]
            if base in ("a22oi", "a221oi"):
                parts = [("AB", tuple(sorted([parts[0][1], parts[1][1]])))] + parts[2:]
            return self.number((base, tuple(parts)))
        return self.number((base, tuple((p, input_class(p)) for p in inputs)))


# ---------------------------------------------------------------------------
# Random simulation
# ---------------------------------------------------------------------------

# State outputs, ports and constants take the same random words in every
# netlist, so that equal functions give equal signatures.
class Simulation:
    def __init__(self, seed):
        self.seed = seed
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            generator = random.Random(f"{self.seed}:{key}")
            self.leaves[key] = generator.getrandbits(PATTERNS)
        return self.leaves[key]

    def of_netlist(self, netlist):
        values = {}
        for net in netlist.order:
            driver = netlist.driver.get(net)
            if driver is None:
                values[net] = 0
            elif driver[0] == "port":
                values[net] = self.leaf(("port", net))
            else:
                name, pin = driver
                master, conns = netlist.cells[name]
                if master in TIES:
                    values[net] = MASK if TIES[master] else 0
                elif STATE.match(master):
                    values[net] = self.leaf(("state", name, pin))
                else:
                    inputs = {}
                    for input_pin, source in netlist.gate_inputs(name):
                        inputs[input_pin] = (MASK if source[-1] == "1" else 0) if is_constant(source) else values[source]
                    values[net] = simulate(FUNCTIONS[master][pin], inputs)
        return values


# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# Tseitin clauses of two cones over shared leaves; True when the two nets
# are proved equal, False when they differ, None when undecided.
class Prover:
    def __init__(self):
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def equal(self, first, first_net, second, second_net):
        variables = {}
        clauses = []

        def new_variable():
            variables["#"] = variables.get("#", 0) + 1
            return variables["#"]

        def leaf_variable(key):
            if key not in variables:
                variables[key] = new_variable()
            return variables[key]

        def encode(tree, pins):
            kind = tree[0]
            if kind == "pin":
                return pins[tree[1]]
            if kind == "const":
                variable = new_variable()
                clauses.append([variable if tree[1] else -variable])
                return variable
            if kind == "not":
                return -encode(tree[1], pins)
            parts = [encode(part, pins) for part in tree[1]]
            while len(parts) > 1:
                a, b = parts.pop(), parts.pop()
                out = new_variable()
                if kind == "and":
                    clauses.extend([[-out, a], [-out, b], [out, -a, -b]])
                elif kind == "or":
                    clauses.extend([[out, -a], [out, -b], [-out, a, b]])
                else:
                    clauses.extend([[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]])
                parts.append(out)
            return parts[0]

        def cone(netlist, net, tag):
            literals = {}
            stack = [(net, False)]
            size = 0
            while stack:
                current, expanded = stack.pop()
                if current in literals:
                    continue
                if is_constant(current):
                    variable = new_variable()
                    clauses.append([variable if current[-1] == "1" else -variable])
                    literals[current] = variable
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    literals[current] = leaf_variable(("undriven", tag, current))
                    continue
                if driver[0] == "port":
                    literals[current] = leaf_variable(("port", current))
                    continue
                name, pin = driver
                master = netlist.cells[name][0]
                if master in TIES:
                    variable = new_variable()
                    clauses.append([variable if TIES[master] else -variable])
                    literals[current] = variable
                    continue
                if STATE.match(master):
                    literals[current] = leaf_variable(("state", name, pin))
                    continue
                inputs = netlist.gate_inputs(name)
                if not expanded:
                    size += 1
                    if size > CONE_LIMIT:
                        return None
                    stack.append((current, True))
                    stack.extend((source, False) for _, source in inputs if source not in literals)
                    continue
                pins = {input_pin: literals[source] for input_pin, source in inputs}
                literals[current] = encode(FUNCTIONS[master][pin], pins)
            return literals[net]

        a = cone(first, first_net, "first")
        b = cone(second, second_net, "second")
        if a is None or b is None:
            self.undecided += 1
            return None
        # a differs from b
        miter = new_variable()
        clauses.extend([[-miter, a, b], [-miter, -a, -b], [miter, -a, b], [miter, a, -b], [miter]])
        with Solver(name="cadical153", bootstrap_with=clauses) as solver:
            solver.conf_budget(CONFLICT_BUDGET)
            result = solver.solve_limited()
        if result is False:
            self.proved += 1
            return True
        if result is True:
            self.refuted += 1
            return False
        self.undecided += 1
        return None


# ---------------------------------------------------------------------------
# Names in the layout database
# ---------------------------------------------------------------------------

def tcl_word(name):
    return "{" + name + "}"


def database_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the cones of the registers that a new netlist changes as a layout patch.")
    parser.add_argument("--new", type=Path, required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", type=Path, required=True, help="netlist of the frozen layout")
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--prove", action="append", default=[],
                        help="instance prefix of a patched module, whose registers are compared by proof")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.new, args.layout] + args.lib:
        if not path.is_file():
            fail(f"no file {path}")
    if not args.prove:
        fail("no patched module named with --prove")

    global DIRECTIONS, FUNCTIONS
    DIRECTIONS, FUNCTIONS = read_liberty(args.lib)
    new = Netlist(args.new)
    layout = Netlist(args.layout)

    classes = Classes()
    new_class = classes.of_netlist(new)
    layout_class = classes.of_netlist(layout)
    simulation = Simulation(args.seed)
    new_value = simulation.of_netlist(new)
    layout_value = simulation.of_netlist(layout)
    prover = Prover()

    # layout nets by class and by signature, unbuffered sources first
    def buffered(net):
        driver = layout.driver.get(net)
        return driver is not None and driver[0] != "port" and bool(BUFFERS.match(layout.cells[driver[0]][0]))

    by_class = defaultdict(list)
    by_value = defaultdict(list)
    for net in layout.order:
        if net.startswith("scan_out"):
            continue
        by_class[layout_class[net]].append((buffered(net), net))
        by_value[layout_value[net]].append((buffered(net), net))
    for table in (by_class, by_value):
        for key in table:
            table[key].sort()

    def db(name):
        return database_name(name, name in layout.escaped)

    # ---------------------------------------------------------------------------
    # Changed and new registers
    # ---------------------------------------------------------------------------

    new_registers = {name for name, (master, _) in new.cells.items() if FLOP.match(master)}
    layout_registers = {name for name, (master, _) in layout.cells.items() if FLOP.match(master)}
    added = sorted(new_registers - layout_registers)
    gone = sorted(layout_registers - new_registers)
    if gone:
        fail(f"registers of the layout are not in the new netlist: {gone[:5]}")

    layout_sinks = layout.sinks()
    changed = []
    not_proved = []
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
                not_proved.append(key)
    for name, pin in changed:
        master = new.cells[name][0] if name != "port" else "port"
        if name == "port" or not FLOP.match(master):
            fail(f"{master} {name} pin {pin} changes, which this patch does not handle")
        if pin in CONTROL_PINS:
            fail(f"clock or reset of register {name} changes")
    if not_proved:
        fail(f"undecided inputs of patched registers: {not_proved[:5]}")

    # ---------------------------------------------------------------------------
    # Cones
    # ---------------------------------------------------------------------------

    register_lines = []
    lines = []
    copied = Counter()
    reused = {"structure": 0, "proof": 0}
    resolved = {}
    counter = {"cell": 0, "tie": 0}

    # new registers exist before the cones that read them
    for name in added:
        master, conns = new.cells[name]
        key = (new_class.get(conns.get("CLK")), new_class.get(conns.get("RESET_B")))
        unit = name.split(".")[0]
        peers = []
        for other in sorted(new_registers & layout_registers):
            if other.startswith(unit + "."):
                other_conns = new.cells[other][1]
                if (new_class.get(other_conns.get("CLK")), new_class.get(other_conns.get("RESET_B"))) == key:
                    peers.append(db(other))
        if not peers:
            fail(f"new register {name} has no layout register of its unit on its clock and reset")
        register_lines.append(f"eco::register {tcl_word(database_name(name, True))} {master} "
                              f"{{{' '.join(tcl_word(peer) for peer in peers)}}}")
        for pin, net in sorted(conns.items()):
            if is_output(master, pin):
                register_lines.append(f"eco::register_output {tcl_word(database_name(name, True))} {pin} "
                                      f"{tcl_word(database_name(net, True))}")
                resolved[net] = ("net", database_name(net, True))

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if is_constant(net):
            return ("tie", int(net[-1]))
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and new.cells[driver[0]][0] in TIES:
            return ("tie", TIES[new.cells[driver[0]][0]])
        result = None
        candidates = by_class.get(new_class[net])
        if candidates:
            result = ("net", " ".join(db(name) for _, name in candidates[:MAX_CHOICES]))
            reused["structure"] += 1
        elif new_value[net] not in (0, MASK):
            for _, candidate in by_value.get(new_value[net], [])[:4]:
                if prover.equal(new, net, layout, candidate):
                    result = ("net", db(candidate))
                    reused["proof"] += 1
                    break
        if result is None:
            if driver is None or driver[0] == "port":
                fail(f"net {net} of the new netlist has no match in the layout")
            name, pin = driver
            master = new.cells[name][0]
            if STATE.match(master):
                fail(f"{master} {name} of the new netlist has no match in the layout")
            counter["cell"] += 1
            cell = f"eco_cell_{counter['cell']}"
            output = f"eco_net_{counter['cell']}"
            copied[master] += 1
            sources = [(input_pin, resolve(source)) for input_pin, source in new.gate_inputs(name)]
            lines.append(f"eco::cell {cell} {master} {pin} {output}")
            for input_pin, source in sources:
                connect(cell, input_pin, source)
            result = ("net", output)
        resolved[net] = result
        return result

    def connect(cell, pin, source, command="eco::pin"):
        kind, value = source
        if kind == "tie":
            counter["tie"] += 1
            lines.append(f"{command}_tie {tcl_word(cell)} {pin} {value} eco_tie_{counter['tie']}")
        else:
            choices = " ".join(tcl_word(name) for name in value.split(" "))
            lines.append(f"{command} {tcl_word(cell)} {pin} {{{choices}}}")

    for name in added:
        master, conns = new.cells[name]
        for pin in sorted(conns):
            if not is_output(master, pin) and pin not in CONTROL_PINS:
                connect(database_name(name, True), pin, resolve(conns[pin]))
    for name, pin in changed:
        connect(db(name), pin, resolve(new.sinks()[(name, pin)]), "eco::sink")

    with args.tcl.open("w") as handle:
        handle.write("# generated by eco/cone_patch.py from the patched netlist and the frozen layout\n")
        for line in register_lines + lines:
            handle.write(line + "\n")

    summary = [
        f"cone_patch: changed register inputs {len(changed)}",
        f"cone_patch: new registers {len(added)}",
        f"cone_patch: copied cells {sum(copied.values())}",
        f"cone_patch: tie cells {counter['tie']}",
        f"cone_patch: layout nets reused by structure {reused['structure']}, by proof {reused['proof']}",
        f"cone_patch: proofs {prover.proved} equal, {prover.refuted} different, {prover.undecided} undecided",
    ]
    with args.summary.open("w") as handle:
        for line in summary:
            handle.write(line + "\n")
        handle.write("changed register inputs:\n")
        for name, pin in changed:
            handle.write(f"  {name} {pin}\n")
        handle.write("new registers:\n")
        for name in added:
            handle.write(f"  {name} {new.cells[name][0]}\n")
        handle.write("copied cells by master:\n")
        for master, count in sorted(copied.items()):
            handle.write(f"  {master} {count}\n")
    print("\n".join(summary))


DIRECTIONS = {}
FUNCTIONS = {}
BUSES = defaultdict(set)

if __name__ == "__main__":
    main()
