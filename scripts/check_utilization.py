#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"FAIL utilization: {text}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z_]+)(?:\s+([A-Z_]+))?", body)
            if not size or not kind:
                fail(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size[1]), float(size[2]), kind[1], kind[2] or "")
        for name, body in re.findall(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z_]+)", body)
            if size and kind and kind[1] == "CORE":
                sites[name] = (float(size[1]), float(size[2]))
    return masters, sites


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section[1], re.M | re.S)
    return int(units[1]), rows, components


def cell_area(components, masters, skip_classes):
    area = 0.0
    for name, master, _ in components:
        if master not in masters:
            fail(f"no LEF for {master} ({name})")
        width, height, kind, subclass = masters[master]
        if (kind, subclass) in skip_classes or kind in skip_classes:
            continue
        area += width * height
    return area


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="chip_def", required=True)
parser.add_argument("--lanes-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--target", type=float, required=True, help="percent")
parser.add_argument("--margin", type=float, required=True, help="points that placement may add")
parser.add_argument("--partition", default="lrp_lanes")
parser.add_argument("--keepout", default="u_ptmon")
parser.add_argument("--stage", default="placed")
arguments = parser.parse_args()

masters, sites = read_lefs(arguments.lef)
units, rows, components = read_def(arguments.chip_def)

# CORE
# The core is the extent of the standard-cell rows. Pad rows lie outside it.
rows = [row for row in rows if row[0] in sites]
if not rows:
    fail(f"{arguments.chip_def} has no standard-cell rows")
boxes = []
for site, x, y, count_x, count_y, step_x, step_y in rows:
    width = int(count_x) * int(step_x) / units if int(count_x) > 1 else sites[site][0]
    height = int(count_y) * int(step_y) / units if int(count_y) > 1 else sites[site][1]
    boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
core_area = (core[2] - core[0]) * (core[3] - core[1])

# KEEP-OUT
keepout = [c for c in components if c[0] == arguments.keepout]
if not keepout:
    fail(f"no instance {arguments.keepout} in {arguments.chip_def}")
keepout_width, keepout_height = masters[keepout[0][1]][:2]
keepout_area = keepout_width * keepout_height
available = core_area - keepout_area

# CELLS AND MACROS
# Fill and decap cells, pads, bond pads and pad fillers take no placement area. The partition counts
# with its own cells, and the monitor stands in the keep-out. Spare cells of both levels are counted
# apart, so that the utilization is that of the design's own cells.
skip = {("CORE", "SPACER"), "PAD", "COVER", "ENDCAP"}
missing = sorted({c[1] for c in components if c[1] not in masters})
if missing:
    fail(f"no LEF for {' '.join(missing[:5])}")
own = [c for c in components if c[1] != arguments.partition and c[0] != arguments.keepout
       and not c[0].startswith("spare_")]
partitions = [c for c in components if c[1] == arguments.partition]
if len(partitions) != 1:
    fail(f"{len(partitions)} instances of {arguments.partition} in {arguments.chip_def}")
chip_cells = cell_area([c for c in own if masters[c[1]][2] == "CORE"], masters, skip)
macros = cell_area([c for c in own if masters[c[1]][2] == "BLOCK"], masters, skip)
_, _, lane_components = read_def(arguments.lanes_def)
lane_missing = sorted({c[1] for c in lane_components if c[1] not in masters})
if lane_missing:
    fail(f"no LEF for {' '.join(lane_missing[:5])}")
lane_cells = cell_area([c for c in lane_components if not c[0].startswith("spare_")], masters, skip)
if lane_cells == 0:
    fail(f"no cells in {arguments.lanes_def}")
spares = [c for c in components if c[0].startswith("spare_")]
lane_spares = [c for c in lane_components if c[0].startswith("spare_")]
spare_area = cell_area(spares, masters, skip)
lane_spare_area = cell_area(lane_spares, masters, skip)

used = chip_cells + macros + lane_cells
utilization = 100 * used / available
ok = utilization <= arguments.target + arguments.margin
print(f"core {core_area:.0f} um2, keep-out {keepout_area:.0f} um2, available {available:.0f} um2")
print(f"chip cells {chip_cells:.0f} um2, macros {macros:.0f} um2, partition cells {lane_cells:.0f} um2")
print(f"spares apart: chip {len(spares)} cells of {spare_area:.0f} um2, partition {len(lane_spares)} cells of "
      f"{lane_spare_area:.0f} um2, {100 * (spare_area + lane_spare_area) / available:.2f}% of the available core")
print(f"{'PASS' if ok else 'FAIL'} utilization {arguments.stage} {utilization:.1f}% "
      f"(target {arguments.target:g}%, at most {arguments.target + arguments.margin:g}%)")
sys.exit(0 if ok else 1)
