chip-early-1: early sign-off of the placed chip
===============================================

``signoff run signoff/lrp_chip.toml --early build/lrp_chip/3_place.def`` failed on one item of sdc in
each mode:

.. code-block:: text

   FAIL  sdc          28 of 31 items passed, 16 s
           fail derate/func: u_pad_MON_A, u_pad_MON_B: derated 5%, with a typical view only (at least 10% each way)

The analog pads' Liberty is taken as a typical view only, which needs 10% of derate each way. The
constraints now derate those two instances by 10%. The next run (chip-early-2, after the Metal5 change)
gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 15 s
   PASS  constrained  26 of 26 items passed, 15 s
   PASS  sdc          31 of 31 items passed, 15 s
   SIGNOFF PARTIAL lrp_chip (not signed off): 4 passed; not applicable: placement

An early run leaves out slack, parasitics and the tree, so the SPI budget misses of chip-place-2 do not
show here.
