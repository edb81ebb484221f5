fill-extraction-4: sign-off's extraction and the metal fill, tried again on release 1.2.1
==========================================================================================

The ``tool:`` row ``fill-parasitics`` in ``signoff/pending`` says that sign-off's extraction leaves
the metal fill out (chip-fill-1, fill-extraction-2, fill-extraction-3). We tried it again on the
partition of release 1.2.1, in the checkout and build of release-5 (1888f11), in the same way as
fill-extraction-3. The installed signoff command still reports version 1.6d.

.. code-block:: text

   sed 's|^def = .*|def = "build/lrp_lanes/6_fill.def"|' signoff/lrp_lanes.toml > build/fillx/lrp_lanes_filled.toml
   signoff run signoff/lrp_lanes.toml --only parasitics -j 2 --out build/signoff/fillx_lanes
   signoff run build/fillx/lrp_lanes_filled.toml --only parasitics -j 2 --out build/signoff/fillx_lanes_filled

Both passed the group, in 111 s and 116 s. The filled run's exported layout holds the fill
(``FILLS 108705``) and the other none, but both extraction logs give the same counts:

.. code-block:: text

   [INFO RCX-0442] 100% of 173937 wires extracted
   [INFO RCX-0045] Extract 19621 nets, 148318 rsegs, 148318 caps, 201056 ccs

At slow, typical and fast the SPEF of the filled DEF equals the SPEF without fill line for line, once
the ``*DATE`` line is left out. The row stays, and ``make check-fill-timing`` stands in as before; it
passed in release-5.
