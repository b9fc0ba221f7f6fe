"""Layout picture of a routed DEF, clock wires coloured by layer over the cells: picture_clock.py DEF PNG PLATFORM_DIR [LEF...]"""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, platform = sys.argv[1:4]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += sorted(glob.glob(f"{platform}/lef/fake*.lef")) + [os.path.abspath(lef) for lef in sys.argv[4:]]

# clock nets, as the DEF marks them
clocks = set()
with open(def_file) as stream:
    text = stream.read()
nets = text[text.index("\nNETS "):]
for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", nets, re.S):
    if "+ USE CLOCK" in match.group(2):
        clocks.add(match.group(1).replace("\\", ""))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.produce_routing = True
config.produce_special_routing = False
config.produce_net_names = True
config.net_property_name = "net"
config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# cells grey and macros darker, then each metal's clock wires
layer_colours = {"M1": "#d04040", "M2": "#d04040", "M3": "#d04040", "M4": "#d04040",
                 "M5": "#2060d0", "M6": "#20a040", "M7": "#9040c0"}
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
outline = picture.layer(100, 0)
cell.shapes(outline).insert(db.Box(top.bbox()))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    target = macros if re.match(r"^(fake|atu_)", name) else cells
    cell.shapes(target).insert(instance.bbox())

wire_layers = {}
for index in source.layer_indexes():
    info = source.get_info(index)
    metal = info.name.split(".")[0] if info.name else ""
    if metal not in layer_colours or "." in (info.name or ""):
        continue
    wire_layers[metal] = picture.layer(10 + int(metal[1:]), 0)
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and str(net).replace("\\", "") in clocks:
            cell.shapes(wire_layers[metal]).insert(shape.polygon if shape.is_polygon() else shape.bbox())

view = lay.LayoutView()
view.create_layout(True)
view.cellview(0).layout().assign(picture)
view.cellview(0).cell_name = "picture"
styles = [((1, 0), "#e4e4e4", 0), ((2, 0), "#a0a0a0", 0)]
styles += [((10 + int(metal[1:]), 0), layer_colours[metal], 0) for metal in sorted(wire_layers)]
styles += [((100, 0), "#000000", 1)]
for (layer, datatype), colour, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer, properties.source_datatype = layer, datatype
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1 if layer < 10 else 2
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
box = top.dbbox()
width = 1600
view.save_image(png_file, width, int(width * box.height() / box.width()))
print(f"{len(clocks)} clock nets, wires on {', '.join(sorted(wire_layers))}")
