checks-power: static drop per level and current density
=======================================================

``make check-power`` runs two checks on sign-off's results:

- ``check-ir`` reads ``ir_drop_pct`` from each level's sign-off report and holds the chip to 2.0% and the
  partition to 1.0% of the supply, and their sum to the specification's 3%, since the partition's grid
  hangs from the chip's at its pins.
- ``check-current-density`` reads sign-off's current of every grid segment (``ir/VDD.current.csv`` and
  ``ir/VSS.current.csv``, in amperes) with the DEF that sign-off analyzed, and finds the drawn strap, rail or
  via of the net under each segment, or else the supply pin of a cell, pad, SRAM or the partition from its
  LEF. The current is compared with the technology LEF's DCCURRENTDENSITY: mA per um of width on routing
  layers, mA per cut on cut layers. A via that is not found is taken as one cut, and a segment on no wire or
  pin is counted apart.

Each level's newest finished sign-off run that holds ``ir/VDD.current.csv`` is read: ``lanes_full`` for the
partition, at the workload's 11.9 mW, and ``chip_full`` for the chip after f760e77, at 47.3 mW.

.. code-block:: text

   PASS ir_split lrp_chip: 0.333% of the supply, share 2% (build/signoff/chip_full/report.json)
   PASS ir_split lrp_lanes: 0.061% of the supply, share 1% (build/signoff/lanes_full/report.json)
   PASS ir_split sum: 0.394% of the supply across 2 levels (limit 3%)
   PASS current_density lrp_lanes VDD: worst 13.1% of the limit on Metal1 (0.034 of 0.260 mA)
   PASS current_density lrp_lanes VSS: worst 15.2% of the limit on Metal1 (0.039 of 0.260 mA)
   PASS current_density lrp_chip VDD: worst 22.6% of the limit on Metal1 (0.059 of 0.260 mA)
   PASS current_density lrp_chip VSS: worst 23.0% of the limit on Metal1 (0.060 of 0.260 mA)

.. list-table:: Worst segment of each kind (VDD, share of its limit)
   :header-rows: 1

   * - segment
     - partition
     - chip
   * - Metal1 rail or cell supply pin
     - 13.1% (0.26 um pin)
     - 22.6% (0.26 um pin)
   * - Via1 to Via4
     - 2.0% (5 cuts)
     - 5.6% (taken as 1 cut)
   * - bond pad on Metal2
     - none
     - 0.3% (0.43 mA in the 70 um pad)
   * - Metal3 to Metal5 strap, or pad ring pin
     - 0%
     - 4.9% (1.77 mA in an 18 um pad ring pin)
   * - TopMetal1 strap or partition pin
     - 0%
     - 2.8% (0.93 mA in a 2.2 um partition strap)
   * - TopVia2
     - none
     - 9.0% (taken as 1 cut)
   * - TopMetal2 strap or pad connection
     - none
     - 1.9% (1.56 mA in a 5 um strap)

The partition's TopMetal1 straps are also its supply pins, which its own sign-off takes as ideal sources
along their whole length, so in that run neither they nor its Metal5 straps carry current. At the chip the
same straps carry up to 0.93 mA (VDD) and 1.10 mA (VSS) of their 33 mA.

Not judged: a few thousand segments of under 0.4 mA that lie on no drawn wire or pin of the net. Vias
inside the pads are not in the DEF and are taken as one cut. An earlier chip run, before the bond pads
were kept in the database, left the feed into each supply pad (up to 13.7 mA on TopMetal2) outside any
shape, and read 0.359% of drop with the same worst segments within 26.4% of their limits.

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
