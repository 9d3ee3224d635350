import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]

# KINDS, DRAWN IN THIS ORDER
colours = {
    "die": 0x808080,
    "macro": 0x4fa3d9,
    "block": 0x4fa3d9,
    "logic": 0x6cbf6c,
    "flop": 0xd9534f,
    "buffer": 0xf0ad4e,
    "tap": 0xc0c0c0,
    "pin": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = db.DBox(*map(float, corners))
        top.shapes(layers[kind]).insert(box if kind != "die" else db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1], 0.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

box = top.dbbox()
width = 1200
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_fit()
view.save_image(picture, width, height)
