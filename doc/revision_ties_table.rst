.. This file is generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Edit the layout, not this file.

.. table:: Revision tie cells, generated from the final DEF of each level by scripts/spare_tables.py (make spare-tables). Names are flat and coordinates are die coordinates (um) of each cell's lower left corner. METAL_REVISION reads 0x00 in this layout.

   =================  ===============================  ===============  ===============  =============
   bit                wrapper                          u_tie_high       u_tie_low        value now
   =================  ===============================  ===============  ===============  =============
   METAL_REVISION[0]  u_core/u_reg_file/u_metal_bit_0  1007.04, 604.8   1008.96, 604.8   0 (u_tie_low)
   METAL_REVISION[1]  u_core/u_reg_file/u_metal_bit_1  1030.08, 582.12  1032, 582.12     0 (u_tie_low)
   METAL_REVISION[2]  u_core/u_reg_file/u_metal_bit_2  1017.12, 619.92  1019.04, 619.92  0 (u_tie_low)
   METAL_REVISION[3]  u_core/u_reg_file/u_metal_bit_3  1022.88, 619.92  1024.8, 619.92   0 (u_tie_low)
   METAL_REVISION[4]  u_lanes/u_metal_bit_0            1068.48, 672.84  1068.48, 669.06  0 (u_tie_low)
   METAL_REVISION[5]  u_lanes/u_metal_bit_1            1072.32, 672.84  1072.32, 669.06  0 (u_tie_low)
   METAL_REVISION[6]  u_lanes/u_metal_bit_2            1070.4, 672.84   1070.4, 669.06   0 (u_tie_low)
   METAL_REVISION[7]  u_lanes/u_metal_bit_3            1074.24, 672.84  1074.24, 669.06  0 (u_tie_low)
   =================  ===============================  ===============  ===============  =============
