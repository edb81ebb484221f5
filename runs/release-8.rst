release-8: the release sign-off of Setebos-LRP 1.5, under the release bars
==========================================================================

Release 1.5 is commit 80a8e1a: release 1.4's layout of both levels, unchanged, with metal revision 2
(CLEAR_COUNTERS, CTRL bit 1) made on the chip in metal alone. rtl/ and tb/ are release 1.4's. The
change is a patch in ``eco/metal_revision_2``, which the ECO stage synthesizes, maps onto 17 spare
cells of the routed chip and signs off at both grades.

We cloned the commit into an empty folder beside the specification's locked files, made ``build/`` a
link to an empty folder of its own, and ran ``make signoff THREADS=8 RELEASE=1``: both levels from
synthesis to the filled GDS, the sign-off of ``lrp_lanes`` and ``lrp_chip`` at both grades with
``--release`` (each grade's run beside the other's), then the ECO stage of metal revisions 1 and 2
on the release chip and their sign-off with ``--release`` (metal revision 1 at 120 MHz, metal revision
2 at both grades, all three side by side), then ``make checks`` and ``make test-checks``. The run
started at 22:49 UTC and took 103 min 22 s of wall time on the 15-core machine, and ended with
exit 0. Both levels' builds and sign-off took about 32 min of it, the three ECO sign-offs side by side
about 16 min, and the checks and their failure tests about 55 min, of which the strict antenna deck
took about 21 min on each of the two chip GDS files.

Both levels' final DEFs equal release-7's byte for byte (sha256 6e2d4f78 for the chip, 510264b9 for
the partition). Metal revision 2's ECO'd DEF (59c075a4) equals the one that recorded its figures
(runs/eco-metal-revision-2.rst), and metal revision 1's (73980786) equals the main build's.

Sign-off
--------

The lock was compared in every run, since the locked files lay beside the clone.

.. code-block:: text

   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_lanes-150mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lrp_chip-150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lrp_chip_metal_revision_1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS lrp_chip_metal_revision_2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS lrp_chip_metal_revision_2-150mhz: 32 passed; not applicable: rebuilt, faults

Every run passed its record check against ``runs/signoff.csv``. Metal revision 2's goals at both
grades, from the runs' reports:

.. code-block:: text

   cells_added 0 (at most 0)
   cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)
   nets_rerouted 51 (at most 51)
   frozen: ports, clock_tree, placement, base_layers, pins, pin_order, outline, TopVia1, TopMetal1,
           TopVia2, TopMetal2 held; the one listed exception (spare_009_flop and its clock leaf) used

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release-7 (1.4), 120 / 150 MHz
     - release-8 chip, 120 / 150 MHz
     - release-8 metal revision 2, 120 / 150 MHz
   * - chip setup, worst
     - +0.196 ns (SPI_MOSI, typical)
     - +0.196 ns
     - +0.196 ns
   * - chip hold, every mode
     - +0.099 ns
     - +0.099 ns
     - +0.099 ns
   * - partition setup at slow, hold
     - +1.332 / +0.627, +0.059 ns
     - +1.332 / +0.627, +0.059 ns
     - the partition's runs
   * - workload power, typical
     - 24.54 / 30.28 mW
     - 24.54 / 30.28 mW
     - 24.55 / 30.30 mW
   * - throughput, short pixels
     - 14,336, 1,035 cycles
     - 14,336, 1,035 cycles
     - 14,336, 1,035 cycles
   * - mutants, chip all and control, own bench alone
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20 (patched RTL and bench)
   * - mutants, partition
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - not drawn (partition unchanged)
   * - synthesized cells, chip
     - 12,535
     - 12,535
     - 12,549 (the patched RTL)
   * - chip wire length
     - 1.332 m
     - 1.332 m
     - 1.334 m

Metal revision 1 gave 26 of 30 and 19 of 20 as well, with 3 nets rerouted of 3 allowed.

Project checks
--------------

Every check passed at both grades. ``make checks`` printed:

.. code-block:: text

   PASS check-utilization            PASS check-flat-timing     PASS check-flat-timing-150mhz
   PASS check-clock-insertion        PASS check-clock-insertion-150mhz
   PASS check-res-skew               PASS check-res-skew-150mhz
   PASS check-scan    PASS check-x    PASS check-pads    PASS check-grade-designs
   PASS check-power                  PASS check-power-150mhz
   PASS check-power-target           PASS check-power-target-150mhz
   PASS check-fill-timing            PASS check-fill-timing-150mhz
   PASS check-bank-requesters        PASS check-short-pixels    PASS check-short-pixels-150mhz
   PASS antenna-strict               PASS check-spares          PASS check-sram-skew
   PASS check-eco-layout-metal_revision_2

The base checks give release-7's figures, as the layout is release-7's (clock insertion CLK 3.097,
RES_CLK_DIV 3.332 ns; RES skew 0.185 and 0.323 ns; scan 940 to 942 and 534 to 535 flops a chain;
spares 2.76% within 98.1 um; strict antenna 0 markers). New in this release, on metal revision 2's
ECO'd database:

.. code-block:: text

   PASS scan_shift balance: 940 to 942 flops, 0.2% apart (limit 10%)
   PASS scan_shift unknown sources: spare_009_flop unknown from the start, and none of the 64 pins of their fan-out unknown in 1900 cycles
   PASS x_check eco_metal_revision_2_layout: RES_CLK, RES_VLD, RES_D, IRQ and SPI_MISO known in 1203 samples ...
   PASS antenna_strict eco_metal_revision_2: 0 markers, none over 220
   PASS fill_timing 120mhz eco_metal_revision_2 shift fast hold  WNS   0.090 ns,   0.095 ns without fill  TS_D[15] -> ...
   PASS ir_split sum: 0.221% of the supply across 2 levels (limit 3%)
   PASS ir_split sum: 0.272% of the supply across 2 levels (limit 3%)
   PASS current_density eco_metal_revision_2 VSS: worst 21.7% of the limit on Metal1 (0.057 of 0.260 mA), ...

The four-state run covers the patched RTL, its synthesis and the ECO'd netlist. Fill timing on the
ECO'd database gives the base's least hold (+0.090 ns, TS_D[15]) and +0.238 ns of setup at func slow,
the same at both grades, since its worst paths are on SPI and in the test modes.

``make test-checks`` printed 88 results (78 in release-7). Each failure test failed its bad input
with its own message, and the controls beside them passed. New since release-7: ``eco_clear_test_mode``,
``eco_clear_late`` and ``eco_clear_record`` (faults in the clear that the patched bench must fail),
``eco_timing_untimed_net``, ``eco_map_missing_def`` and ``eco_map_missing_net``, and the nine of
``test-eco-layout`` (``eco_scan_clear_ungated``, ``eco_scan_release_netlist``,
``eco_x_irq_without_reset``, ``eco_x_missing_netlist``, ``eco_fill_timing_missing_db``,
``eco_antenna_missing_gds``, ``eco_power_release_run``, ``eco_power_other_def``,
``eco_power_missing_run``).

Checks that the bench gained
----------------------------

Metal revision 2's bench patch (``eco/metal_revision_2/bench.patch``; ``runs/eco-clear-bench-1.rst``)
adds, in the registers, drops, resets, counters and capture_reset runs: each counter cleared from
nonzero values and at 0 and counting again, CNT_RANGE and CNT_PIXDROP cleared at 0xFFFF and CNT_RECORD
past 32,768, IRQ_STATUS, IRQ_MASK and configuration registers kept, CTRL = 0x0003 with pixels in
flight, CNT_CAP read in the frame right after the clear, clears in the first frames after RST_N and
after a soft reset, a CTRL write of bit 1 in capture mode that leaves the counters, and each counter's
event swept across the clear one CLK cycle at a time against the write's cycle. The twelve runs keep
their names. The bench's runs took 55 to 61 s in sign-off's notes, against the 40 s that it advises.
``make bench-eco-metal_revision_2`` ran the registers run on release 1.4's RTL with its own REVISION,
and it failed on the clear (CNT_CAP read 0025 in the frame after the clear).

Hand-off
--------

In the same checkout, at 80a8e1a, ``make handoff test-handoff THREADS=8`` passed (exit 0, 48 s) and
wrote both sets with their manifests:

.. code-block:: text

   # checkout 80a8e1ac5353
   # sign-off run lrp_chip in build/signoff/lrp_chip: signoff 1.6d, SIGNOFF PASS, ..., 50 judged inputs unchanged
   # sign-off run lrp_chip_metal_revision_2 in build/signoff/eco_metal_revision_2: signoff 1.6d, SIGNOFF PASS, ..., 50 judged inputs unchanged

``build/handoff`` holds release 1.4's masks (REVISION 0x0400) with both levels' views, as in
release-7. ``build/handoff_0x0402`` holds metal revision 2's GDS, routed netlist, abstract, the three
corner SPEFs of its 120 MHz run and the chip's Liberty timed on them (REVISION 0x0402). The hand-off's
failure tests failed their bad inputs as before. ``signoff lock`` gave LOCK PASS. ``make
timing-groups board-timing TIMING_RUN_NAME=release-8`` and ``make power-breakdown
POWER_RUN_NAME=release-8`` then wrote the timing pages and board timing sheets of both grades and
the power breakdown from this run's sign-off of the chip. They show release-7's figures, as the
layout is the same.

CI
--

``.ci/run`` with an empty HOME passed on 742a1ac (the release commit with the bench's run record) in
15 min 57 s and on 0b2ed9e (which records this run) in 14 min 10 s.

What was not run
----------------

- Releases 1.0 to 1.4 were not rebuilt. Release 1.4's layout was, as the base of this one, and its
  DEFs equal release-7's.
- Metal revision 1's layout checks are not part of the release's checks (its sign-off is).
- No simulation with cell delays was run of the clear.
