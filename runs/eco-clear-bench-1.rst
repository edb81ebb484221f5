eco-clear-bench-1: the chip's bench for metal revision 2
========================================================

Metal revision 2 makes CTRL bit 1 clear CNT_RANGE, CNT_CAP, CNT_PIXDROP and
CNT_RECORD. Its bench patch (``eco/metal_revision_2/bench.patch``) adds the
clear's checks to the chip's own bench. The bench keeps its twelve runs, and
every check is made at the ports. We ran the patched bench on the patched RTL
and on release 1.4's RTL, and ran sign-off's bench and mutants checks on both
grades' configurations of the ECO. The RTL is the ECO's patched copy of
release 1.4 (e5cc997).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks of the clear
   * - registers
     - A clear at 0. All four counters cleared from 6, 37, 1 and 4 (three long
       pixels and an open one hold every bank), then each counting again from
       0 except CNT_RECORD. IRQ_STATUS, IRQ_MASK, PERIOD1, SEP and CTRL kept.
       CNT_CAP read in the frame right after the clear. CTRL = 0x0003 with
       the pixels in flight: counters cleared, registers and IRQ_STATUS kept,
       a word sent 16 cycles after bit 24 counted and seen by a read in the
       next frame, no record from the old pixels, and the next pixel numbered
       0 and counted in CNT_RECORD.
   * - drops
     - Each counter's event swept across a clear one CLK cycle at a time,
       offsets -1 to 3 from the last edge of the write's cycle W.
   * - resets
     - A clear in the first frame taken after RST_N, behind a word on the
       fifth TS_CLK edge, and a clear in the frame right after a soft reset.
   * - capture_reset
     - A capture-mode frame to IRQ_MASK is taken, and one to CTRL with bit 1
       leaves two words counted in CNT_RANGE.
   * - counters
     - A clear with CNT_RANGE and CNT_PIXDROP at 0xFFFF, CNT_CAP at 0 and
       CNT_RECORD past 32,768, then counting again from 0.

The sweep finds W at the pins from a write to IRQ_STATUS made at the same
phase of CLK, whose IRQ falls one cycle after W (4 CLK edges after bit 24 at
both grades). Each event's counting edge comes from IRQ, which rises one
cycle after its IRQ_STATUS bit. TS_CLK runs at half the CLK rate and locked
to it during the sweep, so every crossing takes a fixed number of cycles and
each offset is reached. With the clocks free, the TS_CLK crossing and the
RES_CLK phase moved the edges by one or two cycles and some offsets were never
reached in five attempts. The interface specification (Interrupt) lets the
drop counters count one cycle either side of their bit, so their switch may
lie between offsets 1 and 3, while CNT_RECORD's must lie between 1 and 2.
Every sweep lost events up to offset 1 and kept them from 2, in 5 or 6 trials
per counter, at seeds 1 to 12 and both grades.

The read right after the clear has its bit 8 at least 360 ns after the
write's bit 24 (half an SCLK period, 40 ns of SPI_CS_N high, a 20 ns lead and
7 SCLK periods at 25 MHz). The clear is over within 12 CLK cycles of bit 24
(100 ns at 120 MHz, 80 ns at 150 MHz).

Results
-------

All twelve runs pass on the patched RTL at 8.333 and 6.667 ns in both
simulators. Sign-off's bench check passed 17 of 17 items at both grades
(``build/signoff/bench_final``, ``build/signoff/bench_final_150mhz``). On
release 1.4's RTL with ``+revision=0400``, so that REVISION does not fail
first, the registers run gave 18 failures, drops 21, resets 5 and counters 22
at 120 MHz. The capture_reset run passes there, as it must, because the
release ignores bit 1.

``make test-eco-clear`` patches three faults into the ECO's RTL. Each fails
the check aimed at:

.. code-block:: text

   test eco_clear_test_mode: BENCH FAIL CTRL bit 1 written in capture mode between two words: CNT_RANGE read 1, expected 2
   test eco_clear_late: BENCH FAIL clear timing: CNT_RECORD lost events up to offset 2 and kept them from 3
   test eco_clear_record: BENCH FAIL after the clear: CNT_RECORD read 4, expected 0

Mutants (``--only mutants``, ``build/signoff/mut2`` and ``mut2_150mhz``). The
ECO's configurations have no second bench, so this counts the chip's own
bench alone, as the release bars do. ``--only`` and ``--release`` do not
combine.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - run
     - all
     - control
     - survivors
   * - release-7 (release 1.4)
     - 26 of 30
     - 19 of 20
     - 2, 4, 14, 28; control 95
   * - eco-clear-bench-1, 120 MHz
     - 26 of 30
     - 19 of 20
     - 2, 4, 14, 28; control 95
   * - eco-clear-bench-1, 150 MHz
     - 26 of 30
     - 19 of 20
     - 2, 4, 14, 28; control 95

One mutant of the draw lies in the clear (21, ``clear_counters & ~test_mode``
stuck at 1), and the short run catches it. The survivors are those of
mutant-survivors-2. Control 95 (``u_weight_arbiter.waited`` without reset)
changes no output, because ``waited`` is loaded from ``pending`` on every
edge and ``pending`` is reset. Sign-off's bounded proof saw no difference in
7 frames, and its analysis of what the mutant reaches ran out of its CPU
limit, so it stays a survivor.

Bench time
----------

The machine's load average ran at 3 to 21, so wall and CPU seconds moved by
up to 40% between identical runs. We counted each run's instructions with
callgrind on both bench binaries and scaled the CPU seconds of the unchanged
bench by the ratio (the 120 MHz seconds are sign-off's ``bench_before`` run,
the 150 MHz ones the least of three runs). Runs without new checks were
counted at 120 MHz only.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - instructions
     - 120 MHz, s
     - 150 MHz, s
   * - drops
     - +38.9%
     - 0.82 to 1.13
     - 0.99 to 1.38
   * - registers
     - +8.2%, +7.9%
     - 3.33 to 3.60
     - 3.71 to 4.01
   * - resets
     - +2.8%
     - 2.55 to 2.63
     - 3.60 to 3.70
   * - capture_reset
     - +3.3%, +3.4%
     - 0.93 to 0.96
     - 0.89 to 0.92
   * - counters
     - +0.5%
     - 21.10 to 21.21
     - 23.26 to 23.38
   * - the other seven
     - +0.02% or less
     - unchanged
     - unchanged
   * - all twelve
     -
     - 43.8 to 44.6
     - 47.6 to 48.5

A first version cost every run 1.7% more, because driving SCAN_EN at all let
the simulator keep the scan-enable logic it had folded away. A monitor on
CLK's falling edge cost 6% more. The final bench changes neither, and every
figure stays over the 40 s that sign-off advises.

Not run or not covered
----------------------

- The ECO'd netlist part of ``make bench-eco-metal_revision_2`` and
  sign-off's gatesim, which need the layout. This build has none.
- Coverage.
- Shift mode. The RTL has no scan chains, and SCAN_EN at 1 only opens its
  clock gates, so the counters would count every CLK edge. SCAN_EN stays at
  0, and the clear's spare flop, which is on no chain, is left to the
  layout's scan-shift and four-state simulations.
- CNT_CAP at saturation. It would take 65,535 words beyond the cap (655 us of
  TS_CLK, about 0.8 s more), and CNT_RANGE and CNT_PIXDROP are saturated
  instead.
- The sweep's W assumes that a write to IRQ_STATUS and one to CTRL made at
  the same phase of CLK are taken in the same cycle. Nothing in the
  specification states this.
- The soft reset's records still waiting in the result buffer under
  CTRL = 0x0003, which the 0x0001 check covers.
- In the four-state simulator the counters run at 120 MHz fails in its
  unchanged last block (configuration written while busy selects table 1,
  never written, so RES_D is unknown), with or without the patch.
