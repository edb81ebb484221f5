.. This file is generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads). Edit the layout, not this file.

.. table:: Pad list and bond map, generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads). Centres are in die coordinates (um).

   ====  =============  ===================  =====  ==========  ===============  ===========
   lead  pad            I/O cell             side   pad centre  bond pad centre  supply pair
   ====  =============  ===================  =====  ==========  ===============  ===========
   1     TS_D[15]       sg13g2_IOPadIn       west   230, 1970   105, 1970
   2     TS_D[14]       sg13g2_IOPadIn       west   230, 1886   105, 1886
   3     TS_D[13]       sg13g2_IOPadIn       west   230, 1802   105, 1802
   4     TS_D[12]       sg13g2_IOPadIn       west   230, 1718   105, 1718
   5     TS_D[11]       sg13g2_IOPadIn       west   230, 1634   105, 1634
   6     TS_D[10]       sg13g2_IOPadIn       west   230, 1550   105, 1550
   7     TS_D[9]        sg13g2_IOPadIn       west   230, 1466   105, 1466
   8     TS_D[8]        sg13g2_IOPadIn       west   230, 1382   105, 1382
   9     VSS            sg13g2_IOPadVss      west   230, 1298   105, 1298        core west
   10    TS_CLK         sg13g2_IOPadIn       west   230, 1214   105, 1214
   11    VDD            sg13g2_IOPadVdd      west   230, 1125   105, 1125        core west
   12    TS_VLD         sg13g2_IOPadIn       west   230, 1036   105, 1036
   13    TS_D[7]        sg13g2_IOPadIn       west   230, 952    105, 952
   14    TS_D[6]        sg13g2_IOPadIn       west   230, 868    105, 868
   15    TS_D[5]        sg13g2_IOPadIn       west   230, 784    105, 784
   16    TS_D[4]        sg13g2_IOPadIn       west   230, 700    105, 700
   17    TS_D[3]        sg13g2_IOPadIn       west   230, 616    105, 616
   18    TS_D[2]        sg13g2_IOPadIn       west   230, 532    105, 532
   19    TS_D[1]        sg13g2_IOPadIn       west   230, 448    105, 448
   20    TS_D[0]        sg13g2_IOPadIn       west   230, 364    105, 364
   21    not connected                       south
   22    not connected                       south
   23    not connected                       south
   24    not connected                       south
   25    TEST_MODE      sg13g2_IOPadIn       south  415, 230    415, 105
   26    SCAN_EN        sg13g2_IOPadIn       south  550, 230    550, 105
   27    IOVSS          sg13g2_IOPadIOVss    south  685, 230    685, 105         I/O south
   28    IOVDD          sg13g2_IOPadIOVdd    south  825, 230    825, 105         I/O south
   29    RST_N          sg13g2_IOPadIn       south  965, 230    965, 105
   30    VSS            sg13g2_IOPadVss      south  1100, 230   1100, 105        core south
   31    CLK            sg13g2_IOPadIn       south  1235, 230   1235, 105
   32    VDD            sg13g2_IOPadVdd      south  1375, 230   1375, 105        core south
   33    SCLK           sg13g2_IOPadIn       south  1515, 230   1515, 105
   34    SPI_CS_N       sg13g2_IOPadIn       south  1650, 230   1650, 105
   35    SPI_MOSI       sg13g2_IOPadIn       south  1785, 230   1785, 105
   36    SPI_MISO       sg13g2_IOPadOut16mA  south  1920, 230   1920, 105
   37    not connected                       south
   38    not connected                       south
   39    not connected                       south
   40    not connected                       south
   41    not connected                       east
   42    IRQ            sg13g2_IOPadOut16mA  east   2110, 377   2235, 377
   43    IOVSS          sg13g2_IOPadIOVss    east   2110, 474   2235, 474        I/O east 0
   44    IOVDD          sg13g2_IOPadIOVdd    east   2110, 576   2235, 576        I/O east 0
   45    RES_D[0]       sg13g2_IOPadOut16mA  east   2110, 678   2235, 678
   46    RES_D[1]       sg13g2_IOPadOut16mA  east   2110, 775   2235, 775
   47    RES_D[2]       sg13g2_IOPadOut16mA  east   2110, 872   2235, 872
   48    RES_D[3]       sg13g2_IOPadOut16mA  east   2110, 969   2235, 969
   49    VSS            sg13g2_IOPadVss      east   2110, 1066  2235, 1066       core east
   50    RES_CLK        sg13g2_IOPadOut16mA  east   2110, 1163  2235, 1163
   51    VDD            sg13g2_IOPadVdd      east   2110, 1265  2235, 1265       core east
   52    RES_D[4]       sg13g2_IOPadOut16mA  east   2110, 1367  2235, 1367
   53    RES_D[5]       sg13g2_IOPadOut16mA  east   2110, 1464  2235, 1464
   54    RES_D[6]       sg13g2_IOPadOut16mA  east   2110, 1561  2235, 1561
   55    RES_D[7]       sg13g2_IOPadOut16mA  east   2110, 1658  2235, 1658
   56    RES_VLD        sg13g2_IOPadOut16mA  east   2110, 1755  2235, 1755
   57    IOVDD          sg13g2_IOPadIOVdd    east   2110, 1857  2235, 1857       I/O east 1
   58    IOVSS          sg13g2_IOPadIOVss    east   2110, 1959  2235, 1959       I/O east 1
   59    not connected                       east
   60    not connected                       east
   61    not connected                       north
   62    not connected                       north
   63    not connected                       north
   64    not connected                       north
   65    not connected                       north
   66    not connected                       north
   67    not connected                       north
   68    MON_B          sg13g2_IOPadAnalog   north  1835, 2110  1835, 2235
   69    MON_A          sg13g2_IOPadAnalog   north  1735, 2110  1735, 2235
   70    IOVSS          sg13g2_IOPadIOVss    north  1448, 2110  1448, 2235       I/O north
   71    IOVDD          sg13g2_IOPadIOVdd    north  1156, 2110  1156, 2235       I/O north
   72    VSS            sg13g2_IOPadVss      north  864, 2110   864, 2235        core north
   73    VDD            sg13g2_IOPadVdd      north  572, 2110   572, 2235        core north
   74    not connected                       north
   75    not connected                       north
   76    not connected                       north
   77    not connected                       north
   78    not connected                       north
   79    not connected                       north
   80    not connected                       north
   ====  =============  ===================  =====  ==========  ===============  ===========

.. table:: Supply pairs, generated from the final DEF of lrp_chip by scripts/die_tables.py (make pads).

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
