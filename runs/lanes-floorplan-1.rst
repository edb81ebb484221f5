lanes-floorplan-1: Metal5 straps of the partition grid
=====================================================

The first floorplan of ``lrp_lanes`` stopped in the power grid:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (3.8400, 332.4200) - (675.8400, 347.9800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (3.8400, 351.3200) - (675.8400, 366.8800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally, like the Metal1 rails, so every Metal5 strap covered one or two rails along
their whole length. The rails reach TopMetal1 only through via stacks at the TopMetal1 straps, and a
strap on Metal5 blocks the stacks of every rail beneath it. The grid generator does not pass a stack
through a strap of the same net either, and joining Metal1 to Metal5 where they overlap made
672 um long via arrays on Metal2 to Metal4, which would have closed those layers to the vertical
routes.

The straps now lie midway between two rails (rows 9.5 and 14.5 from the bottom of the core, then every
20 rows), 2.2 um wide, and meet only TopMetal1. They clear the rails' stacks by 0.57 um.

.. list-table::
   :header-rows: 1

   * - Metal5 strap
     - result
   * - centred on a rail of the other net
     - 18 channels, PDN-0179
   * - centred on a rail of its own net
     - 18 channels, PDN-0179
   * - on its own rail, joined to Metal1
     - built, 18 via arrays of 1,639 cuts along the rails
   * - midway between rails
     - built, no channel

The supply connections of every cell and the connectivity of both nets are checked in CI
(``flow/lrp_lanes/check.tcl``). Static drop was not computed here.
