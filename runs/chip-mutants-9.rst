chip-mutants-9: the chip's mutants check, loaded and idle
==========================================================

CI failed on 8c965e4 in the chip's function group: its mutants check passed, 26 of 30 in the draw of
all modules and 20 of 20 in control logic, and so failed on the pending row ``lrp_chip:mutants``,
which stated 25 of 30 from release-9. Survivor 16 (``stale is never reset`` in the table loader) made
the difference: CI's run proved it equal to the design and redrew it, and release-9's left it a
survivor.

Both runs below are of the main checkout at 8c965e4, with signoff 1.6d and the same configuration as
CI's function group:

.. code-block:: text

   signoff run signoff/lrp_chip.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/s12_chip_function
   signoff run signoff/lrp_chip.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/s12_chip_function2

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - s12_chip_function
     - s12_chip_function2
   * - machine
     - shared with a layout run of lrp_chip_1k at 8 threads
     - nothing else running
   * - survivor 16
     - survived: its proof reached the limit of 8 timeframes undecided
     - proved equivalent and redrawn
   * - all modules
     - 25 of 30 (83.3%, OPEN on the row)
     - 26 of 30 (86.7%), failed on the row: ``nothing fails under the pending row lrp_chip:mutants``
   * - control logic
     - 20 of 20
     - 20 of 20
   * - survivors
     - 2, 5, 8, 14, 16
     - 2, 5, 8, 14
   * - mutants check
     - 687 s
     - 646 s

Sign-off's proofs run under a CPU-time limit, and on a loaded machine the proof of survivor 16 does
not finish inside it. The same design and draw therefore count 25 or 26 of 30 by the machine's load.
The rows ``lrp_chip:mutants`` and ``lrp_chip-150mhz:mutants`` are removed: CI's run and the unloaded
one here count 26 of 30, and the unloaded run's note gives 86.7% by the chip's own bench alone, which
is what binds at a release. A release run must leave the chip's mutants check the machine's cores; one
that runs it beside other work can find 25 and fail. The 150 MHz configuration shares the draw and was
not run here.

Tests tried against the survivors
---------------------------------

Two new testbench cases were written from the specification and run on the survivor patches in
``tests/cases/mutants`` with the simulator (``make test-bench-faults``). Neither caught its survivor,
and both were taken out again, so the bench is unchanged:

- Survivor 2 (bit 4 of ``job_base + 64 * LANES`` stuck at 1): a pixel with SEP = 12, a flat table and
  a second target in the 16 bins where coarse cell 17's window and the window of the same cell
  shifted by 16 bins differ, so that peak B moves if the coarse passes after the first scored shifted
  candidates. The patched RTL gave the model's record: after the first coarse pass the phase
  generator advances each lane's bins by 64 x LANES from the pass before (``start_advance``), and
  ``job_base`` then only loads the candidate ranges, which the coarse passes do not report.
- Survivor 8 (lane 4's shadow enable stuck at 1): two pixels whose words in every period lie at
  P - 32 and P - 10, aliases of ranges -32 and -10, which only the disabled candidates below range 0
  of the fine passes around cell 0 reach. The patched RTL gave the model's records: ``lrp_refine``
  takes a candidate only when its own range check enables it, so a lane that scores while disabled
  never wins.

Both results agree with ``make mutant-proofs-chip``'s reading of 2 and 8 as changing no output; no
proof of the whole chip has finished for either (mutant-proofs-1). The patch of survivor 8 no longer
applied to the RTL, which names the lane's word count as a parameter; it was written again.
Survivor 5 (the host always ahead of the loader) changes which of an entry's old and new values a
table load in flight takes when a host write meets the load's read of that entry in the same cycle.
No test was found that can tell the two from the pins, since the bench does not know the cycle in
which a write reaches the arbiter.
