.. This file is generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads). Edit the layout, not this file.

.. table:: Place of the keep-out, generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads). Coordinates are die coordinates (um).

   ========  =========  ===========  ===============  ===============  =========
   instance  master     orientation  lower left       upper right      size
   ========  =========  ===========  ===============  ===============  =========
   u_ptmon   lrp_ptmon  N            1644.8, 1644.98  2044.8, 2044.98  400 x 400
   ========  =========  ===========  ===============  ===============  =========

.. table:: Pins of the monitor, generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads). A supply pin's current is what its narrow side carries (mA).

   =====  ======  =========  ==================================  ===============  =======
   pin    use     layer      shape                               centre           current
   =====  ======  =========  ==================================  ===============  =======
   MON_A  analog  Metal4     1792.8, 2040.98 to 1796.8, 2044.98  1794.8, 2042.98
   MON_B  analog  Metal4     1892.8, 2040.98 to 1896.8, 2044.98  1894.8, 2042.98
   VDD    power   TopMetal1  1648.8, 1664.98 to 1656.8, 2024.98  1652.8, 1844.98  120
   VSS    ground  TopMetal1  1662.8, 1664.98 to 1670.8, 2024.98  1666.8, 1844.98  120
   =====  ======  =========  ==================================  ===============  =======

.. table:: Supply joints into the monitor, generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads). Currents are the technology LEF's DC limits (mA).

   ===  ===============  ==============  ===========  =========  =========  ===========
   pin  joint            strap           strap limit  cuts       cut limit  joint limit
   ===  ===============  ==============  ===========  =========  =========  ===========
   VDD  1652.8, 1955.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VDD  1652.8, 1855.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VDD  1652.8, 1755.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1666.8, 2005.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1666.8, 1905.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1666.8, 1805.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1666.8, 1705.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VDD  all joints                                                          240
   VSS  all joints                                                          320
   ===  ===============  ==============  ===========  =========  =========  ===========

.. table:: The chip's own shapes inside the keep-out, generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads). Every other layer is empty there.

   =========  =====  ======  ====================================
   layer      net    shapes  extent inside (um)
   =========  =====  ======  ====================================
   Metal4     MON_A  2       1794.24, 2044.56 to 1795.2, 2044.98
   Metal4     MON_B  2       1894.08, 2044.56 to 1895.04, 2044.98
   TopMetal2  VDD    3       1644.8, 1752.82 to 1656.8, 1957.82
   TopMetal2  VSS    4       1644.8, 1702.82 to 1670.8, 2007.82
   TopVia2    VDD    24      1652.8, 1755.32 to 1652.8, 1955.32
   TopVia2    VSS    32      1666.8, 1705.32 to 1666.8, 2005.32
   =========  =====  ======  ====================================
