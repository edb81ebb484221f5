chip-spares-1: spare-cell islands in both levels
================================================

Both levels were built to GDS with the spare islands of ``flow/common/spares.tcl``
(commit 3ebd6af and the plan's settings), each layout stage at six threads.
We then ran sign-off's timing and layout groups on both levels, its logic group
on the chip, a whole run of the partition, the partition's DRC and LVS on its
rebuilt GDS, and the project's checks. The 1.0 figures are those of release-1.

Islands
-------

The placement stage of each level puts the islands in before its first global
placement and reports them:

.. code-block:: text

   spares: 36 islands on the grid, 0 added for reach, 0 row points out of reach
   place: 18506 logic cells, worst distance to a spare island 92.1 um (lane\[19\].u_lane/_0937_)

   spares: 61 islands on the grid, 9 added for reach, 0 row points out of reach
   place: 20459 logic cells, worst distance to a spare island 118.8 um (rebuffer4217)

``make check-spares`` on the final DEFs (the partition's sign-off DEF and its
filled DEF, the chip's filled DEF):

.. code-block:: text

   lrp_lanes: 36 islands, 360 spare cells of 5356 um2, 1.83% of 19717 placed cells
   lrp_lanes: worst distance 92.1 um (lane\[19\].u_lane/_0937_), centre of a logic cell to the centre of an island
   PASS spares lrp_lanes: 0 faults in build/lrp_lanes/6_final.def
   lrp_chip: 70 islands, 700 spare cells of 10415 um2, 3.15% of 22248 placed cells
   lrp_chip: worst distance 118.6 um (u_core\/u_spi_slave\/shift_in\[17\]$_DFF_PN0_), centre of a logic cell to the centre of an island
   PASS spares lrp_chip: 0 faults in build/lrp_chip/6_final.def

Every spare kept its master, place, orientation and FIXED status through
repair, the tree, test-mode hold repair, routing, the ECO stage and fill.

The chip's grid was chosen from trial grids on the floorplan, measured against
the cells of the 1.0 placement. Full coverage of every row at 100 um took 113
to 151 islands (5 to 7% of the cells) whatever the pitch, since the macros cut
the rows into short pieces and each piece's corners need their own island. A
staggered 180 x 160 um grid with a reach of 140 um gives 70 islands and
reaches the 1.0 cells within 120 um. The farthest cells are in the bottom rows
at the SPI pads and in the soft-blocked channel north of the partition.

The chip's cts log shows that dont_touch on the spare flops does not stop the
tree builder here (no ODB-0370), because their clock pin is on a tie net and
the builder never sees them. Repair leaves the tie nets alone with a warning:

.. code-block:: text

   [WARNING RSZ-9918] 70 constant output(s), such as spare_000_tie_low/L_LO, hold too many pins or too much
   wire and were left so.

Each tie_low net has 18 pins against the library's fanout limit of 8.
Sign-off's electrical check passes at both levels with these nets.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release-1
     - chip-spares-1
     - change
   * - chip setup, func, slow
     - +0.355 ns
     - +0.285 ns
     - -0.070
   * - chip setup, func, fast
     - +0.224 ns
     - +0.202 ns
     - -0.022
   * - chip hold, worst mode and corner
     - +0.082 ns
     - +0.075 ns
     - -0.007
   * - partition setup, slow
     - +1.203 ns
     - +1.153 ns
     - -0.050
   * - partition hold, fast
     - +0.060 ns
     - +0.067 ns
     - +0.007
   * - RES skew, slow
     - 0.939 ns (RES_D_0)
     - 0.948 ns (RES_VLD)
     - +0.009
   * - RES skew, fast
     - 0.336 ns
     - 0.310 ns
     - -0.026
   * - insertion CLK, TS_CLK
     - 2.576, 1.226 ns
     - 2.553, 1.223 ns
     - -0.023, -0.003
   * - insertion SCLK, RES_CLK_DIV
     - 3.131, 3.231 ns
     - 3.107, 3.184 ns
     - -0.024, -0.047
   * - IR drop, chip VDD
     - 0.327%
     - 0.327%
     - 0
   * - IR drop, partition
     - 0.061%
     - 0.054%
     - -0.007
   * - DC current density, chip VDD and VSS
     - 20.9%, 25.2% of the limit
     - 32.2%, 25.2% of the limit
     - +11.3, 0
   * - DC current density, partition VDD and VSS
     - 13.1%, 15.2% of the limit
     - 13.6%, 12.2% of the limit
     - +0.5, -3.0
   * - power on the workload
     - 47.24 mW
     - 47.31 mW
     - +0.07
   * - chip Metal1 to Metal5 after fill
     - 17.01, 23.87, 17.24, 17.21, 20.01%
     - 16.93, 23.87, 17.22, 17.23, 20.19%
     - within 0.2
   * - partition Metal1 to Metal5 after fill
     - 13.70, 26.99, 19.57, 24.51, 23.93%
     - 13.06, 26.51, 19.21, 24.86, 23.06%
     - within 0.9
   * - utilization, placed, spares apart
     - 52.4%
     - 52.5%
     - +0.1
   * - placed cells, chip and partition
     - 21,807 and 19,243
     - 22,526 and 19,937
     - +719, +694

The fill densities are those of the fill stage's logs. The chip's Activ and
GatPoly fill are unchanged (5.70% and 5.63% of the die in the stage's tiles).

Losses
------

The chip's worst setup path is the SPI_MOSI input at both corners, as in 1.0.
Its cells sit in the bottom rows next to the SPI pads, about 80 um south of the
nearest island, so no island lies on it. The data arrive 0.05 ns later
(hold repair put an ``o21ai`` where 1.0 had a ``nand2b``) and the SCLK leaf
0.034 ns earlier:

.. code-block:: text

   release-1:     40.9188 data arrival, 42.8412 clock at request_data[0]/CLK,  0.3777 slack
   chip-spares-1: 40.9695 data arrival, 42.8077 clock at request_data[0]/CLK,  0.2851 slack

This is the placement of a whole chip around 70 fixed islands coming out
differently, not a cell of the islands on the path. We found no island
placement to change for it. The hold loss is the same port, SPI_MOSI into
``shift_in[0]`` in the shift mode at fast. Both stay positive.

The RES skew at slow now peaks at RES_VLD, 0.052 ns under the limit. Global
placement put the RES pad registers about 1 mm west of where 1.0 had them
(x 520 to 770 um instead of 1,560 to 1,630 um), next to the record buffer that
feeds them, so both the data and RES_CLK cross the chip from the group's leaf
buffers to the east pads. The matched paths still agree within 0.95 ns. Nothing
holds those registers near the pads, in 1.0 either. A placement region for them
beside the east strip would restore the margin, but it changes the RES scheme
and needs its own run, so it is left as it is.

Partition setup lost 0.05 ns of its 1.2 ns, from the islands in the lane
array's rows.

The chip's worst VDD current density moved to a Metal1 pin of a hold buffer
(``hold6093``, at 360.8, 1341.9) in the west strip, 5 um from the core's edge,
where placement now packs the capture logic's hold cells more densely on one
rail. No island is within 100 um of it, and it stays at a third of the limit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``lrp_lanes --only timing,layout``
     - 14 passed
   * - ``lrp_lanes`` whole run
     - 25 passed, DRC and LVS failed on a stale GDS (below)
   * - ``lrp_lanes --only drc,lvs`` on the rebuilt GDS
     - both pass
   * - ``lrp_chip --only timing,layout``
     - 13 passed, power and IR could not run without the partition's report
   * - ``lrp_chip --only power,ir`` after the partition's whole run
     - both pass
   * - ``lrp_chip --only logic``
     - size, structure, crossings, equiv and rtl pass
   * - ``lrp_chip --only drc,lvs`` on the rebuilt GDS
     - DRC passes (863 rules with density), LVS passes 28 of 29 items

Structure reports nothing for the spares: their open outputs, tied inputs and
the flops held in reset are not listed as constant outputs, unread inputs or
undriven nets, and no ``[[allow]]`` entry was needed. Equivalence and the RTL
comparison pass, since the spares drive nothing. The electrical check passes
with the 18-pin tie nets, and the timed endpoints stay at 24,082 at the chip and
38,598 in the partition, so the spare flops add no timing endpoint.

The partition's whole run failed DRC and LVS because its GDS had not been
rebuilt. The build folder had been copied from 1.0, and make did not remake
``6_merged.gds`` from the new ``6_fill.def``, whose rule has no recipe of its
own, yet it rebuilt ``6_final.gds`` from the stale merge. After the stale file
was removed, both GDS files were built again and the partition's DRC and LVS
passed. A clean build folder does not meet this.

Flat timing, clock insertion and RES skew first failed at both corners on the
spares:

.. code-block:: text

   FAIL res_skew: 324 drivers in u_lanes without parasitics (see build/checks/flat/unannotated_slow.txt)

The 324 are nine outputs of each of the 36 islands in the partition: eight
open outputs and the tie_high output on its one-pin net, none of which has a
wire and so none has parasitics. With
``scripts/flat_design.tcl`` made to leave ``u_lanes/spare_*`` out of that
count, the three checks pass with the figures above, and ``make checks`` passes
all ten checks, check-spares included. That change to the flat design script
is still to land, and until it does those three checks fail on any layout with
spares.

The chip's LVS compared 93,238 instances, 22,584 nets and 43 ports with no
open, short or port fault, and stopped on one item only:

.. code-block:: text

   error inside/lrp_lanes: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The chip's configuration takes the partition's standing from its whole run in
``build/signoff/lrp_lanes``, whose LVS had failed on the stale GDS. The
partition's LVS on the rebuilt GDS passed in a run of its own, which that item
does not read. A whole partition run on the rebuilt GDS, ahead of the chip's,
settles it, as ``make signoff`` orders them.

Not run
-------

A whole sign-off of either level on the final GDS, and a clean-checkout
``make signoff``, were not run.

``make test-checks`` ran with the same change to the flat design script, and
every case failed its bad input as it should. The spare cases printed:

.. code-block:: text

   test spares_moved: FAIL spares lrp_lanes: 1 faults in build/checks/tests/spare_moved.def
   test spares_rewired: FAIL spares lrp_chip: 2 faults in build/checks/tests/spare_rewired.def
   test spares_missing_def: FAIL spares: cannot read build/checks/tests/missing.def (No such file or directory)
