#!/usr/bin/env python3
# Run with: klayout -zz -r scripts/layout_image.py, with LEFS, DEF, IMAGE and WIDTH in the environment.

import os
import pya

lefs = os.environ["LEFS"].split()
opts = pya.LoadLayoutOptions()
lefdef = opts.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], opts, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The die's outline goes to a layer of its own, drawn as a frame; macros show their obstruction
# instead of an outline, so that they stand apart from the cells.
layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = layout.layer(pya.LayerInfo("DIE"))
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for cell in layout.each_cell():
    if cell.name.startswith("fakeregfile"):
        cell.shapes(outline).clear()

styles = {
    "DIE": (0x000000, 0xffffff, 1),
    "OUTLINE": (0x5080d0, 0xa8c4ec, 0),
    "M3.OBS": (0x505050, 0x909090, 0),
    "PLACEMENT_BLK": (0xc04040, 0xf0c0c0, 5),
    "M4.PIN": (0x10a010, 0x10a010, 0),
    "M5.PIN": (0x10a010, 0x10a010, 0),
}
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source.split(" ")[0]
    node.visible = name in styles
    if node.visible:
        node.frame_color, node.fill_color, node.dither_pattern = styles[name]
        node.width = 1
    view.set_layer_properties(layers, node)
    layers.next()

box = top.dbbox().enlarged(1.0, 1.0)
width = int(os.environ["WIDTH"])
height = int(width * box.height() / box.width())
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 0, 0, box, False)
