derivative-spares-1: tries against lrp_chip_1k's spare share
=============================================================

``lrp_chip_1k``'s spares are 3.14% of its placed cells on the layout of derivative-signoff-3 (564
cells in 92 islands, the plan's bound is 3%). Eighty islands are planned after placement and twelve
more are added after the tree. The pending row named the fix to try next: move the RES pad registers
beside their pads before the islands are planned.

Every try below ran in a scratch checkout of d4e940a. The scripts were changed there and not
committed, and the partition and the chip's netlist, floorplan and placement were copied from the main
build. Each try reran the chip's placement and tree stages: ``make DERIVATIVE=1k THREADS=4
build/lrp_chip_1k/4_cts.odb``, about 30 s. The share was read with ``scripts/check_spares.py`` on the
tree's DEF. Against the same placed cells that DEF gives 3.27% for layout B, where the routed one gives
3.14%, since routing's repairs add logic cells.

Where the islands added after the tree stand
--------------------------------------------

The analysis measured, for each cell of layout B's tree stage, the distance to the nearest spare of
each kind among the 80 planned islands only. It used a scratch script, not kept.

- 34 cells at the east edge (x 2008 to 2040 um) lie 98.5 to 277 um from some kind: the RES pad
  registers, their split buffers, the pad multiplexers, ``res_clk_match`` and ``res_clk_delay``. The
  pad multiplexers at x 2037 um lack the multiplexer kind, which stands at the west end of each island.
- 19 cells at the west edge and beside the macros lie 98.1 to 106 um away: test-mode hold delay cells
  at x 358 to 373 um, clock-tree buffers, and two data buffers. Two more lie 154 um away.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - change
     - planned
     - after the tree
     - share at the tree
   * - layout B as built (derivative-signoff-3)
     - 80
     - 12
     - 3.27% (3.14% routed)
   * - RES pad registers and the cells between them and their pads moved beside the pads before the
       islands
     - 83
     - 11
     - 94 islands, share not read
   * - the same, with planning points in front of RES_CLK and RES_D_0 to 7 at 3 um from the core's
       edge in place of 20 um
     - 85
     - 9
     - 94 islands, share not read
   * - buffers, inverters and delay cells added by the tree and the hold repair, and lacking at most
       10 um, moved toward the island nearest them until 1 um inside the reach, before the islands
       are added
     - 80
     - 10
     - 90 islands, share not read
   * - the same, 5 um inside the reach
     - 80
     - 9
     - 3.17%
   * - moved instead toward the nearest spare of the kind lacking most, 4 um inside the reach
     - 80
     - 10
     - 90 islands, share not read
   * - that, 8 um inside the reach, with the RES registers moved and the planning points above
     - 85
     - 3
     - 3.16%
   * - that, 8 um inside the reach, lacking at most 25 um, layout B's placement
     - 80
     - 7
     - 3.10% (2.99% routed)
   * - the same, with the clock-tree cells kept in place
     - 80
     - 10
     - 3.20%

The try at 25 um was routed and signed off in the scratch checkout: ``make DERIVATIVE=1k THREADS=4
build/lrp_chip_1k/6_final.def build/lrp_chip_1k/6_final.gds``, then ``signoff run
signoff/lrp_chip_1k.toml -j 4``. It gave 87 islands, 534 spare cells and 2.99% of 17,872 placed cells,
every cell within 97.5 um of each kind. The sign-off's clocks check failed:

.. code-block:: text

   FAIL  clocks       24 of 27 items passed, 469 s
           fail slew/func/typ_1p20V_25C: 150.69 ps (at most 150), u_core/u_result_port/divider$_DFF_PN0_/CLK; 1 of 3311 pins over

Every other check that finished passed: slack, corners, electrical, routing, equiv, IR, power and the
rest; mutants stayed open on its ``tool:`` row. The run was stopped after the mutants check. The
divider hangs on the CLK tree's root net, together with the first-level buffer, the TS_CLK mux and the
SPI test delay cell. None of the four moved, and layout B's router gave that pin 137.5 ps. The moved
cells changed the routing around it, and the root net's pin came out 13 ps slower. With clock-tree cells
kept in place, the moves do not bring the share under 3%.

Outcome
-------

None of these changes is kept. Layout B stays, and so does the pending row ``spares-lrp_chip_1k`` with
this record. The RES pad cells need islands at the east edge whether those islands are planned or
added, so moving the registers early only moves islands from one stage to the other. The moves come
within 0.01 points of the bound and depend on clock-tree buffers. A fix would have to take those moves
together with a root net for the RES_CLK_DIV divider that has room in its slew, such as a buffer of its
own, and then the derivative's sign-off, checks and failure tests would all have to run again.
