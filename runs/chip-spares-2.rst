chip-spares-2: the chip's spares planned from its placed logic
==============================================================

Release-6 missed the chip's spare targets with ten-cell islands on a 180 x 160 um grid: 70 islands,
700 cells, 3.87% of the placed cells, and a worst reach of 119.4 um to an island's centre. The
targets are 1.5 to 3% of the placed cells, with every logic cell within about 100 um of a spare flop,
mux, NAND, NOR and inverter. We counted what a cover of the placed logic needs, moved the island
choice behind legalization, and cut the island to the kinds that the fixes so far took (plan, Spare
cells). The layout is that of commit c4d4540, both levels built with ``make gds-chip THREADS=8``.

What the logic asks for
-----------------------

A greedy cover of release-6's 17,395 final logic cells, with candidate places every 20 um in every
row off the macros and out of the RES pad strip, needed 77 islands at 90 um and 76 at 95 um to an
island's centre. At ten cells an island that is 4.3% of the placed cells, so the island had to
shrink. Six cells (flop, mux, NAND, NOR, inverter, tie-low) give 2.6 to 2.8%.

Placements tried
----------------

All three were run on release-6's floorplan with the new place stage, then measured on the placed DEF
with the distance to each of the five kinds (scratch runs, not kept).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - placement
     - islands
     - share
     - worst reach
   * - cover after global placement, 90 um to the island's centre
     - 83
     - 3.10%
     - 119.8 um (14 cells unreachable)
   * - cover after legalization, free sites only, 97 um to each kind
     - 87
     - 3.25%
     - 119.1 um (342 cells unreachable)
   * - cover after legalization, 96 um to each kind, overlap allowed
     - 82
     - 3.07%
     - 99.6 um

The first took cell positions from global placement, where cells still overlap the SRAMs, so islands
were aimed at places that legalization empties. The second allowed an island only on free sites, and
the dense logic has no 29 um gap left. The third, with the later passes below, became the flow.

At the chip's final DEF the third still missed: three cells lay beyond 100 um. Two were the RES_CLK
cells that the clock tree script sets in front of the pad (``res_clk_match``, ``res_clk_delay``,
193.9 um), and one a repair buffer in the channel between the score SRAMs (``rebuffer5081``, 135.9
um). The pad's place now counts as a cell in the cover, and the test-mode hold stages add small
islands for any cell beyond 98 um. A trial that counted every soft-blocked channel as cells asked for
99 islands and was dropped.

Result
------

.. code-block:: text

   spares: 80 islands (4 dropped as redundant), 3 large and 77 small, 492 cells for a budget of 492, covering 15523 logic cells
   place: 15522 logic cells, worst distance to a spare of each kind 94.8 um (scan_lockup_4_6_tie)
   spares: the 80 islands in place leave 7 logic cells out of reach
   spares: 2 islands (0 dropped as redundant), 0 large and 2 small, 504 cells for a budget of 510, covering 16881 logic cells

   lrp_chip: 82 islands, 504 spare cells of 9047 um2, 2.76% of 18237 placed cells
   lrp_chip: worst distance 98.1 um (hold6075), centre of a logic cell to the centre of the nearest spare of each kind
   PASS spares lrp_chip: 0 faults in build/lrp_chip/6_final.def
   lrp_lanes: 36 islands, 360 spare cells of 5356 um2, 1.79% of 20073 placed cells
   lrp_lanes: worst distance 99.0 um (u_metal_bit_0.u_tie_low), centre of a logic cell to the centre of the nearest spare of each kind
   PASS spares lrp_lanes: 0 faults in build/lrp_lanes/6_final.def

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chip
     - release-6
     - chip-spares-2
   * - islands
     - 70 of ten cells
     - 82 (79 of six, 3 of ten)
   * - spare cells
     - 700
     - 504
   * - share of placed cells
     - 3.87%
     - 2.76%
   * - worst reach
     - 119.4 um to an island's centre
     - 98.1 um to each of five kinds

The partition keeps its grid. Measured to each kind its worst cell lies 99.0 um away (92.1 um to an
island's centre, as before).

Both ECOs ran on this base. Metal revision 1 took no spare, as before, and its two proofs gave
EQUIVALENT with the base layers equal. The IRQ_DISABLE trial, its mapping moved to this netlist's
names, took ``spare_013_flop``, ``spare_009_mux``, ``spare_009_nor`` and ``spare_007_inverter_a``,
16 to 69 um from their pins, with both proofs EQUIVALENT and the base layers equal.

Not checked here
----------------

Only the chip's sign-off timing groups ran on this layout (lrp_chip-150mhz: setup +0.196 ns, hold
+0.099 ns). The release record gives the full sign-off. An ``and_or`` or ``buffer`` spare stands only
in the three large islands, so a fix that needs one may reach farther than 100 um. The cover is
greedy, so fewer islands may serve, and its result moves with the placement: two builds of
this flow ended with 82 and 83 islands.
