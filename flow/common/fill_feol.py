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
# Values of the kit's rule tables (AFil, GFil, Seal).
activ_size, activ_space = 5.0, 0.42           # AFil.a max width, AFil.b
poly_size, poly_space = 5.0, 0.8              # GFil.a max width, GFil.c
small_sizes = (2.0, 1.0)                      # AFil.a1 and GFil.b min width 1.0 and 0.7
# The kit's layout deck takes fill as Activ and GatPoly, so GatPoly fill over Activ fill would make a
# device. The two kinds keep the distance that AFil.c and GFil.d ask of fill to drawn shapes.
kind_space = 1.1
cell_clearance = 1.2                          # AFil.c, AFil.d, GFil.d, GFil.e are 1.0 to 1.1
seal_clearance = 5.0                          # Seal.b is 4.9 for drawn Activ
pattern = globals().get("stripes", "APPAPPP")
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
# Horizontal stripes, one large tile high, take Activ (A) or GatPoly (P) in the order of the pattern, so
# the two never overlap. Each stripe is one tile and its own spacing high, with the tile centred, and
# stripes of different kinds are moved apart to kind_space. Every tier keeps its tiles within its
# stripes, large tiles first and smaller ones in what they leave, so that the distance between stripes
# holds for all of them. The keep-out windows take Activ stripes alone, so elsewhere GatPoly takes five
# stripes in seven by default.
rules = {"A": (1, activ_size, activ_space), "P": (5, poly_size, poly_space)}
holder = layout.create_cell("fill_holder")
tiles = {}
for letter, (number, size, space) in rules.items():
    for name, side in (("large", size), ("small", small_sizes[0]), ("tiny", small_sizes[1])):
        cell = layout.create_cell(f"fill_{letter}_{name}")
        half = um(space / 2)
        cell.shapes(layer(number, 22)).insert(pya.Box(half, half, half + um(side), half + um(side)))
        tiles[letter, name] = (cell, um(side + space))


# offset and height of each stripe of a pattern, and the pattern's period, in database units
def stripes(letters):
    placed = []
    offset = 0
    for letter, following in zip(letters, letters[1:] + letters[0]):
        size, space = rules[letter][1:]
        placed.append((letter, offset, um(size + space)))
        offset += um(size + space)
        if following != letter:
            offset += um(kind_space - (space + rules[following][2]) / 2)
    return placed, offset


def tile(area, letters):
    placed, period = stripes(letters)
    for letter, offset, height in placed:
        space = rules[letter][2]
        band = pya.Region()
        for y in range(die.bottom + offset, die.top, period):
            band.insert(pya.Box(die.left, y, die.right, y + height))
        # The footprints hold half the spacing on each side, so the area grows by as much.
        rest = area.sized(um(space / 2)) & band
        for name in ("large", "small", "tiny"):
            cell, pitch = tiles[letter, name]
            part = pya.Region()
            holder.fill_region(rest, cell.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Vector(pitch, 0),
                               pya.Vector(0, pitch), None, part, pya.Vector(0, 0), None)
            rest = part


tile(free - activ_zone.sized(um(kind_space)), pattern)
tile(free & activ_zone, "A")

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
# A tile over a cell or a no-fill mark, in the seal ring's clearance, near the other kind of fill, or
# closer to its own kind than that kind's spacing is an error.
placed = {number: pya.Region(top_cell.shapes(layer(number, 22))) for number in (1, 5)}
errors = 0
for number, space in ((1, activ_space), (5, poly_space)):
    region = placed[number]
    crowded = region.space_check(um(space)).count() + region.count() - region.merged().count()
    for name, count in (("over a cell or a no-fill mark", (region & blocked).count()),
                        ("outside the fill area", (region - inside).count()),
                        (f"closer than {space} um to another", crowded)):
        if count:
            print(f"fill: {count} {number}/22 tiles {name}")
            errors += count
close = placed[1].separation_check(placed[5], um(kind_space)).count() + (placed[1] & placed[5]).count()
if close:
    print(f"fill: {close} places where Activ and GatPoly fill come closer than {kind_space} um")
    errors += close
if errors:
    sys.exit(1)

layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
