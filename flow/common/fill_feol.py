# klayout -zz -r flow/common/fill_feol.py -rd input=GDS -rd top=NAME -rd output=GDS [-rd stripes=APP]
import sys
import time

import pya

started = time.time()
layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
dbu = layout.dbu


# The DEF reader puts the database's metal fill into a cell of its own, which sign-off does not allow, so
# its shapes move into the top cell.
for inst in list(top_cell.each_inst()):
    if inst.cell.name == f"{top}_DEF_FILL":
        fill_cell = inst.cell_index
        inst.flatten()
        layout.delete_cell(fill_cell)
        print("fill: metal fill moved into the top cell")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# RULES
# Values of the kit's rule tables (AFil, GFil, Seal). Each tile sits in a footprint that adds half its
# own spacing on every side, so footprints may touch.
activ_size, activ_space = 5.0, 1.0            # AFil.a max width, AFil.b
activ_small = (2.0, 1.0)                      # AFil.a1 min width
poly_size, poly_space = 5.0, 0.8              # GFil.a max width, GFil.c
poly_small = (2.0, 1.0)                       # GFil.b min width 0.7
cell_clearance = 1.2                          # AFil.c, AFil.d, GFil.d, GFil.e are 1.0 to 1.1
seal_clearance = 5.0                          # Seal.b is 4.9 for drawn Activ
pattern = globals().get("stripes", "APP")
window, window_step = 800.0, 400.0            # AFil.g2 window and its step

# FILL AREA
# Inside the seal ring when there is one, else inside the die. Every instance of the top cell keeps its
# whole box free, since sign-off takes no device layer over a cell, but the vias that the DEF made, which
# hold metal and cuts only. The no-fill markers (datatype 23) keep the monitor's keep-out free.
die = pya.Region(top_cell.begin_shapes_rec(layer(189, 4))).bbox()
if die.empty():
    sys.exit("fill: no die area (189/4) in the top cell")
seal = pya.Region(top_cell.begin_shapes_rec(layer(39, 0)))
if seal.is_empty():
    inside = pya.Region(die)
else:
    inside = seal.holes().sized(-um(seal_clearance))

blocked = pya.Region()
for inst in top_cell.each_inst():
    if inst.cell.name != "sealring" and not inst.cell.name.startswith("VIA"):
        blocked.insert(inst.bbox())
for number in (1, 5, 6, 7, 14, 28, 31):
    blocked.insert(top_cell.shapes(layer(number, 0)))
for number in (1, 5):
    blocked.insert(top_cell.shapes(layer(number, 23)))
blocked.merge()
free = inside - blocked.sized(um(cell_clearance))
print(f"fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 free of cells inside {die.to_dtype(dbu)}")

# KEEP-OUT WINDOWS
# A density window that holds a whole no-fill box has that much less room, so the free area of such
# windows takes Activ alone, whose window minimum binds there. GatPoly has a global minimum only.
markers = pya.Region(top_cell.shapes(layer(1, 23)))
markers.merge()
starts = {}
for axis, low, high in (("x", die.left, die.right), ("y", die.bottom, die.top)):
    values = list(range(low, high - um(window) + 1, um(window_step)))
    if values[-1] + um(window) < high:
        values.append(high - um(window))
    starts[axis] = values
activ_zone = pya.Region()
for marker in markers.each():
    box = marker.bbox()
    for x in starts["x"]:
        for y in starts["y"]:
            frame = pya.Box(x, y, x + um(window), y + um(window))
            if frame.contains(box.p1) and frame.contains(box.p2):
                activ_zone.insert(frame)
activ_zone.merge()
print(f"fill: Activ alone in {activ_zone.bbox().to_dtype(dbu) if not activ_zone.is_empty() else 'no window'}")

# STRIPES
# Horizontal stripes, one tile row high, take Activ (A) or GatPoly (P) in the order of the pattern, so the
# two never overlap and keep at least 1.1 um apart. GatPoly takes two stripes in three by default, because
# the keep-out windows take Activ alone and GatPoly lies furthest under its global minimum. Each stripe
# of the pattern is tiled on its own lattice, large tiles first and smaller ones in what they leave.
rules = {"A": (1, activ_size, activ_small, activ_space), "P": (5, poly_size, poly_small, poly_space)}
heights = {"A": um(activ_size + activ_space), "P": um(poly_size + 2 * 0.6)}
period = sum(heights[letter] for letter in pattern)
holder = layout.create_cell("fill_holder")
tiles = {}
for letter, (number, size, small, space) in rules.items():
    for name, side in (("large", size), ("small", small[0]), ("tiny", small[1])):
        cell = layout.create_cell(f"fill_{letter}_{name}")
        half = um(space / 2)
        cell.shapes(layer(number, 22)).insert(pya.Box(half, half, half + um(side), half + um(side)))
        tiles[letter, name] = (cell, um(side + space))

# Every tier keeps its tiles within the rows of the large tiles, whose edges hold the distance between
# the stripes.
offset = 0
for letter in pattern:
    number, size, small, space = rules[letter]
    stripes = pya.Region()
    for y in range(die.bottom + offset, die.top, period):
        stripes.insert(pya.Box(die.left, y, die.right, y + heights[letter]))
    rest = (free - activ_zone) & stripes
    bottom = die.bottom + offset + (heights[letter] - um(size)) // 2
    for name in ("large", "small", "tiny"):
        cell, pitch = tiles[letter, name]
        for row in range((um(size) + um(space)) // pitch):
            origin = pya.Point(die.left, bottom - um(space / 2) + row * pitch)
            part = pya.Region()
            holder.fill_region(rest, cell.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Vector(pitch, 0),
                               pya.Vector(0, period), origin, part, pya.Vector(0, 0), None)
            rest = part
    offset += heights[letter]

# The keep-out windows take Activ on a plain lattice of its own.
rest = free & activ_zone
for name in ("large", "small", "tiny"):
    cell, pitch = tiles["A", name]
    part = pya.Region()
    holder.fill_region(rest, cell.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Vector(pitch, 0),
                       pya.Vector(0, pitch), pya.Point(die.left, die.bottom), part, pya.Vector(0, 0), None)
    rest = part

# The tiles go into the top cell as plain shapes, since sign-off allows fill there only.
holder.flatten(True)
for number in (1, 5):
    index = layer(number, 22)
    top_cell.shapes(index).insert(holder.shapes(index))
    area = pya.Region(holder.shapes(index)).area() * dbu * dbu
    print(f"fill: {number}/22 {holder.shapes(index).size()} tiles, {area / 1e6:.3f} mm2, "
          f"{100 * area / (die.area() * dbu * dbu):.2f}% of the die")
layout.delete_cell(holder.cell_index())

# CHECK
# A tile over a cell or a no-fill mark, in the seal ring's clearance or near the other kind of fill is an
# error.
placed = {number: pya.Region(top_cell.shapes(layer(number, 22))) for number in (1, 5)}
errors = 0
for number, region in placed.items():
    for name, count in (("over a cell or a no-fill mark", (region & blocked).count()),
                        ("outside the fill area", (region - inside).count())):
        if count:
            print(f"fill: {count} {number}/22 tiles {name}")
            errors += count
close = placed[1].separation_check(placed[5], um(1.1)).count() + (placed[1] & placed[5]).count()
if close:
    print(f"fill: {close} places where Activ and GatPoly fill come closer than 1.1 um")
    errors += close
if errors:
    sys.exit(1)

layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
