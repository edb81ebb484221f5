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

Each level's newest finished sign-off run that holds ``ir/VDD.current.csv`` is read. The partition's full
sign-off run (``build/signoff/lanes_full``) gave its drop and currents at the workload's 11.9 mW. The chip
has no sign-off run with a power grid analysis yet, so its share, the sum and its current density fail for
want of input.

.. code-block:: text

   FAIL ir_split lrp_chip: cannot read build/signoff/lrp_chip/report.json (No such file or directory)
   PASS ir_split lrp_lanes: 0.061% of the supply, share 1% (build/signoff/lanes_full/report.json)
   FAIL ir_split sum: 1 of 2 levels not known
   PASS current_density lrp_lanes VDD: worst 10.1% of the limit on Metal1 (0.044 of 0.440 mA), 119948 segments
   PASS current_density lrp_lanes VSS: worst 10.9% of the limit on Metal1 (0.048 of 0.440 mA), 115795 segments
   FAIL current_density: cannot read build/signoff/lrp_chip/layout/final.def (No such file or directory)

.. list-table:: Partition, worst segment of each layer (VDD)
   :header-rows: 1

   * - layer
     - current (mA)
     - limit (mA)
     - share
   * - Metal1 rail, 0.44 um
     - 0.044
     - 0.440
     - 10.1%
   * - Via1 to Via4, 5 cuts
     - 0.040
     - 2.000
     - 2.0%
   * - TopVia1, 2 cuts
     - 0.040
     - 2.800
     - 1.4%
   * - Metal5 and TopMetal1 straps
     - 0.000
     - 4.400, 33.000
     - 0%

The partition's TopMetal1 straps are also its supply pins, which sign-off takes as ideal sources along
their whole length, so neither they nor the Metal5 straps between them carry current in that analysis.
Their real load comes from the chip's TopMetal2 at the crossings: the partition's 9.9 mA spread over ten
straps is far below the 33 mA that one strap may carry. 15,359 VDD and 13,605 VSS segments on Metal1 lie
in the cells' supply pins rather than on a drawn rail and are counted apart (at most 0.034 and 0.039 mA).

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
