power-2: savings of the release 1.2 power measures
==================================================

The measures of the plan (Power recovery) were landed in three steps, and each
step was routed and its workload power taken from sign-off's power check at
typical (``signoff run ... --only power``) on the routed, filled layout. The
partition's figure is its own run's. A run of the power check alone leaves the
partition out of the chip's figure, so the total is the sum of the two levels.

.. list-table:: Workload power after each step (mW, typical)
   :header-rows: 1

   * - step
     - commit
     - chip own
     - partition
     - total
     - saving
   * - release 1.1 (power-1)
     - f9e10e5
     - 35.262
     - 11.954
     - 47.216
     - \-
   * - M2 and M3 in the partition (operands, accumulator, weight)
     - 644b1f7
     - 35.262
     - 7.028
     - 42.290
     - 4.93
   * - M1 in the sequencer, refinement, drain, peak search, phase generator,
       table loader, weight arbiter and background estimator, and M2 in the
       engine (``ts_held``, ``score_held``)
     - 067863d
     - 24.344
     - 7.028
     - 31.372
     - 10.92
   * - M1 in the register file, result port, timestamp FIFO, ingest and SPI
       slave
     - ffa1656
     - 16.986
     - 7.028
     - 24.014
     - 7.36

   * - M5: each clock gate moved to the middle of its flops and copied
       where they span more than 400 um (68 copies)
     - 12a62e2
     - 17.325
     - 7.028
     - 24.353
     - -0.34
   * - the outline held at 2,340 um (the layouts above had followed the
       smaller cell area down to 2,320 um)
     - 1364f92
     - 17.417
     - 7.028
     - 24.445
     - -0.09

The partition's step was measured at 644b1f7 on the partition alone; its
layout did not change after it. The chip's two steps were measured on
layouts built from their commits with the partition of 644b1f7. M2's chip part
was measured together with the first half of M1.

.. list-table:: Components before and after (mW)
   :header-rows: 1

   * - component
     - chip, 1.1
     - chip, ffa1656
     - partition, 1.1
     - partition, 644b1f7
   * - clock
     - 9.414
     - 3.638
     - 3.202
     - 1.935
   * - sequential
     - 14.852
     - 2.400
     - 6.391
     - 2.771
   * - combinational
     - 0.286
     - 0.237
     - 2.361
     - 2.323
   * - SRAMs
     - 3.228
     - 3.227
     - \-
     - \-
   * - pads
     - 7.482
     - 7.483
     - \-
     - \-
   * - internal
     - 24.374
     - 8.800
     - 8.595
     - 4.369
   * - switching
     - 10.882
     - 8.180
     - 3.353
     - 2.654

The chip's flops fell from 14.85 to 2.40 mW, as most of them are now clocked
only in the cycles in which they load, and its clock tree from 9.41 to
3.64 mW, since the buffers behind each gate stop with it. The tree step now
builds 106 gated branches before the trees from the roots (design review, G3).
In the partition, the accumulators and weight registers are clocked on a hit
alone, which takes 3.6 mW off its flops and 1.3 mW off its tree. The pads and
the SRAMs are unchanged.

Measure M4 was tried and not taken. With the SRAMs' A_REN following A_MEN
(run m4-trial, on f6914e9 with that change alone) the chip gave 32.587 mW, and
its SRAMs fell from 3.228 to 0.619 mW. The kit's Liberty gives about 0.3 pJ
for an idle edge with A_REN high, so the real saving is about 0.3 mW. The rest
comes from the power check taking the pins' states as independent: it weighs
the read energy by the chance of A_MEN and A_REN both being high, and with
A_REN now equal to A_MEN that counts the chance twice (design review, G9).

M5 costs 0.34 mW: the 68 gate copies and the longer branches to the moved
gates add to the clock tree (3.64 to 3.98 mW), and in return CLK's latest
arrival at slow falls from 2.62 to 2.29 ns and RES_CLK_DIV's from 3.32 to
2.94 ns, so that the tree that balances the gated branches no longer pushes the
test-mode port skew of CLK over its limit (1.27 against 1.2 ns before, 0.99
after). The last row comes from the chip's whole sign-off run, the
others from runs of the power check alone. The release run's figures are in
the release record.
