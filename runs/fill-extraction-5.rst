fill-extraction-5: sign-off's extraction and the metal fill, tried again on the 6.667 ns layout
================================================================================================

The ``tool:`` row ``fill-parasitics`` in ``signoff/pending`` says that sign-off's extraction leaves
the metal fill out (chip-fill-1, fill-extraction-2 to -4). We tried it again on the partition of
release 1.3, laid out at 6.667 ns (commit 4f3f613's flow, the partition unchanged since), with the
installed signoff 1.6d, as in fill-extraction-4. Since the partition's configuration is now split
into a common part and one for each grade, the filled copy replaces the DEF in a copy of the common
part.

.. code-block:: text

   sed 's|^def = .*|def = "build/lrp_lanes/6_fill.def"|' signoff/lrp_lanes_common.toml > build/fillx/lrp_lanes_common_filled.toml
   sed 's|signoff/lrp_lanes_common.toml|build/fillx/lrp_lanes_common_filled.toml|' signoff/lrp_lanes.toml > build/fillx/lrp_lanes_filled.toml
   signoff run signoff/lrp_lanes.toml --only parasitics -j 2 --out build/signoff/fillx_lanes
   signoff run build/fillx/lrp_lanes_filled.toml --only parasitics -j 2 --out build/signoff/fillx_lanes_filled

Both passed the group, in 121 s and 159 s, and both extraction logs give the same counts:

.. code-block:: text

   [INFO RCX-0442] 100% of 177373 wires extracted
   [INFO RCX-0045] Extract 20005 nets, 150216 rsegs, 150216 caps, 206031 ccs

At slow, typical and fast the SPEF of the filled DEF equals the SPEF without fill line for line, once
the ``*DATE`` line is left out. The row stays, and ``make check-fill-timing`` stands in, at both
speed grades.
