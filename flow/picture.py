# ---------------------------------------------------------------------------
# picture.py  Placed layout as a small PNG, drawn by KLayout
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
                    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
                   [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
# cells from their LEF views, as no GDS is read
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)

# Every instance is drawn as its box on a layer of its own, and the
# instances are then dropped, so no frames or names are drawn.
top = layout.top_cell()
split = {name: layout.layer(db.LayerInfo(1000 + number, 0, name))
         for number, name in enumerate(("MACRO", "CELL"))}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        top.shapes(split["MACRO"]).insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        top.shapes(split["CELL"]).insert(instance.bbox())
top.clear_insts()

view = lay.LayoutView()
view.show_layout(layout, False)

# frame colour, fill colour and dither pattern (0 solid, 1 hollow)
shown = {
    "CELL":          (0x7f9fd0, 0x9fb8e0, 0),
    "MACRO":         (0x404040, 0x909090, 0),
    "OUTLINE":       (0x000000, 0x000000, 1),
    "PLACEMENT_BLK": (0x808080, 0xc0c0c0, 2),
    "TopMetal1":     (0xc04040, 0xc04040, 0),
    "Metal3.PIN":    (0x000000, 0x000000, 0),
    "Metal4.PIN":    (0x000000, 0x000000, 0),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in shown:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color, node.fill_color, node.dither_pattern = shown[info.name]
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 800
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
