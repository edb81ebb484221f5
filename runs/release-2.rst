release-2: the release sign-off of Setebos-LRP 1.1
==================================================

Release 1.1 adds spare-cell islands to both levels and the REVISION register
with its metal-programmable bits. Its design is commit 616209c. We cloned it
into an empty folder, made ``build/`` a link to an empty folder of its own, and
ran ``make signoff THREADS=8``: both levels from synthesis to the filled GDS,
the sign-off of ``lrp_lanes`` and of ``lrp_chip``, then ``make checks
test-checks``. The machine had 15 cores and 48 GB and was shared with other
runs at the time, so the wall time, 27 min 48 s in at most 6.3 GB, is of this
run only.

Both levels were signed off and every project check passed. The run then
stopped in ``test-checks``, on the failure test of the timing page's script:

.. code-block:: text

   test empty_group: the script failed without saying so
   Error: timing_groups.tcl, 173 TypeError in method 'sta_to_db_net', argument 1 of type 'Net *'

The script looks for routed nets without parasitics, and an open output of a
spare gave it a net object that maps to no database net. The hand-off script
has the same search and stopped the same way. Both now pass over such pins
(commits e94d10d and 533c1f6). Neither script is an input of the layout or of
sign-off. ``make test-checks`` and ``make handoff test-handoff`` were then run
again in the same checkout with the two mended scripts, and passed.

The partition:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 8 s
   PASS  slack        63 of 63 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 362 s
   PASS  drc          3 of 3 items passed, 418 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The chip:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    16 of 16 items passed, 55 s
   PASS  slack        60 of 60 items passed, 83 s
   PASS  lvs          28 of 28 items passed, 703 s
   PASS  mutants      2 of 2 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1081 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults

The project checks:

.. code-block:: text

   PASS utilization placed 52.5% (target 52%, at most 53%)
   PASS flat_timing setup          slow WNS   0.285 ns  SPI_MOSI -> u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
   PASS clock_insertion RES_CLK_DIV slow 3.065 ns (limit 3.50, earliest 3.025)
   PASS res_skew slow 0.850 ns at RES_D_1 (limit 1.00)
   PASS res_skew fast 0.317 ns at RES_D_1 (limit 1.00)
   PASS ir_split sum: 0.390% of the supply across 2 levels (limit 3%)
   PASS spares lrp_chip: 0 faults in build/lrp_chip/6_final.def

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
   * - chip setup at slow, worst corner
     - +0.355 ns, +0.224 ns
     - +0.286 ns, +0.217 ns (typical)
   * - chip hold
     - +0.082 ns
     - +0.063 ns (shift, fast)
   * - partition setup, hold
     - +1.203 ns, +0.060 ns
     - +1.256 ns, +0.052 ns
   * - RES skew at slow, fast
     - 0.939, 0.336 ns
     - 0.850, 0.317 ns
   * - insertion CLK, TS_CLK, SCLK, RES_CLK_DIV
     - 2.58, 1.23, 3.13, 3.23 ns
     - 2.41, 1.21, 3.04, 3.07 ns
   * - IR drop chip, partition
     - 0.327%, 0.061%
     - 0.333%, 0.057%
   * - worst current density (chip)
     - 25% of the limit
     - 30.6% of the limit
   * - power at typical
     - 47.3 mW
     - 47.2 mW
   * - synthesized cells, chip and partition
     - 17,441 and 16,007
     - 17,267 and 15,950
   * - spare cells, chip and partition
     - none
     - 670 and 360 (3.03% and 1.85% of placed cells)
   * - mutants, chip and partition
     - 26/30, 17/20 and 29/30, 19/20
     - 26/30, 17/20 and 29/30, 19/20
   * - Activ, GatPoly fill tiles
     - 5.70%, 5.63% of the die
     - 5.69%, 5.64% of the die

The setup and hold losses come from the changed placement, not from paths
through an island. The partition's mutants are 27 of 30 and 18 of 20 by its own
bench alone, the figure that binds at a release, and 29 of 30 and 19 of 20 with
its port-level extra bench. Its survivors are the registers ``s6_weight`` and
``accumulator``, which are never read before they are written.

The layout picture and the generated documents (timing by path group, spare
and revision tie tables) come from this run's build. What this run did not
cover: the metal-only ECO of the revision, which has a record and a sign-off of
its own, and the stricter antenna deck, which was not run again.
