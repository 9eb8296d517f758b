# ============================================================================
# unit_picture.py
# Placed cells by unit, and guide demand over capacity
# ============================================================================

# unit_picture.py UNITS PICTURE [GUIDES CONGESTION]
# UNITS and GUIDES come from scripts/layout_pictures.tcl.

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "logic": 0xd8d8d8,
    "ingress": 0x1f77b4,
    "crossbar": 0xff7f0e,
    "bins": 0x2ca02c,
    "egress": 0xd62728,
    "spill": 0x9467bd,
    "ring": 0x8c564b,
    "macro": 0x505050,
    "monitor": 0x000000,
    "pin": 0x000000,
    "die": 0x000000,
}
OUTLINED = ("macro", "monitor", "pin", "die")

# Demand over capacity, in steps of a fifth, the last step above 1
HEAT = [0x2c7bb6, 0x7fbfdf, 0xabdda4, 0xfdae61, 0xf46d43, 0xa50026]

# Signal layers and the share of their tracks left by the layer adjustment
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
ADJUSTMENT = 0.25


def read_boxes(path):
    boxes = []
    with open(path) as lines:
        for line in lines:
            kind, x0, y0, x1, y1 = line.split()
            if kind.startswith("macro_"):
                kind = "macro"
            boxes.append((kind, db.DBox(float(x0), float(y0), float(x1), float(y1))))
    return boxes


def new_view(layout, styles):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for source, colour, outlined in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if outlined else 0
        properties.width = 2 if outlined else 1
        view.insert_layer(view.end_layers(), properties)
    return view


def outline(top, layer, box):
    points = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    top.shapes(layer).insert(db.DPath(points, 0.6))


def legend(top, layer_of, labels, die):
    x = die.right + 8.0
    for index, (layer, label) in enumerate(zip(layer_of, labels)):
        y = die.top - 12.0 - 16.0 * index
        top.shapes(layer).insert(db.DBox(x, y, x + 10.0, y + 10.0))
        text = db.DText(label, db.DTrans(db.DVector(x + 14.0, y + 1.0)))
        text.size = 9.0
        top.shapes(layer).insert(text)


def draw_units(boxes, picture):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS, start=1)}
    die = [box for kind, box in boxes if kind == "die"][0]
    for kind, box in boxes:
        if kind == "die":
            outline(top, layers[kind], box)
        elif kind == "pin":
            top.shapes(layers[kind]).insert(box.enlarged(1.0, 1.0))
        else:
            top.shapes(layers[kind]).insert(box)
    names = ["ingress", "crossbar", "bins", "egress", "spill", "ring", "logic"]
    labels = ["ingress lanes", "allocator, crossbar", "bins", "egress skids", "spill engine",
              "ring node", "other logic"]
    legend(top, [layers[name] for name in names], labels, die)
    styles = [(f"{index}/0", COLOURS[name], name in OUTLINED) for index, name in enumerate(COLOURS, start=1)]
    view = new_view(layout, styles)
    view.set_config("text-visible", "true")
    view.max_hier()
    view.zoom_box(db.DBox(die.left - 4.0, die.bottom - 4.0, die.right + 110.0, die.top + 4.0))
    view.save_image(picture, 1000, 620)


def draw_congestion(boxes, guides, picture):
    pitch = {}
    direction = {}
    demand = {}
    with open(guides) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "gcell":
                gcell = float(fields[1])
            elif fields[0] == "pitch":
                pitch[fields[1]] = float(fields[2])
                direction[fields[1]] = fields[3]
            elif fields[2] in SIGNAL_LAYERS:
                key = (int(fields[0]), int(fields[1]), direction[fields[2]])
                demand[key] = demand.get(key, 0) + int(fields[3])
    capacity = {}
    for name in SIGNAL_LAYERS:
        tracks = gcell / pitch[name] * (1.0 - ADJUSTMENT)
        capacity[direction[name]] = capacity.get(direction[name], 0.0) + tracks

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    heat = [layout.layer(index, 0) for index in range(1, len(HEAT) + 1)]
    frame = layout.layer(len(HEAT) + 1, 0)
    ratio = {}
    for (x, y, way), count in demand.items():
        ratio[(x, y)] = max(ratio.get((x, y), 0.0), count / capacity[way])
    for (x, y), value in ratio.items():
        step = min(int(value * 5.0), len(HEAT) - 1)
        top.shapes(heat[step]).insert(db.DBox(x * gcell, y * gcell, (x + 1) * gcell, (y + 1) * gcell))
    die = [box for kind, box in boxes if kind == "die"][0]
    for kind, box in boxes:
        if kind in ("macro", "monitor"):
            outline(top, frame, box)
    outline(top, frame, die)
    labels = ["below 0.2", "0.2 to 0.4", "0.4 to 0.6", "0.6 to 0.8", "0.8 to 1.0", "above 1.0"]
    legend(top, heat, labels, die)
    styles = [(f"{index}/0", colour, False) for index, colour in enumerate(HEAT, start=1)]
    styles.append((f"{len(HEAT) + 1}/0", 0x000000, True))
    view = new_view(layout, styles)
    view.set_config("text-visible", "true")
    view.max_hier()
    view.zoom_box(db.DBox(die.left - 4.0, die.bottom - 4.0, die.right + 110.0, die.top + 4.0))
    view.save_image(picture, 1000, 620)


boxes = read_boxes(sys.argv[1])
draw_units(boxes, sys.argv[2])
if len(sys.argv) > 4:
    draw_congestion(boxes, sys.argv[3], sys.argv[4])
