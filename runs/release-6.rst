release-6: the release sign-off of Setebos-LRP 1.3, both speed grades
======================================================================

Release 1.3 is commit a2dafc4: one layout of each level, closed at CLK 6.667 ns, signed off at the
120 MHz and at the 150 MHz grade. Against release 1.2.1 the RTL changes only REVISION's base
revision (3); the constraints take CLK's period from ``CLK_PERIOD``; the SRAMs have a clock tree of
their own and their capture registers' gates take delay cells; the bench's workload and short cases
space their pixels by the faster grade's cycle; a second bench of the chip pulses RST_N in capture
mode; and each level has a configuration for each grade.

We cloned the commit into an empty folder beside the specification's locked files, made ``build/``
a link to an empty folder of its own, and ran ``make signoff THREADS=8``: both levels from synthesis
to the filled GDS and the ECO stage, the sign-off of ``lrp_lanes`` and of ``lrp_chip`` at both
grades (each grade's run beside the other's), then ``make checks``. The run started at 08:29 UTC and
took 50 min 7 s of wall time on the 15-core machine, with a largest process of 6.2 GB. ``make
signoff`` ended with exit 2, because the spares check failed (below), and make then stopped before
``make test-checks``. We ran that by hand in the same checkout (9 min), then ``make handoff
test-handoff``, ``make timing-groups board-timing TIMING_RUN_NAME=release-6``, ``make
power-breakdown POWER_RUN_NAME=release-6`` and ``signoff lock``, all with exit 0. The Makefile now
runs the failure tests whatever the checks give (a later commit).

Sign-off
--------

The lock was compared in every run, since the locked files lay beside the clone.

.. code-block:: text

   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_lanes-150mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  drc          3 of 3 items passed, 1085 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1109 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lrp_chip-150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   LOCK PASS

Every level gives SIGNOFF PASS at both grades. The record check compared each run with the figures
of the grades' first runs (grades-1) and passed: the layout and the figures are the same.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release-5 (1.2.1)
     - release-6, 120 MHz
     - release-6, 150 MHz
   * - CLK period
     - 8.333 ns
     - 8.333 ns
     - 6.667 ns
   * - chip setup at slow, worst
     - +0.406 ns
     - +0.055 ns (SPI_MOSI)
     - +0.055 ns (SPI_MOSI)
   * - chip CLK register paths at slow
     - +0.800 ns
     - +1.855 ns
     - +0.189 ns
   * - chip SRAM reads at slow
     - +1.176 ns
     - +1.882 ns
     - +0.216 ns
   * - chip setup, typical and fast
     - +0.251 ns at fast
     - +0.074, +0.125 ns
     - +0.074, +0.125 ns
   * - chip hold, every mode
     - +0.076 ns
     - +0.069 ns
     - +0.069 ns
   * - partition setup at slow, hold
     - +1.236, +0.053 ns
     - +1.332, +0.059 ns
     - +0.627, +0.059 ns
   * - workload power, typical
     - 24.45 mW
     - 24.45 mW (partition 7.12)
     - 30.19 mW (partition 8.81)
   * - IR drop, chip and partition
     - 0.167%, 0.063%
     - 0.200%, 0.052%
     - 0.248%, 0.065%
   * - throughput, short pixels
     - 14,336, 1,035 cycles
     - 14,336, 1,035 cycles
     - 14,336, 1,035 cycles
   * - mutants, chip all and control
     - 25 of 30 (OPEN), 19 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - mutants, partition
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - synthesized cells, chip and partition
     - 12,231, 16,148
     - 12,707, 16,129
     - one layout
   * - chip cell area, wire length
     - 376,470 um², 1.304 m
     - 379,224 um², 1.324 m
     - one layout

The chip's worst setup at both grades is the SPI_MOSI input, which SCLK's 18 ns board budget sets.
Its test-mode hold in shift took three delay cells on the pin in this layout, one more than in
release-5, and that cell's delay is the setup lost. We did not trace why repair needed it. The CLK groups are in ``doc/timing_groups.rst`` and
``doc/timing_groups_150mhz.rst``, written from this run. In the chip's mutants check the second bench
catches survivor 24, and sign-off notes that a run with its release bars counts the chip's own bench
alone (25 of 30, 83.3%).

Project checks
--------------

Every check passed at both grades but one. ``make checks`` printed:

.. code-block:: text

   PASS check-flat-timing           PASS check-flat-timing-150mhz
   PASS check-clock-insertion       PASS check-clock-insertion-150mhz
   PASS check-res-skew              PASS check-res-skew-150mhz
   PASS check-power                 PASS check-power-150mhz
   PASS check-power-target          PASS check-power-target-150mhz
   PASS check-fill-timing           PASS check-fill-timing-150mhz
   PASS check-short-pixels          PASS check-short-pixels-150mhz
   PASS check-utilization, check-scan, check-x, check-pads, check-grade-designs,
        check-bank-requesters, antenna-strict, check-sram-skew
   FAIL check-spares

- Clock insertion at slow: CLK 2.622 ns (``score_held``, behind its delay cell), TS_CLK 1.719, SCLK
  3.044, RES_CLK_DIV 2.950 ns, the same tree at both grades.
- RES skew at the pads: -0.195 ns at slow and -0.331 ns at fast at both grades (limit 1.0 ns).
- Flat timing at 150 MHz: setup +0.055 ns (SPI_MOSI), across the partition's pins +0.589 ns, hold
  +0.095 ns at fast.
- SRAM lead at slow: score banks 1.261 to 1.309 ns, timestamp banks 0.916 to 0.958 ns, weight SRAM
  0.724 ns, with reads of +0.216 ns or more at 6.667 ns.
- Fill timing: every session positive; the least is hold in shift and capture at fast, +0.016 ns
  with the fill (+0.041 ns without).
- Power target: 24.45 mW at 120 MHz and 30.19 mW at 150 MHz against 40.0 mW. Current density, worst
  segment 18.2% of its limit at 150 MHz.
- Scan: 940 to 942 flops a chain at the chip and 534 to 535 in the partition, every bit shifted
  through. Utilization 50.5% at the floorplan and 51.4% placed.
- Spares: the chip's 700 cells are 3.87% of its placed cells (target 1.5 to 3%) and reach every logic
  cell within 119.4 um (target about 100 um), a miss listed in ``signoff/pending``. The partition
  meets both (1.79%, 92.1 um).

``make test-checks`` printed 65 results. 57 failure tests failed their bad inputs with their own
messages, and the 8 controls beside them passed. One test failed for the wrong reason:
``eco_bench_release_rtl`` stopped on REVISION (0300 read, 0200 expected in the trial ECO's bench
arguments) before the IRQ_DISABLE check that it is meant to show. The arguments now read 0300, and
the same simulation on this build then fails on "IRQ high with IRQ_DISABLE set", as it must. The
hand-off and its tests passed, with each level's constraints written at both grades, ``make
power-breakdown`` matched sign-off within 0.5% for every component, and ``signoff lock`` gave LOCK
PASS.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of b27cb38 (this commit with later plan and
integration notes) passed in 13 min 49 s, with the chip's bench at 150 MHz in it, and again on
fee220c, which records this release, in 15 min 18 s.

Not done
--------

The ECO stage's own sign-off (``make signoff-eco-metal_revision_1``) was not run for this release.
Releases 1.0 to 1.2.1 were not rebuilt.
