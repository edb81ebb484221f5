chip-signoff-5: recorded sign-off of the chip
=============================================

The whole sign-off of ``lrp_chip`` was run with ``--record`` at commit
4bf7e1e on the routed chip of 55a3bcf, the same layout as chip-signoff-4, now with
the committed configuration: the crossings listed (chip-crossings-1), the I/O
cells' LEF under ``[platform]``, the bond pad's views, the lockup latches
allowed, and the partition's level taken from lanes-signoff-4.

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 47 s
   PASS  lvs          28 of 28 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 707 s
   OPEN  drc          3 of 11 items passed, 976 s
   SIGNOFF OPEN lrp_chip (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

Against chip-signoff-4 the crossings, levels and record checks now pass or
apply, and the figures are unchanged: setup +0.459 ns at slow and +0.279 ns at
fast in func, hold +0.051 ns, 47.3 mW, 0.333% static drop, 31 DRC markers.

The chip stays open on the kit's density rules. The GDS has no Activ or
GatPoly fill (global 31.4% against 35%, and 11.3% against 15%), and the metal
fill leaves 1 to 7 windows of 800 um per layer below 25%, over the partition
and round the keep-out. Sign-off allows no device layer over a cell, so Activ
fill must go between the rows' cells or into the pad ring; decap cells, which
would add Activ in the rows, are ruled out on this kit. This was not tried.
