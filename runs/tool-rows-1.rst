tool-rows-1: the three tool rows tried again
============================================

The three ``tool:`` rows in ``signoff/pending`` were tried again at commit 375e6f1 in the main
checkout, with the installed signoff 1.6d, the same way as in fill-extraction-9 and chip-mutants-10.
The partition's routed and filled DEFs in that build equal release-10's byte for byte.

.. code-block:: text

   signoff run signoff/lrp_lanes.toml --only parasitics -j 1 --out build/signoff/fillx10_lanes
   signoff run build/fillx/lrp_lanes_filled.toml --only parasitics -j 1 --out build/signoff/fillx10_lanes_filled
   signoff run signoff/lrp_chip_metal_revision_3.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/s14_m3_mutants
   signoff run signoff/lrp_chip_1k.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/s14_1k_mutants

``build/fillx/lrp_lanes_filled.toml`` is the partition's configuration with ``def`` pointing at
``build/lrp_lanes/6_fill.def``, made by the ``sed`` line in fill-extraction-9.

Results
-------

- ``fill-parasitics``: both extractions report ``RCX-0045 Extract 20005 nets, 150216 rsegs, 150216
  caps, 206031 ccs``. At slow, typical and fast the two SPEFs (952,929 lines each) are equal line for
  line once the ``*DATE`` line is left out. The row stays, and ``make check-fill-timing`` stands in.
- ``lrp_chip_metal_revision_3*:mutants``: lock, design, bench and coverage pass, and mutants stops
  before the draw on the run with no mutant on:

  .. code-block:: text

     OPEN  mutants      0 of 1 items passed, 192 s
             error run: with no mutant on, run test=resets,revision=0403 of lrp_chip_tb does not pass
             on the RTL as Yosys reads it: BENCH FAIL after capture mode: STATUS 0001 when idle
             (at 1247490.605 ns), after: resets: a pixel in capture mode

- ``lrp_chip_1k:mutants``: the same fault on ``test=resets,words=1024,revision=0500`` at the same
  time and message (236 s).

All three rows stay as they are. The bench group noted that its runs took 62 s (metal revision 3) and
71 s (lrp_chip_1k) in all, beside a CI run on the same machine.
