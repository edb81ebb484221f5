# klayout -zz -r flow/common/eco_plant.py -rd input=GDS -rd top=NAME -rd fault=moved_cell|removed_fill -rd output=GDS
import re
import sys

import pya

layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
step = int(round(0.48 / layout.dbu))

# ONE CELL MOVED
# The first standard cell of the top, by name, goes one placement site east. Pads and I/O fillers,
# whose names are capitalised, are left alone.
if fault == "moved_cell":
    cells = sorted((inst for inst in top_cell.each_inst()
                    if re.match(r"sg13g2_[a-z]", inst.cell.name) and not inst.cell.name.startswith("sg13g2_fill")),
                   key=lambda inst: (inst.cell.name, inst.trans.disp.x, inst.trans.disp.y))
    if not cells:
        sys.exit("plant: no logic cell in the top cell")
    inst = cells[0]
    before = inst.trans.disp
    inst.transform(pya.Trans(step, 0))
    print(f"plant: {inst.cell.name} at {before} moved by {step * layout.dbu:.2f} um")

# ONE FILL TILE REMOVED
# The Activ fill tile nearest the die's south-west corner is deleted.
elif fault == "removed_fill":
    shapes = top_cell.shapes(layout.layer(1, 22))
    tiles = sorted(shapes.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not tiles:
        sys.exit("plant: no Activ fill in the top cell")
    print(f"plant: Activ fill tile {tiles[0].bbox().to_dtype(layout.dbu)} removed")
    shapes.erase(tiles[0])

else:
    sys.exit(f"plant: no fault named {fault}")

layout.write(output)
