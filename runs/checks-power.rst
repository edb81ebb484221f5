checks-power: static drop per level and current density
=======================================================

``make check-power`` runs two checks on sign-off's results:

- ``check-ir`` reads ``ir_drop_pct`` from each level's sign-off report and holds the chip to 2.0% and the
  partition to 1.0% of the supply, and their sum to the specification's 3%, since the partition's grid
  hangs from the chip's at its pins.
- ``check-current-density`` reads sign-off's current of every grid segment (``ir/VDD.current.csv`` and
  ``ir/VSS.current.csv``, in amperes) with the DEF that sign-off analyzed, finds the drawn strap or via under
  each segment, and compares the current with the technology LEF's DCCURRENTDENSITY: mA per um of the
  strap's width on routing layers, mA per cut on cut layers. Segments that lie on no drawn wire of the net
  are in cell or macro pins and are counted apart. A via that cannot be found is taken as one cut.

Each level's newest finished sign-off run that holds ``ir/VDD.current.csv`` is read. Neither check could
run yet, so both fail. The partition's sign-off stopped its power check for want of the
bench (no ``ir_drop_pct`` and no ``ir`` folder), and the chip has no sign-off run:

.. code-block:: text

   FAIL ir_split: build/signoff/lrp_chip/report.json ([Errno 2] No such file or directory)
   FAIL ir_split: build/signoff/lrp_lanes/report.json gives no ir_drop_pct for lrp_lanes (check ir: error, the design's bench: there is no file RTL_REST)
   FAIL current_density: cannot read build/signoff/lrp_lanes/ir/VDD.current.csv (No such file or directory)

The current check was tried on the routed partition with currents from a grid analysis at no stated
activity, only to see the file's format and the matching: every strap and via segment found its wire, and
15,359 Metal1 segments in the cells' supply pins were counted apart. Those currents are not a result.

Bad input
---------

``tests/cases/checks/current_density`` holds a DEF of one Metal5 strap (2.2 um), one TopMetal1 strap and
a 2 x 2 TopVia1 array, with two current files. With 6 mA in the Metal5 strap the check failed, and with
3 mA it passed:

.. code-block:: text

   FAIL current_density test VDD: worst 136.4% of the limit on Metal5 (6.000 of 4.400 mA), 3 segments
   PASS current_density test VDD: worst 89.3% of the limit on TopVia1 (5.000 of 5.600 mA), 3 segments

``tests/cases/checks/ir_split`` gives the chip 1.8% and the partition 1.4%, and the check failed on the
partition's share and on the sum:

.. code-block:: text

   FAIL ir_split lrp_lanes: 1.40% of the supply, share 1%
   FAIL ir_split sum: 3.20% of the supply across 2 levels (limit 3%)
