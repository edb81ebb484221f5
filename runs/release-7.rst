release-7: the release sign-off of Setebos-LRP 1.4, under the release bars
==========================================================================

Release 1.4 is commit e5cc997: one new layout of each level, closed at CLK 6.667 ns, signed off at the
120 MHz and the 150 MHz grade under sign-off's release bars (``--release``). Against release 1.3 the
RTL changes only REVISION's base revision (4). The chip's spares are chosen from its placed logic, the
SPI registers' test clock passes a buffer instead of a delay cell, the timestamp inputs' test-mode
hold is repaired with 0.05 ns more margin, and the chip's own bench holds the capture-mode reset check
as its ``capture_reset`` run.

The figures that the record check compares were written first, by runs of our own with ``--record``
on the same layout (commit e5cc997 records them). We then cloned the commit into an empty folder beside
the specification's locked files, made ``build/`` a link to an empty folder of its own, and ran ``make
signoff THREADS=8 RELEASE=1``: both levels from synthesis to the filled GDS, the sign-off of
``lrp_lanes`` and of ``lrp_chip`` at both grades with ``--release`` (each grade's run beside the
other's), then ``make checks`` and ``make test-checks``. The run started at 16:59 UTC and took
61 min 33 s of wall time on the 15-core machine and ended with exit 0. In the same checkout we then ran
``make handoff test-handoff``, ``make timing-groups board-timing TIMING_RUN_NAME=release-7``, ``make
power-breakdown POWER_RUN_NAME=release-7`` and ``signoff lock``. The hand-off stopped at first
(exit 2): the generated spare and revision tie tables in ``doc/`` still showed release 1.3's layout,
and the hand-off compares them with the final DEF. They were written again (``make spare-tables``,
commit e7d8f50, documents only), the checkout was brought to 35a6205, and ``make handoff
test-handoff`` then passed, with each level's constraints at both grades. The power breakdown
matched sign-off within 0.5% for every component, and ``signoff lock`` gave LOCK PASS.

Both levels' final DEFs equal those of the record runs byte for byte (sha256 6e2d4f78 for the chip,
510264b9 for the partition), and the partition's equals release-6's.

Sign-off
--------

The lock was compared in every run, since the locked files lay beside the clone.

.. code-block:: text

   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_lanes-150mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults
   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lrp_chip-150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   LOCK PASS

Every level gives SIGNOFF PASS at both grades under the release bars, where only the chip's own
bench counts for mutants and no item may stand pending. The chip's bench alone catches 26 of 30
mutants and 19 of 20 control, against bars of 85% and 70%. The partition catches 27 of 30 and 16 of
20 (2 of its draw proved equivalent). The draw follows the RTL, so it is not release-6's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release-6 (1.3), both grades
     - release-7, 120 MHz
     - release-7, 150 MHz
   * - chip setup, worst
     - +0.055 ns (SPI_MOSI, slow)
     - +0.196 ns (SPI_MOSI, typical)
     - +0.196 ns (SPI_MOSI, typical)
   * - SPI_MOSI setup at slow
     - +0.055 ns
     - +0.250 ns
     - +0.250 ns
   * - chip CLK register paths and SRAM reads at slow
     - +1.855, +1.882 ns (120); +0.189, +0.216 ns (150)
     - +2.143, +2.321 ns
     - +0.477, +0.655 ns
   * - chip hold, every mode
     - +0.069 ns
     - +0.099 ns
     - +0.099 ns
   * - partition setup at slow, hold
     - +1.332 / +0.627, +0.059 ns
     - +1.332, +0.059 ns
     - +0.627, +0.059 ns
   * - workload power, typical
     - 24.45 / 30.19 mW
     - 24.54 mW (partition 7.12)
     - 30.28 mW (partition 8.81)
   * - IR drop, chip and partition
     - 0.200%, 0.052% / 0.248%, 0.065%
     - 0.169%, 0.052%
     - 0.208%, 0.065%
   * - throughput, short pixels
     - 14,336, 1,035 cycles
     - 14,336, 1,035 cycles
     - 14,336, 1,035 cycles
   * - mutants, chip all and control
     - 26 of 30 and 20 of 20 with the second bench; 25 of 30 by its own bench
     - 26 of 30, 19 of 20, own bench alone
     - 26 of 30, 19 of 20, own bench alone
   * - mutants, partition
     - 29 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - synthesized cells, chip and partition
     - 12,707, 16,129
     - 12,535, 16,129
     - one layout
   * - chip cell area, wire length
     - 379,224 um², 1.324 m
     - 369,934 um², 1.332 m
     - one layout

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
   PASS check-spares                 PASS check-sram-skew       PASS antenna-strict

Figures, the same at both grades unless two are given:

- Clock insertion at slow: CLK 3.097 ns (``score_held``, behind its delay cell), TS_CLK 1.761, SCLK
  3.069, RES_CLK_DIV 3.332 ns, against 2.622, 1.719, 3.044 and 2.950 ns in release-6. The limit is
  3.5 ns, so RES_CLK_DIV keeps 0.168 ns.
- RES skew at the pads: -0.185 ns at slow and -0.323 ns at fast (limit 1.0 ns).
- Flat timing: setup +0.250 ns at slow and +0.205 ns at fast (SPI_MOSI), across the partition's
  pins +2.187 / +0.521 ns, hold +0.095 ns at fast.
- SRAM lead at slow: score banks 1.735 to 1.795 ns (target 1.0), timestamp banks 1.397 to 1.464 ns
  (target 0.7), weight SRAM 1.116 ns, with reads of +0.655 ns or more at 6.667 ns. The capture
  registers are clocked later than in release-6 (about 3.0 ns against 2.6 ns), which widens the leads.
- Fill timing: every session positive. The least is hold in shift and capture at fast, +0.090 ns
  with the fill (+0.095 ns without), on TS_D[15], against +0.016 ns in release-6.
- Power target: 24.54 mW at 120 MHz and 30.28 mW at 150 MHz against 40.0 mW. Current density, worst
  segment 21.7% of its limit at 150 MHz.
- Scan: 940 to 942 flops a chain at the chip and 534 to 535 in the partition, every bit shifted
  through. Utilization 50.4% at the floorplan and 51.4% placed.
- Spares: the chip's 504 cells in 82 islands are 2.76% of its 18,237 placed cells, and every logic cell
  lies within 98.1 um of a spare flop, mux, NAND, NOR and inverter (``hold6075``). The partition's 360
  are 1.79%, within 99.0 um. Strict antenna: 0 markers at both levels.

``make test-checks`` printed 78 results. Each failure test failed its bad input with its own message,
and the controls beside them passed (``bank_requesters_no_fault``, the ``capture_reset`` run on the
design at 8.333 and 6.667 ns, and the like). New since release-6: ``spares_kind_missing``,
``eco_fanout_full_reset``, ``bench_capture_stop_low`` and ``bench_capture_stop_high``,
``capture_reset_run_design_*``, ``spare_map_missing_def``, ``spare_map_no_spares`` and the board
timing sheet's test-pin rule.

Checks that the bench gained since a2dafc4
------------------------------------------

The ``capture_reset`` run, in each of its two cases (CLK stopped low, CLK stopped high), checks:

- the writable registers read back before the pulse,
- RES_VLD low and IRQ low for 3,000 CLK cycles after RST_N pulsed in capture mode,
- every register, STATUS, IRQ_STATUS and the four counters at their reset values after the pulse,
- exactly one record for the first pixel after the pulse, pixel 0, equal to the model's,
- CNT_RECORD reading 1 after that pixel.

The ``alternate`` case now runs within the ``sizes`` run, with every check of both cases kept, so that
the bench stays at twelve runs. The bench's runs took 52 to 67 s in sign-off's note (release-6: 37 to
41 s, ``runs/chip-mutants-8.rst``), against the 40 s that sign-off advises. No check timed out.

ECO
---

Metal revision 1's own figures were recorded first on the new base, by a run with ``--record`` (commit
606d0dc). In the release checkout, brought to 606d0dc, ``make signoff-eco-metal_revision_1 THREADS=8
RELEASE=1`` rebuilt the stage on the release chip and signed it off under the release bars in 18 min
21 s:

.. code-block:: text

   eco: u_core/u_reg_file/u_metal_bit_0 now high, 1 loads (_18083_/A1) on _09815_
   cells_added 0 (at most 0)
   cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)
   nets_rerouted 3 (at most 3)
   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   SIGNOFF PASS lrp_chip_metal_revision_1: 32 passed; not applicable: rebuilt, faults

Two faults of the ECO stage showed on the new base and were fixed in the release commit (6a2d1f7 in
``mk/eco.mk``): the bench runs of an ECO's design took the folder's ``+revision=0401``
after the run's own ``+revision=0400``, so the bench expected the base's REVISION, and the patched copy
of the bench was not rebuilt when the bench changed. The IRQ_DISABLE trial ran its stage and proofs on
this base (chip-spares-2), but not its sign-off groups.

SCAN_EN and RST_N
-----------------

The interface specification's window for SCAN_EN and RST_N (2 ns after a CLK rising edge to 24 ns
before the next) was checked on this layout in scratch OpenROAD sessions on sign-off's database and
parasitics, with both pins left free in shift and capture at slow: a SCAN_EN change needs 1.21 ns
after an edge and 10.2 ns before the next, an RST_N release 1.50 ns (removal) and 4.9 ns (recovery).
These sessions are no committed check.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 606d0dc (the release commit with the ECO record)
passed in 17 min 14 s, and again on d2ad339, which records this release, in 16 min 57 s. The later
commits change documents and records only.

Not done
--------

Releases 1.0 to 1.3 were not rebuilt. The IRQ_DISABLE trial's own checks (``make check-eco-NAME``)
were not run on this base; its stage, proofs and base-layer check were (chip-spares-2).
