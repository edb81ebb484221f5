.. This file is generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Edit the layout, not this file.

.. table:: Revision tie cells, generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Names are flat and coordinates are die coordinates (um) of each cell's lower left corner. METAL_REVISION reads 0x00 in this layout.

   =================  ===============================  ===============  ===============  =============
   bit                wrapper                          u_tie_high       u_tie_low        value now
   =================  ===============================  ===============  ===============  =============
   METAL_REVISION[0]  u_core/u_reg_file/u_metal_bit_0  1488.48, 525.42  1486.56, 525.42  0 (u_tie_low)
   METAL_REVISION[1]  u_core/u_reg_file/u_metal_bit_1  1548, 502.74     1549.92, 502.74  0 (u_tie_low)
   METAL_REVISION[2]  u_core/u_reg_file/u_metal_bit_2  1437.12, 517.86  1433.76, 521.64  0 (u_tie_low)
   METAL_REVISION[3]  u_core/u_reg_file/u_metal_bit_3  1416.96, 544.32  1415.04, 544.32  0 (u_tie_low)
   METAL_REVISION[4]  u_lanes/u_metal_bit_0            1068.48, 676.62  1068.48, 669.06  0 (u_tie_low)
   METAL_REVISION[5]  u_lanes/u_metal_bit_1            1070.4, 676.62   1070.4, 669.06   0 (u_tie_low)
   METAL_REVISION[6]  u_lanes/u_metal_bit_2            1068.48, 672.84  1073.76, 669.06  0 (u_tie_low)
   METAL_REVISION[7]  u_lanes/u_metal_bit_3            1070.4, 672.84   1078.56, 669.06  0 (u_tie_low)
   =================  ===============================  ===============  ===============  =============
