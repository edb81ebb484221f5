released-identity-1: release 1.5's layouts from the parameterized RTL
====================================================================

The RTL now takes the words per pixel, the counter clear and the base revision as parameters, and
the flow takes the derivative through one make variable. Built with the defaults, the released
levels and both metal revisions must come out as release 1.5's (release-8) byte for byte.

We cloned commit 260e5c7 into an empty folder, linked ``build/`` to an empty folder of its own, and
ran ``make THREADS=8 gds-lanes gds-chip eco-metal_revision_1 eco-metal_revision_2``: both levels from
synthesis to the filled GDS, then both ECO stages with their proofs. It took 5 min 17 s and ended with
exit 0. No sign-off was run, since the sign-off reports of release-8 stand for DEFs that are equal.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - file
     - this run
     - release-8
     - result
   * - ``lrp_lanes/1_synth.v``
     - 26714ebe
     - 26714ebe
     - equal
   * - ``lrp_chip/1_synth.v``
     - 6290e0d9
     - 6290e0d9
     - equal
   * - ``eco/metal_revision_1/1_synth.v``
     - dc4c2aa6
     - dc4c2aa6
     - equal
   * - ``eco/metal_revision_2/1_synth.v``
     - 6792ac81
     - 6792ac81
     - equal
   * - ``lrp_lanes/6_final.def``
     - 510264b9
     - 510264b9
     - equal
   * - ``lrp_chip/6_final.def``
     - 6e2d4f78
     - 6e2d4f78
     - equal
   * - ``eco/metal_revision_1/6_final.def``
     - 73980786
     - 73980786
     - equal
   * - ``eco/metal_revision_2/6_final.def``
     - 59c075a4
     - 59c075a4
     - equal

The hashes are the first eight digits of sha256, against release-8's clean build.

Two changes needed care to get there. A generate branch in the timestamp SRAM wrapper renamed the
macro instance (``u_bank/shallow.u_sram``), so the wrapper picks its macro with the preprocessor and
both designs keep ``u_bank/u_sram``. A parameter on the partition's instance in the chip put
``#(.WORDS(...))`` into the chip's netlist, so the partition takes WORDS from the same define instead.
Both metal revisions' RTL patches no longer applied to the new RTL (design review D1). They were
rebased, and metal revision 2's patch takes out the synchronous clear that COUNTER_CLEAR adds, so that
its clear stays the one through the counters' reset pins. Both patched netlists are equal to
release-8's, as the table shows.

The GDS files were not compared, since they are not byte-reproducible from one build to the next.
