#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The routing layers and their cuts, every datatype of them. All other layers of the kit's map are
# base layers, which a metal-only change must leave exactly as they were.
ROUTING = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")


def kit_layers(path):
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if name and match:
            layers[int(match.group(1)), int(match.group(2))] = name
    return layers


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"FAIL base_layers: {path} has no cell {top}")
    return layout, cell


# Each layer is the flattened geometry of the top cell. In the default deep mode the XOR is computed cell
# by cell over that geometry, which takes seconds where a flat XOR of the 10 million contacts takes minutes.
def shapes_of(layout, cell, number, datatype, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.begin_shapes_rec(index), store)


parser = argparse.ArgumentParser()
parser.add_argument("--layer-map", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--flat", action="store_true", help="XOR the flat shapes, without the cell tree")
parser.add_argument("base")
parser.add_argument("changed")
arguments = parser.parse_args()

started = time.time()
names = kit_layers(arguments.layer_map)
if not names:
    sys.exit(f"FAIL base_layers: no layers in {arguments.layer_map}")
base_layout, base_top = read(arguments.base, arguments.top)
changed_layout, changed_top = read(arguments.changed, arguments.top)

# LAYERS
# Layers that either file holds but the map lacks are compared too, under their numbers.
present = {(info.layer, info.datatype) for layout in (base_layout, changed_layout) for info in layout.layer_infos()}
excluded = sorted(key for key, name in names.items() if ROUTING.match(name.split(".")[0]))
compared = sorted((set(names) | present) - set(excluded))
unmapped = sorted(present - set(names))
routing_names = sorted({names[key].split(".")[0] for key in excluded})
print(f"base_layers: {len(compared)} layers compared, {len(excluded)} left out ({', '.join(routing_names)}, every datatype)")
if unmapped:
    print("base_layers: not in the kit's map, compared as numbers: " + " ".join(f"{n}/{d}" for n, d in unmapped))

# COMPARISON
store = None
if not arguments.flat:
    store = db.DeepShapeStore()
    store.threads = arguments.threads
differences = 0
shapes = 0
for number, datatype in compared:
    label = f"{names.get((number, datatype), 'unmapped')} ({number}/{datatype})"
    before = shapes_of(base_layout, base_top, number, datatype, store)
    after = shapes_of(changed_layout, changed_top, number, datatype, store)
    before.threads = after.threads = arguments.threads
    shapes += before.count()
    if before.is_empty() and after.is_empty():
        continue
    xor = before ^ after
    if not xor.is_empty():
        xor.flatten()
        count = xor.count()
        differences += count
        box = xor.bbox().to_dtype(base_layout.dbu)
        print(f"FAIL base_layers: {label}: {count} differences ({before.count()} and {after.count()} shapes) in {box}")
    else:
        print(f"base_layers: {label}: {before.count()} shapes equal")

elapsed = time.time() - started
if differences:
    print(f"FAIL base_layers: {differences} differences below Metal1 ({elapsed:.0f} s)")
    sys.exit(1)
print(f"PASS base_layers: {arguments.changed} equals {arguments.base} on {len(compared)} base layers, "
      f"{shapes} shapes ({elapsed:.0f} s)")
