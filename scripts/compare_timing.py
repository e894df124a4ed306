#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_timing.py  Boundary timing of a model against the flat block
# ---------------------------------------------------------------------------

import argparse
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
    if not path.is_file():
        raise ValueError(f"no figures file {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable value {line!r}") from None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner", choices=sorted(DRIVER_KOHM))
    parser.add_argument("model", type=Path)
    parser.add_argument("flat", type=Path)
    args = parser.parse_args()

    try:
        model = read_figures(args.model)
        flat = read_figures(args.flat)
        pin_capacitance = max(model[f"{clock}_pin_capacitance"] for clock in CLOCKS)
        trees = {f"{clock}_{bound}": model[f"{clock}_tree_{bound}"]
                 for clock in CLOCKS for bound in ("min", "max")}
    except KeyError as error:
        print(f"timing: {args.corner}: FAIL, no {error.args[0]} in {args.model}")
        return 1
    except ValueError as error:
        print(f"timing: {args.corner}: FAIL, {error}")
        return 1

    # The port's driver sees the model pin as one lump where the flat timer
    # sees the shielded RC net: the drive delay differs by at most the net
    # and driver resistances in parallel times the pin capacitance.
    driver = DRIVER_KOHM[args.corner]
    shielding = CLOCK_NET_KOHM * driver / (CLOCK_NET_KOHM + driver)
    base = INTERPOLATION_NS + shielding * pin_capacitance

    model_only = {f"{clock}_{item}" for clock in CLOCKS
                  for item in ("tree_min", "tree_max", "pin_capacitance")}
    names = [name for name in flat if name in model]
    missing = sorted((set(model) - model_only) ^ set(flat))
    if missing:
        print(f"timing: {args.corner}: FAIL, figures on one side only: {', '.join(missing)}")
        return 1
    if not names:
        print(f"timing: {args.corner}: FAIL, nothing to compare")
        return 1

    outside = 0
    for name in names:
        tolerance = base
        if name in trees:
            tolerance += DERATE * trees[name]
        difference = model[name] - flat[name]
        verdict = "ok" if abs(difference) <= tolerance else "OUTSIDE"
        if verdict != "ok":
            outside += 1
        print(f"timing: {args.corner:4s} {name:16s} flat {flat[name]:8.4f}  model {model[name]:8.4f}"
              f"  difference {difference:+8.4f}  tolerance {tolerance:7.4f}  {verdict}")

    print(f"timing: {args.corner}: {len(names)} figures compared, {outside} outside tolerance")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
