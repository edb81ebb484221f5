fill-extraction-9: sign-off's extraction and the metal fill, tried again
=========================================================================

The ``tool:`` row ``fill-parasitics`` in ``signoff/pending`` was tried again at commit 8c965e4 on
release 1.4's partition in the main checkout, with the installed signoff 1.6d, as in
fill-extraction-8: a copy of the partition's configuration names the filled DEF, and both
configurations ran the parasitics group alone.

.. code-block:: text

   sed 's|^def = .*|def = "build/lrp_lanes/6_fill.def"|' signoff/lrp_lanes.toml > build/fillx/lrp_lanes_filled.toml
   signoff run signoff/lrp_lanes.toml --only parasitics -j 1 --out build/signoff/fillx9_lanes
   signoff run build/fillx/lrp_lanes_filled.toml --only parasitics -j 1 --out build/signoff/fillx9_lanes_filled

Both extractions report ``RCX-0045 Extract 20005 nets, 150216 rsegs, 150216 caps, 206031 ccs``, and
at slow, typical and fast the two SPEFs (952,929 lines each) are equal line for line once the
``*DATE`` line is left out. The row stays, and ``make check-fill-timing`` stands in.
