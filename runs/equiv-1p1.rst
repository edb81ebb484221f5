equiv-1p1: release 1.2 RTL against release 1.1's netlists
=========================================================

Each clock gate of release 1.2 takes over the load condition of a register
bank of release 1.1, and a gate whose enable misses one case would lose a load
that the bench may never reach (design review, G2). We proved both levels of
the 1.2 RTL equal to release 1.1's netlists, from reset, with the equivalence
checker's whole-chip and partition scripts (``tools/equiv_chip.sh`` and
``tools/equiv.sh``).

- Reference: the RTL at ffa1656, with ``BASE_REVISION`` set back to 1 in a
  copy of ``lrp_reg_file.v``, since REVISION is the one intended difference.
- Chip: release 1.1's synthesized netlist (``build/lrp_chip/1_synth.v`` of
  f9e10e5), with the partition, the monitor and the analog pads as black boxes,
  SCAN_EN and TEST_MODE held at 0 and RST_N low for four cycles.
- Partition: release 1.1's final netlist (``6_fill.v`` of f9e10e5), with
  scan_en held at 0. The first run, without a reset, was inconclusive, since the
  registers of the two designs need not match from an arbitrary state; the
  second named ``rst_n`` low for four cycles in the job file.

.. code-block:: text

   chip:      Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to
              one), assuming inputs held at constants: SCAN_EN=0, TEST_MODE=0;
              the run starts from a reset ... RST_N=0
   partition: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
              registers was found; name the reset ...
   partition: Verdict: EQUIVALENT (exit 0) ... assuming inputs held at
              constants: scan_en=0; the run starts from a reset, 4 ticks of
              clk: rst_n=0

The chip's reference holds 106 clock gates and the partition's 82. The
registers are left free rather than paired, because ``ts_held``,
``score_held`` and the partition's operand registers now hold their words
between reads where release 1.1 loaded them in every cycle. The proofs take
functional mode only, so scan shift through the gates is covered by the scan
check and not here. The partition's reset line was added to a copy of the job
file by hand; the script itself names no reset.
