#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"FAIL current_density: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# TECHNOLOGY
# Routing layers give mA per um of width, cut layers mA per cut.
def read_layers(path):
    layers = []
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read(path), re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind[1]))
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        if limit:
            limits[name] = float(limit[1])
    return layers, limits


def cut_between(layers, lower, upper):
    names = [name for name, _ in layers]
    if lower not in names or upper not in names:
        return None
    a, b = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind in layers[a:b] if kind == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


# LAYOUT
def read_def(path, net):
    text = read(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section[1] if section else "", re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if layers:
            vias[name] = (layers[2], int(rowcol[1]) * int(rowcol[2]) if rowcol else 1)
        else:
            rects = re.findall(r"\+ RECT (\S+)", body)
            if rects:
                vias[name] = (None, rects)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path} has no SPECIALNETS")
    block = re.search(rf"^\s*-\s+{re.escape(net)}\s(.*?);\s*$", special[1], re.M | re.S)
    if not block:
        fail(f"{path} has no special net {net}")
    head = re.split(r"\+ ROUTED|\+ USE", block[1])[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    wires = []
    placed = []
    for path_text in re.split(r"\+ ROUTED|\bNEW\b", block[1])[1:]:
        words = path_text.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = words[0], int(words[1])
        points = []
        at = 2
        while at < len(words):
            if words[at] == "(":
                x = words[at + 1]
                y = words[at + 2]
                last = points[-1] if points else (0, 0)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
                at += 4
                if at < len(words) and words[at] not in ("(", "+") and not words[at].startswith("+"):
                    placed.append((words[at], point))
                    at += 1
            else:
                at += 1
        for start, end in zip(points, points[1:]):
            wires.append((layer, width, start, end))
    return units, vias, wires, placed, connections, text


# PIN SHAPES
# Segments inside cells, pads, SRAMs and the partition lie on their supply pins, which the LEF gives.
def read_pins(paths):
    pins = defaultdict(dict)
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        rects.append((layer, *map(float, words[1:5])))
                if rects:
                    pins[name][pin] = rects
    return pins, sizes


def place(rect, origin, orient, size):
    """A rectangle of a master in the layout's coordinates."""
    layer, x0, y0, x1, y1 = rect
    w, h = size
    points = []
    for px, py in ((x0, y0), (x1, y1)):
        points.append({
            "N": (px, py), "S": (w - px, h - py), "W": (h - py, px), "E": (py, w - px),
            "FN": (w - px, py), "FS": (px, h - py), "FW": (py, px), "FE": (h - py, w - px),
        }[orient])
    (ax, ay), (bx, by) = points
    return layer, origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by)


def pin_shapes(text, units, connections, pins, sizes):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    wildcard = {pin for instance, pin in connections if instance == "*"}
    named = defaultdict(set)
    for instance, pin in connections:
        if instance not in ("*", "PIN"):
            named[instance].add(pin)
    grid = defaultdict(list)
    step = 20.0
    for instance, master, origin_x, origin_y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section[1] if section else "", re.M):
        wanted = (wildcard | named.get(instance, set())) & pins.get(master, {}).keys()
        for pin in wanted:
            for rect in pins[master][pin]:
                shape = place(rect, (int(origin_x) / units, int(origin_y) / units), orient, sizes[master])
                layer, x0, y0, x1, y1 = shape
                for gx in range(int(x0 // step), int(x1 // step) + 1):
                    for gy in range(int(y0 // step), int(y1 // step) + 1):
                        grid[(layer, gx, gy)].append((x0, y0, x1, y1, instance))
    return grid, step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--currents", nargs="+", required=True, help="NET=FILE")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="views of the cells and macros, for their pins")
    arguments = parser.parse_args()

    layers, limits = read_layers(arguments.tech_lef)
    pins, sizes = read_pins(arguments.lef)
    failures = 0
    for item in arguments.currents:
        net, path = item.split("=", 1)
        units, vias, wires, placed, connections, text = read_def(arguments.layout, net)
        grid, step = pin_shapes(text, units, connections, pins, sizes)

        def pin_width(layer, a, b):
            x = (a[0] + b[0]) / 2 / units
            y = (a[1] + b[1]) / 2 / units
            found = []
            for x0, y0, x1, y1, instance in grid.get((layer, int(x // step), int(y // step)), []):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    if a[1] == b[1]:
                        width = y1 - y0
                    elif a[0] == b[0]:
                        width = x1 - x0
                    else:
                        width = min(x1 - x0, y1 - y0)
                    found.append((width, instance))
            return min(found) if found else (None, None)

        # Straight wires by layer and centre line, so a segment finds the wire it lies on
        lines = defaultdict(list)
        for layer, width, (x0, y0), (x1, y1) in wires:
            if y0 == y1:
                lines[(layer, "y", y0)].append((min(x0, x1) - width // 2, max(x0, x1) + width // 2, width))
            elif x0 == x1:
                lines[(layer, "x", x0)].append((min(y0, y1) - width // 2, max(y0, y1) + width // 2, width))
        cuts_at = defaultdict(dict)
        for name, (x, y) in placed:
            if name not in vias or vias[name][0] is None:
                continue
            cut, count = vias[name]
            cuts_at[cut][(x, y)] = max(count, cuts_at[cut].get((x, y), 0))
        sorted_cuts = {cut: sorted(points) for cut, points in cuts_at.items()}

        def width_of(layer, a, b):
            if a[1] == b[1]:
                key, low, high = (layer, "y", a[1]), min(a[0], b[0]), max(a[0], b[0])
            elif a[0] == b[0]:
                key, low, high = (layer, "x", a[0]), min(a[1], b[1]), max(a[1], b[1])
            else:
                return None
            widths = [width for start, end, width in lines.get(key, []) if start <= low and high <= end]
            return max(widths) / units if widths else None

        def cuts_near(cut, a, b, reach):
            points = sorted_cuts.get(cut, [])
            best = None
            for x, y in (a, b):
                first = bisect.bisect_left(points, (x - reach, -10 ** 12))
                for px, py in points[first:]:
                    if px > x + reach:
                        break
                    if abs(py - y) <= reach:
                        best = max(best or 0, cuts_at[cut][(px, py)])
            return best

        rows = 0
        unmatched = defaultdict(int)
        loose = {}
        worst = {}
        text = read(path)
        reader = csv.reader(text.splitlines())
        header = next(reader, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            fail(f"{path} has no current column")
        for row in reader:
            if len(row) < 7:
                fail(f"{path}: short row {row}")
            rows += 1
            layer0, layer1 = row[0], row[3]
            a = (round(float(row[1]) * units), round(float(row[2]) * units))
            b = (round(float(row[4]) * units), round(float(row[5]) * units))
            current = abs(float(row[6])) * 1e3
            if layer0 == layer1:
                layer = layer0
                width = width_of(layer, a, b)
                owner = ""
                if width is None:
                    width, instance = pin_width(layer, a, b)
                    owner = f" in a pin of {instance}"
                # A segment on no wire and no pin of the net is counted apart.
                if width is None:
                    unmatched[layer] += 1
                    loose[layer] = max(loose.get(layer, 0.0), current)
                    continue
                if layer not in limits:
                    fail(f"no current limit for {layer}")
                allowed = limits[layer] * width
                where = f"{width:g} um wide at ({a[0] / units:g}, {a[1] / units:g}){owner}"
            else:
                layer = cut_between(layers, layer0, layer1)
                if layer is None or layer not in limits:
                    fail(f"no current limit for the cut between {layer0} and {layer1}")
                count = cuts_near(layer, a, b, 3 * units)
                if count is None:
                    unmatched[layer] += 1
                    count = 1
                allowed = limits[layer] * count
                where = f"{count} cuts at ({a[0] / units:g}, {a[1] / units:g})"
            ratio = current / allowed
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, current, allowed, where)
        if not rows:
            fail(f"{path} has no segments")

        if not worst:
            fail(f"no segment of {path} lies on a wire of {net}")
        names = [name for name, _ in layers]
        for layer in sorted(worst, key=names.index):
            ratio, current, allowed, where = worst[layer]
            if layer in loose:
                note = f", {unmatched[layer]} segments on no wire or pin, up to {loose[layer]:.3f} mA, not judged"
            elif unmatched[layer]:
                note = f", {unmatched[layer]} vias not found and taken as one cut"
            else:
                note = ""
            print(f"  {net} {layer:10s} {current:8.3f} mA of {allowed:8.3f} mA ({100 * ratio:5.1f}%) {where}{note}")
        ratio, current, allowed, where = max(worst.values())
        layer = max(worst, key=lambda name: worst[name][0])
        ok = ratio <= 1.0
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} current_density {arguments.level} {net}: worst {100 * ratio:.1f}% of the "
              f"limit on {layer} ({current:.3f} of {allowed:.3f} mA), {rows} segments of {path}")
    sys.exit(1 if failures else 0)


main()
