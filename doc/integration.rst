Setebos-LRP integration notes
=============================

The chip is handed over as a flat, sealed and filled GDS of ``lrp_chip`` with
its pad ring, together with the views below. The lane array ``lrp_lanes`` is
hardened first and placed in the chip as a macro. Sign-off runs on both levels,
and the chip is signed off flat, pad ring included, at the slow and fast
corners.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - instance
     - contents
   * - ``lrp_chip``
     - top
     - 55 pads, ``u_core`` (``lrp_core``), ``u_lanes`` (``lrp_lanes``),
       ``u_ptmon`` (``lrp_ptmon``, black box)
   * - ``lrp_core``
     - ``u_core``
     - all logic outside the lanes, with ``u_engine`` (``lrp_engine``) holding
       the nine SRAMs
   * - ``lrp_lanes``
     - ``u_lanes``
     - hardened partition of 20 lanes, 800 x 800 um, no SRAM

Views handed off
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - ``lrp_chip`` flat, 2,340 x 2,340 um, with seal ring and metal fill, the
       SRAM, I/O and bond pad cells and the partition merged under the final
       DEF, the monitor's area empty
   * - LEF
     - abstract of ``lrp_lanes`` (pins on its west, north and south edges,
       supply pins on TopMetal1) and of the monitor keep-out
   * - Liberty
     - ``lrp_lanes`` at the slow (1.08 V, 125 C), typical and fast (1.32 V,
       -40 C) corners, written from an SDC without driving cells
   * - netlist
     - routed Verilog of both levels
   * - SPEF
     - extracted parasitics of both levels at each corner
   * - SDC
     - one per mode (func, shift, capture) and level, with the clock names
       CLK, TS_CLK, SCLK, RES_CLK_DIV and RES_CLK at the chip and CLK on
       ``clk`` in the partition

The Makefile rebuilds the partition's GDS and abstract from a clean checkout
(``make handoff-lanes``) and the chip's sealed and filled GDS (``make
gds-chip``). A hand-off target for the chip's other views is not in the
Makefile yet.

Monitor keep-out
----------------

The process and temperature monitor is designed by the analog team and placed
in a 400 x 400 um keep-out at the north-east corner of the core. The keep-out
covers every layer, and no strap or signal crosses it. We deliver its abstract
(``lrp_ptmon``) as a LEF macro of 400 x 400 um with an obstruction on every
routing and top metal layer and these pins:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - pin
     - use
     - place
   * - MON_A
     - analog
     - north edge, west of MON_B, wired straight to the MON_A pad (lead 69)
   * - MON_B
     - analog
     - north edge, wired straight to the MON_B pad (lead 68)
   * - VDD
     - power
     - TopMetal1 strip along the west edge, reached from the chip's TopMetal2
   * - VSS
     - ground
     - TopMetal1 strip along the west edge, beside VDD

MON_A and MON_B are Metal4 pins at 150 um and 250 um from the keep-out's west
edge. A Liberty view per corner with no
timing arcs and a stub model with MON_A and MON_B stand in for the monitor in
timing and simulation. MON_A and MON_B are not timed.

Pads and bond map
-----------------

The pad list by side, the pad sites and the bond map to the 80-lead QFN are in
the plan's section on pads and bond map. The port functions are in the
interface specification.

Board timing sheet
------------------

All loads are 10 pF. Delays are at the chip pins, against the clock named.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - signal
     - clock
     - period
     - budget
   * - TS_D[15:0], TS_VLD
     - TS_CLK rising
     - 10 ns
     - input delay at most 4.5 ns and at least 1.0 ns
   * - RES_D[7:0], RES_VLD
     - RES_CLK rising
     - 16.667 ns
     - valid at least 7.5 ns before the next RES_CLK rising edge (the board
       samples there); data-to-clock skew at the pads within 1.0 ns at both
       corners
   * - SPI_MOSI, SPI_CS_N
     - SCLK
     - 40 ns
     - input delay at most 18 ns from the falling edge at which the master
       drives them, at least 0 ns; sampled on rising
   * - SPI_MISO
     - SCLK
     - 40 ns
     - output delay 18 ns; driven from a rising edge, sampled by the master
       on the next one
   * - RST_N
     - none
     - none
     - asynchronous; low for at least 4 CLK and 4 TS_CLK cycles; no SPI frame
       may begin within 8 CLK cycles of its release
   * - all ports, test modes
     - CLK
     - 40 ns
     - 40% of the period outside the chip, in and out

Test mode and scan
------------------

TEST_MODE at 1 selects the test modes, in which the TS_CLK and SCLK domains
take CLK and every reset comes from RST_N. SCAN_EN at 1 shifts and at 0
captures. CLK runs at up to 25 MHz in both modes.

There are eight scan chains, with scan-in on TS_D[7:0] and scan-out on
RES_D[7:0]. Each chain has one segment in the core and one in ``lrp_lanes``,
balanced within 10%, and is stitched after placement. The routed chip has
chains of 937 to 939 flops and lockup latches (checks-scan), a shift of about
38 us per load at 25 MHz. RES_CLK and RES_VLD keep their function in the test
modes.

Known limitations
-----------------

- Pixels shorter than 15 words cost about 1,036 CLK cycles each, more than the
  throughput formula allows, because the two scans of the peak search are the
  bound. This figure is derived. The bench measures 1,035 cycles at 16 words
  and 14,336 at 256 (bound 14,536).
- A record can wait behind the coarse passes of the next pixel, up to 26,624
  CLK cycles behind a 512-word pixel, because records leave in pixel order.
- Pixels arriving faster on average than they are processed fill the four
  timestamp banks, and whole pixels are then dropped. The pixel numbers in the
  records show where.
- Configuration or weight tables written while pixels are in flight may apply
  to them or not, so hosts write them between bursts.
- The SPI input margin at slow (+0.46 ns of setup in sign-off's chip timing,
  chip-signoff-4) rests on the delay cells at the SCLK root.
- The chip's GDS fails the kit's density rules (31 markers): there is no Activ
  or GatPoly fill, and the metal fill leaves some 800 um windows below 25% over
  the partition and around the keep-out. Every other rule and LVS pass
  (chip-signoff-4). The chip is therefore not signed off.
- The chip's CLK tree takes about 2.2 ns behind the pad, over the plan's
  1.6 ns share, because it is balanced to the partition's internal registers.
  The 3.5 ns insertion target is met.
