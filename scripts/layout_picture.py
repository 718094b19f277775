import sys

import klayout.db as db
import klayout.lay as lay

dump, picture = sys.argv[1], sys.argv[2]

colours = {
    "die": 0x202020,
    "core": 0x404040,
    "cell": 0x3070c0,
    "clock": 0xf0f040,
    "tap": 0x40a040,
    "macro": 0xe0a030,
    "blockage": 0xff3030,
    "pin": 0xffffff,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wbp")
layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(colours)}

with open(dump) as lines:
    for line in lines:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, box)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = properties.source_name
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0 if kind in ("cell", "clock", "tap", "macro", "blockage", "pin") else 1
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture, 720, 600)
