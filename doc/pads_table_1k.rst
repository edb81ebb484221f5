.. This file is generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads). Edit the layout, not this file.

.. table:: Pad list and bond map, generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads). Centres are in die coordinates (um).

   ====  =============  ===================  =====  ==========  ===============  ===========
   lead  pad            I/O cell             side   pad centre  bond pad centre  supply pair
   ====  =============  ===================  =====  ==========  ===============  ===========
   1     TS_D[15]       sg13g2_IOPadIn       west   230, 2030   105, 2030
   2     TS_D[14]       sg13g2_IOPadIn       west   230, 1943   105, 1943
   3     TS_D[13]       sg13g2_IOPadIn       west   230, 1856   105, 1856
   4     TS_D[12]       sg13g2_IOPadIn       west   230, 1769   105, 1769
   5     TS_D[11]       sg13g2_IOPadIn       west   230, 1682   105, 1682
   6     TS_D[10]       sg13g2_IOPadIn       west   230, 1595   105, 1595
   7     TS_D[9]        sg13g2_IOPadIn       west   230, 1508   105, 1508
   8     TS_D[8]        sg13g2_IOPadIn       west   230, 1421   105, 1421
   9     VSS            sg13g2_IOPadVss      west   230, 1334   105, 1334        core west
   10    TS_CLK         sg13g2_IOPadIn       west   230, 1247   105, 1247
   11    VDD            sg13g2_IOPadVdd      west   230, 1155   105, 1155        core west
   12    TS_VLD         sg13g2_IOPadIn       west   230, 1063   105, 1063
   13    TS_D[7]        sg13g2_IOPadIn       west   230, 976    105, 976
   14    TS_D[6]        sg13g2_IOPadIn       west   230, 889    105, 889
   15    TS_D[5]        sg13g2_IOPadIn       west   230, 802    105, 802
   16    TS_D[4]        sg13g2_IOPadIn       west   230, 715    105, 715
   17    TS_D[3]        sg13g2_IOPadIn       west   230, 628    105, 628
   18    TS_D[2]        sg13g2_IOPadIn       west   230, 541    105, 541
   19    TS_D[1]        sg13g2_IOPadIn       west   230, 454    105, 454
   20    TS_D[0]        sg13g2_IOPadIn       west   230, 367    105, 367
   21    not connected                       south
   22    not connected                       south
   23    not connected                       south
   24    not connected                       south
   25    TEST_MODE      sg13g2_IOPadIn       south  420, 230    420, 105
   26    SCAN_EN        sg13g2_IOPadIn       south  560, 230    560, 105
   27    IOVSS          sg13g2_IOPadIOVss    south  700, 230    700, 105         I/O south
   28    IOVDD          sg13g2_IOPadIOVdd    south  845, 230    845, 105         I/O south
   29    RST_N          sg13g2_IOPadIn       south  990, 230    990, 105
   30    VSS            sg13g2_IOPadVss      south  1130, 230   1130, 105        core south
   31    CLK            sg13g2_IOPadIn       south  1270, 230   1270, 105
   32    VDD            sg13g2_IOPadVdd      south  1415, 230   1415, 105        core south
   33    SCLK           sg13g2_IOPadIn       south  1560, 230   1560, 105
   34    SPI_CS_N       sg13g2_IOPadIn       south  1700, 230   1700, 105
   35    SPI_MOSI       sg13g2_IOPadIn       south  1840, 230   1840, 105
   36    SPI_MISO       sg13g2_IOPadOut16mA  south  1980, 230   1980, 105
   37    not connected                       south
   38    not connected                       south
   39    not connected                       south
   40    not connected                       south
   41    not connected                       east
   42    IRQ            sg13g2_IOPadOut16mA  east   2170, 380   2295, 380
   43    IOVSS          sg13g2_IOPadIOVss    east   2170, 480   2295, 480        I/O east 0
   44    IOVDD          sg13g2_IOPadIOVdd    east   2170, 585   2295, 585        I/O east 0
   45    RES_D[0]       sg13g2_IOPadOut16mA  east   2170, 690   2295, 690
   46    RES_D[1]       sg13g2_IOPadOut16mA  east   2170, 790   2295, 790
   47    RES_D[2]       sg13g2_IOPadOut16mA  east   2170, 890   2295, 890
   48    RES_D[3]       sg13g2_IOPadOut16mA  east   2170, 990   2295, 990
   49    VSS            sg13g2_IOPadVss      east   2170, 1090  2295, 1090       core east
   50    RES_CLK        sg13g2_IOPadOut16mA  east   2170, 1190  2295, 1190
   51    VDD            sg13g2_IOPadVdd      east   2170, 1295  2295, 1295       core east
   52    RES_D[4]       sg13g2_IOPadOut16mA  east   2170, 1400  2295, 1400
   53    RES_D[5]       sg13g2_IOPadOut16mA  east   2170, 1500  2295, 1500
   54    RES_D[6]       sg13g2_IOPadOut16mA  east   2170, 1600  2295, 1600
   55    RES_D[7]       sg13g2_IOPadOut16mA  east   2170, 1700  2295, 1700
   56    RES_VLD        sg13g2_IOPadOut16mA  east   2170, 1800  2295, 1800
   57    IOVDD          sg13g2_IOPadIOVdd    east   2170, 1905  2295, 1905       I/O east 1
   58    IOVSS          sg13g2_IOPadIOVss    east   2170, 2010  2295, 2010       I/O east 1
   59    not connected                       east
   60    not connected                       east
   61    not connected                       north
   62    not connected                       north
   63    not connected                       north
   64    not connected                       north
   65    not connected                       north
   66    not connected                       north
   67    not connected                       north
   68    MON_B          sg13g2_IOPadAnalog   north  1895, 2170  1895, 2295
   69    MON_A          sg13g2_IOPadAnalog   north  1795, 2170  1795, 2295
   70    IOVSS          sg13g2_IOPadIOVss    north  1496, 2170  1496, 2295       I/O north
   71    IOVDD          sg13g2_IOPadIOVdd    north  1192, 2170  1192, 2295       I/O north
   72    VSS            sg13g2_IOPadVss      north  888, 2170   888, 2295        core north
   73    VDD            sg13g2_IOPadVdd      north  584, 2170   584, 2295        core north
   74    not connected                       north
   75    not connected                       north
   76    not connected                       north
   77    not connected                       north
   78    not connected                       north
   79    not connected                       north
   80    not connected                       north
   ====  =============  ===================  =====  ==========  ===============  ===========

.. table:: Supply pairs, generated from the final DEF of lrp_chip_1k by scripts/die_tables.py (make pads).

   ==========  ======  ====  ======  ====
   pair        supply  lead  ground  lead
   ==========  ======  ====  ======  ====
   core west   VDD     11    VSS     9
   I/O south   IOVDD   28    IOVSS   27
   core south  VDD     32    VSS     30
   I/O east 0  IOVDD   44    IOVSS   43
   core east   VDD     51    VSS     49
   I/O east 1  IOVDD   57    IOVSS   58
   I/O north   IOVDD   71    IOVSS   70
   core north  VDD     73    VSS     72
   ==========  ======  ====  ======  ====
