derivative-signoff-3: lrp_chip_1k laid out again, RES_CLK_DIV inside its budget
===============================================================================

Two items of ``lrp_chip_1k`` stood open after derivative-signoff-2: RES_CLK_DIV reached its
registers 3.593 ns after the CLK pad at slow, over the 3.5 ns budget, and its spare cells were 3.10%
of its placed cells, over 3%. Its chip was laid out twice more in the main checkout with
``make DERIVATIVE=1k THREADS=8 gds-chip``, each followed by ``signoff run signoff/lrp_chip_1k.toml
-j 8`` and ``make DERIVATIVE=1k THREADS=8 checks``. Layout B is the layout of 8a8f2e3, whose
settings were committed after these runs; layout A had the same scripts without its SCLK root
change. Its partition is unchanged, and its sign-off run of
derivative-signoff-2 (SIGNOFF PASS under the release bars) still holds.

Layout A: the divider on the tree's first level
-----------------------------------------------

With the RES registers beside their pads, the RES_CLK_DIV tree runs the whole east side, and the
divider hung from a leaf of the CLK tree, so that tree came on top of the CLK tree's. The clock tree
script now connects the divider's clock pin to the CLK tree's first level, as it does the test clock
feed, where the derivative's settings ask for it (``res_divider_first_level``). The released chip's
settings leave it on its leaf: the released chip, laid out again with the new script, gave the same
final DEF as release 1.4 (6e2d4f78).

Layout A (final DEF 01ca3724) gave SIGNOFF OPEN with 30 checks passed and only the mutants check open
(``tool:`` row), and the checks gave RES_CLK_DIV 1.435 ns. Setup had only +0.027 ns at slow, on
SPI_MOSI into ``u_spi_slave/request_address[0]``, and ``make check-fill-timing`` failed there:
-0.006 ns with the metal fill extracted and -0.001 ns without, by the flow's extraction. The path
carries three delay cells (1.58 ns at slow) that the test-mode hold repair put in for SPI_MOSI's hold
against CLK in the test modes (+0.180 ns at fast), since the derivative's delay cell in front of the
SPI clock mux moves the SPI registers later there. The checks run was stopped after the fill timing,
so its spares and later checks are not from layout A.

Layout B: a longer SCLK root delay
----------------------------------

The board changes SPI_MOSI 18 ns after SCLK falls, and the chain of delay cells at the SCLK root moves
the SPI registers' functional edge later to make up the rest of the half period. In the derivative
the last of its four cells is the larger one (``sg13g2_dlygate4sd3_1`` for ``sd2``), about 0.2 ns more
at slow. The test modes take CLK at the mux's other input, so their hold on SPI_MOSI is unchanged, and
MISO, launched on the same tree, has about 14 ns to spare.

.. code-block:: text

   SIGNOFF OPEN lrp_chip_1k (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - lrp_chip_1k
     - derivative-signoff-2 (9f512c7)
     - layout A
     - layout B
   * - final DEF
     - 
     - 01ca3724
     - 5cf2643e
   * - setup slack, worst (SPI_MOSI)
     - +0.127 ns (typical)
     - +0.027 ns (slow)
     - +0.203 ns (typical), +0.255 ns at slow
   * - hold slack, worst
     - +0.109 ns
     - +0.120 ns
     - +0.120 ns
   * - RES_CLK_DIV insertion at slow (budget 3.5 ns)
     - 3.593 ns
     - 1.435 ns
     - 1.421 ns
   * - SCLK insertion at slow
     - 2.888 ns
     - 2.888 ns
     - 3.194 ns
   * - test-mode port skew at slow (limit 1.2 ns)
     - 1.195 ns
     - 
     - 1.184 ns
   * - fill timing, chip func slow setup
     - passed
     - -0.006 ns
     - +0.224 ns
   * - clocked weight reset at the weight SRAM, slow setup / fast hold
     - 
     - +1.673 / +0.511 ns
     - +1.483 / +0.517 ns
   * - power at the workload, typical
     - 25.2 mW
     - 25.2 mW
     - 25.2 mW

Layout B's checks: 17 of 18 pass, among them the clock insertion (CLK 3.204, TS_CLK 1.594, SCLK 3.194,
RES_CLK_DIV 1.421 ns at slow), the flat timing (setup +0.255 ns at slow), the fill timing (+0.224 ns
with fill), the RES skew (0.389 ns at slow), the scan shift of every chain at both levels, the
strict antenna deck (0 markers), the reset crossing, and the new ``check-reset-arcs`` (the clocked
weight reset's clear at the weight SRAM: +1.483 ns at slow, hold +0.517 ns at fast). The spare
check fails (below). ``make -k DERIVATIVE=1k THREADS=8 test-checks`` on layout B then gave all 84 failure tests
as intended, the two new ones of ``check-reset-arcs`` among them (a database that the sign-off run
did not judge, and a stage pin that does not exist).

Spare cells
-----------

Both layouts placed 80 islands after placement, as before, and 12 more after the tree: 564 spare
cells. The islands added after the tree mark where the plan falls short: six stand at the east edge
(x 1960 to 1975 um), for the RES pad registers, their split buffers and pad multiplexers that the
clock tree script moves beside the pads, up to 271 um from the nearest planned island, and the rest
for test-mode hold buffers and clock buffers at the west edge and around the macros. Three settings
were tried on layout A's placement and dropped: islands added after placement reaching 99 um in
place of 98 (12 islands added after the tree), planning at 97 um in place of 95 with that (81 planned,
16 added, 594 cells), and a planning point in front of every RES pad, which stopped placement on a
point that no legal island reaches (and showed that the placement script then fails on an unset
variable, not with its own message). On layout B's settings, planning points in front of RES_CLK and
the eight RES data pads alone (RES_VLD's register stands beside RES_D_7's) planned 83 islands and
added 12 after the tree, 582 cells, so it was dropped too and layout B restored. The row
``spares-lrp_chip_1k`` stays, with this cause.

Tool rows tried again
---------------------

- ``lrp_chip_1k:mutants``: both sign-off runs above, and CI's function group on 8c965e4, stopped on
  the same fault: with no mutant on, run ``test=resets,words=1024,revision=0500`` fails on the
  instrumented model (``STATUS 0001 when idle``) and passes in the bench check.
- ``lrp_chip_metal_revision_3*:mutants``: ``signoff run signoff/lrp_chip_metal_revision_3.toml --only
  lock,design,bench,coverage,mutants -j 4`` at 8c965e4 stopped the same way on
  ``test=resets,revision=0403``.
- ``fill-parasitics``: fill-extraction-9.
