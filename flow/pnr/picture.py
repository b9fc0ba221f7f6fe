"""Layout picture of a placed DEF, cells coloured by kind: picture.py DEF PNG PLATFORM_DIR [LEF...]"""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, platform = sys.argv[1:4]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
# LEF paths given to the DEF reader count from the DEF's folder, so they go in absolute.
lefs += sorted(glob.glob(f"{platform}/lef/fake*.lef")) + [os.path.abspath(lef) for lef in sys.argv[4:]]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.produce_routing = False
config.produce_special_routing = False
config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# kinds, drawn in this order
kinds = [
    ("macro", re.compile(r"^(fake|atu_)"), "#9a9a9a"),
    ("tap", re.compile(r"^TAPCELL"), "#d8d8d8"),
    ("buffer", re.compile(r"^(BUF|INV|HB)"), "#e0a030"),
    ("flop", re.compile(r"^(SDF|DFF|ICG)"), "#3060c0"),
    ("logic", re.compile(r"."), "#40a060"),
]
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
outline = picture.layer(100, 0)
cell.shapes(outline).insert(db.Box(top.bbox()))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    for kind, pattern, _ in kinds:
        if pattern.match(name):
            cell.shapes(layers[kind]).insert(instance.bbox())
            break

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "picture"
for kind, _, colour in kinds:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0@1"
    properties.source_layer, properties.source_datatype = kinds.index((kind, _, colour)) + 1, 0
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source_layer, properties.source_datatype = 100, 0
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
box = top.dbbox()
width = 1600
view.save_image(png_file, width, int(width * box.height() / box.width()))
