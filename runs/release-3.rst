release-3: the release sign-off of Setebos-LRP 1.1 with the ECO stage
=====================================================================

Release 1.1 is commit 2a3f279: the design of 616209c (release-2), whose RTL,
constraints and layout scripts it keeps, with the metal-only ECO stage, its
checks and their failure tests added. We cloned it into an empty folder, made
``build/`` a link to an empty folder of its own, and ran ``make signoff
THREADS=8``: both levels from synthesis to the filled GDS, the sign-off of
``lrp_lanes`` and of ``lrp_chip``, then ``make checks test-checks``, which now
include the ECO stage's tests and therefore run the stage for metal revision 1.
Then, in the same checkout, ``make handoff test-handoff`` and ``make
timing-groups TIMING_RUN_NAME=release-3``.

The run started at 18:43 UTC and took 31 min 45 s of wall time and 158 min of
processor time, on a 15-core machine with 48 GB, which also ran the ECO trial's
partial sign-off at 4 threads for most of that time. The machine's memory in
use peaked at 21.5 GB with both runs together. Times are of this run and
machine only. Every make target ended with exit 0.

Sign-off
--------

The partition:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 134 s
   PASS  lvs          9 of 9 items passed, 199 s
   PASS  drc          3 of 3 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 393 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lrp_lanes: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The chip:

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 60 s
   PASS  slack        60 of 60 items passed, 91 s
   PASS  lvs          28 of 28 items passed, 724 s
   PASS  mutants      2 of 2 items passed, 803 s
   PASS  drc          3 of 3 items passed, 1183 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lrp_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in the clone, whose folder had no copy of
the specification's locked limits beside it (``N/A lock``). It was run on its
own at the same locked files in the project's working checkout:

.. code-block:: text

   signoff run signoff/lrp_chip.toml --only lock --out build/signoff/lock_chip
   PASS  lock         2 of 2 items passed, 0 s
   signoff run signoff/lrp_lanes.toml --only lock --out build/signoff/lock_lanes
   PASS  lock         2 of 2 items passed, 0 s
   signoff lock
   LOCK PASS

The project checks, all ten passed:

.. code-block:: text

   PASS utilization placed 52.5% (target 52%, at most 53%)
   PASS flat_timing setup          slow WNS   0.285 ns  SPI_MOSI -> u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
   PASS flat_timing setup          fast WNS   0.218 ns  SPI_MOSI -> u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
   PASS clock_insertion RES_CLK_DIV slow 3.065 ns (limit 3.50, earliest 3.025)
   PASS res_skew slow 0.850 ns at RES_D_1 (limit 1.00)
   PASS res_skew fast 0.317 ns at RES_D_1 (limit 1.00)
   PASS ir_split sum: 0.390% of the supply across 2 levels (limit 3%)
   PASS current_density lrp_chip VDD: worst 30.6% of the limit on Metal1 (0.080 of 0.260 mA)
   PASS spares lrp_chip: 0 faults in build/lrp_chip/6_final.def
   PASS check-utilization ... PASS check-spares   (10 checks)

``make test-checks`` ran 27 failure tests, among them the six of the ECO stage,
and each check failed on its bad input as it should:

.. code-block:: text

   test base_layers_moved_cell: FAIL base_layers: Activ.drawing (1/0): 7 differences (5400227 and 5400227 shapes) in (380.92,1497.58;384.315,1500.06)
   test base_layers_removed_fill: FAIL base_layers: Activ.filler (1/22): 1 differences (15861 and 15860 shapes) in (41.4,60.01;46.4,65.01)
   test eco_held_net_moved: FAIL eco_def: net _00001_ has other pins or wiring
   test eco_bench_release_rtl: FAIL eco bench trial_irq_disable release_rtl_as_fixed registers: BENCH FAIL IRQ high with IRQ_DISABLE set (at 1502191.731 ns), expected PASS
   test eco_timing_missing_net: FAIL eco_timing func slow: no net no_such_net
   test eco_equiv_unpatched_rtl: FAIL equivalence: Verdict: NOT-EQUIVALENT (exit 1)

``make handoff test-handoff`` wrote the views with a manifest of checkout
2a3f27917c61 (no local change) and both sign-off runs at SIGNOFF PASS, and its
eight failure tests passed. ``make timing-groups`` passed in all six mode and
corner sessions; the page changed only in the run and commit it names.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-2 (616209c)
     - release-3 (2a3f279)
   * - chip setup at slow, worst corner
     - +0.286 ns, +0.217 ns (typical)
     - +0.286 ns, +0.217 ns (typical); +0.217 ns at fast
   * - chip hold
     - +0.063 ns (shift, fast)
     - +0.063 ns (capture, fast)
   * - partition setup, hold
     - +1.256 ns, +0.052 ns
     - +1.223 ns, +0.052 ns
   * - RES skew at slow, fast
     - 0.850, 0.317 ns
     - 0.850, 0.317 ns
   * - insertion CLK, TS_CLK, SCLK, RES_CLK_DIV
     - 2.41, 1.21, 3.04, 3.07 ns
     - 2.41, 1.21, 3.04, 3.07 ns
   * - IR drop chip, partition
     - 0.333%, 0.057%
     - 0.333%, 0.057%
   * - power at typical
     - 47.2 mW
     - 47.2 mW (partition 11.95 mW)
   * - synthesized cells, chip and partition
     - 17,267 and 15,950
     - 17,267 and 15,950
   * - mutants caught, chip and partition
     - 26/30, 17/20; 29/30, 19/20
     - 26/30, 17/20; 29/30, 19/20
   * - coverage, chip lines and branches
     - 100%, 99.79%
     - 100%, 99.79%
   * - spares, chip and partition
     - 670 (3.03%), 360 (1.85%)
     - 670 (3.03%, worst 120.0 um, 169.4 um along x and y), 360 (1.85%,
       92.1 um, 130.3 um)
   * - endpoints excepted
     - 242 of 24,082 under 15 exceptions
     - the same

The chip's hold figure is the same value; the two modes tie at +0.063 ns. The
release-2 record gives +1.256 ns for the partition's setup. The timing page
made from release-2's build gives +1.223 ns from the partition's sign-off run,
as this run does, so the record's +1.256 ns was not that run's figure; the
README now quotes +1.223 ns.

The filled DEFs of both levels in this run are byte for byte those of the
build from a0d2cf6 that the ECO runs used (``runs/eco-metal-revision-1.rst``),
so the ECO runs stand on the released layout.
