mutant-survivors-1: the chip's survivors of release 1.2
======================================================

Sign-off's mutants check caught 25 of the chip's 30 mutants of the draw
``all`` in release-4, against a bar of 26, and 19 of 20 in the control draw.
We read each survivor's line in ``mutants/mutants.csv`` and repeated its runs
from the ``.cmd`` beside its log. Every bench run passes on each of them. The
draw is the one that the 1.2 RTL gives, and neither the RTL nor the draw
changed here. The proofs are in ``runs/mutant-proofs-1.rst`` (the whole chip)
and ``runs/mutant-proofs-2.rst`` (the units).

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - mutant
     - place and change
     - seen at the pins
     - answer
   * - 2
     - ``lrp_sequencer.v:489``, bit 4 of ``job_base + 64 * LANES`` stuck at
       1 (the else branch of the ``take_coarse`` load)
     - never (worked case below)
     - the worked case; the proofs at the chip and at the engine gave no
       answer
   * - 4
     - ``lrp_weight_arbiter.v:35``, ``!loader_request || waited`` stuck at
       1, so a host access never waits for the loader
     - only when a host write meets the loader's read of the same entry in
       the same cycle, and the interface leaves that outcome free
     - none possible; the chip proof ends not equal at the weight SRAM's
       address pins
   * - 14
     - ``lrp_drain.v:59``, ``!clear`` stuck at 1 in ``pass_load``
     - never
     - proved equal at ``lrp_drain``
   * - 24
     - ``lrp_sync.v:14``, ``u_ts_fifo.u_write_gray_sync.stage2`` never reset
     - by RST_N pulsed in capture mode with CLK stopped
     - new test in the resets run; caught by the event-driven simulator, not
       by sign-off's
   * - 28
     - ``lrp_lane.v:27``, ``lane[4].shadow_enable`` stuck at 1
     - never
     - the chip proof ends not equal at an idle score bank's data pins,
       which no output reads
   * - 95 (control)
     - ``lrp_weight_arbiter.v:44``, ``waited`` never reset
     - never
     - proved equal at ``lrp_weight_arbiter``

Survivor 2, step by step
------------------------

The question was whether a pixel whose best range lies among the candidates
of the first coarse pass gives another record. It cannot, because the first
pass never reads the mutated value.

1. ``take_coarse`` loads ``job_base`` with 0 at the start of a pixel's coarse
   job. The mutant sits in the other arm of that load, the increment.
2. The first ``describe`` of the job copies ``job_base`` (0) into
   ``prep_base`` and only then steps ``job_base``, to 1,280 without the
   mutant and to 1,296 with it. The first pass therefore scores candidates 0
   to 19 from the same base in both designs.
3. Every later coarse pass has ``prep_advance`` set (``job_pass`` is not 0),
   so the phase generator goes through ADVANCE and takes its window starts
   from ``anchor`` plus 64 x 20 bins. ``offset``, which is loaded from the
   base, is read only in FOLD, and a pass that folds loads ``offset`` again
   first.
4. The base also loads ``range_even`` and ``range_odd``, which give the lane
   enables. A coarse candidate sits at 64 m bins, and with the mutant at
   64 m + 16. Both lie in 0 to 65,535 exactly when m is at most 1,023, so
   every enable is the same.
5. The base goes on through ``run_base`` and ``tail_base`` to the drain and
   the refine unit, which reads it only for fine passes. Fine passes take
   their bases from the peak finder's results and never from ``job_base``.

So no record, count, flag or output changes, whatever the pixel.

Survivors that change no output
-------------------------------

- 14: the drain's pass registers are read only by the capture stage, which
  loads while ``active`` is set and ``clear`` is not. A clear cycle clears
  ``active``, and ``active`` rises again only on a trigger without ``clear``,
  which loads the pass registers at the same edge. A load in a clear cycle is
  overwritten before it is read.
- 28: a lane's enable is 0 only for a candidate outside 0 to 65,535. In a
  coarse pass that is lane 4 in the last pass alone, whose score word (512)
  the drain skips by bit 9. In a fine pass the refine unit tests each lane's
  range itself and ignores a lane outside it. Lane 4's score then reaches no
  bank and no winner.
- 95: ``waited`` is written in every cycle from ``pending``, which RST_N
  clears, and is read only together with ``pending``. By the first cycle in
  which ``pending`` can be set, ``waited`` has been written with 0.

Survivor 4
----------

With the mutant a waiting host access goes first, and the loader's read goes
one cycle later. The loader still ends its table in the same cycle, since
without the mutant it takes its read first and then gives the next cycle to
the host. The only difference is the value of an entry that the host writes
in the very cycle in which the loader reads it: the old word without the
mutant and the new word with it. The interface (Requests that meet, weight
tables) lets a pixel whose passes have begun use the old or the new table,
and the registers run's race already accepts both, so no test written from
the interface can catch it.

Survivor 24
-----------

The mutant leaves the second stage of the FIFO's write-pointer synchronizer
without its reset. In operation RST_N stays low for 4 CLK cycles with CLK
running, every CLK edge in that time loads the stage with the first stage's
0, and nothing differs. In the test modes RST_N acts directly, and a scan
tester pulses it between capture clocks with CLK stopped. The stale stage
then tells the read side that words are waiting, and the ingest takes up to
32 stored words after the pulse.

The interface now states that a test-mode reset needs no clock edge (Test
modes), and the resets run ends with ``test_capture_reset``: twelve words in
capture mode, RST_N pulsed for 20 ns with CLK stopped, 3,000 CLK cycles with
RES_VLD low, and the reset state over SPI. On the design it passes in both
simulators. With the mutant's patch it fails in the event-driven simulator:

.. code-block:: text

   BENCH FAIL RES_VLD high for 36 cycles after RST_N pulsed in capture mode
   BENCH FAIL after RST_N pulsed in capture mode: IRQ_STATUS 0003, expected 00000000
   BENCH FAIL after RST_N pulsed in capture mode: register 3a read 0002, expected 0000
   BENCH FAIL after RST_N pulsed in capture mode: register 3b read 0004, expected 0000

Sign-off's bench runs in Verilator 5.046, which computes the test-mode reset
multiplexer of the CLK domain only where the reset synchronizer's process
runs, at a CLK rising edge or an RST_N falling edge. RST_N rising with CLK
stopped therefore leaves the domain's reset low until the next CLK edge, and
that edge loads the unreset stage with 0 as a reset would. The repeated run
passes on the mutant:

.. code-block:: text

   bench0/test=resets,revision=0200.sh +verilator+seed+1 +verilator+rand+reset+1 +test=resets
     +revision=0200 +period_ns=8.333 +signoff_mutant=24
   resets: RST_N pulsed in capture mode with CLK stopped
   BENCH PASS

``make test-bench-faults`` keeps the event-driven run with the mutant's patch
as the failure test of the new check.

Attempts at the bar
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - attempt
     - what it changed
     - result
   * - 1. proof time
     - ``patience = 30`` in a copy of the configuration (``--only mutants``,
       chip-mutants-2)
     - 25 of 30, the same survivors. The proofs' command lines keep
       ``prlimit --cpu=20`` at any patience, and the logs of 2, 14 and 28
       end undecided after 13 to 17 s.
   * - 2. a test for survivor 24
     - ``test_capture_reset`` and the IRQ checks in the bench (8a55060,
       ``--only design,bench,coverage,mutants``, chip-mutants-3)
     - 25 of 30. The bench takes 48 s as before, coverage passes, and
       survivor 24 passes in sign-off's simulator as shown above.
   * - 3. the release reaching sign-off's simulator
     - the same pulse with CLK running between two edges, and SCAN_EN or
       SPI_CS_N toggled between the release and the first CLK edge
     - the CLK domain's reset stayed low until the next CLK edge in each
       case, so the mutant still passes

The sign-off command accepts no outside proof and runs no other simulator,
so the chip stays at 25 of 30 and is not signed off. The miss is listed in
``signoff/pending`` with these causes, and design review G14 stays open.
