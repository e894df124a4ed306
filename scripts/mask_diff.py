#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mask_diff.py  Layers whose shapes differ between two layouts
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

import klayout.db as kdb


def fail(message):
    print(f"mask_diff: FAIL: {message}")
    sys.exit(1)


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


# Shapes drawn in the top cell, by layer, as text keys. Placed cells are
# compared as instances, since both layouts take their cells from the
# same library.
def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys = Counter()
        for shape in top.shapes(index).each():
            keys[str(shape)] += 1
        if keys:
            shapes[(info.layer, info.datatype)] = keys
    return shapes


def instances(layout, top):
    keys = Counter()
    for instance in top.each_inst():
        keys[(layout.cell(instance.cell_index).name, str(instance.trans), str(instance.cplx_trans))] += 1
    return keys


def layers_of_cell(layout, name, cache):
    if name not in cache:
        cell = layout.cell(name)
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        cache[name] = found
    return cache[name]


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="the kit's KLayout layer properties, for layer names")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = {}
    if args.names:
        text = open(args.names).read()
        for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
            names[(int(layer), int(datatype))] = name
        if not names:
            fail(f"{args.names}: no layer names read")

    before, before_top = read(args.before)
    after, after_top = read(args.after)

    changed = Counter()
    before_shapes = top_shapes(before, before_top)
    after_shapes = top_shapes(after, after_top)
    for key in set(before_shapes) | set(after_shapes):
        old = before_shapes.get(key, Counter())
        new = after_shapes.get(key, Counter())
        difference = sum(((old - new) + (new - old)).values())
        if difference:
            changed[key] += difference

    # an added, removed or moved cell changes every layer it draws on
    before_instances = instances(before, before_top)
    after_instances = instances(after, after_top)
    moved = (before_instances - after_instances) + (after_instances - before_instances)
    cache = {}
    for (name, _, _), count in moved.items():
        layout = after if after.has_cell(name) else before
        for key in layers_of_cell(layout, name, cache):
            changed[key] += count

    lines = [f"mask_diff: {args.before} against {args.after}",
             f"mask_diff: top-cell shapes {sum(sum(keys.values()) for keys in before_shapes.values())} and "
             f"{sum(sum(keys.values()) for keys in after_shapes.values())}, "
             f"cell instances {sum(before_instances.values())} and {sum(after_instances.values())}, "
             f"instances differing {sum(moved.values())}"]
    for key in sorted(changed):
        label = names.get(key, "")
        lines.append(f"mask_diff: layer {key[0]}/{key[1]} {label} differs in {changed[key]} shapes")
    lines.append(f"mask_diff: {len(changed)} layers differ")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
