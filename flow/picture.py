#!/usr/bin/env python3
"""Layout picture from instance boxes: macros, capture flops, antenna diodes
and cells by unit, of the whole die or of a window given in um
(picture.py BOXES PNG [X0 Y0 X1 Y1])."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture, *window = sys.argv[1:]
if len(window) not in (0, 4):
    sys.exit(__doc__)

colors = {
    "die": 0x000000, "macro": 0xb0b0b0, "capture": 0xd02020, "bank": 0xe08080,
    "u_input": 0x2060c0, "u_key": 0x40a0e0, "u_combine": 0xe0a020, "u_resolve": 0x208040,
    "u_counters": 0x60c060, "u_config": 0x80c080, "u_update": 0xa040c0, "u_bist": 0xc080e0,
    "u_reg_port": 0x805020, "u_reg_core": 0xb08040, "other": 0x606060, "diode": 0x00e0f0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("yasso_mrc")
layers = {}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        kind = kind if kind in colors else "other"
        if kind not in layers:
            layers[kind] = layout.layer(db.LayerInfo(len(layers) + 1, 0, kind))
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Macros under the cells, the capture flops and the diodes on top
order = ["die", "macro"] + sorted(set(layers) - {"die", "macro", "capture", "diode"}) + ["capture", "diode"]
for kind in [kind for kind in order if kind in layers]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kind} {layers[kind] + 1}/0@1"
    properties.source_layer_index = layers[kind]
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if window:
    view.zoom_box(db.DBox(*map(float, window)))
else:
    view.zoom_fit()
view.save_image(picture, 1500, 1000)
