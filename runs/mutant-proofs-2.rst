mutant-proofs-2: survivors proved at their units
================================================

The whole-chip proofs of mutant-proofs-1 gave no answer for survivors 2, 14, 24 and 95. A mutant that
changes none of a unit's outputs, with every input of the unit free, changes none of the chip's, so we
ran the same two proofs on the smallest unit that holds each mutant (``EQUIV_TOP``, commit 9f60933 for
the script and 328aa2c for the targets), at 2 threads on the 15-core machine. The unit's ``clk`` and
``ts_clk`` are its clocks, ``rst_n`` and ``ts_rst_n`` its resets, low for four ticks, and ``scan_en``
is held at 0.

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - survivor
     - unit
     - verdict against the design
     - reading
   * - 14
     - ``lrp_drain``
     - EQUIVALENT (exit 0), under 1 s
     - proved; ``make mutant-proofs``
   * - 95
     - ``lrp_weight_arbiter``
     - EQUIVALENT (exit 0), under 1 s
     - proved; ``make mutant-proofs``
   * - 24
     - ``lrp_ts_fifo``
     - NOT-EQUIVALENT (exit 1), 1 s
     - the failure test of unit proofs (``make test-mutant-proofs``)
   * - 2
     - ``lrp_engine``
     - INCONCLUSIVE (exit 2) after 1,085 s at a 1,200 s budget, 3 threads
     - no proof; the step-by-step case of mutant-survivors-1 stands

.. code-block:: text

   PASS mutant_proof 14_pass_load: equal to the design from reset at lrp_drain, 1 s
   PASS mutant_proof 95_waited: equal to the design from reset at lrp_weight_arbiter, 1 s
   test mutant_proof_different_unit: FAIL mutant_proof 24_write_gray_sync: exit 1 at lrp_ts_fifo after 1 s

Survivor 24's difference at the FIFO's ``read_valid`` in frame 19 follows an ``rst_n`` pulse with no
rising edge of ``clk`` while it is low, and a ``ts_rst_n`` of its own, as the checker allows after the
first reset. That is the capture-mode reset of the resets run, in which the mutant does show. Survivor 2
needs the sequencer, the phase generator, the drain and the refine unit together, and the engine that
holds them is the smallest unit. Its run was made by hand with a working copy of the script that set the
same clocks, reset and held input, before the committed script took a unit, and ``make mutant-proofs``
does not repeat it. Survivor 28 needs the partition and the chip's
drain together, and the whole-chip proof compares the idle score bank's data pins (mutant-proofs-1), so
no unit proof was tried for it.

Sign-off takes no outside proof, so its count stays at 25 of 30.
