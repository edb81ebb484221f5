# klayout -zz -r flow/common/fill_seal.py -rd input=GDS -rd clearance=UM
import sys

import pya

layout = pya.Layout()
layout.read(input)
top_cell = layout.top_cell()
boundary = pya.Region(top_cell.begin_shapes_rec(layout.layer(39, 4))).bbox()
inner = pya.Region(top_cell.begin_shapes_rec(layout.layer(39, 0))).holes().bbox()
if boundary.empty() or inner.empty():
    sys.exit("fill: no seal ring in " + input)

# The widest side of the ring, in microns, and the clearance that fill keeps inside it
side = max(inner.left - boundary.left, inner.bottom - boundary.bottom,
           boundary.right - inner.right, boundary.top - inner.top) * layout.dbu
print(f"{side + float(clearance):.3f}")
