checks-utilization: utilization of the placed chip
==================================================

``make check-utilization`` reads the chip's floorplan and placement (``build/lrp_chip/2_floorplan.def``
and ``3_place.def``) and counts standard cells and SRAMs over the core less the keep-out, as the plan
defines utilization. The core is the extent of the
standard-cell rows, the keep-out is the monitor's 400 x 400 um footprint, and the partition counts with
its own cells from its routed DEF (``build/lrp_lanes/6_final.def``), not with its outline. Fill and decap
cells, pads, bond pads and I/O fillers take no area, and the antenna diodes count as cells. The floorplan is held
to the 52% target itself. The placed chip may lie one point above it, for the buffers that repair adds
after the outline is fixed.

.. code-block:: text

   core 2654912 um2, keep-out 160000 um2, available 2494912 um2
   chip cells 334779 um2, macros 528244 um2, partition cells 423356 um2
   PASS utilization floorplan 51.6% (target 52%, at most 52%)
   chip cells 354969 um2, macros 528244 um2, partition cells 423356 um2
   PASS utilization placed 52.4% (target 52%, at most 53%)

.. list-table::
   :header-rows: 1

   * - database
     - utilization
     - verdict
   * - floorplan (2_floorplan)
     - 51.6%
     - pass
   * - placed chip (3_place)
     - 52.4%
     - pass
   * - routed chip (6_final), for comparison
     - 53.3%
     - over the margin, not judged

The floorplan check of the physical design counts the same quantity on the same DEF and read 52.6% on an
earlier placement of the same outline.

Bad input
---------

``make test-checks`` drops every row above y = 1,600 um from a copy of the placed DEF, which shrinks the
core to 2.03 mm2. The check failed as it should:

.. code-block:: text

   FAIL utilization placed 69.8% (target 52%, at most 53%)

A missing DEF also fails (``cannot read build/checks/tests/missing.def``).
