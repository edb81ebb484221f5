eco-metal-revision-2: metal revision 2, the counter clear, on release 1.4's chip
================================================================================

Metal revision 2 adds CTRL bit 1 (CLEAR_COUNTERS) to release 1.4 (e5cc997, release-7) in metal
alone. The ECO notes (Metal revision 2) give the design and the hazards. This record gives the runs
of the main build from commit 2ccf6c2 (the first mapping) to 5a557b1, on release 1.4's routed chip,
whose final DEF is release-7's (sha256 6e2d4f78).

Mapping
-------

``make eco-metal_revision_2`` took 17 spares on five islands, each named in the mapping from the
spare map. Island 009, a large island about 40 um from the CTRL decode, makes the pulse and drives
the clear net. Islands 013, 004, 006 and 018, among and beside the 64 counter flops, give each of 8
new reset nets a mux or an inverter and NOR. The distances are from the spare's output pin to the
farthest pin that it drives, from ``scripts/eco_map.py`` on the ECO'd DEF.

.. code-block:: text

   island gate                  spare                 pins  farthest, Manhattan  straight
   009    clear_decode          spare_009_nor            2     18.7 um            18.5 um
   009    clear_hold            spare_009_nand           2      1.8               1.6
   009    clear_flop            spare_009_flop           2     26.0              25.9
   009    clear_test            spare_009_and_or         2     38.1              37.7
   009    clear_drive           spare_009_buffer         9    434.8             332.0
   013    count_reset_0         spare_013_mux            9     63.1              53.0
   013    count_reset_1         spare_013_nor            9     53.1              39.1
   013    count_reset_1_invert  spare_013_inverter_a     2      2.6               2.4
   004    count_reset_2         spare_004_mux            9    112.0              79.4
   004    count_reset_3         spare_004_nor            9    124.5              90.0
   004    count_reset_3_invert  spare_004_inverter_a     2      2.6               2.4
   006    count_reset_4         spare_006_mux            9    143.8             102.3
   006    count_reset_5         spare_006_nor            9    100.5              71.6
   006    count_reset_5_invert  spare_006_inverter_a     2      2.6               2.4
   018    count_reset_6         spare_018_mux            9    142.5             105.4
   018    count_reset_7         spare_018_nor            9    106.1              93.5
   018    count_reset_7_invert  spare_018_inverter_a     2      2.6               2.4

The stage routed 50 nets (17 new) with no violation, held every other net, refilled 36 windows,
kept all 257 base layers equal to release 1.4's GDS, and both proofs (the change's netlist and the
ECO'd netlist against the patched RTL) gave EQUIVALENT. The changed nets carry 4,913 um of wire. The
longest new wire is the clear net, 630 um with 9 pins. No new or changed net drives more than 8
pins. The change is drawn in ``doc/images/lrp_chip_metal_revision_2.png`` and its zoomed copy.

Sign-off
--------

The figures that the record check compares were written by one run of each grade with ``--record``
(committed in 4185503):

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 168 s
   PASS  slack        60 of 60 items passed, 158 s
   PASS  power        5 of 5 items passed, 229 s
   figures: ... power_mw=24.551 period_ns=8.333 setup_slack_ns=0.19627 hold_slack_ns=0.09947 ...
   SIGNOFF PASS lrp_chip_metal_revision_2: 31 passed; not applicable: rebuilt, faults, record
   figures: ... power_mw=30.296 period_ns=6.667 setup_slack_ns=0.19627 hold_slack_ns=0.09947 ...
   SIGNOFF PASS lrp_chip_metal_revision_2-150mhz: 31 passed; not applicable: rebuilt, faults, record

The chip's worst setup and hold are those of release 1.4 (SPI_MOSI +0.196 ns, hold +0.099 ns), and
power rises by 0.01 mW at each grade (24.541 to 24.551 mW, 30.28 to 30.30 mW). These runs used the
bench without the checks of the clear, and their mutant figures are not the release's. The release
run (release-8) signs the fix off under the release bars with the bench patch.

Timing of the changed nets
--------------------------

``make eco-timing-metal_revision_2`` at 5a557b1, on the record runs' parasitics, passes in every mode
at slow and fast at both grades. Worst slack over the 17 new nets, and recovery and removal at the 64
counter flops' reset pins, in ns:

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 14 14 18 18

   * - grade
     - mode
     - corner
     - setup
     - hold
     - recovery
     - removal
   * - 120 MHz
     - func
     - slow
     - +4.044
     - +0.991
     - +4.044
     - +1.378
   * - 120 MHz
     - func
     - fast
     - +6.554
     - +0.349
     - +6.554
     - +0.480
   * - 150 MHz
     - func
     - slow
     - +2.378
     - +0.991
     - +2.378
     - +1.378
   * - 150 MHz
     - func
     - fast
     - +4.888
     - +0.349
     - +4.888
     - +0.480
   * - both
     - shift
     - slow, fast
     - +35.956, +37.737
     - +0.991, +0.348
     - none timed
     - none timed
   * - both
     - capture
     - slow, fast
     - +35.956, +37.737
     - +0.991, +0.349
     - none timed
     - none timed

In shift and capture the constraints hold RST_N and TEST_MODE holds the clear, so no reset path is
timed and the spare flop's output and clock leaf are listed as held. Through the counters'
reset-to-output arcs, from the spare flop, the worst setup is +1.490 ns at 150 MHz slow and +3.156 ns
at 120 MHz slow, into ``u_count_range_gate``'s enable.

What failed on the way
----------------------

- The first sign-off runs (2ccf6c2) failed frozen on ``clkbuf_leaf_78__00571_ (added)``: the leaf
  buffer drove no sink in release 1.4, so the traced tree gains it with the spare flop. The
  ``[frozen]`` table now names both (f912deb), and frozen passes.
- The ECO stage's make run also rebuilt both levels' GDS from unchanged inputs. A GDS is not the same
  byte for byte when it is written again, so the partition's 120 MHz report no longer matched its
  GDS. The first 120 MHz run then failed lvs and levels, and its power check gave 17.43 mW, missing
  the partition's 7.12 mW, without a failure. The 150 MHz run lacked the partition's 150 MHz report
  and failed power, ir, drc, lvs and levels. Both partition runs were made again on the current GDS,
  and ``signoff-eco-NAME`` now depends on them (design review F19).
- ``make eco-timing-metal_revision_2`` failed in shift and capture on the spare flop's output and
  clock leaf, which no path crosses there (design review F11). The script now lists such nets as
  held by the mode.
- With reset-to-output arcs turned on for every path, paths from the reset synchronizer's release
  read as misses of up to 1.556 ns at 150 MHz slow. The release never drives such an arc, so the arcs
  are now on only for paths from the change's own flop.

Not run here: the bench with the checks of the clear (the release run has them), typical-corner
timing of the changed nets (sign-off's slack check covers typical), and any simulation with cell
delays.
