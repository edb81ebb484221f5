.. This file is generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads). Edit the layout, not this file.

.. table:: Place of the keep-out, generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads). Coordinates are die coordinates (um).

   ========  =========  ===========  ==============  ==============  =========
   instance  master     orientation  lower left      upper right     size
   ========  =========  ===========  ==============  ==============  =========
   u_ptmon   lrp_ptmon  N            1584.8, 1584.5  1984.8, 1984.5  400 x 400
   ========  =========  ===========  ==============  ==============  =========

.. table:: Pins of the monitor, generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads). A supply pin's current is what its narrow side carries (mA).

   =====  ======  =========  ================================  ==============  =======
   pin    use     layer      shape                             centre          current
   =====  ======  =========  ================================  ==============  =======
   MON_A  analog  Metal4     1732.8, 1980.5 to 1736.8, 1984.5  1734.8, 1982.5
   MON_B  analog  Metal4     1832.8, 1980.5 to 1836.8, 1984.5  1834.8, 1982.5
   VDD    power   TopMetal1  1588.8, 1604.5 to 1596.8, 1964.5  1592.8, 1784.5  120
   VSS    ground  TopMetal1  1602.8, 1604.5 to 1610.8, 1964.5  1606.8, 1784.5  120
   =====  ======  =========  ================================  ==============  =======

.. table:: Supply joints into the monitor, generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads). Currents are the technology LEF's DC limits (mA).

   ===  ===============  ==============  ===========  =========  =========  ===========
   pin  joint            strap           strap limit  cuts       cut limit  joint limit
   ===  ===============  ==============  ===========  =========  =========  ===========
   VDD  1592.8, 1955.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VDD  1592.8, 1855.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VDD  1592.8, 1755.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VDD  1592.8, 1655.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1606.8, 1905.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1606.8, 1805.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1606.8, 1705.32  TopMetal2 5 um  80           8 TopVia2  80         80
   VSS  1606.8, 1606.16  TopMetal2 5 um  80           4 TopVia2  40         40
   VDD  all joints                                                          320
   VSS  all joints                                                          280
   ===  ===============  ==============  ===========  =========  =========  ===========

.. table:: The chip's own shapes inside the keep-out, generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads). Every other layer is empty there.

   =========  =====  ======  ===================================
   layer      net    shapes  extent inside (um)
   =========  =====  ======  ===================================
   Metal4     MON_A  2       1734.24, 1984.08 to 1735.2, 1984.5
   Metal4     MON_B  2       1834.08, 1984.08 to 1835.04, 1984.5
   TopMetal2  VDD    4       1584.8, 1652.82 to 1596.8, 1957.82
   TopMetal2  VSS    4       1584.8, 1602.82 to 1610.8, 1907.82
   TopVia2    VDD    32      1592.8, 1655.32 to 1592.8, 1955.32
   TopVia2    VSS    28      1606.8, 1606.16 to 1606.8, 1905.32
   =========  =====  ======  ===================================
