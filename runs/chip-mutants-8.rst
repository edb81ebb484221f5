chip-mutants-8: the chip's own bench at the release bars
========================================================

A run with sign-off's release bars counts only the chip's own bench for
mutants. In release 1.3 the chip reached 26 of 30 through a second bench,
``tb/lrp_capture_reset_tb.sv``, which caught survivor 24 (the FIFO's
synchronized write pointer, ``u_ts_fifo.u_write_gray_sync.stage2``, without
its reset). Release-6's own note gave the chip's bench alone 25 of 30:

.. code-block:: text

   note: all: 83.3% by the design's own bench alone, which is what binds at a release

We moved the capture-mode reset check into ``tb/lrp_chip_tb.sv`` as a run of
its own, ``capture_reset``, and ran the chip's whole sign-off with
``--release`` at both grades. The RTL and the layout are release-6's.

Cause
-----

The resets run already pulses RST_N in capture mode with CLK stopped, and it
fails on the mutant in the project's simulator, yet it passed on it in
sign-off's. We built scratch copies of the bench with probe lines as sign-off
builds its mutant bench, on a copy of release-6's mutated design, and printed
RST_N, the CLK domain's reset after its test-mode multiplexer (``clk_rst``)
and the mutant's register (``stage2``, the Gray-coded pointer) at each change.
While RST_N was written only from the board class's methods, the simulator
recomputed that multiplexer only at a CLK rising edge or an RST_N falling
edge. After the pulse the first CLK edge still saw the domain in reset, and
the mutant's register took stage 1's 0 at that edge, so nothing showed:

.. code-block:: text

   PROBE 61130.482 ns CLK 0 RST_N 1 TEST_MODE 1 clk_rst 0 stage2 0a
   PROBE 61160.482 ns CLK 1 RST_N 1 TEST_MODE 1 clk_rst 0 stage2 0a
   PROBE 61160.482 ns CLK 1 RST_N 1 TEST_MODE 1 clk_rst 1 stage2 00

With one module process that writes RST_N, the multiplexer follows RST_N at
once, as in the second bench, which has no class:

.. code-block:: text

   PROBE 61130.482 ns CLK 0 RST_N 1 TEST_MODE 1 clk_rst 1 stage2 0a
   PROBE 61160.482 ns CLK 1 RST_N 1 TEST_MODE 1 clk_rst 1 stage2 0a
   PROBE 61200.482 ns CLK 1 RST_N 1 TEST_MODE 1 clk_rst 1 stage2 00

The FIFO's read side then leaves reset before the first CLK edge, sees the
stale write pointer and reads words that were never written, and two records
come out after the pulse.

Fix
---

- The ``capture_reset`` run pulses RST_N for 20 ns in capture mode, once with
  CLK stopped low and TS_CLK stopped (12 words before) and once with CLK
  stopped high and TS_CLK running (7 words before). The pulse comes from a
  module process (``pulse_request``). ``+clock_stop=low`` or ``high`` runs one
  case alone.
- The CLK generator stops at ``clk_stop_level`` (0 unless a case sets it), so
  it can stop high. Every other run stops it low as before.
- Sign-off allows twelve bench runs, so the ``alternate`` case now runs in the
  ``sizes`` run, after the ``sizes`` case. No check of either case changed.
- The resets run keeps its own capture-mode pulse and every other check. Its
  comment no longer claims that sign-off's simulator misses the release.

Checks the bench gained, each in both cases of the ``capture_reset`` run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check (message)
     - what it needs
   * - ``..., before the pulse``
     - IRQ_MASK 0x0007, IDLE_CYCLES 64 and WT_ADDR 0x55 written and every
       writable register read back against the model
   * - ``RES_VLD high for N cycles after RST_N pulsed in capture mode with CLK stopped low`` (or ``high``)
     - RES_VLD 0 in each of the 3,000 CLK cycles after the pulse
   * - ``IRQ high for N cycles after ...``
     - IRQ 0 in the same cycles, with IRQ_MASK 0x0007 written before the pulse
   * - ``after RST_N pulsed ...``
     - every writable register at its reset value, STATUS 0, IRQ_STATUS 0 and
       the four counters 0, back in operation
   * - ``first pixel after RST_N pulsed ...``
     - a pixel of 9 words gives exactly one record, of pixel 0, equal to the
       model's
   * - ``CNT_RECORD after RST_N pulsed ...``
     - CNT_RECORD reads 1

The project's tests gained ``bench_capture_stop_low`` and
``bench_capture_stop_high`` in ``make test-bench-faults``, and
``make test-capture-reset-run`` (in ``test-checks``), which needs the run to
pass on the design at 8.333 and 6.667 ns. In the project's simulator:

.. code-block:: text

   test capture_reset_run_design_8.333: BENCH PASS
   test capture_reset_run_design_6.667: BENCH PASS
   test bench_capture_reset: BENCH FAIL after RST_N pulsed in capture mode: IRQ_STATUS 0003, expected 00000000 (at 1634474.850 ns)
   test bench_capture_stop_low: BENCH FAIL RES_VLD high for 36 cycles after RST_N pulsed in capture mode with CLK stopped low (at 181120.482 ns)
   test bench_capture_stop_high: BENCH FAIL RES_VLD high for 36 cycles after RST_N pulsed in capture mode with CLK stopped high (at 180920.482 ns)

The four IRQ faults fail as before. In sign-off's simulator each case alone,
repeated from the mutant build of chip-mutants-8 with ``+clock_stop``, passes
without a mutant and fails on mutant 24:

.. code-block:: text

   clock_stop=low  mutant 24: BENCH FAIL RES_VLD high for 36 cycles after RST_N pulsed in capture mode with CLK stopped low (at 181120.482 ns)
   clock_stop=high mutant 24: BENCH FAIL RES_VLD high for 36 cycles after RST_N pulsed in capture mode with CLK stopped high (at 180920.482 ns)

The resets run now fails on mutant 24 in sign-off's simulator too
(``RES_VLD high for 36 cycles after RST_N pulsed in capture mode``).

Mutants at the release bars
---------------------------

Both grades drew release-6's 30 and 20 mutants and gave their verdicts. Only
the run that caught two of them changed:

.. code-block:: text

   signoff run signoff/lrp_chip.toml --release -j 4 --out build/signoff/release_120
   PASS  mutants      2 of 2 items passed, 1391 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults

   signoff run signoff/lrp_chip_150mhz.toml --release -j 4 --out build/signoff/release_150
   PASS  mutants      2 of 2 items passed, 1451 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF PASS lrp_chip-150mhz: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 14 22

   * - run
     - commit
     - all
     - control
     - bench that binds
   * - release-6, 120 and 150 MHz
     - a2dafc4
     - 26 of 30, 25 by the chip's bench alone
     - 20 of 20
     - both benches (no ``--release``)
   * - chip-mutants-8, 120 MHz, ``--release``
     - 437d051
     - 26 of 30
     - 20 of 20
     - the chip's bench alone
   * - chip-mutants-8-150mhz, ``--release``
     - 437d051
     - 26 of 30
     - 20 of 20
     - the chip's bench alone

Which run caught which mutant, at both grades (the first failing run that
sign-off reports):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - mutants caught
   * - short
     - 18 of all, 17 of control
   * - resets
     - all 8, 26, 27
   * - registers
     - all 9, 17; control 104
   * - basic, tables
     - all 5; all 29
   * - drops
     - control 92
   * - capture_reset
     - all 24 (second bench in release-6); control 91 (alternate at 120 MHz
       and drops at 150 MHz in release-6), which fails the second case with
       ``first pixel ... with CLK stopped high pixel 0 record mismatch``

Survivors 2, 4, 14 and 28 are those of mutant-survivors-2: 2, 14 and 28
change no output, and 4 changes only an order that the interface leaves free,
so no check was added for them. Coverage stayed at 1,438 of 1,438 lines and
553 of 554 branches, and gatesim passed all 24 items at both grades, the new
run on both netlists among them.

Bench time
----------

Sign-off's ``rtl_simulation_s`` (CPU seconds of all runs). The machine is
shared, and its load average ran at 8.5 to 11 while the other session's
sign-off runs were going, so each tree, exported by ``git archive`` into the
build folder, was run three times in turn with ``--only bench -j 4``
(folders ``build/signoff/time_*``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - 120 MHz
     - 150 MHz
   * - release-6 (a2dafc4, quieter machine)
     - 37.1 s
     - 40.5 s
   * - before (3abfda8), ``bench_before``, load 0.6 to 2.1
     - 52.6 s
     - 57.7 s
   * - before, three runs, load 8.5 to 10.2
     - 54.4, 54.2, 58.0 s
     - 50.8, 61.9, 51.5 s
   * - after, ``bench_after``, load 2.5 to 3.3 (the bench of e55c7b7 but one
       comment)
     - 55.2 s
     - 56.2 s
   * - after (437d051), three runs, load 9.2 to 10.9
     - 48.4, 60.5, 55.3 s
     - 56.1, 60.8, 50.5 s
   * - after, in chip-mutants-8 (two sign-offs side by side)
     - 54.2 s
     - 67.4 s

In the runs of the table the ``capture_reset`` run took 0.6 to 1.3 s, and the
``sizes`` run with the alternate case 1.6 to 2.8 s, where the ``sizes`` and
``alternate`` runs took 0.9 to 1.6 s and 0.6 to 1.1 s before. The medians of
three move from 54.4 to 55.3 s at 120 MHz and from 51.5 to 56.1 s at
150 MHz, within the spread of one tree. Every figure is over the 40 s that
sign-off advises (design review G10). No check went past a time-out: the
bench check passed with its note, and the mutants check gave the new run a
CPU limit of 13 s at 120 MHz and 16 s at 150 MHz. No run was shortened.

Commands
--------

From the worktree's root, with the build folder ``build`` holding copies of
release-6's ``lrp_chip`` (1_synth.v, 6_final.def, 6_final.gds) and
``lrp_lanes`` (LEF, GDS, three Liberty views) and of both grades'
``lrp_lanes`` sign-off reports:

.. code-block:: text

   signoff run signoff/lrp_chip.toml --only bench -j 4 --out build/signoff/bench_before            (at 3abfda8)
   signoff run signoff/lrp_chip_150mhz.toml --only bench -j 4 --out build/signoff/bench_before_150mhz
   signoff run signoff/lrp_chip.toml --only design,bench -j 4 --out build/signoff/bench_after
   signoff run signoff/lrp_chip_150mhz.toml --only design,bench -j 4 --out build/signoff/bench_after_150mhz
   signoff run signoff/lrp_chip.toml --release -j 4 --out build/signoff/release_120            (side by side)
   signoff run signoff/lrp_chip_150mhz.toml --release -j 4 --out build/signoff/release_150
   make test-capture-reset-run test-bench-faults THREADS=4
   make check-bank-requesters THREADS=4                                    (12 runs, PASS)

``--only`` and ``--release`` do not combine (``SIGNOFF ERROR: a release runs
every check: drop --only``), so each grade had a whole run, 1,394 s and
1,456 s of wall time side by side.

Not run
-------

- The partition's whole sign-off was not rerun, and the chip's levels check
  took release-6's partition reports. The partition's bench reads
  ``tb/lrp_chip_tb.sv``, whose clock generator and reset process changed. Its
  design and bench checks pass at both grades with the new bench
  (``build/signoff/lrp_lanes_bench_after``,
  ``build/signoff/lrp_lanes_150mhz_bench_after``), and its coverage and
  mutants at 120 MHz give release-6's figures (``--only coverage,mutants``,
  ``build/signoff/lrp_lanes_mutants_after``: 29 of 30 and 17 of 20, 27 and
  16 by its own bench alone). Its gatesim was not run with the new bench.
- No ``--release`` run was made on the old bench. Its figure is release-6's
  note.
- The layout was not rebuilt. The chip's runs read copies of release-6's
  build, which this branch does not change.
- ``make checks`` and ``make test-checks`` were not run as a whole, nor
  ``make signoff``. Of them only the targets listed above were run.
- The second bench and its ``[[extra_bench]]`` entry stay, and
  ``make test-capture-reset-bench`` still runs it. No figure here depends on
  it.
