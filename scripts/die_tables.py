#!/usr/bin/env python3
import argparse
import csv
import difflib
import io
import re
import sys
from collections import defaultdict

LEADS_PER_SIDE = 20
# Leads run counter-clockwise from the north end of the west side. Each key sorts a side's pad centres
# in lead order.
LEAD_ORDER = (("west", lambda point: -point[1]), ("south", lambda point: point[0]),
              ("east", lambda point: point[1]), ("north", lambda point: -point[0]))
SUPPLY_KINDS = {"vdd": ("core", "supply"), "vss": ("core", "ground"),
                "iovdd": ("I/O", "supply"), "iovss": ("I/O", "ground")}
MONITOR = "u_ptmon"
GENERATED = "generated from the final DEF of {level} by scripts/die_tables.py (make pads)"


def fail(text):
    print(f"FAIL die_tables: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# VIEWS
def read_macros(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        rects.append((layer, *map(float, words[1:5])))
                pins[name][pin] = (use[1] if use else "SIGNAL", rects)
    return sizes, pins


def read_current_limits(path):
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read(path), re.M | re.S):
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        if limit:
            limits[name] = float(limit[1])
    return limits


# LAYOUT
def read_layout(path):
    text = read(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(v) / units for v in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                              text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section[1], re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section[1] if section else "", re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if layers:
            vias[name] = (layers.groups(), int(rowcol[1]) * int(rowcol[2]) if rowcol else 1)
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.M | re.S)
        if not section:
            fail(f"{path} has no {kind}")
        for name, body in re.findall(r"^\s*-\s+(\S+)\s(.*?);\s*$", section[1], re.M | re.S):
            head = re.split(r"\+ ROUTED|\+ FIXED|\+ USE", body)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            net = nets.setdefault(name, {"connections": [], "wires": [], "vias": []})
            net["connections"] += connections
            routed = re.split(r"\+ ROUTED|\+ FIXED", body, maxsplit=1)
            if len(routed) == 2:
                read_routing(routed[1], units, net)
    return die, components, vias, nets


def read_routing(text, units, net):
    for path_text in re.split(r"\bNEW\b", text):
        words = path_text.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2:
            continue
        layer = words[0]
        # Signal wires give no width, so they count as lines.
        width, at = (int(words[1]) / units, 2) if words[1].isdigit() else (0.0, 1)
        points = []
        while at < len(words):
            if words[at] == "RECT":
                at = words.index(")", at) + 1
            elif words[at] == "(" and at + 2 < len(words):
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if words[at + 1] == "*" else int(words[at + 1]) / units
                y = last[1] if words[at + 2] == "*" else int(words[at + 2]) / units
                points.append((x, y))
                at = words.index(")", at) + 1
                if at < len(words) and words[at] not in ("(", "RECT") and not words[at].startswith("+"):
                    net["vias"].append((words[at], points[-1]))
                    at += 1
            else:
                at += 1
        for start, end in zip(points, points[1:]):
            net["wires"].append((layer, width, start, end))


def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    w, h = size
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (px, py), "S": (w - px, h - py), "W": (h - py, px), "E": (py, w - px),
            "FN": (w - px, py), "FS": (px, h - py), "FW": (py, px), "FE": (h - py, w - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by)


def box_of(components, sizes, name):
    master, x, y, orient = components[name]
    if master not in sizes:
        fail(f"no SIZE for {master} in the LEF files")
    w, h = sizes[master]
    return place((0.0, 0.0, w, h), (x, y), orient, (w, h))


# The layout writes a special wire's ends where its shape ends, so only its sides get half the width.
def wire_box(width, a, b):
    half = width / 2
    if a[1] == b[1]:
        return min(a[0], b[0]), a[1] - half, max(a[0], b[0]), a[1] + half
    return a[0] - half, min(a[1], b[1]), a[0] + half, max(a[1], b[1])


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# PADS AND LEADS
def pad_rows(die, components, sizes, nets):
    bond_net = {}
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            if instance.startswith("IO_BOND_"):
                bond_net[instance[len("IO_BOND_"):]] = name
    pads = [name for name in components
            if name.startswith("u_pad_") and components[name][0].startswith("sg13g2_IOPad")]
    if not pads:
        fail("no u_pad_ instances in the DEF")

    by_side = defaultdict(list)
    for name in pads:
        bond = "IO_BOND_" + name
        if bond not in components:
            fail(f"{name} has no bond pad {bond}")
        if name not in bond_net:
            fail(f"the bond pad of {name} is on no net")
        pad_box = box_of(components, sizes, name)
        bond_box = box_of(components, sizes, bond)
        x, y = centre(pad_box)
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        by_side[side].append((name, pad_box, bond_box))

    rows = []
    for index, (side, along) in enumerate(LEAD_ORDER):
        placed = sorted(by_side[side], key=lambda pad: along(centre(pad[1])))
        if len(placed) > LEADS_PER_SIDE:
            fail(f"{len(placed)} pads on the {side} side, which has {LEADS_PER_SIDE} leads")
        first = index * LEADS_PER_SIDE + 1
        start = first + (LEADS_PER_SIDE - len(placed)) // 2
        for lead in range(first, first + LEADS_PER_SIDE):
            if start <= lead < start + len(placed):
                name, pad_box, bond_box = placed[lead - start]
                rows.append({"lead": lead, "pad": bond_net[name], "cell": components[name][0], "instance": name,
                             "side": side, "pad_centre": centre(pad_box), "bond_centre": centre(bond_box),
                             "pair": supply_pair(name)})
            else:
                rows.append({"lead": lead, "pad": "not connected", "cell": "", "instance": "", "side": side,
                             "pad_centre": None, "bond_centre": None, "pair": ""})
    return rows


def supply_pair(instance):
    match = re.fullmatch(r"u_pad_(io)?(vdd|vss)_(\w+)", instance)
    if not match:
        return ""
    kind = SUPPLY_KINDS[(match[1] or "") + match[2]][0]
    return f"{kind} {match[3].replace('_', ' ')}"


def pair_rows(rows):
    pairs = defaultdict(dict)
    for row in rows:
        if row["pair"]:
            pairs[row["pair"]][SUPPLY_KINDS[row["pad"].lower()][1]] = row
    result = []
    for pair, members in pairs.items():
        if set(members) != {"supply", "ground"}:
            fail(f"supply pair {pair} has no {({'supply', 'ground'} - set(members)).pop()} pad")
        result.append((pair, members["supply"], members["ground"]))
    return sorted(result, key=lambda item: item[1]["lead"])


# MONITOR KEEP-OUT
def monitor_tables(components, sizes, pins, vias, nets, limits):
    if MONITOR not in components:
        fail(f"no {MONITOR} in the DEF")
    master, x, y, orient = components[MONITOR]
    outline = box_of(components, sizes, MONITOR)

    pin_rows = []
    pin_boxes = defaultdict(list)
    for pin, (use, rects) in sorted(pins[master].items()):
        for layer, *rect in rects:
            box = place(rect, (x, y), orient, sizes[master])
            pin_boxes[pin].append((layer, box))
            carry = ""
            if use in ("POWER", "GROUND"):
                if layer not in limits:
                    fail(f"no current limit for {layer}")
                carry = um(min(box[2] - box[0], box[3] - box[1]) * limits[layer])
            pin_rows.append((pin, use.lower(), layer, box, carry))

    # supply joints: a via array of the net inside one of the monitor's pins, and the strap that ends on it
    joints = []
    for pin, boxes in sorted(pin_boxes.items()):
        net = nets.get(pin)
        if net is None:
            continue
        for via, point in net["vias"]:
            if via not in vias:
                continue
            (lower, cut, upper), cuts = vias[via]
            for layer, box in boxes:
                if layer != lower or not inside(point, box):
                    continue
                straps = [width for wire_layer, width, a, b in net["wires"]
                          if wire_layer == upper and a[1] == b[1] and abs(a[1] - point[1]) <= width / 2
                          and min(a[0], b[0]) <= point[0] <= max(a[0], b[0])]
                if not straps:
                    fail(f"the {pin} via at ({um(point[0])}, {um(point[1])}) has no {upper} strap")
                for name in (upper, cut):
                    if name not in limits:
                        fail(f"no current limit for {name}")
                width = max(straps)
                joints.append((pin, upper, width, point, cut, cuts, width * limits[upper], cuts * limits[cut]))

    # what the chip itself draws inside the outline, by layer and net, clipped to the outline
    shapes = defaultdict(dict)

    def add(layer, label, box, count):
        clipped = (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
        known = shapes[layer].get(label)
        if known:
            count += known[0]
            clipped = (min(clipped[0], known[1][0]), min(clipped[1], known[1][1]),
                       max(clipped[2], known[1][2]), max(clipped[3], known[1][3]))
        shapes[layer][label] = (count, clipped)

    for name, net in nets.items():
        reaching = sorted(pin for instance, pin in net["connections"] if instance == MONITOR)
        label = name if name in pins[master] or not reaching else " ".join(reaching)
        for layer, width, a, b in net["wires"]:
            box = wire_box(width, a, b)
            if overlaps(box, outline) or (inside(a, outline) and inside(b, outline)):
                add(layer, label, box, 1)
        for via, point in net["vias"]:
            if via in vias and inside(point, outline):
                add(vias[via][0][1], label, (*point, *point), vias[via][1])
    return outline, master, orient, pin_rows, joints, shapes


# TABLES
def simple_table(caption, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in cells[1:]:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return "\n".join(lines)


def point_text(point):
    return f"{um(point[0])}, {um(point[1])}" if point else ""


def box_text(box):
    return f"{um(box[0])}, {um(box[1])} to {um(box[2])}, {um(box[3])}"


def pads_document(rows, pairs):
    parts = [f".. This file is {GENERATED}. Edit the layout, not this file.", ""]
    parts.append(simple_table(
        f"Pad list and bond map, {GENERATED}. Centres are in die coordinates (um).",
        ["lead", "pad", "I/O cell", "side", "pad centre", "bond pad centre", "supply pair"],
        [[row["lead"], row["pad"], row["cell"], row["side"], point_text(row["pad_centre"]),
          point_text(row["bond_centre"]), row["pair"]] for row in rows]))
    parts.append(simple_table(
        f"Supply pairs, {GENERATED}.",
        ["pair", "supply", "lead", "ground", "lead"],
        [[pair, supply["pad"], supply["lead"], ground["pad"], ground["lead"]] for pair, supply, ground in pairs]))
    return "\n".join(parts)


def monitor_document(outline, master, orient, pin_rows, joints, shapes):
    parts = [f".. This file is {GENERATED}. Edit the layout, not this file.", ""]
    parts.append(simple_table(
        f"Place of the keep-out, {GENERATED}. Coordinates are die coordinates (um).",
        ["instance", "master", "orientation", "lower left", "upper right", "size"],
        [[MONITOR, master, orient, point_text(outline[:2]), point_text(outline[2:]),
          f"{um(outline[2] - outline[0])} x {um(outline[3] - outline[1])}"]]))
    parts.append(simple_table(
        f"Pins of the monitor, {GENERATED}. A supply pin's current is what its narrow side carries (mA).",
        ["pin", "use", "layer", "shape", "centre", "current"],
        [[pin, use, layer, box_text(box), point_text(centre(box)), carry] for pin, use, layer, box, carry in pin_rows]))
    totals = defaultdict(float)
    rows = []
    for pin, layer, width, point, cut, cuts, strap_ma, cut_ma in joints:
        joint = min(strap_ma, cut_ma)
        totals[pin] += joint
        rows.append([pin, point_text(point), f"{layer} {um(width)} um", um(strap_ma), f"{cuts} {cut}", um(cut_ma),
                     um(joint)])
    for pin in sorted(totals):
        rows.append([pin, "all joints", "", "", "", "", um(totals[pin])])
    parts.append(simple_table(
        f"Supply joints into the monitor, {GENERATED}. Currents are the technology LEF's DC limits (mA).",
        ["pin", "joint", "strap", "strap limit", "cuts", "cut limit", "joint limit"], rows))
    rows = []
    for layer in sorted(shapes):
        for label, (count, box) in sorted(shapes[layer].items()):
            rows.append([layer, label, count, box_text(box)])
    parts.append(simple_table(
        f"The chip's own shapes inside the keep-out, {GENERATED}. Every other layer is empty there.",
        ["layer", "net", "shapes", "extent inside (um)"], rows))
    return "\n".join(parts)


def pads_csv(rows):
    out = io.StringIO()
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["lead", "pad", "cell", "instance", "side", "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um",
                     "supply_pair"])
    for row in rows:
        pad = row["pad_centre"] or ("", "")
        bond = row["bond_centre"] or ("", "")
        writer.writerow([row["lead"], row["pad"], row["cell"], row["instance"], row["side"],
                         *(um(v) if v != "" else "" for v in (*pad, *bond)), row["pair"]])
    return out.getvalue()


def main():
    global GENERATED
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of the pads, bond pads and the monitor")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pads", required=True, help="reStructuredText of the pad list and bond map")
    parser.add_argument("--monitor", required=True, help="reStructuredText of the monitor's keep-out")
    parser.add_argument("--csv", help="the pad list as CSV")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--level", default="lrp_chip", help="the level that the tables name")
    arguments = parser.parse_args()
    GENERATED = GENERATED.format(level=arguments.level)

    sizes, pins = read_macros(arguments.lef)
    limits = read_current_limits(arguments.tech_lef)
    die, components, vias, nets = read_layout(arguments.layout)
    rows = pad_rows(die, components, sizes, nets)
    documents = {
        arguments.pads: pads_document(rows, pair_rows(rows)),
        arguments.monitor: monitor_document(*monitor_tables(components, sizes, pins, vias, nets, limits)),
    }
    bonded = sum(1 for row in rows if row["instance"])
    if arguments.csv:
        with open(arguments.csv, "w") as out:
            out.write(pads_csv(rows))

    if arguments.check:
        stale = []
        for path, text in documents.items():
            try:
                committed = open(path).read()
            except OSError:
                committed = ""
            if committed != text:
                stale.append(path)
                diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), path, arguments.layout,
                                            lineterm="", n=0)
                for line in list(diff)[2:12]:
                    print(f"  {line}")
        if stale:
            verb = "differ" if len(stale) > 1 else "differs"
            fail(f"{' and '.join(stale)} {verb} from {arguments.layout}; make pads rewrites them")
        print(f"PASS die_tables: {bonded} bonded pads on {4 * LEADS_PER_SIDE} leads and the keep-out agree "
              f"with {arguments.layout}")
        return

    for path, text in documents.items():
        with open(path, "w") as out:
            out.write(text)
    print(f"die_tables: {bonded} bonded pads on {4 * LEADS_PER_SIDE} leads from {arguments.layout}")


main()
