chip-margins-1: the chip's two thinnest margins on the release-6 layout
=======================================================================

Release 1.3 (release-6) left two thin margins at the chip, both set by hold repair in the test
modes: the functional setup of SPI_MOSI, +0.055 ns at slow at both grades, and the hold of TS_D[14]
in shift and capture at fast with the metal fill, +0.016 ns (check-fill-timing). We traced both on
release-6's own databases, copied from its build, and then ran the chip's clock tree, routing, ECO
and fill stages again with the changes below, from release-6's placed database, into a folder of
their own.

Sign-off timing came from ``signoff run ... --only parasitics,slack,sdc,clocks`` (signoff 1.6d, ``-j
4``), on release-6's DEF and on scratch copies of its configuration that name another DEF or SDC.
Single paths came from sessions of our own in OpenROAD, one mode and corner each, on sign-off's
exported database and SPEF, with ``SIGNOFF_MODE`` and ``CLK_PERIOD`` set as the chip's
configurations set them. The first such session gave sign-off's figures of release-6 again (+0.0549
ns setup, +0.0689 ns hold).

SPI_MOSI
--------

In the functional mode SPI_MOSI is taken on SCLK rising, 2 ns after its 18 ns board delay ends, and
the SCLK root's 2.0 ns of delay cells widen that. Release-6 put three hold cells right behind its
pad, which all three of its loads share:

.. code-block:: text

   func, slow, release-6
   38.000 v SPI_MOSI (in)
   39.288 v u_pad_SPI_MOSI/p2c (sg13g2_IOPadIn)
   39.961 v hold5405/X (sg13g2_dlygate4sd3_1)
   40.594 v hold5406/X (sg13g2_dlygate4sd3_1)
   40.994 v hold5407/X (sg13g2_dlygate4sd2_1)
   41.151 v u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
    0.055   slack (MET)

With the three cells taken out of a copy of the routed database and their nets routed again, the
same path has +1.723 ns, and the test modes miss hold:

.. code-block:: text

   shift, fast, without the cells
   0.049 ^ u_core/u_spi_slave/shift_in[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   0.228 ^ spi_test_delay/X (sg13g2_dlygate4sd1_1)
   0.578 ^ u_core/u_spi_slave/shift_in[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.473   slack (VIOLATED)
   fail hold/capture/slow_1p08V_125C: -1.0246 ns, SPI_MOSI to u_core/u_spi_slave/shift_in[0]$_DFF_PN0_/D

The cells were asked for by the test ports' minimum input delay of 0 against CLK at the pin
(``set_input_delay -clock CLK -min 0.0 $test_inputs``), in capture, the first test mode that the
clock tree stage repairs (the shift pass added none), at the fast corner. There the flow needs
0.473 ns and its 0.1 ns margin, and the three cells give 0.612 ns. At slow they give 1.71 ns against
a need of 1.02 ns, and that is the functional setup lost. Release-5 needed two cells,
because its SPI tree had one level less (0.533 ns to the register at fast against 0.578 ns).

Behind the SCLK mux the SPI registers take CLK in the test modes through a delay cell
(``spi_test_delay``, 0.107 ns at fast), placed when they came 1.25 ns ahead of CLK's mean arrival at
the port registers, over sign-off's limit of 1.2 ns (design review L7). On release-6 without that
cell they are 0.79 ns ahead at slow, and the hold need falls to 0.388 ns at fast. The clock tree
stage now feeds the mux from the CLK tree's first level without it. Run from release-6's
placement, the test-mode repair then puts two cells on SPI_MOSI (0.50 ns at fast, 1.38 ns at slow):

.. code-block:: text

   func, slow, after
   39.288 v u_pad_SPI_MOSI/p2c (sg13g2_IOPadIn)
   39.961 v hold5422/X (sg13g2_dlygate4sd3_1)
   40.666 v hold5423/X (sg13g2_dlygate4sd3_1)
   40.860 v u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
    0.343   slack (MET)
   pass hold/capture/fast_1p32V_m40C: 0.10724 ns, SPI_MOSI to u_core/u_spi_slave/shift_in[0]$_DFF_PN0_/D
   pass port_skew/shift/slow_1p08V_125C/CLK: 0.79216 ns (at most 1.2)

A first trial fed the SCLK mux from the CLK pad's own net, ahead of the first level. The long wire
to the mux slowed the pad's output by 0.015 ns, which cost the SRAM reads at 150 MHz 0.04 ns
(+0.186 against +0.227 ns), and clocked the SPI registers 0.05 ns earlier without saving a hold cell
(+0.334 against +0.343 ns on SPI_MOSI), so the mux stays on the first level.

A test budget nearer a tester's own timing would take the cells away. We timed release-6 without the
SPI_MOSI cells with every test input applied at 40% of the cycle within 1 ns (-min 15, -max 17 ns).
Every slack was positive (setup +0.539 ns, SPI_CS_N recovery at fast, hold +0.117 ns), with
+1.723 ns on SPI_MOSI. Sign-off's sdc check refuses it, since the specification's limits hold the
test modes' minimum input delay at 0 or less:

.. code-block:: text

   fail input_delay/shift: SCLK, SPI_CS_N, SPI_MOSI and 18 more: [15, 17] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 16)

The test budget therefore stays at 0 to 16 ns, and SPI_MOSI keeps the hold delay that its
registers' test clock sets.

TS_D[14] with the fill
----------------------

The path is TS_D[14] to ``u_core/u_ts_capture/word[14]`` D at fast. Shift times it too, though the
scan flop takes SCD there, and capture gives the same slack. Its capture clock passes the CLK pad,
the first level, the TS_CLK mux and about ten levels of the TS_CLK tree (0.876 ns at fast), against
a pad and four cells of data. The clock tree stage repaired it to its 0.1 ns margin on placement
estimates, and the ECO stage leaves test-mode port paths alone. The wires and the fill then slow the
clock more than the data:

.. code-block:: text

   flow, placement estimate     +0.102 ns or more (capture, after the test-mode repair)
   sign-off extraction          +0.077 ns
   check-fill-timing, no fill   +0.041 ns
   check-fill-timing, fill      +0.016 ns

The first trial also let the ECO stage repair the timestamp inputs in the test modes. Its own
extraction read capture at +0.098 ns, above its 0.08 ns target, so it changed nothing, and that
change was dropped. The test-mode hold repair now takes TS_D and TS_VLD against a minimum input
delay 0.05 ns below their budget. Their functional setup against TS_CLK keeps +2.129 ns at slow
(+2.236 ns in release-6). The least test-mode hold with the fill is then +0.072 ns (TS_D[12]), and
+0.130 ns at sign-off (TS_D[14]).

Other test pins
---------------

In both test modes CLK has a period of 40 ns at either grade, and every input has an input delay of
0 to 16 ns and every output an output delay of 0 to 16 ns against it. TS_CLK, SCLK and TEST_MODE
time no path there. SCAN_EN and RST_N are held by case analysis in each mode, so no mode times their
changes. Timed as data in capture on release-6, a change at the CLK edge misses hold by 1.144 ns at
slow (SCAN_EN to ``u_core/u_ts_fifo/u_read_reset_sync/stage1`` SCE) and removal by 0.862 ns (RST_N
to ``u_core/u_clk_reset_sync/stage2``), and a change at 16 ns keeps over 16 ns of setup and
recovery. The interface specification now lets them change only with CLK stopped or from 2 ns to 16
ns after a rising edge, and the board timing sheets give that rule with the window that the test
budgets take of a tester.

Figures
-------

"After" is the clock tree, routing, ECO and fill stages with both changes, from release-6's placed
database. Both grades were timed on that one layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release-6
     - after
   * - SPI_MOSI setup at slow, func (both grades)
     - +0.055 ns
     - +0.343 ns
   * - SPI_MOSI test-mode hold at fast
     - +0.132 ns
     - +0.107 ns
   * - SPI_MOSI hold cells (delay at fast, slow)
     - 3 (0.61, 1.71 ns)
     - 2 (0.50, 1.38 ns)
   * - SPI registers' test clock at fast
     - 0.578 ns
     - 0.493 ns
   * - test-mode port skew at slow (limit 1.2)
     - 0.592 ns
     - 0.792 ns
   * - chip setup at slow, 120 MHz
     - +0.055 ns (SPI_MOSI)
     - +0.343 ns (SPI_MOSI)
   * - chip setup at slow, 150 MHz
     - +0.055 ns (SPI_MOSI)
     - +0.227 ns (SRAM read into ``ts_held``)
   * - chip hold, every mode
     - +0.069 ns (TS_D[15], shift)
     - +0.107 ns (SPI_MOSI, capture)
   * - test-mode hold at fast, fill check, with and without fill
     - +0.016, +0.041 ns
     - +0.072, +0.095 ns
   * - functional setup at slow, fill check, 120 and 150 MHz
     - +0.039, +0.039 ns
     - +0.323, +0.246 ns
   * - TS_D setup at slow, func
     - +2.236 ns
     - +2.129 ns
   * - cells added by the capture-mode hold repair
     - 107
     - 129

On the same layout the sign-off groups parasitics, slack, electrical, clocks, sdc, constrained and
exceptions passed at both grades. The same stages with the scripts of release-6 gave its 4_cts and
6_eco DEF files byte for byte.

On the new placement
--------------------

The release 1.4 layout places the chip again, with the planned spares (chip-spares-2). From that
placement, without ``spi_test_delay``, the SPI registers came 1.207 ns ahead of the mean at slow,
over the 1.2 ns limit, and sign-off's clocks group failed in shift and capture:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/CLK: 1.2072 ns (at most 1.2), u_core/u_spi_slave/miso_shift[15]$_DFF_PN0_/CLK at 1.051, mean 2.258; 4 of 23 port registers over

The feed therefore takes a buffer (``sg13g2_buf_1``) in place of the former delay cell, about half of
its delay. On that layout the skew is 1.098 ns, and SPI_MOSI carries two ``sg13g2_dlygate4sd3_1``
and one ``sg13g2_buf_1`` hold cells, with +0.250 ns of functional setup at slow and +0.196 ns at
typical, where it is the chip's worst setup (``--only timing`` of lrp_chip-150mhz, hold +0.099 ns).
The release record gives the figures of the released layout.

Not run
-------

Synthesis, floorplan and placement were not run again, and the next layout may differ where they
change. On the layout above we ran neither the other sign-off checks (DRC, LVS, antennas, power, IR,
equivalence, gate simulation) nor the project's flat timing, clock insertion, RES skew, scan shift,
power and spare checks. The board timing sheets were written again from release-6's sign-off runs
and RES skew logs, so their figures are release-6's, and only their text on the test modes is new.
