# klayout -zz -r flow/lrp_chip/gds.py -rd def_file=DEF -rd top=NAME -rd lefs="..." -rd gds_files="..."
#   -rd partition_gds=GDS -rd keepout_cells="..." -rd out_file=GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF WITH THE PLATFORM'S LAYER MAP
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# KEEP-OUTS
# The monitor's area stays empty on every layer, so it is marked as no-fill for each layer that fill
# reaches (datatype 23). Its outline is the SIZE of its abstract, which has no layout to measure.
def macro_size(name):
    for lef in lefs.split():
        inside = False
        for line in open(lef):
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return pya.DBox(0, 0, float(words[1]), float(words[3]))
    raise SystemExit(f"gds: no SIZE for {name} in the LEF files")

no_fill = [1, 5, 8, 10, 30, 50, 67, 126, 134]
keepouts = [inst.dcplx_trans * macro_size(inst.cell.name) for inst in top_cell.each_inst()
            if inst.cell.name in keepout_cells.split()]
for box in keepouts:
    for layer in no_fill:
        top_cell.shapes(layout.layer(layer, 23)).insert(box)
    print(f"gds: no fill in {box}")

# METAL FILL
# The DEF reader puts the database's fill into a cell of its own, which sign-off does not allow, so its
# shapes move into the top cell.
for inst in list(top_cell.each_inst()):
    if inst.cell.name == f"{top}_DEF_FILL":
        fill_cell = inst.cell_index
        inst.flatten()
        layout.delete_cell(fill_cell)
        print("gds: metal fill moved into the top cell")

# CELL VIEWS
# Every cell but the top and the vias that the DEF made is emptied and filled from the cells' GDS. The
# partition's GDS comes last and replaces the cells that it shares with the kit's, so that no shape is
# drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(partition_gds, replace)

# CHECKS
# The top's tree goes to a layout of its own, which leaves out the library cells that nothing places.
# Of the cells that the top places, only black boxes may stay empty.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
empty_allowed = set(os.environ.get("GDS_EMPTY_CELLS", "").split())
errors = 0
for index in result.top_cell().each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and cell.name not in empty_allowed:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

result.write(out_file)
print(f"gds: wrote {out_file} with {result.cells()} cells")
