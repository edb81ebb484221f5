release-4: the release sign-off of Setebos-LRP 1.2
==================================================

Release 1.2 is commit 5cbea10: release 1.1 with the power measures of the
plan (Power recovery), base revision 2 and the covers of the power plan's
review. We cloned it into an empty folder beside the specification's locked
files, made ``build/`` a link to an empty folder of its own, and ran ``make
signoff THREADS=8``: both levels from synthesis to the filled GDS, the
sign-off of ``lrp_lanes`` and of ``lrp_chip``, then ``make checks
test-checks``. Then, in the same checkout, ``make handoff test-handoff``,
``make timing-groups TIMING_RUN_NAME=release-4``, ``make power-breakdown
POWER_RUN_NAME=release-4`` on the run's sign-off folders, and ``signoff
lock``.

The run started at 00:34 UTC and took 57 min 5 s of wall time and 210 min of
processor time, on a 15-core machine with 48 GB, which also ran a CI clone
(``.ci/run``, 14 min 16 s) for its first quarter hour. The largest process
held 5.9 GB. Times are of this run and machine only. ``make signoff`` and
every later target ended with exit 0.

Sign-off
--------

The lock was compared in the run, since the locked files lay beside the
clone.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        63 of 63 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 433 s
   PASS  drc          3 of 3 items passed, 493 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        60 of 60 items passed, 119 s
   PASS  clocks       27 of 27 items passed, 226 s
   PASS  power        5 of 5 items passed, 252 s
   PASS  lvs          28 of 28 items passed, 767 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN lrp_chip (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The chip is not signed off. Its mutants check caught 25 of 30 against 26 (19
of 20 in control logic), the one row of ``signoff/pending`` that is a miss of
the design's (design review, G14). Every other check passed, and the record
check found the figures of the working runs (chip-signoff-9,
lanes-signoff-5) again. ``signoff lock`` in the same checkout gave LOCK
PASS.

Project checks
--------------

All fourteen passed, and all 43 failure tests failed their bad inputs as
they must:

.. code-block:: text

   PASS utilization placed 51.0% (target 52%, at most 53%)
   PASS clock_insertion CLK         slow 2.230 ns (limit 3.50, earliest 1.704)
   PASS clock_insertion TS_CLK      slow 1.616 ns (limit 3.50, earliest 1.502)
   PASS clock_insertion SCLK        slow 3.060 ns (limit 3.50, earliest 3.050)
   PASS clock_insertion RES_CLK_DIV slow 2.803 ns (limit 3.50, earliest 2.781)
   PASS res_skew slow 0.689 ns at RES_D_7 (limit 1.00)
   PASS res_skew fast -0.258 ns at RES_D_6 (limit 1.00)
   PASS scan_shift balance: 940 to 942 flops, 0.2% apart (limit 10%)
   PASS ir_split sum: 0.230% of the supply across 2 levels (limit 3%)
   PASS power_target: 24.45 mW at the workload (chip 24.45 mW with the partition's 7.03 mW inside), limit 40.0 mW
   PASS antenna_strict lrp_lanes: 0 markers, none over 220
   PASS antenna_strict lrp_chip: 0 markers, none over 220
   PASS check-bank-requesters: 12 bench runs, no bank with two requesters
   PASS short_pixels: 7 lengths of 12 pixels, every one within its bound

The strict antenna deck ran on both levels' final, filled GDS. ``make handoff
test-handoff`` built the views and its failure tests failed as they must,
the spare and revision tie tables among them.

Power by unit
-------------

``make power-breakdown`` on this run's sign-off folders, beside power-1
(release-3). The script's first run stopped on the registers that a gated
block of their module clocks; it now takes the gated clock from that block,
and the second run, with the script of the commit that follows the release, is the one shown.

.. list-table:: Workload power at typical (mW)
   :header-rows: 1

   * - unit
     - release-3
     - release-4
   * - RES output pads
     - 7.445
     - 7.445
   * - clock tree, chip
     - 9.414
     - 4.070
   * - lanes (20), one lane
     - 6.716, 0.336
     - 3.187, 0.159
   * - partition outside the lanes (tree, broadcast, tables)
     - 5.238
     - 3.842
   * - nine SRAMs
     - 3.228
     - 3.228
   * - sequencer
     - 3.165
     - 0.279
   * - register file
     - 2.158
     - 0.060
   * - phase generator
     - 1.761
     - 0.119
   * - result port
     - 1.287
     - 0.079
   * - timestamp FIFO
     - 1.154
     - 0.554
   * - engine registers
     - 1.122
     - 0.503
   * - ingest
     - 1.058
     - 0.177
   * - refinement
     - 0.948
     - 0.030
   * - drain
     - 0.663
     - 0.043
   * - table loader and weight arbiter
     - 0.613
     - 0.164
   * - peak finder
     - 0.595
     - 0.318
   * - SPI slave
     - 0.250
     - 0.044
   * - timestamp capture
     - 0.202
     - 0.208
   * - total
     - 47.216
     - 24.445

Of the chip's 3,333 flops, 2,843 sit behind a clock gate, against none in
release 1.1. The chip holds 180 gated clock nets: 106 gates of the RTL and 74
copies that the tree step made where a bank's flops lie far apart. The
partition gates 4,102 of its 4,313 flops.

Timing page
-----------

``make timing-groups TIMING_RUN_NAME=release-4`` rewrote
``doc/timing_groups.rst`` from this run.
