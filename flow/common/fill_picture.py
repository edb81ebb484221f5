# klayout -zz -r flow/common/fill_picture.py -rd input=GDS -rd top=NAME -rd box="X1 Y1 X2 Y2" -rd output=PNG
import os

import pya

view = pya.LayoutView()
view.load_layout(input, 0)
view.max_hier_levels = 20
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()
view.select_cell(layout.cell(top).cell_index(), 0)

# LAYERS
# Drawn metal in pale outline, fill in solid colours, so the tiles stand out against the cells.
shown = [
    ((1, 0), "#b0b0b0", 0),
    ((31, 0), "#e0e0e0", 0),
    ((8, 0), "#c8c8ff", 0),
    ((10, 0), "#c8e8ff", 0),
    ((67, 0), "#e8d0ff", 0),
    ((126, 0), "#ffe0c0", 0),
    ((39, 0), "#808080", 0),
    ((10, 22), "#3080ff", 1),
    ((67, 22), "#a040ff", 1),
    ((1, 22), "#20a020", 1),
    ((5, 22), "#e03020", 1),
]
view.clear_layers()
for (number, datatype), colour, solid in shown:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

x1, y1, x2, y2 = (float(value) for value in box.split())
view.zoom_box(pya.DBox(x1, y1, x2, y2))
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
view.save_image(output, 1200, 1200)
print(f"picture: wrote {output}")
