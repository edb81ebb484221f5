.. This file is generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Edit the layout, not this file.

.. table:: Revision tie cells, generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Names are flat and coordinates are die coordinates (um) of each cell's lower left corner. METAL_REVISION reads 0x00 in this layout.

   =================  ===============================  ===============  ===============  =============
   bit                wrapper                          u_tie_high       u_tie_low        value now
   =================  ===============================  ===============  ===============  =============
   METAL_REVISION[0]  u_core/u_reg_file/u_metal_bit_0  1471.2, 521.64   1473.12, 521.64  0 (u_tie_low)
   METAL_REVISION[1]  u_core/u_reg_file/u_metal_bit_1  1462.08, 525.42  1461.6, 521.64   0 (u_tie_low)
   METAL_REVISION[2]  u_core/u_reg_file/u_metal_bit_2  1549.92, 514.08  1551.84, 514.08  0 (u_tie_low)
   METAL_REVISION[3]  u_core/u_reg_file/u_metal_bit_3  1470.72, 525.42  1472.64, 525.42  0 (u_tie_low)
   METAL_REVISION[4]  u_lanes/u_metal_bit_0            1068.48, 676.62  1068.48, 669.06  0 (u_tie_low)
   METAL_REVISION[5]  u_lanes/u_metal_bit_1            1070.4, 676.62   1070.4, 669.06   0 (u_tie_low)
   METAL_REVISION[6]  u_lanes/u_metal_bit_2            1068.48, 672.84  1073.76, 669.06  0 (u_tie_low)
   METAL_REVISION[7]  u_lanes/u_metal_bit_3            1070.4, 672.84   1078.56, 669.06  0 (u_tie_low)
   =================  ===============================  ===============  ===============  =============
