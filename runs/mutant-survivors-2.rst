mutant-survivors-2: the chip's survivors of release 1.3
=======================================================

Release 1.3 changes the chip's RTL only in BASE_REVISION (0x02 to 0x03). We
ran sign-off's mutants check alone on the 120 MHz configuration
(``signoff run signoff/lrp_chip.toml --only mutants -j 4``) before and after
adding a second bench of the chip. The draw is release-5's: the same 30
mutants in ``all`` and 20 in ``control``, at the same places and with the same
verdicts. Survivors 2, 4, 14, 24 and 28 remained, and the chip stood at 25 of
30 against 26. Sign-off 1.6d now sets control mutant 95 aside by rule (a
register without reset that only a RAM's idle pins see), so the control draw
counts 20 of 20, where release-5 had 19.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 496 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 32 30 32

   * - mutant
     - place and change
     - seen at the pins
     - answer
   * - 2
     - ``lrp_sequencer.v:489``, bit 4 of ``job_base + 64 * LANES`` stuck at 1
     - never (mutant-survivors-1 gives the case step by step)
     - none possible
   * - 4
     - ``lrp_weight_arbiter.v:35``, ``!loader_request || waited`` stuck at
       1, so a host access never waits for the loader
     - as the same design with the host access one CLK cycle earlier
     - none possible, see below
   * - 14
     - ``lrp_drain.v:59``, ``!clear`` stuck at 1 in ``pass_load``
     - never (proved equal at ``lrp_drain``, mutant-proofs-2)
     - none possible
   * - 24
     - ``lrp_sync.v:14``, ``u_ts_fifo.u_write_gray_sync.stage2`` never reset
     - RES_VLD, records and counters after RST_N pulsed in capture mode with
       CLK stopped
     - caught by the new capture-mode reset bench
   * - 28
     - ``lrp_lane.v:27``, ``lane[4].shadow_enable`` stuck at 1
     - never (the drain and the refine unit drop an out-of-range lane)
     - none possible

Survivor 24
-----------

The interface (Test modes) states that a test-mode RST_N pulse clears every
register without a clock edge, and that no word, record, count or FIFO pointer
acts after it. The chip's bench checks this at the end of its resets run, and
that check fails on the mutant in the project's simulator. In sign-off's
simulator it passes on the mutant, as in release-5. The chip's bench takes no
new check, so we put the same behaviour into a bench of its own,
``tb/lrp_capture_reset_tb.sv``, listed as an extra bench in
``signoff/lrp_chip_common.toml`` so that both speed grades' configurations
count it.

Each of its two runs resets the chip, writes table 0 and then works one case.
Words are taken in capture mode with CLK at 40 ns, CLK is stopped (low with
TS_CLK stopped, or high with TS_CLK running) and RST_N is pulsed for 20 ns.
For the next 3,000 CLK cycles RES_VLD and IRQ must stay 0. Back in operation
STATUS, IRQ_STATUS, IRQ_MASK, IDLE_CYCLES, WT_ADDR and the four counters must
read their reset values, and the first pixel after the pulse must give one
record, of pixel 0 with 9 words. Each run took under half a second in
sign-off's simulator (the logs of run 2 below). With the mutant both runs fail
there:

.. code-block:: text

   clock_stop=low.sh +verilator+seed+1 +verilator+rand+reset+1 +clock_stop=low +period_ns=8.333 +signoff_mutant=24
   BENCH FAIL capture reset 1: RES_VLD high for 36 cycles after RST_N pulsed in capture mode (at 147750414)

We did not find why the chip's bench passes on the mutant in sign-off's
simulator while the new bench fails. The pulse, the clock stop and the words
are the same in both. A copy of the chip's bench outside the project, with
5 ns between the clock stop and the pulse, still passed on the mutant, and a
small bench that drives RST_N from a class task failed on it as the new bench
does. ``make test-capture-reset-bench`` (in ``test-checks``) runs the new
bench in the project's simulator, which must pass on the design at 8.333 and
6.667 ns and fail on the mutant's patch:

.. code-block:: text

   test capture_reset_bench_design_8.333: BENCH PASS
   test capture_reset_bench_design_6.667: BENCH PASS
   test capture_reset_bench_24_write_gray_sync: BENCH FAIL capture reset 1: RES_VLD high for 36 cycles after RST_N pulsed in capture mode (at 147750414)

Survivor 4
----------

The arbiter lets the loader win a same-cycle request once and serves the host
in the next cycle. With the mutant the host goes first and the loader's
remaining reads move one cycle later. The entry that the loader reads in the
meeting cycle then takes the new word instead of the old one. We worked the
16 meeting cycles of a table load through both arbiters:

- The table that the mutant loads is the one that the design loads when the
  host request arrives one CLK cycle earlier, and it is complete in the same
  cycle as there.
- When the host meets the loader's first read, the mutant also completes the
  table one cycle later than the design would with the earlier request, so
  the pass that waits for it and its record may start one cycle later.

A WT_DATA write reaches the SRAM through the SCLK to CLK handshake, and the
interface bounds its delay only from above (35 CLK cycles), since the
synchronizer adds up to a cycle. It gives no record's start to the cycle
either. A check that told the mutant from the design at the pins would have to
fix the write's delay to the cycle and know in which cycle the loader reads
each entry. No document states either, and such a check would test the
present RTL's timing rather than the chip's function. We left the interface as
it stands (the order is free) and added no check.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 14 28

   * - run
     - commit
     - all
     - control
     - survivors
   * - release-5 (release 1.2.1)
     - 1888f11
     - 25 of 30
     - 19 of 20
     - 2, 4, 14, 24, 28; control 95
   * - chip-mutants-4, ``build/signoff_mut/run1``
     - 4f3f613
     - 25 of 30, OPEN
     - 20 of 20
     - 2, 4, 14, 24, 28
   * - chip-mutants-5, ``build/signoff_mut/run2``
     - acd0949 (before the rebase onto 8f94e78)
     - 26 of 30, PASS
     - 20 of 20
     - 2, 4, 14, 28
   * - chip-mutants-6, ``build/signoff_mut/run3``
     - a425d0f
     - 26 of 30, PASS
     - 20 of 20
     - 2, 4, 14, 28
   * - chip-mutants-7, 150 MHz grade, ``build/signoff_mut/run4_150mhz``
     - a425d0f
     - 26 of 30, PASS
     - 20 of 20
     - 2, 4, 14, 28

Run 1 was made before the workload and short cases were regenerated for the
150 MHz grade, the others after. The regenerated cases moved which run catches
control mutants 91 and 92 (now the drops run), and nothing else. Run 3 repeats
run 2 after the branch was rebased onto commits that change no RTL, bench,
case or configuration that the check reads, and every verdict is the same. Run
4 is the 150 MHz configuration (``signoff/lrp_chip_150mhz.toml``), whose
benches run CLK at 6.667 ns. It gives the same verdicts, and survivor 24 fails
there too (``RES_VLD high for 36 cycles``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 522 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
   note: all: 83.3% by the design's own bench alone, which is what binds at a release

``signoff run signoff/lrp_chip.toml --only coverage`` with the new bench in
(``build/signoff_mut/cov1``, at a425d0f) passes with lines 1,438 of 1,438 and
branches 553 of 554. Its notes give the same two figures for the chip's bench
alone, so the new bench adds no line or branch.

Open points
-----------

- Survivors 2, 14 and 28 change no output and survivor 4 changes only an
  outcome that the interface leaves free, so no test can catch them.
- The check notes ``83.3% by the design's own bench alone, which is what
  binds at a release``. Sign-off does not count an extra bench at a release,
  so ``signoff run --release`` would still find the chip at 25 of 30 until the
  capture-mode reset check reaches the chip's own bench.
- Runs 2 to 4 found nothing failing under the pending row
  ``lrp_chip:mutants:all``, which is now stale.
- Only the mutants and coverage checks were run. The bench and gatesim
  checks, which would also run the new bench, were not.
