release-1: the release sign-off of Setebos-LRP 1.0
==================================================

Release 1.0 is commit 9cd7989. We cloned it into an empty folder, made
``build/`` a link to an empty folder of its own, and ran ``make signoff
THREADS=4``: both levels from synthesis to the filled GDS, the sign-off of
``lrp_lanes`` and of ``lrp_chip``, then ``make checks test-checks``. The run
took 34 min 46 s of wall time on 4 threads, in at most 6.1 GB, and ended with
exit 0. The time is that of the machine that ran it (15 cores, 48 GB) and
varies between machines of that size. A second clean run, of 41283ea, which
differs from 9cd7989 in documents only, took 1 h 10 min 35 s on another
machine and gave every figure of the README's table again. The chip's lock check compared the locked limits and passed.

The partition:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  rtl          5 of 5 items passed, 93 s
   PASS  equiv        5 of 5 items passed, 93 s
   PASS  crossings    4 of 4 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 96 s
   PASS  corners      15 of 15 items passed, 97 s
   PASS  electrical   28 of 28 items passed, 97 s
   PASS  slack        63 of 63 items passed, 97 s
   PASS  grid         7 of 7 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  routing      6 of 6 items passed, 231 s
   PASS  bench        9 of 9 items passed, 296 s
   PASS  lvs          9 of 9 items passed, 315 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  clocks       15 of 15 items passed, 334 s
   PASS  constrained  26 of 26 items passed, 334 s
   PASS  sdc          29 of 29 items passed, 334 s
   PASS  gatesim      12 of 12 items passed, 473 s
   PASS  power        3 of 3 items passed, 478 s
   PASS  drc          3 of 3 items passed, 483 s
   PASS  ir           2 of 2 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The chip:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 8 s
   PASS  crossings    15 of 15 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  grid         11 of 11 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  bench        17 of 17 items passed, 131 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   28 of 28 items passed, 171 s
   PASS  corners      15 of 15 items passed, 173 s
   PASS  slack        60 of 60 items passed, 179 s
   PASS  power        5 of 5 items passed, 222 s
   PASS  clocks       27 of 27 items passed, 284 s
   PASS  constrained  26 of 26 items passed, 284 s
   PASS  exceptions   3 of 3 items passed, 285 s
   PASS  sdc          31 of 31 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  routing      6 of 6 items passed, 326 s
   PASS  ir           2 of 2 items passed, 340 s
   PASS  lvs          28 of 28 items passed, 630 s
   PASS  rtl          6 of 6 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  macros       27 of 27 items passed, 955 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults

The project checks, and their tests on bad inputs:

.. code-block:: text

   PASS utilization placed 52.4% (target 52%, at most 53%)
   PASS flat_timing setup          slow WNS   0.355 ns  SPI_MOSI -> u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
   PASS clock_insertion RES_CLK_DIV slow 3.231 ns (limit 3.50, earliest 3.212)
   PASS res_skew slow 0.939 ns at RES_D_0 (limit 1.00)
   PASS res_skew fast 0.336 ns at RES_D_0 (limit 1.00)
   PASS scan_shift balance: 937 to 939 flops, 0.2% apart (limit 10%)
   PASS ir_split sum: 0.388% of the supply across 2 levels (limit 3%)
   PASS die_tables: 55 bonded pads on 80 leads and the keep-out agree with build/lrp_chip/6_final.def
   PASS fill_timing lrp_chip func fast setup WNS   0.202 ns,   0.204 ns without fill
   PASS check-utilization
   PASS check-flat-timing
   PASS check-clock-insertion
   PASS check-res-skew
   PASS check-scan
   PASS check-x
   PASS check-power
   PASS check-pads
   PASS check-fill-timing
   test res_skew_weak_pad: FAIL res_skew fast 2.346 ns at RES_D_0 (limit 1.00)
   test scan_functional_mode: FAIL scan_shift chain 0: no bit came out in 1894 cycles (length 937)

Every test of a check ended on the FAIL line that it expects, sixteen in all.

The main figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``lrp_chip``
     - ``lrp_lanes``
   * - setup slack, worst corner (slow in func)
     - +0.224 ns (+0.355 ns)
     - +1.203 ns (+1.203 ns)
   * - hold slack, worst corner and mode
     - +0.082 ns
     - +0.060 ns
   * - excepted of timed endpoints, exceptions
     - 242 of 24,082, 15
     - 0 of 38,598, 2
   * - power at typical
     - 47.3 mW (the partition's 11.9 mW included)
     - 11.9 mW
   * - static IR drop
     - 0.327%
     - 0.061%
   * - synthesized cells
     - 17,441
     - 16,007
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - Activ and GatPoly density
     - 37.09% and 16.91%
     - (partition only, not judged)

Two attempts came before this one. The first clean run of commit cc6a7f2 found
that ``make signoff`` never built the partition's sign-off DEF in an empty
folder, so the partition's sign-off could not start (fixed in cc6a7f2). The
second, of cc6a7f2, signed off both levels, and its pad table check took
RES_VLD's new matching multiplexer, named ``u_pad_RES_VLD_match``, for a pad
(fixed in 9cd7989 by naming it ``res_vld_match`` and taking pads by their I/O
cells). The figures above are those of the run of 9cd7989, which equal those of
the second attempt.

Not run in this record: ``make handoff``, the board timing sheet and the
clock tree table, which read this run's folder and were made after it in the
same checkout (``runs/release-1-views.rst``).
