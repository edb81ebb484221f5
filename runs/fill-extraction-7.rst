fill-extraction-7: sign-off's extraction and the metal fill, tried again for release 1.5
========================================================================================

The ``tool:`` row ``fill-parasitics`` in ``signoff/pending`` was tried again at commit 5fe2db6 on
release 1.4's partition (the layout that release 1.5 keeps), with the installed signoff 1.6d, the same
way as fill-extraction-6: a copy of the partition's common configuration names the filled DEF, and
both configurations ran the parasitics group alone.

.. code-block:: text

   sed 's|^def = .*|def = "build/lrp_lanes/6_fill.def"|' signoff/lrp_lanes_common.toml > build/fillx/lrp_lanes_common_filled.toml
   sed 's|signoff/lrp_lanes_common.toml|build/fillx/lrp_lanes_common_filled.toml|' signoff/lrp_lanes.toml > build/fillx/lrp_lanes_filled.toml
   signoff run signoff/lrp_lanes.toml --only parasitics -j 1 --out build/signoff/fillx7_lanes
   signoff run build/fillx/lrp_lanes_filled.toml --only parasitics -j 1 --out build/signoff/fillx7_lanes_filled

Both extractions again report ``RCX-0045 Extract 20005 nets, 150216 rsegs, 150216 caps, 206031 ccs``,
and at slow, typical and fast the two SPEFs are equal line for line once the ``*DATE`` line is left
out. The row stays, and ``make check-fill-timing`` stands in at both speed grades.
