# ---------------------------------------------------------------------------
# unit_picture.py  Routed layout with cells coloured by unit
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("png_path")
parser.add_argument("--small", help="second, narrower PNG")
parser.add_argument("--small-width", type=int, default=600)
parser.add_argument("--width", type=int, default=1800)
parser.add_argument("--run", default="", help="run name for the title")
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cell_lef = f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# name, label in the legend, fill colour, instance name patterns
UNITS = [
    ("Front end",                   "Front end",         0xff7f0e, [r"u_frontend\."]),
    ("Lane 0",                      "Lane 0",            0x1f77b4, [r"gen_lane\[0\]\."]),
    ("Lane 1",                      "Lane 1",            0x17becf, [r"gen_lane\[1\]\."]),
    ("Lane 2",                      "Lane 2",            0x2ca02c, [r"gen_lane\[2\]\."]),
    ("Lane 3",                      "Lane 3",            0xbcbd22, [r"gen_lane\[3\]\."]),
    ("Delay-lock unit",             "Delay-lock unit",   0xd62728, [r"u_dll\."]),
    ("Dump queue and history",      "History",           0x9467bd, [r"u_history\.",
                                                                    r"u_hist_(m1|mh|p0|ph|p1)\."]),
    ("Offset unit and results",     "Offset unit",       0x8c564b, [r"u_offset\.", r"u_result\."]),
    ("Configuration and registers", "Config, registers", 0xe377c2, [r"u_config\.", r"u_cfg_(code|offset)\.",
                                                                    r"u_regs\.", r"u_core_reset\."]),
    ("AHB slave and bridge",        "AHB and bridge",    0x393b79, [r"u_ahb\.", r"u_bridge_(fabric|core)\.",
                                                                    r"u_fabric_reset\."]),
]
NEUTRAL = ("Buffers and fill", 0xd4d4d4)

# Cells without a unit of their own. Buffers that the repair steps added
# pass a unit on to the logic behind them, and clock tree cells do not.
NEUTRAL_KINDS = [
    ("filler",       r"FILLER_\d+_\d+$",       False),
    ("antenna",      r"ANTENNA_\d+$",          False),
    ("tie",          r"sram_tie_\d+$",         False),
    ("clock tree",   r"clkbuf_\S+$",           False),
    ("clock tree",   r"sram_clock\d+$",        False),
    ("spare",        r"spare_\d+_\d+[a-z]?_\S+$", False),
    ("repair",       r"(rebuffer|hold|fanout|load_slew|max_cap|input|output|sram_input)\d+$", True),
]

# Synthesis keeps hierarchical names only on registers, so its other cells,
# and those the timing repair remapped, take their unit from the netlist.
UNNAMED = r"(_\d+_|remap\d+)$"

unit_rules = [(unit, re.compile(pattern)) for unit, _, _, patterns in UNITS for pattern in patterns]
neutral_rules = [(kind, re.compile(pattern), through) for kind, pattern, through in NEUTRAL_KINDS]
unnamed_rule = re.compile(UNNAMED)

def classify(name):
    for unit, rule in unit_rules:
        if rule.match(name):
            return "unit", unit, True
    for kind, rule, through in neutral_rules:
        if rule.match(name):
            return "neutral", kind, through
    if unnamed_rule.match(name):
        return "unnamed", None, True
    return None, None, False

# ---------------------------------------------------------------------------
# Pin directions from the cell LEF
# ---------------------------------------------------------------------------

outputs = collections.defaultdict(set)
with open(cell_lef) as lef:
    macro = pin = None
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[macro].add(pin)

# ---------------------------------------------------------------------------
# Layout: outline, cells and pins
# ---------------------------------------------------------------------------

options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef", cell_lef] + \
                   [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
config.macro_resolution_mode = 1
config.instance_property_name = 1
for feature in ("routing", "special_routing", "via_geometry", "fills", "labels",
                "lef_pins", "obstructions", "regions", "blockages"):
    setattr(config, f"produce_{feature}", False)
options.lefdef_config = config

source = db.Layout()
source.read(args.def_path, options)
dbu = source.dbu

cells = {}
macros = []
for instance in source.top_cell().each_inst():
    name = instance.property(1)
    if name is None:
        continue
    box = instance.bbox()
    master = instance.cell.name
    if master.startswith("RM_IHPSG13"):
        macros.append((name.rsplit(".", 1)[0], master, box, instance.trans))
    else:
        cells[name] = (master, box)

# the outline and the port pins are read from the DEF text
outline = None
pins = []
with open(args.def_path) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            points = [db.Point(numbers[index], numbers[index + 1]) for index in range(0, len(numbers), 2)]
            outline = db.Polygon(db.Box(*points)) if len(points) == 2 else db.Polygon(points)
        elif line.startswith("PINS"):
            break
    port = None
    for line in text:
        if line.startswith("END PINS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            port = words[1] if "SPECIAL" not in words else None
        found = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if port and found:
            pins.append((port, db.Point(int(found.group(2)), int(found.group(3)))))
            port = None

# ---------------------------------------------------------------------------
# Netlist: drivers and loads of every signal net
# ---------------------------------------------------------------------------

# Scan, clock and reset pins do not carry a unit, and the scan chains
# cross units, so their connections are dropped.
IGNORED_PINS = {"SCD", "SCE", "CLK", "GCLK", "RESET_B", "GATE"}
MAX_LOADS = 48

connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
drivers_of = collections.defaultdict(list)
loads_of = collections.defaultdict(list)
with open(args.def_path) as text:
    for line in text:
        if line.startswith("NETS"):
            break
    members = None
    for line in text:
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            members = []
            stripped = stripped[2:].partition(" ")[2]
        if members is None:
            continue
        cut = min([position for position in (stripped.find("+"), stripped.find(";")) if position >= 0],
                  default=len(stripped))
        members.extend(connection.findall(stripped[:cut]))
        if cut == len(stripped):
            continue
        driver = []
        loads = []
        for component, pin in members:
            component = component.replace("\\", "")
            if component == "PIN" or component not in cells or pin in IGNORED_PINS:
                continue
            if pin in outputs[cells[component][0]]:
                driver.append(component)
            else:
                loads.append(component)
        if driver and loads and len(loads) <= MAX_LOADS:
            for source_cell in driver:
                loads_of[source_cell].extend(loads)
            for load in loads:
                drivers_of[load].extend(driver)
        members = None

# ---------------------------------------------------------------------------
# Unit of every cell
# ---------------------------------------------------------------------------

unit_of = {}
kind_of = {}
passes = {}
unmatched = []
for name in cells:
    group, label, through = classify(name)
    if group is None:
        unmatched.append(name)
        continue
    kind_of[name] = group if group != "neutral" else label
    passes[name] = through
    if group == "unit":
        unit_of[name] = label

if unmatched:
    for name in sorted(unmatched)[:20]:
        print(f"unit_picture: no rule for cell {name}", file=sys.stderr)
    sys.exit(f"unit_picture: {len(unmatched)} cells match no rule")

unit_order = [unit for unit, _, _, _ in UNITS]

def spread(neighbours):
    # Breadth first from the labelled cells, one step per round, so a cell
    # takes the unit that most of its nearest labelled neighbours carry.
    frontier = list(unit_of)
    labelled = len(unit_of)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours.get(name, ()):
                if other not in unit_of and passes.get(other):
                    votes[other][unit_of[name]] += 1
        for other, counter in votes.items():
            best = max(counter.values())
            unit_of[other] = min((unit for unit, count in counter.items() if count == best),
                                 key=unit_order.index)
        frontier = list(votes)
    return len(unit_of) - labelled

# logic goes with the unit it feeds, and failing that with the unit feeding it
named = len(unit_of)
by_loads = spread(drivers_of)
by_drivers = spread(loads_of)

# ---------------------------------------------------------------------------
# Counts and regions
# ---------------------------------------------------------------------------

# The block is cut into a 4 x 3 grid, which puts the notch in exactly
# one tile (its northeast one).
COLUMNS = ("W", "CW", "CE", "E")
ROWS = ("S", "M", "N")

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]

unit_boxes = collections.defaultdict(list)
by_name = collections.Counter()
neutral_kinds = collections.Counter()
unattributed = []
for name, (master, box) in cells.items():
    kind = kind_of[name]
    if kind == "unit":
        unit_boxes[unit_of[name]].append(box)
        by_name[unit_of[name]] += 1
    elif kind == "unnamed":
        if name in unit_of:
            unit_boxes[unit_of[name]].append(box)
        else:
            unattributed.append(name)
            unit_boxes["neutral"].append(box)
    else:
        unit_boxes["neutral"].append(box)
        neutral_kinds[kind] += 1

die = outline.bbox()
tile_width = die.width() / len(COLUMNS)
tile_height = die.height() / len(ROWS)

def tile(box):
    column = min(len(COLUMNS) - 1, int((box.center().x - die.left) / tile_width))
    row = min(len(ROWS) - 1, int((box.center().y - die.bottom) / tile_height))
    return ROWS[row] + COLUMNS[column]

logic_cells = sum(len(unit_boxes[unit]) for unit in unit_order)
print(f"unit_picture: {len(cells)} cells, {logic_cells} in units, "
      f"{len(unit_boxes['neutral'])} neutral, {len(unattributed)} unattributed")
print(f"unit_picture: {named} cells labelled by name, then {by_loads} by their loads "
      f"and {by_drivers} by their drivers, buffers included")
print(f"unit_picture: tiles of {tile_width * dbu:.0f} x {tile_height * dbu:.0f} um, "
      f"rows {'/'.join(ROWS)} from the south, columns {'/'.join(COLUMNS)} from the west")
print(f"{'unit':<28} {'cells':>6} {'named':>6} {'share':>6} {'x 5-95% (um)':>12} {'y 5-95% (um)':>12} "
      f"{'centre (um)':>11}  tiles over 10% of the unit")
for unit, _, _, _ in UNITS:
    boxes = unit_boxes[unit]
    if not boxes:
        sys.exit(f"unit_picture: unit {unit} has no cells")
    xs = [box.center().x * dbu for box in boxes]
    ys = [box.center().y * dbu for box in boxes]
    tiles = collections.Counter(tile(box) for box in boxes)
    main = "  ".join(f"{name} {100.0 * count / len(boxes):.0f}%" for name, count in tiles.most_common()
                     if count >= 0.10 * len(boxes))
    print(f"{unit:<28} {len(boxes):>6} {by_name[unit]:>6} {100.0 * len(boxes) / logic_cells:>5.1f}% "
          f"{percentile(xs, 0.05):>5.0f}-{percentile(xs, 0.95):<6.0f} "
          f"{percentile(ys, 0.05):>5.0f}-{percentile(ys, 0.95):<6.0f} "
          f"{statistics.mean(xs):>5.0f},{statistics.mean(ys):<5.0f}  {main}")
for kind, count in sorted(neutral_kinds.items()):
    print(f"{'neutral ' + kind:<28} {count:>6}")
for name in unattributed[:10]:
    print(f"unit_picture: no unit reached from {name}")

print(f"{'SRAM':<14} {'macro':<32} {'x (um)':>16} {'y (um)':>16}  orientation")
for name, master, box, trans in sorted(macros, key=lambda item: (item[2].left, item[2].bottom)):
    print(f"{name:<14} {master:<32} {box.left * dbu:>7.2f}-{box.right * dbu:<8.2f} "
          f"{box.bottom * dbu:>7.2f}-{box.top * dbu:<8.2f}  {str(trans).split()[0]}")

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = dbu
top = picture.create_cell("unit_picture")
shown = []

def layer(name, frame, fill, dither=0, width=1):
    index = picture.layer(db.LayerInfo(100 + len(shown), 0, name))
    shown.append((index, frame, fill, dither, width))
    return index

neutral_layer = layer("neutral", NEUTRAL[1], NEUTRAL[1])
unit_layers = {unit: layer(unit, colour, colour) for unit, _, colour, _ in UNITS}
notch_layer = layer("notch", 0x808080, 0xb0b0b0, 5)
macro_layer = layer("macro", 0x000000, 0xffffff, 0, 2)
outline_layer = layer("outline", 0x000000, 0x000000, 1, 2)
pin_layer = layer("pin", 0x000000, 0x000000)
text_layer = layer("text", 0x000000, 0x000000)

for box in unit_boxes["neutral"]:
    top.shapes(neutral_layer).insert(box)
for unit in unit_order:
    for box in unit_boxes[unit]:
        top.shapes(unit_layers[unit]).insert(box)

top.shapes(outline_layer).insert(outline)
notch = db.Region(die) - db.Region(outline)
top.shapes(notch_layer).insert(notch)

# Text is drawn as polygons of the built-in font, which has capitals only,
# so that it stays solid when the picture is scaled down.
font = db.TextGenerator.default_generator()
um = 1.0 / dbu

def write(text, x, y, height, centred=False):
    region = font.text(text, dbu, height / 0.7)
    if centred:
        x -= region.bbox().width() * dbu / 2
    top.shapes(text_layer).insert(region.moved(int(x * um), int(y * um)))

def square(index, x, y, side):
    top.shapes(index).insert(db.Box(int(x * um), int(y * um), int((x + side) * um), int((y + side) * um)))

for name, master, box, trans in macros:
    top.shapes(macro_layer).insert(db.Polygon(box))
    height = min(44.0, 0.55 * box.height() * dbu)
    write(name, box.center().x * dbu, box.center().y * dbu - height / 2, height, True)

marker = 8.0
for name, point in pins:
    square(pin_layer, point.x * dbu - marker, point.y * dbu - marker, 2 * marker)

notch_centre = notch.bbox().center()
write("NOTCH", notch_centre.x * dbu, notch_centre.y * dbu + 20, 56, True)
write("GNSS TIMING UNIT", notch_centre.x * dbu, notch_centre.y * dbu - 60, 36, True)

# legend below the block, three columns
text_height = 50.0
row = 100.0
column_width = die.width() * dbu / 3
y = die.bottom * dbu - 60 - text_height
title = " ".join(part for part in ("pilchuck_sfn routed layout", args.run) if part)
write(title, die.left * dbu, y, text_height)
y -= 1.3 * row
entries = [(unit_layers[unit], legend) for unit, legend, _, _ in UNITS]
entries += [(neutral_layer, NEUTRAL[0]), (macro_layer, "SRAM"), (pin_layer, "Port pin")]
rows = (len(entries) + 2) // 3
for number, (index, label) in enumerate(entries):
    x = die.left * dbu + (number // rows) * column_width
    y_row = y - (number % rows) * row
    if index == pin_layer:
        square(index, x + text_height / 2 - marker, y_row + text_height / 2 - marker, 2 * marker)
    else:
        square(index, x, y_row - 5, text_height + 10)
    write(label, x + text_height + 40, y_row, text_height)

view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, frame, fill, dither, width in shown:
    info = picture.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

frame = top.bbox().enlarged(int(60 * um), int(60 * um))
target = db.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu)

def save(path, width):
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(path, width, height, 0, 3, 0, target, False)
    if not os.path.getsize(path):
        sys.exit(f"unit_picture: {path} is empty")
    print(f"unit_picture: wrote {path} ({width} x {height})")

save(args.png_path, args.width)
if args.small:
    save(args.small, args.small_width)
