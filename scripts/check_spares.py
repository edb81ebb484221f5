#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

KINDS = {
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "inverter_a": "sg13g2_inv_1",
    "inverter_b": "sg13g2_inv_1",
    "mux": "sg13g2_mux2_1",
    "and_or": "sg13g2_a21o_1",
    "buffer": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbpq_1",
    "tie_high": "sg13g2_tiehi",
    "tie_low": "sg13g2_tielo",
}
NAME = re.compile(r"spare_(\d{3})_(\w+)$")


def fail(text):
    print(f"FAIL spares: {text}")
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
            pins = {}
            for pin, pin_body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction[1] if direction else "INPUT"
            if size and kind:
                masters[name] = (float(size[1]), float(size[2]), kind[1], kind[2] or "", pins)
    return masters


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{path} has no UNITS, COMPONENTS or NETS section")
    scale = int(units[1])
    cells = {}
    for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components[1], re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if place:
            cells[name] = (master, place[1], int(place[2]) / scale, int(place[3]) / scale, place[4])
        else:
            cells[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets[1], re.M):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins[(instance, pin)] = net
    return cells, pins


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--placed", required=True, help="DEF of the placed database, which holds the spares as made")
parser.add_argument("--def", dest="final", required=True, help="final DEF")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--reach", type=float, required=True, help="microns from a logic cell to the nearest spare of each kind")
parser.add_argument("--share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                    help="percent of the placed cells that the spares must lie within")
parser.add_argument("--csv", help="list of the spares for the hand-off")
arguments = parser.parse_args()

masters = read_lefs(arguments.lef)
placed, _ = read_def(arguments.placed)
final, connections = read_def(arguments.final)
failures = []

# PLACES
spares = {name: cell for name, cell in placed.items() if name.startswith("spare_")}
if not spares:
    fail(f"no spare cell in {arguments.placed}")
for name, (master, status, x, y, orient) in sorted(spares.items()):
    match = NAME.match(name)
    if not match or KINDS.get(match[2]) != master:
        failures.append(f"{name} is a {master}, which is no spare kind of that name")
    if name not in final:
        failures.append(f"{name} is missing")
        continue
    now = final[name]
    if now[0] != master:
        failures.append(f"{name} is now a {now[0]}, was a {master}")
    if now[1] != "FIXED":
        failures.append(f"{name} is {now[1]}, not FIXED")
    if (now[2], now[3], now[4]) != (x, y, orient):
        failures.append(f"{name} is at {now[2]:g} {now[3]:g} {now[4]}, was at {x:g} {y:g} {orient}")
for name in sorted(set(final) - set(spares)):
    if name.startswith("spare_"):
        failures.append(f"{name} is not in the placed database")
present = {NAME.match(name)[2] for name in spares if NAME.match(name)}
for kind in sorted(set(KINDS) - present):
    failures.append(f"the level holds no spare of kind {kind}")

# CONNECTIONS
# Every input is on the island's own tie_low net, the tie cells drive the island's two tie nets, and every
# other output is open. Nothing else is on those nets.
by_net = {}
for (instance, pin), net in connections.items():
    by_net.setdefault(net, []).append((instance, pin))
for name in sorted(spares):
    master = spares[name][0]
    match = NAME.match(name)
    if not match or master not in masters:
        continue
    island, kind = match[1], match[2]
    low, high = f"spare_{island}_low", f"spare_{island}_high"
    for pin, direction in masters[master][4].items():
        net = connections.get((name, pin))
        if direction == "INPUT" and net != low:
            failures.append(f"{name}/{pin} is on {net or 'no net'}, not {low}")
        elif direction != "INPUT":
            wanted = {"tie_low": low, "tie_high": high}.get(kind)
            if net != wanted:
                failures.append(f"{name}/{pin} is on {net or 'no net'}, should be {wanted or 'open'}")
islands = sorted({NAME.match(name)[1] for name in spares if NAME.match(name)})
for island in islands:
    for net in (f"spare_{island}_low", f"spare_{island}_high"):
        strangers = [f"{i}/{p}" for i, p in by_net.get(net, []) if not i.startswith(f"spare_{island}_")]
        if strangers:
            failures.append(f"{net} also reaches {' '.join(strangers[:3])}")

# SCAN
# A spare flop on a chain would have its scan input on another net or its output taken.
for name in sorted(spares):
    match = NAME.match(name)
    if match and match[2] == "flop":
        if connections.get((name, "Q")) or connections.get((name, "SCD")) != f"spare_{match[1]}_low":
            failures.append(f"{name} is on a scan chain")

# AREA AND SHARE
area = sum(masters[spares[name][0]][0] * masters[spares[name][0]][1] for name in spares if spares[name][0] in masters)
logic = []
for name, (master, status, x, y, orient) in final.items():
    if name.startswith("spare_") or master not in masters or status == "UNPLACED":
        continue
    width, height, kind, subclass, _ = masters[master]
    if kind != "CORE" or subclass not in ("", "TIEHIGH", "TIELOW") or re.match(r"sg13g2_(fill|decap)", master):
        continue
    logic.append((name, x + width / 2, y + height / 2))
if not logic:
    fail(f"no placed logic cell in {arguments.final}")

# DISTANCE
# Centre of each logic cell to the centre of the nearest spare of each reach kind, the farthest kind
# counting. The reach is judged in a straight line, and the wire that an ECO routes runs along x and y,
# so that distance is given too.
REACH_KINDS = {"flop": ("flop",), "mux": ("mux",), "nand": ("nand",), "nor": ("nor",),
               "inverter": ("inverter_a", "inverter_b")}
points = {}
for name, (master, status, x, y, orient) in spares.items():
    match = NAME.match(name)
    if not match or master not in masters:
        continue
    for kind, names in REACH_KINDS.items():
        if match[2] in names:
            points.setdefault(kind, []).append((x + masters[master][0] / 2, y + masters[master][1] / 2))
for kind in REACH_KINDS:
    if kind not in points:
        failures.append(f"no spare of kind {kind}")
worst, worst_name = 0.0, ""
worst_routed, worst_routed_name = 0.0, ""
beyond = 0
far = []
for name, x, y in logic:
    distance = max(min(math.hypot(x - px, y - py) for px, py in kind_points) for kind_points in points.values())
    routed = max(min(abs(x - px) + abs(y - py) for px, py in kind_points) for kind_points in points.values())
    if distance > arguments.reach:
        beyond += 1
        far.append((distance, name, x, y))
    if distance > worst:
        worst, worst_name = distance, name
    if routed > worst_routed:
        worst_routed, worst_routed_name = routed, name
if beyond:
    failures.append(f"{beyond} logic cells lie farther than {arguments.reach:g} um from a spare of some kind")

share = 100 * len(spares) / (len(spares) + len(logic))
if arguments.share and not arguments.share[0] <= share <= arguments.share[1]:
    failures.append(f"the spares are {share:.2f}% of the placed cells, outside {arguments.share[0]:g}% to "
                    f"{arguments.share[1]:g}%")

if arguments.csv:
    with open(arguments.csv, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["level", "name", "master", "x_um", "y_um", "orientation"])
        for name in sorted(spares):
            master, _, x, y, orient = spares[name]
            table.writerow([arguments.level, name, master, f"{x:g}", f"{y:g}", orient])

print(f"{arguments.level}: {len(islands)} islands, {len(spares)} spare cells of {area:.0f} um2, "
      f"{share:.2f}% of {len(spares) + len(logic)} placed cells")
print(f"{arguments.level}: worst distance {worst:.1f} um ({worst_name}), centre of a logic cell to the centre of "
      f"the nearest spare of each kind")
print(f"{arguments.level}: worst distance along x and y {worst_routed:.1f} um ({worst_routed_name})")
for distance, name, x, y in sorted(far, reverse=True)[:20]:
    print(f"  beyond the reach: {name} at {x:.1f} {y:.1f}, {distance:.1f} um")
for failure in failures[:20]:
    print(f"  {failure}")
if len(failures) > 20:
    print(f"  and {len(failures) - 20} more")
verdict = "FAIL" if failures else "PASS"
print(f"{verdict} spares {arguments.level}: {len(failures)} faults in {arguments.final}")
sys.exit(1 if failures else 0)
