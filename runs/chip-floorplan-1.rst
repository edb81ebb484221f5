chip-floorplan-1: Metal5 straps of the chip grid
================================================

The first chip floorplan, on a throwaway netlist, stopped in the power grid:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (355.2000, 385.3400) - (1994.8800, 400.9000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (355.2000, 423.1400) - (1994.8800, 438.7000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The strap offset counts to the strap's centre line, and a strap set starts with the ground net unless
told otherwise. The straps therefore lay over rails of the other net and cut the via stacks from those
rails to TopMetal1, one band of rows on each side of every strap.

We then centred each strap on a rail of its own net and joined Metal1 to Metal5 there. That built, and
the placement of chip-place-1 ran on it, but it lays a via array on Metal2 to Metal4 along the whole row
under every strap, which closes those layers to vertical routes every 38 um. The straps now lie midway
between two rails (rows 4.5 and 14.5, then every 20 rows) and meet only TopMetal1, as in the partition.

.. list-table::
   :header-rows: 1

   * - Metal5 strap
     - result
   * - centred 0.8 um off a rail, ground first
     - 30 channels, PDN-0179
   * - on its own rail, joined to Metal1
     - built, via arrays along the rows
   * - midway between rails, joined to TopMetal1 only
     - built, no channel

Both supply nets pass check_power_grid on the placed chip, and the partition (63 and 70 vias) and the
monitor (3 and 4 vias) are joined from TopMetal2. Static drop was not computed.
