# klayout -zz -r flow/common/fill_seal.py -rd input=GDS -rd clearance=UM
import math
import sys

import pya

layout = pya.Layout()
layout.read(input)
top_cell = layout.top_cell()
dbu = layout.dbu
boundary = pya.Region(top_cell.begin_shapes_rec(layout.layer(39, 4))).bbox()
inner = pya.Region(top_cell.begin_shapes_rec(layout.layer(39, 0))).holes()
if boundary.empty() or inner.is_empty():
    sys.exit("fill: no seal ring in " + input)

# MARGIN AND CORNERS
# The widest side of the ring with the clearance that fill keeps inside it, in microns, then the legs of
# the ring's bevelled inner corners at that clearance, as the side of a square at each corner.
usable = inner.sized(-int(round(float(clearance) / dbu)))
box = usable.bbox()
side = max(box.left - boundary.left, box.bottom - boundary.bottom, boundary.right - box.right,
           boundary.top - box.top) * dbu
corner = math.sqrt((pya.Region(box) - usable).area() / 2) * dbu
print(f"{side:.3f} {math.ceil(corner):.0f}")
