release-5: the release sign-off of Setebos-LRP 1.2.1
====================================================

Release 1.2.1 is commit 1888f11: release 1.2 with the chip's bench grown by
checks of IRQ in every CLK cycle and by an RST_N pulse in capture mode with
CLK stopped, the interface's sentence on test-mode resets, the failure tests
of those checks and the record of the mutant survivors. The RTL, the flow,
the constraints and the mutant draw are release 1.2's. The bench is the
handed-off one and no longer among the specification's locked files, so the
lock covers the two limits files.

We cloned the commit into an empty folder beside the specification's locked
files, made ``build/`` a link to an empty folder of its own, and ran ``make
signoff THREADS=8``: both levels from synthesis to the filled GDS, the ECO
stage, the sign-off of ``lrp_lanes`` and of ``lrp_chip``, then ``make checks
test-checks``. Then, in the same checkout, ``make handoff test-handoff``,
``make timing-groups TIMING_RUN_NAME=release-5``, ``make power-breakdown
POWER_RUN_NAME=release-5`` and ``signoff lock``.

The run started at 03:27 UTC and took 63 min 55 s of wall time and 215 min of
processor time, on a 15-core machine with 48 GB that also ran two
equivalence proofs of 4 threads each for most of that time. The largest
process held 6.1 GB. Times are of this run and machine only. ``make
signoff`` and every later target ended with exit 0.

Sign-off
--------

The lock was compared in the run, since the locked files lay beside the
clone.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  drc          3 of 3 items passed, 525 s
   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  gatesim      24 of 24 items passed, 368 s
   PASS  lvs          28 of 28 items passed, 887 s
   OPEN  mutants      1 of 2 items passed, 1147 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN lrp_chip (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The chip is not signed off. Its mutants check caught 25 of 30 against 26, and
19 of 20 in control logic. That miss is the one row of ``signoff/pending``
that belongs to the design's own checks (design review, G14), and its causes
are in ``runs/mutant-survivors-1.rst``. Every other check passed. All 109 of
the chip's figures and 91 of the partition's equal release-4's, apart from
the seconds that the RTL bench took (45.7 s against 45.9 s at the chip), so
the layout and every timing, power and IR figure of release 1.2 stand. The
bench, with its new checks, took 45.7 s of simulation over its twelve runs.
``signoff lock`` in the same checkout gave LOCK PASS.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - proved equivalent
     - set aside
     - survivors
   * - chip, all (release-4)
     - 25 of 30
     - 1
     - 1
     - 2, 4, 14, 24, 28
   * - chip, all (release-5)
     - 25 of 30
     - 1
     - 1
     - 2, 4, 14, 24, 28
   * - chip, control (release-4 and release-5)
     - 19 of 20
     - 2
     - 0
     - 95
   * - partition, all and control (both)
     - 29 of 30, 17 of 20
     - 2, 0
     - 0
     - as release-4

The draw is the same, since the RTL did not change, and so is every verdict.
The new capture-mode reset fails on survivor 24 in the event-driven
simulator, while sign-off's simulator releases the test-mode reset one CLK
edge late and passes it. The own proofs of the survivors are in
``runs/mutant-proofs-1.rst``.

Project checks
--------------

All fourteen passed. ``make test-checks`` printed 48 results: 44 failure
tests failed their bad inputs as they must, among them the five new bench
faults, and the 4 controls beside them passed.

.. code-block:: text

   test bench_irq_mask_ignored: BENCH FAIL IRQ high with IRQ_MASK 0
   test bench_irq_toggles: BENCH FAIL IRQ fell with no write to IRQ_STATUS or IRQ_MASK
   test bench_irq_record_early: BENCH FAIL IRQ rose with no unmasked event
   test bench_irq_stuck_low: BENCH FAIL IRQ low after a record with RECORD unmasked
   test bench_capture_reset: BENCH FAIL after RST_N pulsed in capture mode

The checks' figures equal release-4's: utilization 51.0% placed, clock
insertion CLK 2.230, TS_CLK 1.616, SCLK 3.060 and RES_CLK_DIV 2.803 ns at
slow, RES skew 0.689 ns at slow and 0.258 ns at fast, 940 to 942 flops a
chain, 0.230% IR over both levels, 24.45 mW at the workload, 0 strict antenna
markers at either level, 1,035 cycles a pixel below 15 words.

``make power-breakdown`` gave the table of release-4 to the last digit
(24.445 mW, chip 17.417 and partition 7.028), and ``make timing-groups``
rewrote ``doc/timing_groups.rst`` from this run with the same slacks.
