# klayout -zz -r flow/lrp_chip/gds.py -rd def_file=DEF -rd top=NAME -rd lefs="..." -rd gds_files="..."
#   -rd partition_gds=GDS -rd bond_pad=CELL -rd bond_offset="X Y" -rd out_file=GDS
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

# BOND PADS
# One before each pad, 70 um outside its edge and centred on its pad pin, as the floorplan placed them
# before it took them out of the database.
bond = layout.cell(bond_pad)
offset = pya.DCplxTrans(pya.DVector(float(bond_offset.split()[0]), float(bond_offset.split()[1])))
pads = [inst for inst in top_cell.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
for inst in pads:
    top_cell.insert(pya.DCellInstArray(bond.cell_index(), inst.dcplx_trans * offset))
print(f"gds: {len(pads)} bond pads")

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
