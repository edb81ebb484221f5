# Bit 0 of the chip's metal revision goes from its tie-low cell to its tie-high cell.
tie u_core/u_reg_file/u_metal_bit_0 high
