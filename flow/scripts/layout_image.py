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
config.instance_property_name = "name"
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
    "lanes": ("#4060c0", "#4060c0"),
    "chirp": ("#40a040", "#40a040"),
    "pre_post": ("#a040a0", "#a040a0"),
    "gauge": ("#d06020", "#d06020"),
    "ingress_ring": ("#20a0a0", "#20a0a0"),
    "other": ("#c8c8c8", "#ececec"),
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
# colour each tile of the core by the unit with the most cell area in it
UNITS = [
    ("lanes", "u_engine_core/u_lane_array"),
    ("chirp", "u_engine_core/u_chirp"),
    ("pre_post", "u_engine_core/u_p"),
    ("gauge", "u_gauge_unit"),
    ("ingress_ring", "u_ingress"),
    ("ingress_ring", "u_ring_node"),
    ("ingress_ring", "u_config"),
]
TILE = int(25.0 / layout.dbu)

# cell sizes from the LEFs, placements from the DEF's components
sizes = {}
for path in lefs:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
macros = 0
cells = 0
tiles = {}
in_components = False
for line in open(def_file):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        in_components = True
        continue
    if words[:2] == ["END", "COMPONENTS"]:
        break
    if not in_components or words[:1] != ["-"] or "PLACED" not in words and "FIXED" not in words:
        continue
    name, master = words[1], words[2]
    if master.startswith(MACRO_PREFIX):
        macros += 1
        continue
    place = words.index("(")
    x = int(words[place + 1])
    y = int(words[place + 2])
    width, height = sizes.get(master, (0.0, 0.0))
    unit = "other"
    for key, prefix in UNITS:
        if name.startswith(prefix):
            unit = key
            break
    tile = (x // TILE, y // TILE)
    areas = tiles.setdefault(tile, {})
    areas[unit] = areas.get(unit, 0.0) + width * height
    cells += 1
for inst in top.each_inst():
    if inst.cell.name.startswith(MACRO_PREFIX):
        canvas.shapes(layers["MACROS"]).insert(inst.bbox())
for (x, y), areas in tiles.items():
    unit = max(areas, key=areas.get)
    canvas.shapes(layers[unit]).insert(db.Box(x * TILE, y * TILE, (x + 1) * TILE, (y + 1) * TILE))
print(f"layout_image: {macros} macros, {cells} standard cells, {len(tiles)} tiles")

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
