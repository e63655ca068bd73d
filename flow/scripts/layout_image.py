# Layout picture from a DEF

import os
import sys

from klayout import db
from klayout import lay

def_file = sys.argv[1]
image = sys.argv[2]
lefs = [os.path.abspath(path) for path in sys.argv[3:]]
MACRO_PREFIX = "sky130_sram_"

# read the DEF with outlines and keep-outs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"layout_image: read {def_file}")

# copy the outline, keep-outs and pins, and draw each instance as a box
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
styles = {
    "CELLS": ("#8098d0", "#8098d0"),
    "MACROS": ("#303030", "#d8d8d8"),
    "OUTLINE": ("#000000", None),
    "PLACEMENT_BLK": ("#e08000", "#f0c080"),
    "met2.PIN": ("#c00000", "#c00000"),
    "met3.PIN": ("#0000c0", "#0000c0"),
}
layers = {name: picture.layer(db.LayerInfo(name)) for name in styles}
for info in layout.layer_infos():
    if info.name in ("OUTLINE", "PLACEMENT_BLK", "met2.PIN", "met3.PIN"):
        canvas.shapes(layers[info.name]).insert(top.shapes(layout.layer(info)))
macros = 0
cells = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith(MACRO_PREFIX):
        canvas.shapes(layers["MACROS"]).insert(inst.bbox())
        macros += 1
    else:
        cells.insert(inst.bbox())
print(f"layout_image: {macros} macros, {cells.count()} standard cells")

# merge the cells, so that the picture shows their spread
canvas.shapes(layers["CELLS"]).insert(cells.merged())

# draw and write the picture
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, (frame, fill) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int((fill or frame)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)
print(f"layout_image: wrote {image}")
