import pya

layout = pya.Layout()
layout.dbu = 0.001
layout.read(cells)
top_cell = layout.create_cell("antenna_case")
inverter = layout.cell("sg13g2_inv_1")

METAL2 = layout.layer(10, 0)
METAL3 = layout.layer(30, 0)
VIA1 = layout.layer(19, 0)
VIA2 = layout.layer(29, 0)


def box(layer, left, bottom, right, top):
    top_cell.shapes(layer).insert(pya.DBox(left, bottom, right, top))


# RECEIVER
# A 400 um Metal2 wire on the input of one inverter, whose gate area is 0.242 um2
top_cell.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))
box(VIA1, 0.37, 1.59, 0.56, 1.78)
box(METAL2, 0.32, 1.54, 400.32, 2.54)

# DRIVER
# The driving inverter's output joins the wire on Metal3 only, so the Metal2 wire is etched while the
# gate has no diffusion on its net. The kit's deck counts the driver as a diode and passes this.
top_cell.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(410.0, 0)))
box(VIA1, 410.875, 2.50, 411.065, 2.69)
box(METAL2, 410.82, 2.45, 411.12, 2.74)
box(VIA2, 399.50, 2.00, 399.69, 2.19)
box(VIA2, 410.875, 2.50, 411.065, 2.69)
box(METAL3, 399.30, 1.80, 411.12, 2.74)

options = pya.SaveLayoutOptions()
options.select_cell(top_cell.cell_index())
layout.write(output, options)
