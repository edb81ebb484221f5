#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

NAME = re.compile(r"spare_(\d{3})_(\w+)$")
ORIENTS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TOKEN = re.compile(r"\(([^)]*)\)|(\S+)")


def fail(text):
    print(f"FAIL eco map {arguments.eco}: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path} ({getattr(error, 'strerror', None) or error})")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    masters = {}
    widths = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"\bTYPE\s+ROUTING\b", body) and width:
                widths[name] = float(width[1])
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z_]+)(?:\s+([A-Z_]+))?", body)
            if not size or not kind:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                box = db.DBox()
                for numbers in re.findall(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", pin_body):
                    values = [float(value) for value in numbers.split()]
                    box += db.DBox(*values[:4])
                for numbers in re.findall(r"\bPOLYGON\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", pin_body):
                    values = [float(value) for value in numbers.split()]
                    for index in range(0, len(values) - 1, 2):
                        box += db.DPoint(values[index], values[index + 1])
                pins[plain(pin)] = (direction[1] if direction else "INPUT", box)
            masters[name] = (float(size[1]), float(size[2]), kind[1], kind[2] or "", pins)
    return masters, widths


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return found


def read_nets(text, path, scale, wanted=None):
    # The connections of every net, and the routing of the wanted ones
    nets = section(text, "NETS", path)
    connections = {}
    routing = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)([^;]*);", nets[2], re.M):
        name = plain(name)
        head = body.split("+", 1)
        connections[name] = [(plain(instance), plain(pin))
                             for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        if wanted is not None and name in wanted:
            routing[name] = read_routing(head[1] if len(head) > 1 else "", name, path, scale)
    if len(connections) != int(nets[1]):
        fail(f"{path} declares {nets[1]} nets, of which {len(connections)} were read")
    return connections, routing


def read_routing(body, net, path, scale):
    wires = []
    for part in re.split(r"\+\s*", body):
        if not re.match(r"(ROUTED|FIXED|COVER|NOSHIELD)\b", part):
            continue
        for segment in re.split(r"\bNEW\b", re.sub(r"^\w+", "", part)):
            tokens = TOKEN.findall(segment)
            if not tokens:
                continue
            layer = tokens[0][1]
            point = None
            skip = False
            pending = None
            via = None
            for group, word in tokens[1:]:
                if skip:
                    skip = False
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    skip = True
                elif word in ("RECT", "VIRTUAL"):
                    pending = word
                elif word in ORIENTS or word == "TAPER":
                    continue
                elif word:
                    via = word
                elif pending == "RECT":
                    pending = None
                else:
                    values = group.split()
                    if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                        fail(f"net {net} in {path}: cannot read the point ({group})")
                    if point is None and "*" in values[:2]:
                        fail(f"net {net} in {path}: a segment starts with a relative point ({group})")
                    if via:
                        fail(f"net {net} in {path}: a wire goes on after via {via}, whose layer is not read here")
                    x = point[0] if values[0] == "*" else int(values[0]) / scale
                    y = point[1] if values[1] == "*" else int(values[1]) / scale
                    if point is not None and pending != "VIRTUAL":
                        wires.append((layer, point, (x, y)))
                    pending = None
                    point = (x, y)
    return wires


def pin_position(instance, pin):
    if instance == "PIN":
        if pin not in top_pins:
            fail(f"{arguments.design} has no placed port {pin}")
        return top_pins[pin]
    if instance not in cells:
        fail(f"{arguments.design} has no component {instance}")
    master, x, y, orient = cells[instance]
    width, height, _, _, pins = masters[master]
    if pin not in pins or pins[pin][1].empty():
        fail(f"no shape of pin {pin} of {master} in the LEFs given")
    if orient not in ORIENTS:
        fail(f"{instance} has no orientation that DEF knows ({orient})")
    transform = db.DTrans(ORIENTS[orient])
    placed = transform * db.DBox(0, 0, width, height)
    centre = transform * pins[pin][1].center()
    return centre.x + x - placed.left, centre.y + y - placed.bottom


def cell_box(instance):
    master, x, y, orient = cells[instance]
    width, height = masters[master][0], masters[master][1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


parser = argparse.ArgumentParser()
parser.add_argument("--eco", required=True, help="name of the ECO, as in eco/NAME")
parser.add_argument("--def", dest="design", required=True, help="DEF that the ECO wrote")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--mapping", required=True, help="the ECO's mapping, which names its gates")
parser.add_argument("--prefix", help="prefix of the nets that the ECO made (eco_NAME)")
parser.add_argument("--base", help="DEF of the ECO's base, for the changed nets' wire length before the ECO")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--margin", type=float, default=25.0, help="microns round the changed nets in the zoomed picture")
parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
parser.add_argument("--output", required=True, help="PNG of the chip")
parser.add_argument("--zoom-output", required=True, help="PNG of the changed nets")
parser.add_argument("--csv", required=True)
arguments = parser.parse_args()
prefix = arguments.prefix or f"eco_{arguments.eco}"

# INPUTS
changed = []
for line in read(arguments.nets).splitlines():
    changed.extend(line.split("#")[0].split())
if not changed:
    fail(f"{arguments.nets} names no net")

gates = []
for number, line in enumerate(read(arguments.mapping).splitlines(), 1):
    words = line.split("#")[0].split()
    if words and words[0] == "gate":
        if len(words) < 3:
            fail(f"line {number} of {arguments.mapping}: a gate needs a name and a kind")
        kind, _, island = words[2].partition("@")
        targets = {}
        for connection in words[3:]:
            pin, _, target = connection.partition("=")
            targets[pin] = target
        gates.append((words[1], kind, island, targets))
if not gates:
    fail(f"{arguments.mapping} names no gate")

masters, widths = read_lefs(arguments.lef)
missing_layers = [layer for layer in METALS if layer not in widths]
if missing_layers:
    fail(f"no routing layer {' '.join(missing_layers)} in the LEFs given")

text = read(arguments.design)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
top_name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
if not units or not die or not top_name:
    fail(f"{arguments.design} has no DESIGN, UNITS or DIEAREA line")
scale = int(units[1])
corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
die_box = db.DBox(min(x for x, _ in corners), min(y for _, y in corners),
                  max(x for x, _ in corners), max(y for _, y in corners))

core_box = db.DBox()
for x, y, across, up, step_x, step_y in re.findall(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
    core_box += db.DPoint(int(x) / scale, int(y) / scale)
    core_box += db.DPoint((int(x) + int(across) * int(step_x)) / scale, (int(y) + int(up) * int(step_y)) / scale)

components = section(text, "COMPONENTS", arguments.design)
cells = {}
for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components[2], re.M):
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
    if place:
        cells[plain(name)] = (master, int(place[1]) / scale, int(place[2]) / scale, place[3])
entries = len(re.findall(r"^\s*-\s", components[2], re.M))
if entries != int(components[1]):
    fail(f"{arguments.design} declares {components[1]} components, of which {entries} entries were found")
unknown = sorted({cell[0] for cell in cells.values() if cell[0] not in masters})
if unknown:
    fail(f"{len(unknown)} masters of {arguments.design} are in no LEF given ({' '.join(unknown[:3])})")

top_pins = {}
ports = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
for name, body in re.findall(r"^\s*-\s+(\S+)([^;]*);", ports[1] if ports else "", re.M):
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if place:
        top_pins[plain(name)] = (int(place[1]) / scale, int(place[2]) / scale)

connections, routing = read_nets(text, arguments.design, scale, set(changed))
del text
absent = [net for net in changed if net not in connections]
if absent:
    fail(f"{arguments.design} lacks {len(absent)} of the changed nets ({' '.join(absent[:3])})")
# A net left with one pin, such as a revision bit's released tie, needs no wire.
unrouted = [net for net in changed if not routing[net] and len(connections[net]) > 1]
if unrouted:
    fail(f"{arguments.design} holds no wire of {len(unrouted)} changed nets with pins to join ({' '.join(unrouted[:3])})")
net_of = {}
for net, pins in connections.items():
    for instance, pin in pins:
        net_of[(instance, pin)] = net

base_length = {}
if arguments.base:
    base_text = read(arguments.base)
    base_units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", base_text, re.M)
    if not base_units:
        fail(f"{arguments.base} has no UNITS line")
    _, base_routing = read_nets(base_text, arguments.base, int(base_units[1]), set(changed))
    del base_text
    for net in changed:
        base_length[net] = sum(abs(end[0] - start[0]) + abs(end[1] - start[1])
                               for _, start, end in base_routing.get(net, []))

# SPARES TAKEN
# A spare is taken when one of its pins is on a net other than its island's tie nets, or when its output
# drives anything. The tie cells drive those tie nets when unused, so they count only when a tie net
# reaches a cell outside its island.
spares = {name: cell for name, cell in cells.items() if NAME.match(name)}
if not spares:
    fail(f"no placed spare cell in {arguments.design}")
pins_of = {}
for (instance, pin), net in net_of.items():
    if instance in spares:
        pins_of.setdefault(instance, []).append((pin, net))

taken = {}
islands = {}
for name in sorted(spares):
    island, kind = NAME.match(name).groups()
    islands.setdefault(island, db.DBox())
    islands[island] += cell_box(name)
    own = (f"spare_{island}_low", f"spare_{island}_high")
    outputs = [(pin, net) for pin, net in pins_of.get(name, [])
               if masters[spares[name][0]][4].get(pin, ("INPUT",))[0] == "OUTPUT"]
    if kind.startswith("tie_"):
        used = any(not instance.startswith(f"spare_{island}_") for _, net in outputs for instance, _ in connections[net])
    else:
        used = bool(outputs) or any(net not in own for _, net in pins_of.get(name, []))
    if used:
        taken[name] = (island, kind, outputs)
if not taken:
    fail(f"no spare of {arguments.design} is taken")

# Each gate of the mapping is matched to the taken spare of its kind and island whose pins are on the
# gate's nets.
gate_of = {}
for gate, kind, island, targets in gates:
    expected = {}
    for pin, target in targets.items():
        target_kind, _, target_name = target.partition(":")
        if target_kind == "net":
            expected[pin] = target_name
        elif target_kind == "new":
            expected[pin] = f"{prefix}_{target_name}"
        elif target_kind == "pin":
            instance, _, target_pin = target_name.rpartition("/")
            expected[pin] = net_of.get((instance, target_pin))
    matches = [name for name, (spare_island, spare_kind, _) in sorted(taken.items())
               if name not in gate_of and (spare_kind == kind or re.fullmatch(rf"{kind}_[a-z]", spare_kind))
               and island in ("", spare_island)
               and all(net_of.get((name, pin)) == net for pin, net in expected.items())]
    if not matches:
        fail(f"gate {gate} ({kind}{'@' + island if island else ''}) of {arguments.mapping} is on no taken spare "
             f"of {arguments.design}")
    gate_of[matches[0]] = gate
# A tie cell whose net the mapping names as a target is taken by the gates that name it.
users = {}
for gate, kind, island, targets in gates:
    for target in targets.values():
        target_kind, _, target_name = target.partition(":")
        if target_kind == "net":
            users.setdefault(target_name, []).append(gate)
for name, (island, kind, outputs) in taken.items():
    if name not in gate_of and kind.startswith("tie_"):
        named = sorted({gate for _, net in outputs for gate in users.get(net, [])})
        if named:
            gate_of[name] = ", ".join(named)
stray = sorted(set(taken) - set(gate_of))
if stray:
    fail(f"{arguments.mapping} names no gate for {len(stray)} spares taken in {arguments.design} "
         f"({' '.join(stray[:3])})")

# DISTANCES AND LENGTHS
rows = []
for name, (island, kind, outputs) in sorted(taken.items(), key=lambda item: (item[1][0], gate_of[item[0]])):
    row = {"record": "spare", "island": island, "kind": kind, "cell": spares[name][0], "instance": name,
           "gate": gate_of[name]}
    if not outputs:
        rows.append(row)
    for pin, net in outputs:
        source = pin_position(name, pin)
        loads = [(instance, load_pin) for instance, load_pin in connections[net] if (instance, load_pin) != (name, pin)]
        distances = [(abs(x - source[0]) + abs(y - source[1]), math.hypot(x - source[0], y - source[1]),
                      f"{instance}/{load_pin}") for instance, load_pin in loads for x, y in [pin_position(instance, load_pin)]]
        farthest = max(distances) if distances else (0.0, 0.0, "")
        rows.append(dict(row, output=pin, net=net, pins=len(connections[net]), farthest_pin=farthest[2],
                         manhattan_um=f"{farthest[0]:.1f}",
                         straight_um=f"{max(distance[1] for distance in distances):.1f}" if distances else "0.0"))

length = {net: sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for _, start, end in routing[net]) for net in changed}
longest = max(changed, key=lambda net: length[net])
for row in rows:
    if "net" in row:
        row["routed_um"] = f"{length[row['net']]:.1f}"
for net in sorted(changed, key=lambda net: -length[net]):
    rows.append({"record": "net", "net": net, "new_net": "yes" if net.startswith(prefix + "_") else "no",
                 "pins": len(connections[net]), "routed_um": f"{length[net]:.1f}",
                 "base_um": f"{base_length[net]:.1f}" if arguments.base else "",
                 "longest": "yes" if net == longest else ""})

columns = ("record", "island", "kind", "cell", "instance", "gate", "output", "net", "new_net", "pins", "farthest_pin",
           "manhattan_um", "straight_um", "routed_um", "base_um", "longest")
try:
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, columns)
        writer.writeheader()
        writer.writerows(rows)
except OSError as error:
    fail(f"cannot write {arguments.csv} ({error.strerror})")

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
layer_names = ("die", "core", "pads", "macros", "logic", "islands", "taken", "marks") + METALS + ("backing", "labels")
layers = {name: layout.layer(number, 0) for number, name in enumerate(layer_names, 1)}

wires = []
wire_box = db.DBox()
for net in changed:
    for layer, start, end in routing[net]:
        if layer not in METALS:
            fail(f"net {net} has a wire on {layer}, which is no signal layer")
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], widths[layer], widths[layer] / 2, widths[layer] / 2)
        wires.append((layer, path))
        wire_box += path.bbox()
changed_pins = sorted({pin for net in changed for pin in connections[net]})
for instance, pin in changed_pins:
    wire_box += db.DPoint(*pin_position(instance, pin))
zoom_box = wire_box.enlarged(arguments.margin, arguments.margin) & die_box

macros = []
pads = []
logic = []
for name, (master, x, y, orient) in sorted(cells.items()):
    kind, subclass = masters[master][2], masters[master][3]
    if kind == "BLOCK":
        macros.append((name, cell_box(name)))
    elif (kind == "PAD" and subclass != "SPACER") or kind == "COVER":
        pads.append(cell_box(name))
    elif (kind == "CORE" and subclass in ("", "TIEHIGH", "TIELOW") and not name.startswith("spare_")
          and not re.match(r"sg13g2_(fill|decap)", master)):
        logic.append(cell_box(name))
taken_boxes = {name: cell_box(name) for name in taken}
taken_islands = sorted({island for island, _, _ in taken.values()}, key=lambda island: islands[island].center().x)

used_layers = [layer for layer in METALS if any(wire[0] == layer for wire in wires)]
total = sum(length.values())
new_nets = sum(1 for net in changed if net.startswith(prefix + "_"))
heading = f"{top_name[1]} {arguments.eco.replace('_', ' ')}"


def put_text(cell, value, x, y, size, align=db.HAlign.HAlignLeft, backing=False):
    label = db.DText(value, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    cell.shapes(layers["labels"]).insert(label)
    if backing:
        width = 0.85 * size * len(value)
        left = {db.HAlign.HAlignLeft: x, db.HAlign.HAlignCenter: x - width / 2, db.HAlign.HAlignRight: x - width}[align]
        cell.shapes(layers["backing"]).insert(db.DBox(left - 0.2 * size, y - 0.7 * size, left + width + 0.2 * size,
                                                      y + 0.7 * size))


def put_legend(cell, entries, area, size):
    # Entries in columns wide enough for the longest text
    width = max(2.4 * size + 0.85 * size * len(value) for _, value in entries)
    columns = max(1, int(area.width() // width))
    step = area.width() / columns
    for index, (layer, value) in enumerate(entries):
        left = area.left + (index % columns) * step
        bottom = area.bottom - (3.2 + 2.4 * (index // columns)) * size
        swatch = db.DBox(left, bottom, left + 1.6 * size, bottom + 1.6 * size)
        cell.shapes(layers[layer]).insert(swatch)
        put_text(cell, value, swatch.right + 0.6 * size, swatch.center().y, size)
    return (len(entries) + columns - 1) // columns


def save(cell, styles, target, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    # The view takes over the layout it shows, so it is given a copy.
    view.show_layout(layout.dup(), False)
    view.select_cell(cell.cell_index(), 0)
    view.max_hier()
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
    height = round(arguments.width * target.height() / target.width())
    try:
        view.save_image_with_options(path, arguments.width, height, 0, 2, 0, target, False)
    except RuntimeError as error:
        fail(f"cannot write {path} ({error})")
    return height


styles = {
    "die": (0x000000, 0x000000, 1, 2),
    "core": (0x606060, 0x606060, 1, 1),
    "pads": (0x909090, 0x909090, 1, 1),
    "macros": (0x1f3a93, 0x1f3a93, 1, 3),
    "logic": (0xdedede, 0xdedede, 0, 0),
    "islands": (0x7fa8e0, 0x4a78b8, 0, 1),
    "taken": (0xff2020, 0x900000, 0, 1),
    "marks": (0x000000, 0x000000, 1, 2),
    "Metal1": (0x0050ff, 0x0050ff, 0, 2),
    "Metal2": (0xe00000, 0xe00000, 0, 2),
    "Metal3": (0x00a000, 0x00a000, 0, 2),
    "Metal4": (0xff8c00, 0xff8c00, 0, 2),
    "Metal5": (0x9b30c8, 0x9b30c8, 0, 2),
    "backing": (0xffffff, 0xffffff, 0, 0),
    "labels": (0x000000, 0x000000, 1, 1),
}

# WHOLE CHIP
# Islands are a few microns high, so islands and taken spares are drawn grown by a margin to stay
# visible at the chip's scale. The gates of each island are listed in a block under the die, joined to
# the island by a line, because the islands of one change lie too close for labels beside them.
chip = layout.create_cell(top_name[1])
chip.shapes(layers["die"]).insert(die_box)
if not core_box.empty():
    chip.shapes(layers["core"]).insert(core_box)
for box in pads:
    chip.shapes(layers["pads"]).insert(box)
for box in logic:
    chip.shapes(layers["logic"]).insert(box)
for _, box in macros:
    chip.shapes(layers["macros"]).insert(box)
margin = die_box.width() / 500
for box in islands.values():
    chip.shapes(layers["islands"]).insert(box.enlarged(margin, margin))
for box in taken_boxes.values():
    chip.shapes(layers["taken"]).insert(box.enlarged(margin, margin))
for layer, path in wires:
    chip.shapes(layers[layer]).insert(path)
chip.shapes(layers["marks"]).insert(zoom_box)

title = f"{heading}: spares taken and changed nets ({arguments.design})"
summary = (f"{len(taken)} spares taken on {len(taken_islands)} islands, {len(changed)} changed nets ({new_nets} new) "
           f"with {total:.0f} um of routed wire, longest {longest} {length[longest]:.0f} um")
size = min(die_box.width() / 90, die_box.width() / (0.9 * max(len(title), len(summary))))
for name, box in macros:
    pieces = re.findall(r"[^/.]+[/.]?", name)
    limit = max(len(piece) for piece in pieces)
    lines = [""]
    for piece in pieces:
        if len(lines[-1]) + len(piece) > limit:
            lines.append("")
        lines[-1] += piece
    label_size = min(size, 0.9 * box.width() / (0.85 * limit), 0.8 * box.height() / (1.5 * len(lines)))
    for line, value in enumerate(lines):
        put_text(chip, value, box.center().x, box.top - (1.2 + 1.5 * line) * label_size, label_size,
                 db.HAlign.HAlignCenter)

blocks = []
for island in taken_islands:
    members = sorted((name for name in taken if taken[name][0] == island), key=lambda name: gate_of[name])
    blocks.append((island, [f"island {island}"] + [f"{gate_of[name]} ({taken[name][1]})" for name in members]))
block_width = die_box.width() / len(blocks)
block_size = min(size, 0.9 * block_width / (0.85 * max(len(line) for _, lines in blocks for line in lines)))
block_top = die_box.bottom - 3.0 * size
starts = [db.DPoint(islands[island].center().x, islands[island].bottom - margin) for island, _ in blocks]
ends = [db.DPoint(die_box.left + (index + 0.05) * block_width + 2 * block_size, block_top + 0.2 * size)
        for index in range(len(blocks))]

# Islands are swapped between blocks while that shortens the lines. Two crossing lines are always
# longer than the same two uncrossed, so no lines cross at the end.
slot = list(range(len(blocks)))
shorter = True
while shorter:
    shorter = False
    for first in range(len(slot)):
        for second in range(first + 1, len(slot)):
            now = starts[first].distance(ends[slot[first]]) + starts[second].distance(ends[slot[second]])
            swapped = starts[first].distance(ends[slot[second]]) + starts[second].distance(ends[slot[first]])
            if swapped < now - 1e-6:
                slot[first], slot[second] = slot[second], slot[first]
                shorter = True

for index, (island, lines) in enumerate(blocks):
    left = die_box.left + (slot[index] + 0.05) * block_width
    chip.shapes(layers["marks"]).insert(db.DPath([starts[index], ends[slot[index]]], 0))
    for line, value in enumerate(lines):
        put_text(chip, value, left, block_top - (0.8 + 1.5 * line) * block_size, block_size)
block_bottom = block_top - (0.8 + 1.5 * max(len(lines) for _, lines in blocks)) * block_size

for line, value in enumerate((title, summary)):
    put_text(chip, value, die_box.left, die_box.top + (3.6 - 1.6 * line) * size, size)
legend_area = db.DBox(die_box.left, block_bottom - size, die_box.right, block_bottom - size)
legend = [("logic", "logic cell"), ("islands", "spare island"), ("taken", "spare taken"),
          ("macros", "macro or partition"), ("marks", "zoomed picture")] + [(layer, layer) for layer in used_layers]
legend_rows = put_legend(chip, legend, legend_area, size)

target = db.DBox(die_box.left - 2 * size, legend_area.bottom - (2.0 + 2.4 * legend_rows) * size,
                 die_box.right + 2 * size, die_box.top + 5.0 * size)
chip_height = save(chip, styles, target, arguments.output)

# CHANGED NETS
# Only what lies in the frame is drawn. The taken spares are framed in red, and each is named by its
# gate on a line above it. The names of one island rise in steps from right to left, so that every
# line ends at the start of its own name.
zoom = layout.create_cell(f"{top_name[1]}_zoom")
zoom_size = zoom_box.width() / 110
zoom.shapes(layers["die"]).insert(zoom_box)
for box in logic:
    if box.overlaps(zoom_box):
        zoom.shapes(layers["logic"]).insert(box & zoom_box)
for name, box in macros:
    if box.overlaps(zoom_box):
        shown = box & zoom_box
        zoom.shapes(layers["macros"]).insert(shown)
        label_size = min(zoom_size, 0.9 * shown.width() / (0.85 * len(name)), shown.height() / 3)
        put_text(zoom, name, shown.center().x, shown.top - 1.2 * label_size, label_size, db.HAlign.HAlignCenter)
for box in islands.values():
    if box.overlaps(zoom_box):
        zoom.shapes(layers["islands"]).insert(box & zoom_box)
for layer, path in wires:
    zoom.shapes(layers[layer]).insert(path)
for box in taken_boxes.values():
    zoom.shapes(layers["taken"]).insert(box.enlarged(zoom_size / 3, zoom_size / 3))
mark = zoom_size / 6
for instance, pin in changed_pins:
    x, y = pin_position(instance, pin)
    zoom.shapes(layers["marks"]).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))

for island in taken_islands:
    members = sorted((name for name in taken if taken[name][0] == island), key=lambda name: -taken_boxes[name].center().x)
    for step, name in enumerate(members):
        box = taken_boxes[name].enlarged(zoom_size / 3, zoom_size / 3)
        level = islands[island].top + (2.5 + 1.7 * step) * zoom_size
        zoom.shapes(layers["marks"]).insert(db.DPath([db.DPoint(box.center().x, box.top),
                                                      db.DPoint(box.center().x, level)], 0))
        put_text(zoom, gate_of[name], box.center().x + 0.3 * zoom_size, level, zoom_size, backing=True)

zoom_title = f"{heading}: changed nets round the spares taken ({arguments.design})"
zoom_summary = (f"{zoom_box.width():.0f} x {zoom_box.height():.0f} um from {zoom_box.left:.0f} {zoom_box.bottom:.0f} um, "
                f"changed nets' wires by layer, longest {longest} {length[longest]:.0f} um")
header = min(zoom_size, zoom_box.width() / (0.9 * max(len(zoom_title), len(zoom_summary))))
for line, value in enumerate((zoom_title, zoom_summary)):
    put_text(zoom, value, zoom_box.left, zoom_box.top + (3.6 - 1.6 * line) * header, header)
zoom_legend = [("logic", "logic cell"), ("islands", "spare island"), ("taken", "spare taken"),
               ("marks", "pin of a changed net")] + [(layer, layer) for layer in used_layers]
zoom_rows = put_legend(zoom, zoom_legend, zoom_box, header)

zoom_styles = dict(styles, taken=(0xff0000, 0xff0000, 1, 3), **{layer: styles[layer][:3] + (3,) for layer in METALS})
target = db.DBox(zoom_box.left - 2 * header, zoom_box.bottom - (2.0 + 2.4 * zoom_rows) * header,
                 zoom_box.right + 2 * header, zoom_box.top + 5.0 * header)
zoom_height = save(zoom, zoom_styles, target, arguments.zoom_output)

# TABLE
print(f"{arguments.eco}: {len(taken)} spares taken, {len(changed)} changed nets in {arguments.design}")
print(f"{'island':6}  {'gate':20}  {'instance':20}  {'cell':16}  {'net':34}  {'pins':>4}  {'manhattan':>9}  {'straight':>8}")
for row in rows:
    if row["record"] == "spare":
        print(f"{row['island']:6}  {row['gate']:20}  {row['instance']:20}  {row['cell']:16}  {row.get('net', '-'):34}  "
              f"{row.get('pins', 0):>4}  {row.get('manhattan_um', '-'):>9}  {row.get('straight_um', '-'):>8}")
print(f"{arguments.eco}: {total:.1f} um of routed wire on the changed nets, longest {longest} {length[longest]:.1f} um "
      f"({len(connections[longest])} pins)")
print(f"{arguments.eco}: table {arguments.csv}")
print(f"{arguments.eco}: pictures {arguments.output}, {arguments.width} x {chip_height} px, and {arguments.zoom_output}, "
      f"{arguments.width} x {zoom_height} px")
