#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_timing.py  Boundary timing of a model against the flat block
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "hclk")

# Tolerance terms, derived in the integration notes, section 2.3
INTERPOLATION_NS = 0.005
CLOCK_NET_KOHM = 0.30
DRIVER_KOHM = {"slow": 1.27, "fast": 0.54}
DERATE = 0.05


def read_figures(path):
    figures = {}
    ports = {}
    if not path.is_file():
        raise ValueError(f"no figures file {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) not in (2, 3):
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable value {line!r}") from None
        if len(fields) == 3:
            ports[fields[0]] = fields[2]
    return figures, ports


# total resistance of each named net in kOhm, over all its segments
def net_resistance(path, nets):
    names = {}
    totals = {}
    unit = None
    current = None
    in_res = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                match = re.match(r"^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)\s*$", line)
                if not match:
                    raise ValueError(f"{path}: unreadable line {line.strip()!r}")
                unit = float(match.group(1)) * (1e-3 if match.group(2) == "OHM" else 1.0)
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                current = name if name in nets else None
                in_res = False
                if current:
                    totals[current] = 0.0
            elif current:
                if line.startswith("*RES"):
                    in_res = True
                elif line.startswith("*END"):
                    current = None
                    if len(totals) == len(nets):
                        break
                elif in_res and line.strip():
                    totals[current] += float(line.split()[3])
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name
    missing = sorted(set(nets) - set(totals))
    if unit is None or missing:
        raise ValueError(f"{path}: no resistance unit or no net {', '.join(missing)}")
    return {name: value * unit for name, value in totals.items()}


def pin_capacitance(path, pins):
    text = path.read_text()
    capacitances = {}
    for pin in pins:
        match = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{[^{}]*?\bcapacitance\s*:\s*([-\d.e]+)', text)
        if not match:
            raise ValueError(f"{path}: no capacitance of pin {pin}")
        capacitances[pin] = float(match.group(1))
    return capacitances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner", choices=sorted(DRIVER_KOHM))
    parser.add_argument("model", type=Path)
    parser.add_argument("flat", type=Path)
    parser.add_argument("--mode", choices=("func", "shift"), default="func")
    parser.add_argument("--spef", type=Path, required=True, help="parasitics of the flat side")
    parser.add_argument("--lib", type=Path, required=True, help="the model")
    args = parser.parse_args()
    label = f"{args.mode} {args.corner}"

    try:
        model, model_ports = read_figures(args.model)
        flat, flat_ports = read_figures(args.flat)
        clock_capacitance = max(model[f"{clock}_pin_capacitance"] for clock in CLOCKS)
        trees = {f"{clock}_{bound}": model[f"{clock}_tree_{bound}"]
                 for clock in CLOCKS for bound in ("min", "max")}
        if set(model_ports) != set(flat_ports):
            raise ValueError("the two sides name worst ports for different figures")
        ports = set(model_ports.values()) | set(flat_ports.values())
        port_resistance = net_resistance(args.spef, ports)
        port_capacitance = pin_capacitance(args.lib, ports)
    except KeyError as error:
        print(f"timing: {label}: FAIL, no {error.args[0]} in {args.model}")
        return 1
    except (OSError, ValueError) as error:
        print(f"timing: {label}: FAIL, {error}")
        return 1

    # The port's driver sees the model pin as one lump where the flat timer
    # sees the shielded RC net: the drive delay differs by at most the net
    # and driver resistances in parallel times the pin capacitance. This
    # holds for the clock pin in every figure, and for the data pin of an
    # input figure, taken at the worst port of either side.
    driver = DRIVER_KOHM[args.corner]

    def shielding(net_kohm, capacitance):
        return net_kohm * driver / (net_kohm + driver) * capacitance

    base = INTERPOLATION_NS + shielding(CLOCK_NET_KOHM, clock_capacitance)

    model_only = {f"{clock}_{item}" for clock in CLOCKS
                  for item in ("tree_min", "tree_max", "pin_capacitance")}
    names = [name for name in flat if name in model]
    missing = sorted((set(model) - model_only) ^ set(flat))
    if missing:
        print(f"timing: {label}: FAIL, figures on one side only: {', '.join(missing)}")
        return 1
    if not names:
        print(f"timing: {label}: FAIL, nothing to compare")
        return 1

    outside = 0
    for name in names:
        tolerance = base
        if name in trees:
            tolerance += DERATE * trees[name]
        if name in model_ports:
            tolerance += max(shielding(port_resistance[port], port_capacitance[port])
                             for port in (model_ports[name], flat_ports[name]))
        difference = model[name] - flat[name]
        verdict = "ok" if abs(difference) <= tolerance else "OUTSIDE"
        if verdict != "ok":
            outside += 1
        print(f"timing: {label:10s} {name:16s} flat {flat[name]:8.4f}  model {model[name]:8.4f}"
              f"  difference {difference:+8.4f}  tolerance {tolerance:7.4f}  {verdict}")

    print(f"timing: {label}: {len(names)} figures compared, {outside} outside tolerance")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
