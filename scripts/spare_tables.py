#!/usr/bin/env python3
import argparse
import csv
import difflib
import io
import re
import sys
from collections import Counter, defaultdict

SPARE_MASTERS = {
    "nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1", "inverter_a": "sg13g2_inv_1",
    "inverter_b": "sg13g2_inv_1", "mux": "sg13g2_mux2_1", "and_or": "sg13g2_a21o_1",
    "buffer": "sg13g2_buf_4", "flop": "sg13g2_sdfrbpq_1", "tie_high": "sg13g2_tiehi",
    "tie_low": "sg13g2_tielo",
}
TIE_CELLS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z_]+)$")
# The chip's netlist keeps '/' between levels of hierarchy and the partition's '.'.
TIE_NAME = re.compile(r"^(.*u_metal_bit_(\d+))[/.]u_tie_(high|low)$")
GENERATED = "generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables)"


def fail(text):
    print(f"FAIL spare_tables: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# VIEWS AND LAYOUT
def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def read_layout(path):
    text = read(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(v) / units for v in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                              text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section[1], re.M):
        components[plain(name)] = (master, int(x) / units, int(y) / units, orient, status)

    # Only the nets of spare and tie cells are needed, so the routing is never parsed.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS")
    pins = {}
    for name, head in re.findall(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section[1], re.M):
        connections = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if not any("u_tie_" in instance or "spare_" in instance for instance, pin in connections):
            continue
        for connection in connections:
            pins[connection] = (plain(name), connections)
    return die, components, pins


# Lower left of a cell's box after its parent's placement, in die coordinates
def to_parent(box, parent):
    x0, y0, x1, y1 = box
    origin_x, origin_y, orient, (width, height) = parent
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        }[orient])
    (ax, ay), (bx, by) = corners
    return origin_x + min(ax, bx), origin_y + min(ay, by)


FLIP = {"N": {"N": "N", "S": "S", "FN": "FN", "FS": "FS"},
        "S": {"N": "S", "S": "N", "FN": "FS", "FS": "FN"},
        "FN": {"N": "FN", "S": "FS", "FN": "N", "FS": "S"},
        "FS": {"N": "FS", "S": "FN", "FN": "S", "FS": "N"}}


# SPARES
# A spare is in use once one of its nets reaches beyond its own island.
def in_use(name, island, pins):
    prefix = name[:name.index(f"spare_{island}_")] + f"spare_{island}_"
    for (instance, pin), (net, connections) in pins.items():
        if instance != name:
            continue
        if any(not other.startswith(prefix) for other, other_pin in connections):
            return True
    return False


def spare_rows(level, components, pins):
    cell_pins = defaultdict(dict)
    for (instance, pin), value in pins.items():
        if "spare_" in instance:
            cell_pins[instance][(instance, pin)] = value
    rows = []
    for name, (master, x, y, orient, status) in components.items():
        match = SPARE_NAME.match(name.rsplit("/", 1)[-1])
        if not match:
            continue
        island, kind = match.groups()
        if kind not in SPARE_MASTERS:
            fail(f"{level}: {name} is of no known spare kind")
        if master != SPARE_MASTERS[kind]:
            fail(f"{level}: {name} is a {master}, not a {SPARE_MASTERS[kind]}")
        if status != "FIXED":
            fail(f"{level}: {name} is {status}, so placement may move it")
        rows.append({"level": level, "name": name, "master": master, "kind": kind, "x": x, "y": y,
                     "orientation": orient, "island": island,
                     "state": "used" if in_use(name, island, cell_pins[name]) else "free"})
    return sorted(rows, key=lambda row: (row["island"], row["x"], row["name"]))


# REVISION TIES
def tie_rows(level, components, pins, first_bit, bits):
    wrappers = defaultdict(dict)
    for name, (master, x, y, orient, status) in components.items():
        match = TIE_NAME.match(name)
        if match:
            wrapper, index, side = match.groups()
            if master != TIE_CELLS[side][0]:
                fail(f"{level}: {name} is a {master}, not a {TIE_CELLS[side][0]}")
            wrappers[(int(index), wrapper)][side] = (name, x, y, orient)
    indices = sorted(index for index, wrapper in wrappers)
    if indices != list(range(bits)):
        fail(f"{level}: revision wrappers {indices or 'none'}, where {bits} are numbered 0 to {bits - 1}")

    rows = []
    for (index, wrapper), ties in sorted(wrappers.items()):
        for side in ("high", "low"):
            if side not in ties:
                fail(f"{level}: {wrapper} has no u_tie_{side}")
        drivers = []
        for side in ("high", "low"):
            name = ties[side][0]
            net, connections = pins.get((name, TIE_CELLS[side][1]), (None, []))
            loads = [connection for connection in connections if connection[0] != name]
            if loads:
                drivers.append((side, net))
        if len(drivers) != 1:
            fail(f"{level}: {wrapper} has {len(drivers)} tie cells with loads, where exactly one drives the bit")
        side, net = drivers[0]
        rows.append({"level": level, "bit": first_bit + index, "wrapper": wrapper,
                     "high": ties["high"], "low": ties["low"], "drives": side, "net": net})
    return rows


# WRITING
def write_csv(path, fields, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(fields)
        writer.writerows(rows)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return ["   " + line for line in lines]


def spare_document(spares, sizes):
    lines = [f".. This file is {GENERATED}. Edit the layout, not this file.", ""]
    lines.append(f".. table:: Spare cells of each level, {GENERATED}. Area in um2.")
    lines.append("")
    kinds = list(SPARE_MASTERS)
    levels = sorted({row["level"] for row in spares})
    counts = {level: Counter(row["kind"] for row in spares if row["level"] == level) for level in levels}
    islands = {level: len({row["island"] for row in spares if row["level"] == level}) for level in levels}
    rows = [["islands", ""] + [islands[level] for level in levels]]
    for kind in kinds:
        rows.append([kind, SPARE_MASTERS[kind]] + [counts[level][kind] for level in levels])
    rows.append(["cells", ""] + [sum(counts[level].values()) for level in levels])
    rows.append(["in use", ""] + [sum(1 for row in spares if row["level"] == level and row["state"] == "used")
                                  for level in levels])
    areas = []
    for level in levels:
        area = 0.0
        for row in spares:
            if row["level"] == level:
                if row["master"] not in sizes:
                    fail(f"no SIZE for {row['master']} in the LEF files")
                width, height = sizes[row["master"]]
                area += width * height
        areas.append(f"{area:.1f}")
    rows.append(["area", ""] + areas)
    lines += simple_table(["kind", "master"] + levels, rows)
    return "\n".join(lines) + "\n"


def tie_document(ties, metal_revision):
    lines = [f".. This file is {GENERATED}. Edit the layout, not this file.", ""]
    lines.append(f".. table:: Revision tie cells, {GENERATED}. Names are flat and coordinates are die "
                 f"coordinates (um) of each cell's lower left corner. METAL_REVISION reads "
                 f"0x{metal_revision:02X} in this layout.")
    lines.append("")
    rows = []
    for row in sorted(ties, key=lambda row: row["bit"]):
        high, low = row["high"], row["low"]
        rows.append([f"METAL_REVISION[{row['bit']}]", row["wrapper"], f"{um(high[1])}, {um(high[2])}",
                     f"{um(low[1])}, {um(low[2])}", "1 (u_tie_high)" if row["drives"] == "high" else "0 (u_tie_low)"])
    lines += simple_table(["bit", "wrapper", "u_tie_high", "u_tie_low", "value now"], rows)
    return "\n".join(lines) + "\n"


def put(path, text, check):
    if not check:
        with open(path, "w") as file:
            file.write(text)
        return True
    old = read(path)
    if old == text:
        return True
    print(f"FAIL spare_tables: {path} differs from the layout")
    sys.stdout.writelines(difflib.unified_diff(old.splitlines(True), text.splitlines(True), path, "layout", n=0))
    return False


def main():
    parser = argparse.ArgumentParser(description="Spare-cell and revision tie tables of the hand-off")
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--lanes-def", required=True)
    parser.add_argument("--lanes-instance", default="u_lanes")
    parser.add_argument("--lef", nargs="+", required=True, help="views that give the cells' sizes")
    parser.add_argument("--bits", type=int, default=4, help="metal revision bits of each level")
    parser.add_argument("--csv", nargs="*", default=[], metavar="LEVEL=FOLDER",
                        help="write LEVEL_spares.csv and LEVEL_revision_ties.csv into FOLDER")
    parser.add_argument("--spare-table", required=True)
    parser.add_argument("--tie-table", required=True)
    parser.add_argument("--check", action="store_true", help="compare the tables in doc/ with the layout")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    chip_die, chip_components, chip_pins = read_layout(args.chip_def)
    lanes_die, lanes_components, lanes_pins = read_layout(args.lanes_def)
    if args.lanes_instance not in chip_components:
        fail(f"no {args.lanes_instance} in {args.chip_def}")
    master, x, y, orient, status = chip_components[args.lanes_instance]
    if orient not in FLIP:
        fail(f"{args.lanes_instance} is placed {orient}, and only N, S, FN and FS are handled")
    parent = (x, y, orient, (lanes_die[2] - lanes_die[0], lanes_die[3] - lanes_die[1]))

    # Each level's own tables, in its own names and coordinates
    levels = {"lrp_chip": (chip_components, chip_pins, 0), "lrp_lanes": (lanes_components, lanes_pins, args.bits)}
    spares, ties = {}, {}
    for level, (components, pins, first_bit) in levels.items():
        spares[level] = spare_rows(level, components, pins)
        if not spares[level]:
            fail(f"{level}: no spare cell named spare_NNN_kind")
        ties[level] = tie_rows(level, components, pins, first_bit, args.bits)
    for item in args.csv:
        level, folder = item.split("=", 1)
        if level not in levels:
            fail(f"no level {level}")
        write_csv(f"{folder}/{level}_spares.csv",
                  ["level", "name", "master", "x_um", "y_um", "orientation", "island", "state"],
                  [[row["level"], row["name"], row["master"], um(row["x"]), um(row["y"]), row["orientation"],
                    row["island"], row["state"]] for row in spares[level]])
        write_csv(f"{folder}/{level}_revision_ties.csv",
                  ["bit", "wrapper", "tie_high", "high_x_um", "high_y_um", "tie_low", "low_x_um", "low_y_um", "drives"],
                  [[f"METAL_REVISION[{row['bit']}]", row["wrapper"], row["high"][0], um(row["high"][1]), um(row["high"][2]),
                    row["low"][0], um(row["low"][1]), um(row["low"][2]), f"u_tie_{row['drives']}"]
                   for row in ties[level]])

    # The flat chip's view: the partition's cells under its instance, in die coordinates
    flat_ties = list(ties["lrp_chip"])
    for row in ties["lrp_lanes"]:
        flat = dict(row)
        flat["wrapper"] = f"{args.lanes_instance}/{row['wrapper']}"
        for side in ("high", "low"):
            name, cell_x, cell_y, cell_orient = row[side]
            width, height = sizes.get(TIE_CELLS[side][0], (0.0, 0.0))
            corner = to_parent((cell_x, cell_y, cell_x + width, cell_y + height), parent)
            flat[side] = (f"{args.lanes_instance}/{name}", *corner, FLIP[orient][cell_orient])
        flat_ties.append(flat)
    metal_revision = sum(1 << row["bit"] for row in flat_ties if row["drives"] == "high")

    passed = put(args.spare_table, spare_document(spares["lrp_chip"] + spares["lrp_lanes"], sizes), args.check)
    passed = put(args.tie_table, tie_document(flat_ties, metal_revision), args.check) and passed
    if not passed:
        sys.exit(1)
    counts = ", ".join(f"{len(spares[level])} spare cells in {len({row['island'] for row in spares[level]})} "
                       f"islands of {level}" for level in levels)
    print(f"PASS spare_tables: {counts}; METAL_REVISION 0x{metal_revision:02X} from {len(flat_ties)} wrappers"
          + (", and the tables in doc/ agree with the layout" if args.check else ""))


if __name__ == "__main__":
    main()
