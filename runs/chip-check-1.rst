chip-check-1: floorplan check of the placed chip
================================================

``scripts/check_floorplan.tcl`` (``make check-chip``) read ``build/lrp_chip/3_place.def`` and met every
target:

.. code-block:: text

   PASS utilization            52.2% of 2363903 um2 (outline set for 52%, placement may add 2 points)
   PASS keepout_wires          0 shapes on the monitor's obstructions
   PASS orientation            11 macros, others than R0 and MX:
   PASS scan_chains            lengths 408 409 409 409 409 409 409 409, not reaching u_lanes:
   PASS supply_top             highest supply wire on level 7, TopMetal2 is 7

To see it fail, the same DEF was copied with one score bank turned from MX to R90 (``FS`` to ``W`` on its
component line) and checked with ``FLOW_IN`` pointing at the copy. The session ended with an error:

.. code-block:: text

   FAIL orientation            11 macros, others than R0 and MX: {u_core\/u_engine\/score_bank\[0\].u_bank\/u_sram R90}
   Error: check_floorplan.tcl, 252 check_floorplan: 1 targets missed

The first version followed the chains only from flop to flop and lost them at the repair buffers on long
links (lengths 53 to 396, none reaching the partition); it now walks through single-input cells. The
chain lengths cover the chip's segments only, since the partition's segments lie inside its abstract.
