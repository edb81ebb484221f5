eco-rebase-1p2: metal revision 0 to 1 on release 1.2
====================================================

The metal-only ECO stage (``doc/eco.rst``) run again on the new base, to show
that it works on the gated, reshaped layout of release 1.2. Bit 0 of the chip's
metal revision goes from its tie-low cell to its tie-high cell, so REVISION
reads 0x0201 instead of 0x0200. The fix is ``eco/metal_revision_1/`` with its
RTL patch brought to base revision 2 and ``+revision=0201``. It is not
released.

The base is the chip built at 1364f92 (``make gds-chip THREADS=8``), the
layout of the release 1.2 run. At the same commit, ``make eco-metal_revision_1
THREADS=4`` ran the stage in about 2 minutes. The bench and sign-off of the
ECO'd chip were not run. A first run at 12a62e2, on a layout whose die had
followed the smaller cell area down to 2,320 um, gave the same changes and
passed the same checks.

.. code-block:: text

   eco: 0 gates, 0 moved loads, 0 opened outputs, 1 revision bits
   eco: u_core/u_reg_file/u_metal_bit_0 now high, 1 loads (_17309_/A2) on _09511_
   eco: net _08494_: lost _17309_/A2
   eco: net _09511_: gained _17309_/A2
   eco_route: 17436 nets held as 299521 special shapes, 2 to route, 656851 fill shapes set aside
   eco_route: no violations after routing
   eco_refill: 4 windows on 2 nets, 30 of 656851 fill shapes removed, 16 added, 0.1 s
   PASS eco_def: build/eco/metal_revision_1/6_final.def differs from build/lrp_chip/6_final.def only in the 2 named nets
   PASS base_layers: build/eco/metal_revision_1/6_final.gds equals build/lrp_chip/6_final.gds on 257 base layers, 28934420 shapes (41 s)
   equiv_synth: Verdict: EQUIVALENT (exit 0)
   equiv_final: Verdict: EQUIVALENT (exit 0)

No spare cell was used, and all 66 islands of the chip stay free. The patched
RTL synthesized to 12,550 cells against the base's 12,258, since synthesis
restructures round the changed constant; the layout takes the mapping and not
that structure, and both proofs hold the ECO'd netlist and the patched
synthesis to the patched RTL. Compared with the run on release 1.1
(eco-metal-revision-1), the same one tie moves and two nets are rerouted, among
17,436 held nets against 21,881 there, since the gating took out the enable
multiplexers.
