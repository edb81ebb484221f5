#!/usr/bin/env python3
import argparse
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

NAME = re.compile(r"spare_(\d{3})_(\w+)$")
REACH_KINDS = {"flop": ("flop",), "mux": ("mux",), "nand": ("nand",), "nor": ("nor",),
               "inverter": ("inverter_a", "inverter_b")}


def fail(text):
    print(f"FAIL spare map {arguments.level}: {text}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z_]+)(?:\s+([A-Z_]+))?", body)
            if size and kind:
                masters[name] = (float(size[1]), float(size[2]), kind[1], kind[2] or "")
    return masters


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    scale = int(units[1])

    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    die_box = db.DBox(min(x for x, _ in corners), min(y for _, y in corners),
                      max(x for x, _ in corners), max(y for _, y in corners))

    # Core from the rows
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    core_box = db.DBox()
    for x, y, across, up, step_x, step_y in rows:
        core_box += db.DPoint(int(x) / scale, int(y) / scale)
        core_box += db.DPoint((int(x) + int(across) * int(step_x)) / scale, (int(y) + int(up) * int(step_y)) / scale)

    cells = {}
    for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components[2], re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if place:
            cells[name] = (master, place[1], int(place[2]) / scale, int(place[3]) / scale, place[4])
        else:
            cells[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    entries = len(re.findall(r"^\s*-\s", components[2], re.M))
    if not int(components[1]) == entries == len(cells):
        fail(f"{path} declares {components[1]} components, of which {len(cells)} of {entries} entries were read")
    return die_box, core_box, cells


def placed_box(master, x, y, orient):
    width, height = masters[master][0], masters[master][1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="design", required=True, help="placed or final DEF of the level")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--reach", type=float, required=True,
                    help="microns from a logic cell to the nearest spare of each kind")
parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
parser.add_argument("--output", required=True, help="PNG")
arguments = parser.parse_args()

masters = read_lefs(arguments.lef)
die_box, core_box, cells = read_def(arguments.design)
unknown = sorted({cell[0] for cell in cells.values() if cell[0] not in masters})
if unknown:
    fail(f"{len(unknown)} masters of {arguments.design} are in no LEF given ({' '.join(unknown[:3])})")

# SPARES AND LOGIC
spares = {name: cell for name, cell in cells.items() if name.startswith("spare_") and cell[1] != "UNPLACED"}
if not spares:
    fail(f"no placed spare cell in {arguments.design}")
islands = {}
points = {kind: [] for kind in REACH_KINDS}
for name, (master, status, x, y, orient) in spares.items():
    match = NAME.match(name)
    if not match:
        continue
    width, height = masters[master][0], masters[master][1]
    islands.setdefault(match[1], db.DBox())
    islands[match[1]] += db.DBox(x, y, x + width, y + height)
    for kind, names in REACH_KINDS.items():
        if match[2] in names:
            points[kind].append((x + width / 2, y + height / 2))
missing = [kind for kind, kind_points in points.items() if not kind_points]
if missing:
    fail(f"no spare of kind {' '.join(missing)} in {arguments.design}")

# Logic cells are counted as the spares check counts them: core cells, tie cells included, without fill,
# decap, antenna cells and the spares.
logic = []
for name, (master, status, x, y, orient) in cells.items():
    if name.startswith("spare_") or status == "UNPLACED":
        continue
    width, height, kind, subclass = masters[master]
    if kind != "CORE" or subclass not in ("", "TIEHIGH", "TIELOW") or re.match(r"sg13g2_(fill|decap)", master):
        continue
    logic.append((name, x, y, width, height))
if not logic:
    fail(f"no placed logic cell in {arguments.design}")

# DISTANCE
# Centre of each logic cell to the centre of the nearest spare of each reach kind, the farthest kind
# counting, as in the spares check.
centres = numpy.array([(x + width / 2, y + height / 2) for _, x, y, width, height in logic])
nearest = numpy.stack([numpy.min(numpy.hypot(centres[:, 0:1] - numpy.array(kind_points)[:, 0],
                                             centres[:, 1:2] - numpy.array(kind_points)[:, 1]), axis=1)
                       for kind_points in points.values()], axis=1)
distance = nearest.max(axis=1)
farthest_kind = nearest.argmax(axis=1)
beyond = numpy.flatnonzero(distance > arguments.reach)
worst = int(distance.argmax())
worst_name, worst_x, worst_y = logic[worst][0], centres[worst][0], centres[worst][1]
worst_kind = list(REACH_KINDS)[farthest_kind[worst]]

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(arguments.level)
layer_names = ("die", "core", "pads", "macros", "logic", "reach", "islands", "beyond", "labels")
layers = {name: layout.layer(number, 0) for number, name in enumerate(layer_names, 1)}

top.shapes(layers["die"]).insert(die_box)
if not core_box.empty():
    top.shapes(layers["core"]).insert(core_box)

labels = []
for name, (master, status, x, y, orient) in sorted(cells.items()):
    if status == "UNPLACED":
        continue
    kind, subclass = masters[master][2], masters[master][3]
    box = placed_box(master, x, y, orient)
    if kind == "BLOCK":
        top.shapes(layers["macros"]).insert(box)
        labels.append((name.replace("\\", ""), box))
    elif (kind == "PAD" and subclass != "SPACER") or kind == "COVER":
        top.shapes(layers["pads"]).insert(box)

for name, x, y, width, height in logic:
    top.shapes(layers["logic"]).insert(db.DBox(x, y, x + width, y + height))

# Islands are a few microns high, so each is drawn grown by a margin to stay visible at the picture's scale.
content = db.DBox(die_box)
margin = die_box.width() / 500
for island, box in islands.items():
    top.shapes(layers["islands"]).insert(box.enlarged(margin, margin))
    circle = db.DBox(box.center().x - arguments.reach, box.center().y - arguments.reach,
                     box.center().x + arguments.reach, box.center().y + arguments.reach)
    top.shapes(layers["reach"]).insert(db.DPolygon.ellipse(circle, 96))
    content += circle

mark = die_box.width() / 160
for index in beyond:
    x, y = centres[index]
    top.shapes(layers["beyond"]).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))

# MACRO NAMES
# Names are broken after each "/" and ".", and the text is shrunk to fit its box, taking a character as 0.85
# of the text size.
title = f"{arguments.level} spare islands and their {arguments.reach:g} um reach ({arguments.design})"
summary = (f"{len(islands)} islands, {len(spares)} spare cells, {len(beyond)} of {len(logic)} logic cells beyond "
           f"the reach, worst {distance[worst]:.1f} um ({worst_name}, {worst_kind})")
size = min(content.width() / 90, content.width() / (0.9 * max(len(title), len(summary))))
for name, box in labels:
    pieces = re.findall(r"[^/.]+[/.]?", name)
    limit = max(len(piece) for piece in pieces)
    lines = [""]
    for piece in pieces:
        if len(lines[-1]) + len(piece) > limit:
            lines.append("")
        lines[-1] += piece
    label_size = min(size, 0.9 * box.width() / (0.85 * limit), 0.8 * box.height() / (1.5 * len(lines)))
    for line, text in enumerate(lines):
        label = db.DText(text, db.DTrans(db.DVector(box.center().x, box.top - (1.2 + 1.5 * line) * label_size)))
        label.size = label_size
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["labels"]).insert(label)

# TITLE AND LEGEND
for line, text in enumerate((title, summary)):
    label = db.DText(text, db.DTrans(db.DVector(content.left, content.top + (3.6 - 1.6 * line) * size)))
    label.size = size
    top.shapes(layers["labels"]).insert(label)

legend = [("logic", "logic cell"), ("islands", "spare island"), ("reach", f"{arguments.reach:g} um reach"),
          ("beyond", "beyond the reach")]
if labels:
    legend.append(("macros", "macro or partition"))
step = content.width() / len(legend)
for index, (layer, text) in enumerate(legend):
    left = content.left + index * step
    swatch = db.DBox(left, content.bottom - 3.2 * size, left + 1.6 * size, content.bottom - 1.6 * size)
    top.shapes(layers[layer]).insert(db.DPolygon.ellipse(swatch, 32) if layer == "reach" else swatch)
    label = db.DText(text, db.DTrans(db.DVector(swatch.right + 0.6 * size, swatch.center().y)))
    label.size = size
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(label)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()

styles = {
    "die": (0x000000, 0x000000, 1, 2),
    "core": (0x606060, 0x606060, 1, 1),
    "pads": (0x909090, 0x909090, 1, 1),
    "macros": (0x1f3a93, 0x1f3a93, 1, 3),
    "logic": (0xc8c8c8, 0xc8c8c8, 0, 0),
    "reach": (0x2e8b57, 0x2e8b57, 1, 1),
    "islands": (0x0070ff, 0x003a8c, 0, 1),
    "beyond": (0xe00000, 0x800000, 0, 1),
    "labels": (0x000000, 0x000000, 1, 1),
}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame, dither, width = styles[layer_names[properties.source_layer - 1]]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.set_layer_properties(node, properties)
    node.next()

target = db.DBox(content.left - 2 * size, content.bottom - 4.4 * size,
                 content.right + 2 * size, content.top + 5.0 * size)
height = round(arguments.width * target.height() / target.width())
try:
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0, target, False)
except RuntimeError as error:
    fail(f"cannot write {arguments.output} ({error})")

print(f"{arguments.level}: {len(islands)} islands, {len(spares)} spare cells, {len(logic)} logic cells in "
      f"{arguments.design}")
print(f"{arguments.level}: {len(beyond)} logic cells farther than {arguments.reach:g} um from a spare of some kind")
print(f"{arguments.level}: worst {distance[worst]:.1f} um, {worst_name} at {worst_x:.1f} {worst_y:.1f} um to the "
      f"nearest {worst_kind}")
print(f"{arguments.level}: picture {arguments.output}, {arguments.width} x {height} px")
