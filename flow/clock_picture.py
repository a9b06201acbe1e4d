#!/usr/bin/env python3
"""Clock tree picture: clock cells by drive and driver-to-load wires by tree level."""

import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, picture, run = sys.argv[1:]

# Cell fill and box edge in microns, by kind
cell_styles = {
    "trunk": (0x1030e0, 34), "buf_16": (0x800000, 24), "buf_8": (0xd03010, 20),
    "buf_4": (0xf08020, 17), "buf_2": (0xf8c050, 14), "buf_1": (0xfff0a0, 12),
    "delay": (0x00a0a0, 15), "gate": (0x20b020, 15), "dummy": (0xe040e0, 11), "other": (0x808080, 12),
}

# Wire colour by the driver's level, level 0 being the port net
level_colors = [0x000000, 0xd62728, 0xff7f0e, 0xbcbd22, 0x2ca02c, 0x17becf, 0x1f77b4,
                0x9467bd, 0xe377c2, 0x8c564b, 0x7f7f7f, 0x393b79, 0x637939, 0x843c39]


def level_color(level):
    return level_colors[level % len(level_colors)]


def lighter(color, share=0.55):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def dbu(value):
    return round(float(value) * 1000)


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {}
styles = {}


def shapes(name, fill, frame, width=1, hollow=False):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
        styles[name] = (fill, frame, width, hollow)
    return top.shapes(layers[name])


database = None
die = None
cells = {}
wires = {}
with open(dump_file) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "database" and len(fields) == 2:
            database = fields[1]
        elif fields[0] == "die" and len(fields) == 5:
            die = [dbu(value) for value in fields[1:]]
            shapes("die", 0x000000, 0x000000, 2, True).insert(db.Box(*die))
        elif fields[0] == "macro" and len(fields) == 5:
            shapes("macro", 0xc8c8c8, 0xa0a0a0).insert(db.Box(*[dbu(value) for value in fields[1:]]))
        elif fields[0] == "cell" and len(fields) == 8:
            clock, level, kind, master, name, x, y = fields[1:]
            kind = kind if kind in cell_styles else "other"
            cells[kind] = cells.get(kind, 0) + 1
            cells.setdefault((clock, kind), 0)
            cells[(clock, kind)] += 1
            color, size = cell_styles[kind]
            half = dbu(size) // 2
            box = db.Box(dbu(x) - half, dbu(y) - half, dbu(x) + half, dbu(y) + half)
            shapes(f"cell {kind}", color, 0x000000).insert(box)
        elif fields[0] == "wire" and len(fields) == 9:
            clock, level, kind, net, x0, y0, x1, y1 = fields[1:]
            level = int(level)
            wires[(kind, level)] = wires.get((kind, level), 0) + 1
            edge = db.Edge(dbu(x0), dbu(y0), dbu(x1), dbu(y1))
            if kind == "leaf":
                color = lighter(level_color(level))
                shapes(f"leaf {level:02d}", color, color, 1).insert(edge)
            else:
                shapes(f"tree {level:02d}", level_color(level), level_color(level), 3).insert(edge)
        else:
            sys.exit(f"{dump_file}:{number}: unexpected line: {line.strip()}")
if database is None or die is None or not cells or not wires:
    sys.exit(f"{dump_file}: no database, die, clock cells or clock wires")

# Run and stage label, the stage known by the database's file name
stages = (("1_", "synthesis"), ("2_", "floorplan"), ("3_", "placement"), ("4_", "clock tree"),
          ("5_1_", "global route"), ("5_", "detailed route"), ("6_", "final"))
stem = pathlib.PurePath(database).stem
stage = next((name for prefix, name in stages if stem.startswith(prefix)), None)
label = f"run {run}, {stage} database ({stem})" if stage else f"run {run}, database {stem}"

# Legend right of the die
left = die[2] + dbu(80)
row = dbu(46)
text_height = dbu(30)
top_y = die[3] - dbu(20)
labels = shapes("legend text", 0x000000, 0x000000)


def legend_line(position, text, swatch=None, color=None, line_width=None, layer=None):
    y = top_y - position * row
    if swatch is not None:
        half = dbu(12)
        shapes(swatch, color, 0x000000).insert(db.Box(left, y - half, left + 2 * half, y + half))
    if line_width is not None:
        shapes(f"legend {layer}", color, color, line_width).insert(db.Edge(left, y, left + dbu(24), y))
    labels.insert(db.Text(text, db.Trans(db.Vector(left + dbu(40), y - text_height // 2)), text_height, -1))


position = 0
legend_line(position, "clock cells")
for kind, (color, size) in cell_styles.items():
    if kind in cells:
        position += 1
        legend_line(position, f"{kind}: {cells[kind]}", f"cell {kind}", color)
position += 2
legend_line(position, "wires by driver level")
levels = sorted({level for kind, level in wires})
for level in levels:
    position += 1
    name = "port" if level == 0 else f"level {level}"
    tree = wires.get(("tree", level), 0)
    leaf = wires.get(("leaf", level), 0)
    legend_line(position, f"{name}: {tree} tree, {leaf} leaf", line_width=3, color=level_color(level), layer=level)
position += 1
legend_line(position, "leaf wires: lighter", line_width=1, color=lighter(level_color(levels[-1])), layer="leaf")
# Fit box for the legend text, which zoom_fit does not count
shapes("extent", 0xffffff, 0xffffff, 0, True).insert(db.Box(left, die[1], left + dbu(430), die[3]))
labels.insert(db.Text(label, db.Trans(db.Vector(die[0], die[1] - dbu(70))), text_height, -1))

# Colour table for the log
print(f"Clock picture of {database}: {label}")
for kind, (color, size) in cell_styles.items():
    counts = " ".join(f"{clock} {cells[(clock, kind)]}" for clock in ("clk_core", "clk_reg") if (clock, kind) in cells)
    print(f"cell  {kind:8s} #{color:06x} {size:3d} um  {counts}")
for level in levels:
    print(f"level {level:2d}       #{level_color(level):06x} tree wires {wires.get(('tree', level), 0):5d}"
          f"  leaf wires #{lighter(level_color(level)):06x} {wires.get(('leaf', level), 0):5d}")

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "30")
view.set_config("text-color", "#000000")
# Leaf wires under the tree wires, the upper levels on top of the deeper
# ones, and the cells over every wire
order = (["die", "macro"]
         + sorted(name for name in layers if name.startswith("leaf "))
         + sorted((name for name in layers if name.startswith("tree ")), reverse=True)
         + [name for name in layers if name.startswith("legend ")]
         + ["extent"]
         + [f"cell {kind}" for kind in ("buf_1", "buf_2", "buf_4", "buf_8", "buf_16", "dummy", "other", "delay", "gate", "trunk")])
for name in [name for name in order if name in layers]:
    fill, frame, width, hollow = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0@1"
    properties.source_layer_index = layers[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 1400)
