#!/usr/bin/env python3
"""Supply current density of signoff's ir currents against the technology LEF's DC limits."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

# Power integrity target
POWER_MARGIN = 1.25
DERATE = 0.6
SHARE = 0.7
ALLOWED = DERATE * SHARE
NEAR = 0.9

BUCKET_UM = 10.0
BRIDGE_LAYER = "TopMetal1"
BRIDGE_CUT = "TopVia2"
LIST_LIMIT = 50

# The solver's nodes on wide straps lie a few um apart, and a via connection in
# the current file runs between the nodes nearest the via, which can lie
# outside the via's own metal. Each connection is given to the nearest via
# within this reach.
VIA_REACH_UM = 5.0

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
KINDS = ("grid", "macro", "cell")

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"(?m)(^|\s)#.*$", r"\1", text)
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: '{token}' is not a number") from None


def statement_at(tokens, i):
    end = tokens.index(";", i)
    return tokens[i:end], end + 1


# LEF

class Tech:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.limit = {}


def block_statements(tokens, start, end_name):
    """Statements up to END end_name (a bare END when None), and the index after it."""
    statements = []
    current = []
    for i in range(start, len(tokens)):
        if tokens[i] == "END" and not current:
            if end_name is None:
                return statements, i + 1
            if i + 1 < len(tokens) and tokens[i + 1] == end_name:
                return statements, i + 2
        if tokens[i] == ";":
            statements.append(current)
            current = []
        else:
            current.append(tokens[i])
    raise InputError(f"block {end_name or 'PORT'} is not closed")


def skip_block(tokens, start, end_name):
    for i in range(start, len(tokens) - 1):
        if tokens[i] == "END" and tokens[i + 1] == end_name:
            return i + 2
    raise InputError(f"block {end_name} is not closed")


def read_layer(tech, name, statements, path):
    for statement in statements:
        keyword = statement[0].upper() if statement else ""
        if keyword == "TYPE":
            tech.kind[name] = statement[1].upper()
        elif keyword == "DCCURRENTDENSITY":
            if len(statement) != 3 or statement[1].upper() != "AVERAGE":
                raise InputError(f"{path}: layer {name}: DCCURRENTDENSITY '{' '.join(statement)}' "
                                 "is not a single average value")
            tech.limit[name] = number(statement[2], f"{path}: layer {name}")
    if name not in tech.kind:
        raise InputError(f"{path}: layer {name} has no TYPE")
    tech.order.append(name)


def read_port(statements, path, where):
    rects = []
    layer = None
    for statement in statements:
        keyword = statement[0].upper()
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            values = [v for v in statement[1:] if v.upper() != "MASK"]
            if layer is None or len(values) not in (4, 5):
                raise InputError(f"{path}: {where}: RECT '{' '.join(statement)}' is not read")
            rects.append((layer,) + tuple(number(v, f"{path}: {where}") for v in values[-4:]))
        elif keyword in ("POLYGON", "VIA", "ITERATE"):
            rects.append((layer, keyword))
        elif keyword != "CLASS":
            raise InputError(f"{path}: {where}: port statement {keyword} is not read")
    return rects


def read_macro(tokens, i, path, name):
    macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
    while i < len(tokens):
        keyword = tokens[i].upper()
        if keyword == "END" and tokens[i + 1] == name:
            if macro["size"] is None:
                raise InputError(f"{path}: macro {name} has no SIZE")
            return macro, i + 2
        if keyword == "PIN":
            pin = tokens[i + 1]
            rects = []
            i += 2
            while not (tokens[i] == "END" and tokens[i + 1] == pin):
                if tokens[i].upper() == "PORT":
                    statements, i = block_statements(tokens, i + 1, None)
                    rects.extend(read_port(statements, path, f"pin {name}/{pin}"))
                else:
                    _, i = statement_at(tokens, i)
            macro["pins"][pin] = rects
            i += 2
        elif keyword == "OBS":
            _, i = block_statements(tokens, i + 1, None)
        else:
            statement, i = statement_at(tokens, i)
            if keyword == "SIZE":
                macro["size"] = (number(statement[1], path), number(statement[3], path))
            elif keyword == "ORIGIN":
                macro["origin"] = (number(statement[1], path), number(statement[2], path))
            elif keyword == "CLASS":
                macro["class"] = statement[1].upper()
    raise InputError(f"{path}: macro {name} is not closed")


def read_lef(path, tech, macros):
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error.strerror}") from None
    i = 0
    while i < len(tokens):
        keyword = tokens[i].upper()
        if keyword == "LAYER":
            name = tokens[i + 1]
            statements, i = block_statements(tokens, i + 2, name)
            read_layer(tech, name, statements, path)
        elif keyword == "MACRO":
            macros[tokens[i + 1]], i = read_macro(tokens, i + 2, path, tokens[i + 1])
        elif keyword in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            i = skip_block(tokens, i + 2, tokens[i + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            i = skip_block(tokens, i + 1, tokens[i])
        elif keyword == "BEGINEXT":
            i = tokens.index("ENDEXT", i) + 1
        elif keyword == "END" and tokens[i + 1].upper() == "LIBRARY":
            break
        else:
            _, i = statement_at(tokens, i)


# Geometry

def transform(rect, orient, width, height):
    """A rectangle of a cell of this size placed at the origin; width 0 and height 0 turn about the origin."""
    corners = []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (x, y),
            "S": (width - x, height - y),
            "W": (height - y, x),
            "E": (y, width - x),
            "FN": (width - x, y),
            "FS": (x, height - y),
            "FW": (y, x),
            "FE": (height - y, width - x),
        }[orient])
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def moved(rect, x, y):
    return rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y


class Shapes:
    """Rectangles of one net on one layer, found by bucket."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.entries = []
        self.index = defaultdict(list)

    def add(self, rect, source, kind="grid"):
        entry = len(self.entries)
        self.entries.append((rect, source, kind))
        b = self.bucket
        for bx in range(int(rect[0] // b), int(rect[2] // b) + 1):
            for by in range(int(rect[1] // b), int(rect[3] // b) + 1):
                self.index[(bx, by)].append(entry)

    def near(self, x, y):
        return [self.entries[e] for e in self.index.get((int(x // self.bucket), int(y // self.bucket)), ())]

    def containing(self, a, b, tolerance):
        low_x, high_x = min(a[0], b[0]) + tolerance, max(a[0], b[0]) - tolerance
        low_y, high_y = min(a[1], b[1]) + tolerance, max(a[1], b[1]) - tolerance
        return [entry for entry in self.near((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
                if entry[0][0] <= low_x and high_x <= entry[0][2] and
                entry[0][1] <= low_y and high_y <= entry[0][3]]


def across(rect, horizontal, vertical):
    if horizontal:
        return rect[3] - rect[1]
    if vertical:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def distance(point, rect):
    return max(rect[0] - point[0], 0, point[0] - rect[2]) + max(rect[1] - point[1], 0, point[1] - rect[3])


# DEF

class Layout:
    def __init__(self):
        self.scale = None
        self.vias = {}
        self.components = []
        self.net_pins = defaultdict(set)
        self.pins = defaultdict(list)
        self.wires = defaultdict(list)
        self.via_instances = defaultdict(list)


def def_statements(path):
    """Statements of a DEF file as token lists, without the NETS section."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}") from None
    with handle:
        current = []
        in_nets = False
        for line in handle:
            if in_nets:
                in_nets = line.split()[:2] != ["END", "NETS"]
                continue
            words = tokens_of(line)
            if words and not current and words[0] == "END":
                yield words
                continue
            for word in words:
                if word != ";":
                    current.append(word)
                    continue
                in_nets = current[:1] == ["NETS"]
                yield current
                current = []
    if current:
        raise InputError(f"{path}: statement '{' '.join(current[:6])} ...' is not closed")


def read_def(path, nets, tech):
    layout = Layout()
    section = None
    for tokens in def_statements(path):
        head = tokens[0]
        if head == "END":
            section = None
        elif head == "UNITS":
            layout.scale = int(tokens[3])
        elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
            section = head
        elif head != "-" or section is None:
            continue
        elif section == "VIAS":
            layout.vias[tokens[1]] = read_def_via(tokens, path)
        elif section == "COMPONENTS":
            read_component(layout, tokens, path)
        elif section == "PINS":
            read_pin(layout, tokens, path, nets)
        elif tokens[1] in nets:
            read_special_net(layout, tokens, path, tech)
    if layout.scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return layout


def read_def_via(tokens, path):
    """Metal rectangles by layer, cut layer and cut count of a generated via."""
    name = tokens[1]
    options = {}
    i = 2
    while i < len(tokens):
        if tokens[i] != "+":
            raise InputError(f"{path}: via {name}: '{tokens[i]}' is not read")
        key = tokens[i + 1]
        i += 2
        values = []
        while i < len(tokens) and tokens[i] != "+":
            values.append(tokens[i])
            i += 1
        options[key] = values
    if "VIARULE" not in options or "PATTERN" in options:
        raise InputError(f"{path}: via {name} is not a full generated cut array, which is not handled")
    cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
    bottom, cut, top = options["LAYERS"]
    space_x, space_y = (int(v) for v in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
    rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
    offsets = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x0, y0 = origin_x - width // 2, origin_y - height // 2
    x1, y1 = x0 + width, y0 + height
    metal = {
        bottom: (x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                 x1 + bottom_x + offsets[0], y1 + bottom_y + offsets[1]),
        top: (x0 - top_x + offsets[2], y0 - top_y + offsets[3],
              x1 + top_x + offsets[2], y1 + top_y + offsets[3]),
    }
    return metal, cut, rows * columns


def read_component(layout, tokens, path):
    for i, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            orient = tokens[i + 5]
            if orient not in ORIENTS:
                raise InputError(f"{path}: component {tokens[1]}: orientation {orient}")
            layout.components.append((tokens[1], tokens[2], int(tokens[i + 2]), int(tokens[i + 3]), orient))
            return


def read_pin(layout, tokens, path, nets):
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
    if net not in nets:
        return
    shapes = []
    location = None

    def place():
        if location is None:
            raise InputError(f"{path}: supply pin {tokens[1]} is not placed")
        x, y, orient = location
        for layer, rect in shapes:
            layout.pins[net].append((layer, moved(transform(rect, orient, 0, 0), x, y), f"pin {tokens[1]}"))

    i = 2
    while i < len(tokens):
        token = tokens[i]
        if token == "PORT" and shapes:
            place()
            shapes, location = [], None
        elif token == "LAYER":
            start = tokens.index("(", i)
            values = [int(v) for v in tokens[start:start + 8] if v not in "()"]
            shapes.append((tokens[i + 1], tuple(values[:4])))
            i = start + 6
            continue
        elif token == "POLYGON":
            raise InputError(f"{path}: pin {tokens[1]} has a POLYGON, which is not handled")
        elif token in ("PLACED", "FIXED", "COVER"):
            location = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
        i += 1
    place()


def read_special_net(layout, tokens, path, tech):
    net = tokens[1]
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        if tokens[i + 1] == "*":
            layout.net_pins[net].add(tokens[i + 2])
        i = tokens.index(")", i) + 1
    while i < len(tokens):
        if tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            i += 3 if tokens[i + 1] == "SHIELD" else 2
            i = read_wiring(layout, net, tokens, i, path, tech)
        else:
            i += 1


def read_wiring(layout, net, tokens, i, path, tech):
    """Wires and vias of one wiring block; returns the index of the next net option."""
    net_options = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                   "VOLTAGE", "FIXEDBUMP", "ROUTED", "FIXED", "COVER", "SHIELD")
    while True:
        layer = tokens[i]
        if layer not in tech.kind:
            raise InputError(f"{path}: net {net}: wiring on '{layer}', which is no layer of the technology LEF")
        width = int(tokens[i + 1])
        i += 2
        points = []
        label = "wire"
        while i < len(tokens) and tokens[i] not in ("NEW", ";"):
            token = tokens[i]
            if token == "+":
                if tokens[i + 1] in net_options:
                    break
                if tokens[i + 1] not in ("SHAPE", "STYLE", "MASK"):
                    raise InputError(f"{path}: net {net}: wiring '+ {tokens[i + 1]}' is not handled")
                if tokens[i + 1] == "SHAPE":
                    label = tokens[i + 2].lower()
                i += 3
            elif token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y, int(values[2]) if len(values) > 2 else 0))
                i = close + 1
            else:
                i = place_via(layout, net, tokens, i, points, path)

        half = width // 2
        for (ax, ay, a_extension), (bx, by, b_extension) in zip(points, points[1:]):
            if ay == by:
                left, right = sorted(((ax, a_extension), (bx, b_extension)))
                rect = (left[0] - left[1], ay - half, right[0] + right[1], ay + half)
            elif ax == bx:
                low, high = sorted(((ay, a_extension), (by, b_extension)))
                rect = (ax - half, low[0] - low[1], ax + half, high[0] + high[1])
            else:
                raise InputError(f"{path}: net {net}: diagonal wire on {layer}")
            layout.wires[(net, layer)].append((rect, label))

        if i >= len(tokens) or tokens[i] != "NEW":
            return i
        i += 1


def place_via(layout, net, tokens, i, points, path):
    name = tokens[i]
    if name not in layout.vias:
        raise InputError(f"{path}: net {net}: via {name} is not among the DEF's vias")
    if not points:
        raise InputError(f"{path}: net {net}: via {name} has no location")
    metal, cut, cuts = layout.vias[name]
    orient = "N"
    i += 1
    if i < len(tokens) and tokens[i] in ORIENTS:
        orient = tokens[i]
        i += 1
    columns, rows, step_x, step_y = 1, 1, 0, 0
    if i < len(tokens) and tokens[i] == "DO":
        columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
        step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
        i += 7
    x, y, _ = points[-1]
    for column in range(columns):
        for row in range(rows):
            at_x, at_y = x + column * step_x, y + row * step_y
            placed = {layer: moved(transform(rect, orient, 0, 0), at_x, at_y) for layer, rect in metal.items()}
            layout.via_instances[(net, cut)].append((name, at_x, at_y, placed, cuts))
    return i


def cell_shapes(layout, macros, net):
    """Supply pin rectangles of the placed cells and macros on this net."""
    pins = layout.net_pins[net]
    scale = layout.scale
    found = []
    placed_master = {}
    missing = set()
    for name, master, x, y, orient in layout.components:
        if master not in macros:
            missing.add(master)
            continue
        key = (master, orient)
        if key not in placed_master:
            macro = macros[master]
            width, height = macro["size"]
            origin_x, origin_y = macro["origin"]
            rects = []
            for pin in sorted(pins & set(macro["pins"])):
                for shape in macro["pins"][pin]:
                    if len(shape) == 2:
                        raise InputError(f"{master}/{pin}: a {shape[1]} in a supply port is not handled")
                    layer, x0, y0, x1, y1 = shape
                    rect = transform((x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y),
                                     orient, width, height)
                    rects.append((layer, tuple(round(v * scale) for v in rect), pin))
            placed_master[key] = (rects, "macro" if macro["class"] == "BLOCK" else "cell")
        rects, kind = placed_master[key]
        for layer, rect, pin in rects:
            found.append((layer, moved(rect, x, y), f"{name}/{pin}", kind))
    if missing:
        raise InputError(f"no LEF macro for {len(missing)} masters of the layout, such as {sorted(missing)[0]}")
    return found


# Signoff's ir files

def read_table(path, header, problems):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return rows
    with handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first is None:
            problems.append(f"{path} is empty")
            return rows
        if [field.strip() for field in first] != header:
            problems.append(f"{path}: header '{','.join(first)}' is not '{','.join(header)}'")
            return rows
        for row in reader:
            rows.append((reader.line_num, row))
    if not rows:
        problems.append(f"{path} holds a header and no data")
    return rows


def read_currents(path, tech, problems):
    segments = []
    for line, row in read_table(path, CURRENT_HEADER, problems):
        try:
            if len(row) != 7:
                raise ValueError(f"{len(row)} fields")
            layers = row[0].strip(), row[3].strip()
            x0, y0, x1, y1, amperes = (float(row[k]) for k in (1, 2, 4, 5, 6))
            for layer in layers:
                if layer not in tech.kind:
                    raise ValueError(f"{layer} is no layer of the technology LEF")
            if not all(abs(v) < 1e9 for v in (x0, y0, x1, y1, amperes)):
                raise ValueError("a value out of range")
        except ValueError as error:
            problems.append(f"{path} line {line} is not read ({error}): {','.join(row)}")
            continue
        segments.append((layers[0], x0, y0, layers[1], x1, y1, abs(amperes)))
    return segments


def read_voltages(path, problems):
    volts = []
    for line, row in read_table(path, VOLTAGE_HEADER, problems):
        try:
            if len(row) != 6:
                raise ValueError(f"{len(row)} fields")
            float(row[3]), float(row[4])
            volts.append(float(row[5]))
        except ValueError as error:
            problems.append(f"{path} line {line} is not read ({error}): {','.join(row)}")
    return volts


# Judgement

def cut_between(tech, first, second):
    a, b = sorted((tech.order.index(first), tech.order.index(second)))
    between = [tech.kind[name] for name in tech.order[a + 1:b]]
    if between != ["CUT"] or tech.kind[first] != "ROUTING" or tech.kind[second] != "ROUTING":
        return None
    return tech.order[a + 1]


def point_text(x, y):
    return f"({x:.3f}, {y:.3f})"


class Item:
    def __init__(self, layer, value, allowed, unit, detail, net, at, abstract):
        self.layer = layer
        self.value = value
        self.allowed = allowed
        self.unit = unit
        self.detail = detail
        self.net = net
        self.at = at
        self.abstract = abstract
        self.ratio = value / allowed

    def text(self):
        return (f"{self.value:.4f} {self.unit} against {self.allowed:.4f}, ratio {self.ratio:.3f}, "
                f"{self.detail}")


class Judge:
    def __init__(self, net):
        self.net = net
        self.worst = {}
        self.worst_layout = {}
        self.count = defaultdict(int)
        self.near = defaultdict(int)
        self.failures = []
        self.openings = []

    def add(self, item):
        self.count[item.layer] += 1
        if item.ratio > NEAR:
            self.near[item.layer] += 1
        if item.layer not in self.worst or item.ratio > self.worst[item.layer].ratio:
            self.worst[item.layer] = item
        if not item.abstract and (item.layer not in self.worst_layout or
                                  item.ratio > self.worst_layout[item.layer].ratio):
            self.worst_layout[item.layer] = item
        if item.ratio > 1.0:
            self.failures.append((item.layer, item.text()))

    def fail(self, layer, text):
        self.failures.append((layer, text))


def net_shapes(net, layout, macros, bucket):
    shapes = defaultdict(lambda: Shapes(bucket))
    for (wire_net, layer), rects in layout.wires.items():
        if wire_net == net:
            for rect, label in rects:
                shapes[layer].add(rect, label)
    for layer, rect, source in layout.pins[net]:
        shapes[layer].add(rect, source)
    for (via_net, cut), instances in layout.via_instances.items():
        if via_net == net:
            for name, x, y, placed, cuts in instances:
                for layer, rect in placed.items():
                    shapes[layer].add(rect, f"via {name}")
    for layer, rect, source, kind in cell_shapes(layout, macros, net):
        shapes[layer].add(rect, source, kind)
    return shapes


def check_net(net, segments, layout, macros, tech):
    judge = Judge(net)
    scale = layout.scale
    tolerance = 1
    bucket = round(BUCKET_UM * scale)
    reach = round(VIA_REACH_UM * scale)
    shapes = net_shapes(net, layout, macros, bucket)
    outlines = macro_outlines(layout, macros, bucket)

    def on_abstract(point, kind="grid"):
        return kind == "macro" or any(rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]
                                      for rect, _, _ in outlines.near(*point))

    def at_um(point):
        return point[0] / scale, point[1] / scale

    vias = {}
    for (via_net, cut), instances in layout.via_instances.items():
        if via_net != net:
            continue
        index = Shapes(bucket)
        for entry, (name, x, y, placed, cuts) in enumerate(instances):
            rects = list(placed.values())
            index.add((min(r[0] for r in rects) - reach, min(r[1] for r in rects) - reach,
                       max(r[2] for r in rects) + reach, max(r[3] for r in rects) + reach), entry)
        vias[cut] = (index, instances)

    unmatched = defaultdict(int)
    no_limit = set()
    via_current = defaultdict(float)
    rails = defaultdict(list)

    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        a = (round(x0 * scale), round(y0 * scale))
        b = (round(x1 * scale), round(y1 * scale))
        milliamps = amperes * 1000.0 * POWER_MARGIN
        where = f"{point_text(x0, y0)}-{point_text(x1, y1)}"

        # Wires
        if layer0 == layer1:
            layer = layer0
            if layer not in tech.limit:
                no_limit.add(layer)
                continue
            horizontal = abs(a[1] - b[1]) <= tolerance
            vertical = not horizontal and abs(a[0] - b[0]) <= tolerance
            found = shapes[layer].containing(a, b, tolerance)
            if not found:
                # The solver also joins nodes of two overlapping shapes, such as a cell's rail
                # and one of its fingers, with a diagonal connection.
                ends_a = shapes[layer].containing(a, a, tolerance)
                ends_b = shapes[layer].containing(b, b, tolerance)
                found = [first for first in ends_a if any(touching(first[0], second[0]) for second in ends_b)]
                found += [second for second in ends_b if any(touching(first[0], second[0]) for first in ends_a)]
                horizontal = vertical = False
            if not found:
                unmatched[layer] += 1
                if unmatched[layer] <= LIST_LIMIT:
                    judge.fail(layer, f"segment {where} lies on no {net} shape of the layout")
                continue
            # The solver meshes a followpin rail and the cell pins on it as one piece of metal,
            # so these segments add up to the current across the rail at each point.
            rail = rail_of(found, shapes[layer])
            if rail is not None:
                axis = 0 if rail[2] - rail[0] >= rail[3] - rail[1] else 1
                rails[(layer, rail)].append((min(a[axis], b[axis]), max(a[axis], b[axis]), milliamps))
                continue
            width, order, source = min((across(rect, horizontal, vertical), KINDS.index(kind), source)
                                       for rect, source, kind in found)
            middle = ((a[0] + b[0]) // 2, (a[1] + b[1]) // 2)
            judge.add(Item(layer, milliamps * scale / width, tech.limit[layer] * ALLOWED, "mA/um",
                           f"{milliamps:.4f} mA on {width / scale:.3f} um ({source}) at {where}",
                           net, at_um(middle), on_abstract(middle, KINDS[order])))
            continue

        # Vias
        cut = cut_between(tech, layer0, layer1)
        if cut is None:
            judge.fail(layer0, f"segment {where} to {layer1} crosses no single cut layer")
            continue
        if cut not in tech.limit:
            no_limit.add(cut)
            continue
        lower, upper = sorted(((layer0, a), (layer1, b)), key=lambda end: tech.order.index(end[0]))
        candidates = []
        if cut in vias:
            index, instances = vias[cut]
            for _, entry, _ in index.near(*lower[1]):
                placed, cuts = instances[entry][3], instances[entry][4]
                gap = max(distance(lower[1], placed[lower[0]]), distance(upper[1], placed[upper[0]]))
                if gap <= reach:
                    candidates.append((gap, cuts, entry))
        if not candidates:
            unmatched[cut] += 1
            if unmatched[cut] <= LIST_LIMIT:
                judge.fail(cut, f"segment {where} ends more than {VIA_REACH_UM:g} um from every {net} via")
            continue
        # Of two vias as near, the one with fewer cuts takes the current.
        via_current[(cut, min(candidates)[2])] += milliamps

    for (cut, entry), milliamps in via_current.items():
        name, x, y, placed, cuts = vias[cut][1][entry]
        judge.add(Item(cut, milliamps / cuts, tech.limit[cut] * ALLOWED, "mA a cut",
                       f"{milliamps:.4f} mA on {cuts} cuts of {name} at {point_text(x / scale, y / scale)}",
                       net, at_um((x, y)), on_abstract((x, y))))

    # Ring openings
    # Where a supply tap of the other rail crosses the outer ring, the ring
    # is carried across on a TopMetal1 bridge, the only TopMetal1 run east-west
    # in this grid. Each bridge reports the current across its middle and
    # through the TopVia2 arrays on it, which are judged above like any other
    # wire and cut.
    for rect, _ in layout.wires.get((net, BRIDGE_LAYER), []):
        if rect[2] - rect[0] <= rect[3] - rect[1]:
            continue
        middle = (rect[0] + rect[2]) // 2
        across_mA = sum(amperes * 1000.0 * POWER_MARGIN for layer0, x0, y0, layer1, x1, y1, amperes in segments
                        if layer0 == layer1 == BRIDGE_LAYER
                        and rect[1] <= round(y0 * scale) <= rect[3] and rect[1] <= round(y1 * scale) <= rect[3]
                        and min(x0, x1) * scale < middle <= max(x0, x1) * scale)
        arrays = [(milliamps, vias[cut][1][entry]) for (cut, entry), milliamps in via_current.items()
                  if cut == BRIDGE_CUT and rect[0] <= vias[cut][1][entry][1] <= rect[2]
                  and rect[1] <= vias[cut][1][entry][2] <= rect[3]]
        where = point_text(middle / scale, (rect[1] + rect[3]) / 2 / scale)
        if across_mA == 0.0 or not arrays:
            judge.fail(BRIDGE_LAYER, f"ring opening at {where} carries no solver current across its bridge or cuts")
            continue
        width = rect[3] - rect[1]
        bridge_ratio = across_mA * scale / width / (tech.limit[BRIDGE_LAYER] * ALLOWED)
        cut_ratio = max(milliamps / instance[4] for milliamps, instance in arrays) / (tech.limit[BRIDGE_CUT] * ALLOWED)
        judge.openings.append(
            f"opening at {where}: {across_mA:.3f} mA across {width / scale:.1f} um of {BRIDGE_LAYER} "
            f"(ratio {bridge_ratio:.3f}), {sum(m for m, _ in arrays):.3f} mA through {len(arrays)} "
            f"{BRIDGE_CUT} arrays of {sum(i[4] for _, i in arrays)} cuts (worst cut ratio {cut_ratio:.3f})")

    for layer, count in unmatched.items():
        if count > LIST_LIMIT:
            judge.fail(layer, f"{count - LIST_LIMIT} more segments off the layout")
    for layer in sorted(no_limit):
        judge.fail(layer, "the technology LEF gives this layer no DCCURRENTDENSITY")
    for (layer, rail), spans in rails.items():
        axis = 0 if rail[2] - rail[0] >= rail[3] - rail[1] else 1
        width = rail[3 - axis] - rail[1 - axis]
        milliamps, at = crossing(spans)
        point = (at, (rail[1] + rail[3]) // 2) if axis == 0 else ((rail[0] + rail[2]) // 2, at)
        judge.add(Item(layer, milliamps * scale / width, tech.limit[layer] * ALLOWED, "mA/um",
                       f"{milliamps:.4f} mA across {width / scale:.3f} um of rail at "
                       f"{point_text(point[0] / scale, point[1] / scale)}, {len(spans)} segments",
                       net, at_um(point), on_abstract(point)))
    return judge


def macro_outlines(layout, macros, bucket):
    """Placed outlines of the block macros, whose supply currents the solver spreads over their abstract's pins."""
    outlines = Shapes(bucket)
    scale = layout.scale
    for name, master, x, y, orient in layout.components:
        macro = macros.get(master)
        if macro is None or macro["class"] != "BLOCK":
            continue
        width, height = (round(v * scale) for v in macro["size"])
        outlines.add(moved(transform((0, 0, width, height), orient, width, height), x, y), name)
    return outlines


def rail_of(found, shapes):
    """The followpin rail that holds the segment, or that a cell pin holding it joins."""
    for rect, source, kind in found:
        if source == "followpin":
            return rect
    for rect, source, kind in found:
        if kind != "cell":
            return None
    for rect, source, kind in found:
        for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
            for other, other_source, _ in shapes.near(x, y):
                if other_source == "followpin" and touching(rect, other):
                    return other
    return None


def crossing(spans):
    """Largest current summed over the segments that cross one point of a rail, and that point."""
    events = []
    for low, high, milliamps in spans:
        if high > low:
            events += [(low, 1, milliamps), (high, 0, -milliamps)]
        else:
            events += [(low, 1, milliamps), (low, 2, -milliamps)]
    events.sort()
    total = 0.0
    best = (0.0, spans[0][0])
    for at, order, change in events:
        total += change
        if order == 1 and total > best[0]:
            best = (total, at)
    return best


# Inputs and report

def inputs_of(arguments):
    """CSV files by net and the DEF, from signoff folders or from the files named."""
    currents = {}
    voltages = {}
    layout = arguments.def_file
    for item in arguments.inputs:
        files = [item]
        if os.path.isdir(item):
            folder = os.path.join(item, "ir") if os.path.isdir(os.path.join(item, "ir")) else item
            files = [os.path.join(folder, entry) for entry in sorted(os.listdir(folder))]
            layout = layout or os.path.join(os.path.dirname(os.path.abspath(folder)), "layout", "final.def")
        elif not item.endswith((".current.csv", ".voltage.csv")):
            raise InputError(f"'{item}' is neither a signoff folder nor a NET.current.csv or NET.voltage.csv")
        for path in files:
            name = os.path.basename(path)
            if name.endswith(".current.csv"):
                currents[name[:-len(".current.csv")]] = path
            elif name.endswith(".voltage.csv"):
                voltages[name[:-len(".voltage.csv")]] = path
    return currents, voltages, layout


def layer_order(tech, layer):
    return tech.order.index(layer) if layer in tech.order else -1


def read_ir_log(path):
    """Total power, supply and worst drop from the solver's log of one net."""
    wanted = {"Total power": None, "Supply voltage": None, "Worstcase IR drop": None}
    try:
        with open(path) as handle:
            for line in handle:
                key, _, value = line.partition(":")
                if key.strip() in wanted and wanted[key.strip()] is None:
                    wanted[key.strip()] = value.strip()
    except OSError as error:
        return f"not read ({path}: {error.strerror})"
    if None in wanted.values():
        return f"not read ({path} lacks {', '.join(k for k, v in wanted.items() if v is None)})"
    return (f"total power {wanted['Total power']}, supply {wanted['Supply voltage']}, "
            f"worst drop {wanted['Worstcase IR drop']}")


def run_context(def_file, currents, run_name):
    """Lines that say which sign-off run, power and workload the currents come from."""
    lines = [("Run", run_name or "not named (--run)")]
    folders = [os.path.dirname(os.path.dirname(os.path.abspath(def_file)))]
    folders += [os.path.dirname(os.path.dirname(os.path.abspath(path))) for path in currents.values()]
    found = [folder for folder in folders if os.path.isfile(os.path.join(folder, "report.json"))]
    corner = None
    if not found:
        lines.append(("Sign-off", "not read, no report.json beside the layout or the currents"))
    else:
        path = os.path.join(found[0], "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
            checks = report.get("checks", {})
            figures = report.get("figures", {})
            odb = sorted(name for name in report.get("inputs", {}) if name.endswith(".odb"))
            layout = f", layout {odb[0]} (sha256 {report['inputs'][odb[0]][:12]})" if odb else ""
            lines.append(("Sign-off", f"{path}, signoff {report.get('version')}, "
                                      f"verdict {report.get('verdict')}{layout}"))
            power = {item.get("name"): item.get("text") for item in checks.get("power", {}).get("items", [])}
            if power.get("total"):
                macros = figures.get("macro_power_mw")
                share = f" (macros {macros:.1f} mW)" if isinstance(macros, (int, float)) else ""
                lines.append(("Power", power["total"] + share))
                match = re.search(r"corner (\S+)", power["total"])
                corner = match.group(1) if match else None
            else:
                lines.append(("Power", f"not read, {path} has no power/total item"))
            window = [note for note in checks.get("power", {}).get("notes", []) if "activity is counted" in note]
            lines.append(("Workload", window[0] if window else f"not read, {path} has no activity window"))
            for item in checks.get("ir", {}).get("items", []):
                if item.get("name", "").startswith("drop/"):
                    lines.append((f"IR {item['name']}", f"{item.get('status')}, {item.get('text')}"))
        except (OSError, ValueError, AttributeError, KeyError, TypeError) as error:
            lines.append(("Sign-off", f"not read ({path}: {error})"))
    for net in sorted(currents):
        log = os.path.join(os.path.dirname(currents[net]), f"{net}.log")
        lines.append((f"Solver {net}", read_ir_log(log)))
    return lines, corner


def layer_rows(judges, tech):
    """Worst item, counts and failures of every limited layer over all nets."""
    rows = []
    for layer in tech.order:
        if layer not in tech.limit:
            continue
        items = near = fails = 0
        worst = worst_layout = None
        for judge in judges:
            items += judge.count[layer]
            near += judge.near[layer]
            fails += sum(1 for name, _ in judge.failures if name == layer)
            item = judge.worst.get(layer)
            if item is not None and (worst is None or item.ratio > worst.ratio):
                worst = item
            item = judge.worst_layout.get(layer)
            if item is not None and (worst_layout is None or item.ratio > worst_layout.ratio):
                worst_layout = item
        rows.append((layer, items, near, fails, worst, worst_layout))
    return rows


def write_report(path, arguments, def_file, currents, judges, tech, summary, failed, rows):
    context, corner = run_context(def_file, currents, arguments.run)
    label = max(len(name) for name, _ in context) + 2
    with open(path, "w") as out:
        out.write("Supply current density at the derated limit\n\n")

        out.write("Sources\n")
        for net in sorted(currents):
            out.write(f"  {'Currents ' + net:<{label}}{currents[net]} (A per solver segment)\n")
        out.write(f"  {'Layout':<{label}}{def_file}\n")
        for name, value in context:
            out.write(f"  {name:<{label}}{value}\n")
        for line in summary:
            out.write(f"  {'Segments':<{label}}{line}\n")

        out.write("\nLimits\n")
        out.write(f"  Scale      {POWER_MARGIN} times the currents above\n")
        out.write(f"  Derating   {SHARE} x {DERATE} = {ALLOWED:.2f} of DCCURRENTDENSITY AVERAGE in "
                  f"{arguments.tech_lef}\n")
        out.write("  Reading    mA per um of drawn width on routing layers, mA per cut on cut layers "
                  "(SG13G2 Process Specification Rev. 1.2, section 2.15, gives the vias in mA/Via)\n")
        out.write(f"  Near       items above {NEAR} of the allowed figure are counted\n")

        out.write("\nEstimates\n")
        out.write(f"  Every current comes from power at one corner only ({corner or 'corner not read'}), "
                  "not at the 125 C of the life target.\n")
        out.write("  Items marked 'abstract' lie on an SRAM supply pin or inside an SRAM outline, where the "
                  "solver spreads the macro's current over the pins of its abstract (LEF), so they are "
                  "estimates.\n")

        out.write(f"\n{'Layer':<10} {'LEF':>6} {'Allowed':>8} {'Unit':<7} {'Items':>7} {'>0.9':>5} "
                  f"{'Fails':>5} {'Ratio':>6} {'Net':<4} {'x (um)':>9} {'y (um)':>9} {'Basis':<8} "
                  f"{'Off SRAM':>8}\n")
        for layer, items, near, fails, worst, worst_layout in rows:
            unit = "mA/cut" if tech.kind[layer] == "CUT" else "mA/um"
            if worst is None:
                out.write(f"{layer:<10} {tech.limit[layer]:>6g} {tech.limit[layer] * ALLOWED:>8.4f} "
                          f"{unit:<7} {items:>7} {near:>5} {fails:>5}  no item judged\n")
                continue
            basis = "abstract" if worst.abstract else "layout"
            layout_ratio = f"{worst_layout.ratio:.3f}" if worst_layout else "none"
            out.write(f"{layer:<10} {tech.limit[layer]:>6g} {worst.allowed:>8.4f} {unit:<7} {items:>7} "
                      f"{near:>5} {fails:>5} {worst.ratio:>6.3f} {worst.net:<4} {worst.at[0]:>9.3f} "
                      f"{worst.at[1]:>9.3f} {basis:<8} {layout_ratio:>8}\n")
        out.write("\nRatio is the worst scaled current over the allowed figure, at the item's middle "
                  "(x, y). Off SRAM is the worst ratio among items that do not rest on the abstract.\n")

        out.write("\nWorst items\n")
        for layer, _, _, _, worst, worst_layout in rows:
            for title, item in (("", worst), (" off SRAM", worst_layout)):
                if item is not None and (title == "" or item is not worst):
                    out.write(f"  {layer + title:<19} {item.net} {item.text()}\n")

        out.write(f"\n{'Net':<5} {'Layer':<10} {'Items':>7} {'>0.9':>5} {'Worst':>9} {'Allowed':>8} "
                  f"{'Unit':<9} {'Ratio':>6} {'Fails':>5}\n")
        for judge in judges:
            failing = defaultdict(int)
            for layer, _ in judge.failures:
                failing[layer] += 1
            for layer in sorted(judge.worst, key=lambda name: layer_order(tech, name)):
                item = judge.worst[layer]
                out.write(f"{judge.net:<5} {layer:<10} {judge.count[layer]:>7} {judge.near[layer]:>5} "
                          f"{item.value:>9.4f} {item.allowed:>8.4f} {item.unit:<9} {item.ratio:>6.3f} "
                          f"{failing[layer]:>5}\n")

        openings = [(judge.net, text) for judge in judges for text in judge.openings]
        if openings:
            out.write("\nRing openings (currents times the scale above)\n")
            for net, text in openings:
                out.write(f"  {net} {text}\n")

        failures = [(judge.net, layer, text) for judge in judges for layer, text in judge.failures]
        if failures:
            out.write("\nFailing items\n")
            for net, layer, text in failures[:LIST_LIMIT]:
                out.write(f"  {net} {layer}: {text}\n")
            if len(failures) > LIST_LIMIT:
                out.write(f"  {len(failures) - LIST_LIMIT} more, listed by the check's own output\n")
        out.write(f"\nResult: {'FAIL' if failed else 'PASS'}, {failed} failing items\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="signoff output folder, or NET.current.csv and NET.voltage.csv files")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--def", dest="def_file", help="layout that the ir check read (default: the folder's layout/final.def)")
    parser.add_argument("--net", action="append", default=[], help="supply net that must be judged")
    parser.add_argument("--report", help="text report of the worst item of every layer")
    parser.add_argument("--run", help="name of the layout run that sign-off read, for the report")
    arguments = parser.parse_args()

    try:
        tech = Tech()
        read_lef(arguments.tech_lef, tech, {})
        if not tech.limit:
            raise InputError(f"{arguments.tech_lef} gives no DCCURRENTDENSITY")
        macros = {}
        for path in arguments.lef:
            read_lef(path, Tech(), macros)
        currents, voltages, def_file = inputs_of(arguments)
        nets = arguments.net or sorted(currents)
        if not nets:
            raise InputError("no NET.current.csv among the inputs")
        if def_file is None:
            raise InputError("no layout: name a signoff folder or give --def")
        layout = read_def(def_file, set(nets), tech)
    except InputError as error:
        print(f"FAIL current/input: {error}")
        print("check_current: FAIL")
        return 1

    print(f"check_current: currents times {POWER_MARGIN}, held to {SHARE} of {DERATE} of the DC limits "
          f"of {arguments.tech_lef}, on the layout {def_file}")
    judges = []
    summary = []
    for net in nets:
        problems = []
        for kind, files in (("current", currents), ("voltage", voltages)):
            if net not in files:
                problems.append(f"no {net}.{kind}.csv among the inputs")
        segments = read_currents(currents[net], tech, problems) if net in currents else []
        volts = read_voltages(voltages[net], problems) if net in voltages else []
        judge = Judge(net)
        if not problems:
            try:
                judge = check_net(net, segments, layout, macros, tech)
            except InputError as error:
                problems.append(str(error))
        for problem in problems[:LIST_LIMIT]:
            judge.fail("input", problem)
        if len(problems) > LIST_LIMIT:
            judge.fail("input", f"{len(problems) - LIST_LIMIT} more input problems")
        if not judge.worst and not problems:
            judge.fail("input", "no segment was judged")
        if volts:
            summary.append(f"{net}: {len(segments)} segments; {len(volts)} pins from "
                           f"{min(volts):.4f} V to {max(volts):.4f} V")
        judges.append(judge)

    failed = 0
    for judge in judges:
        failing = defaultdict(int)
        for layer, _ in judge.failures:
            failing[layer] += 1
        for layer in sorted(judge.worst, key=lambda name: layer_order(tech, name)):
            verdict = "FAIL" if failing[layer] else "PASS"
            print(f"{verdict} current/{judge.net}/{layer}: worst of {judge.count[layer]} items, "
                  f"{judge.worst[layer].text()}")
        for text in judge.openings:
            print(f"check_current: {judge.net} {text}")
        for layer, text in judge.failures:
            print(f"FAIL current/{judge.net}/{layer}: {text}")
        failed += len(judge.failures)

    # Layers without any item
    # Both rails use every limited layer in this grid, so a layer that no segment
    # reached points at currents or a layout that were not read whole.
    for judge in judges:
        if any(layer == "input" for layer, _ in judge.failures):
            continue
        for layer in tech.order:
            if layer in tech.limit and judge.count[layer] == 0:
                text = "no item was judged on this layer"
                judge.fail(layer, text)
                print(f"FAIL current/{judge.net}/{layer}: {text}")
                failed += 1
    rows = layer_rows(judges, tech)
    for line in summary:
        print(f"check_current: {line}")

    if arguments.report:
        write_report(arguments.report, arguments, def_file, currents, judges, tech, summary, failed, rows)
        print(f"check_current: report {arguments.report}")
    print(f"check_current: {'FAIL' if failed else 'PASS'}, {failed} failing items")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
