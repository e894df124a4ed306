#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds.py  Final DEF merged with the kit's cell and SRAM GDS
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# pin datatype of the kit's layer map
PIN = 2

def_path, gds_path = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# ---------------------------------------------------------------------------
# Reader options from the kit's technology file
# ---------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]

# Cells and SRAMs take their drawn layouts, never their LEF abstracts.
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
            [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in SRAMS]
libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Every instance drawn
# ---------------------------------------------------------------------------

# The SRAM layouts hold a few empty bit-cell frames of their own, so only
# the cells that the DEF places directly are checked.
empty = sorted({instance.cell.name for instance in top.each_inst()
                if instance.cell.bbox().empty()})
if empty:
    sys.exit(f"ERROR  cells without a drawn layout: {', '.join(empty[:5])}")

# ---------------------------------------------------------------------------
# Port pins
# ---------------------------------------------------------------------------

# The kit's layer map puts each port shape on its layer's pin datatype as
# well as on the drawing one, which the verification decks read.
with open(def_path) as handle:
    for line in handle:
        if line.startswith("PINS "):
            port_count = int(line.split()[1])
            break
    else:
        sys.exit(f"ERROR  {def_path} has no PINS section")
pin_shapes = sum(top.shapes(index).size() for index in layout.layer_indexes()
                 if layout.get_info(index).datatype == PIN)
if pin_shapes < port_count:
    sys.exit(f"ERROR  {pin_shapes} pin shapes for {port_count} ports")

layout.write(gds_path)
print(f"gds: top {top.name}, {port_count} ports, {pin_shapes} pin shapes, written {gds_path}")
