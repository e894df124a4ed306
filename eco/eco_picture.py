# ---------------------------------------------------------------------------
# eco_picture.py  Routed layout with spare clusters and ECO cells marked
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("png_path")
parser.add_argument("--eco-cells", help="text file with one ECO instance name a line")
parser.add_argument("--small", help="second, narrower PNG")
parser.add_argument("--small-width", type=int, default=600)
parser.add_argument("--width", type=int, default=1800)
parser.add_argument("--run", default="", help="run name for the title")
parser.add_argument("--eco-label", default="ECO cells", help="legend text of the marked cells")
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist"]

SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]*?[a-z])(\d+)$")
FILLER = re.compile(r"sg13g2_(fill|decap)_")

# ---------------------------------------------------------------------------
# ECO cells
# ---------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")

eco_names = set()
if args.eco_cells:
    with open(args.eco_cells) as listing:
        for line in listing:
            name = line.split("#", 1)[0].strip()
            if name:
                eco_names.add(plain(name))
    if not eco_names:
        sys.exit(f"eco_picture: {args.eco_cells} names no cell")

# ---------------------------------------------------------------------------
# Layout: outline and cells
# ---------------------------------------------------------------------------

options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
                    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
                   [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
config.macro_resolution_mode = 1
config.instance_property_name = 1
for feature in ("routing", "special_routing", "via_geometry", "fills", "labels",
                "lef_pins", "obstructions", "regions", "blockages", "pins"):
    setattr(config, f"produce_{feature}", False)
options.lefdef_config = config

source = db.Layout()
source.read(args.def_path, options)
dbu = source.dbu

others = []
macros = []
clusters = collections.defaultdict(list)
spare_kinds = collections.Counter()
eco_boxes = []
for instance in source.top_cell().each_inst():
    name = instance.property(1)
    if name is None:
        continue
    name = plain(name)
    box = instance.bbox()
    master = instance.cell.name
    if master.startswith("RM_IHPSG13"):
        macros.append((name.rsplit(".", 1)[0], box))
        continue
    if FILLER.match(master):
        continue
    found = SPARE.match(name)
    if name in eco_names:
        eco_boxes.append(box)
        eco_names.discard(name)
    elif found:
        kind = found.group(3)
        clusters[(int(found.group(1)), int(found.group(2)))].append((kind, box))
        spare_kinds[kind] += 1
    else:
        others.append(box)

if eco_names:
    for name in sorted(eco_names)[:20]:
        print(f"eco_picture: ECO cell {name} is not in {args.def_path}", file=sys.stderr)
    sys.exit(f"eco_picture: {len(eco_names)} ECO cells not found")

outline = None
with open(args.def_path) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            points = [db.Point(numbers[index], numbers[index + 1]) for index in range(0, len(numbers), 2)]
            outline = db.Polygon(db.Box(*points)) if len(points) == 2 else db.Polygon(points)
            break
if outline is None:
    sys.exit(f"eco_picture: no DIEAREA in {args.def_path}")

spare_count = sum(spare_kinds.values())
print(f"eco_picture: {len(others) + spare_count + len(eco_boxes)} cells without fill, "
      f"{spare_count} spares in {len(clusters)} clusters, {len(eco_boxes)} ECO cells")
print("eco_picture: spares by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(spare_kinds.items())))

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = dbu
top = picture.create_cell("eco_picture")
shown = []

def layer(name, frame, fill, dither=0, width=1):
    index = picture.layer(db.LayerInfo(100 + len(shown), 0, name))
    shown.append((index, frame, fill, dither, width))
    return index

SPARE_COLOUR = 0x1f77b4
ECO_COLOUR = 0xd62728

other_layer = layer("cells", 0xd4d4d4, 0xd4d4d4)
notch_layer = layer("notch", 0x808080, 0xb0b0b0, 5)
macro_layer = layer("macro", 0x000000, 0xffffff, 0, 2)
cluster_layer = layer("cluster", SPARE_COLOUR, 0xaec7e8, 0, 2)
spare_layer = layer("spare", SPARE_COLOUR, SPARE_COLOUR)
eco_layer = layer("eco", ECO_COLOUR, ECO_COLOUR)
outline_layer = layer("outline", 0x000000, 0x000000, 1, 2)
text_layer = layer("text", 0x000000, 0x000000)

um = 1.0 / dbu

def grown(box, side):
    # at least side um each way, so that a marker stays visible when the
    # picture is scaled down
    extra_x = max(0, int((side * um - box.width()) / 2))
    extra_y = max(0, int((side * um - box.height()) / 2))
    return box.enlarged(extra_x, extra_y)

for box in others:
    top.shapes(other_layer).insert(box)

# Each cluster is drawn as a frame round its cells and the cells inside.
for members in clusters.values():
    frame = db.Box()
    for kind, box in members:
        frame += box
    top.shapes(cluster_layer).insert(grown(frame.enlarged(int(4 * um), int(4 * um)), 30.0))
    for kind, box in members:
        top.shapes(spare_layer).insert(box)

for box in eco_boxes:
    top.shapes(eco_layer).insert(grown(box, 14.0))

top.shapes(outline_layer).insert(outline)
die = outline.bbox()
notch = db.Region(die) - db.Region(outline)
top.shapes(notch_layer).insert(notch)

# Text is drawn as polygons of the built-in font, which has capitals only,
# so that it stays solid when the picture is scaled down.
font = db.TextGenerator.default_generator()

def write(text, x, y, height, centred=False):
    region = font.text(text.upper(), dbu, height / 0.7)
    if centred:
        x -= region.bbox().width() * dbu / 2
    top.shapes(text_layer).insert(region.moved(int(x * um), int(y * um)))

def square(index, x, y, side):
    top.shapes(index).insert(db.Box(int(x * um), int(y * um), int((x + side) * um), int((y + side) * um)))

for name, box in macros:
    top.shapes(macro_layer).insert(db.Polygon(box))
    height = min(44.0, 0.55 * box.height() * dbu)
    write(name, box.center().x * dbu, box.center().y * dbu - height / 2, height, True)

notch_centre = notch.bbox().center()
write("NOTCH", notch_centre.x * dbu, notch_centre.y * dbu - 28, 56, True)

# legend below the block, two columns
text_height = 50.0
row = 100.0
column_width = die.width() * dbu * 0.6
y = die.bottom * dbu - 60 - text_height
title = " ".join(part for part in ("pilchuck_sfn routed layout", args.run) if part)
write(title, die.left * dbu, y, text_height)
y -= 1.3 * row
entries = [
    (cluster_layer, f"{len(clusters)} spare clusters, {spare_count} cells"),
    (eco_layer, f"{len(eco_boxes)} {args.eco_label}"),
    (other_layer, "Other cells"),
    (macro_layer, "SRAM"),
]
rows = (len(entries) + 1) // 2
for number, (index, label) in enumerate(entries):
    x = die.left * dbu + (number // rows) * column_width
    y_row = y - (number % rows) * row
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
    if not os.path.exists(path) or not os.path.getsize(path):
        sys.exit(f"eco_picture: {path} is empty")
    print(f"eco_picture: wrote {path} ({width} x {height})")

save(args.png_path, args.width)
if args.small:
    save(args.small, args.small_width)
