Setebos-LRP pads and bond map
=============================

The chip carries 55 bonded pads on an 80-lead QFN with 3.3 V I/O. The I/O
cells are 80 x 180 um and sit in a ring inside the die, with a 70 x 70 um bond
pad outside each cell and the seal ring outside the bond pads. All positions
below are die coordinates in um, with the origin at the die's south-west corner
and the die 2,340 um square. Each signal port has its pin on the Metal5 strip
of its pad cell, and each supply port on the TopMetal2 of its bond pads.

Placement rules
---------------

The pad ring follows the plan's section on pads and bond map. The table below
shows each rule in the layout:

- Leads are numbered counter-clockwise from the north end of the west side, 20
  to a side. The pads of a side bond in their order along the side to
  consecutive leads centred on it, so no two bond wires cross. The west side
  uses all 20 leads, and the other sides leave their end leads unconnected.
- The pads of a side are spread between its corners with equal gaps of whole
  microns, which I/O fillers close.
- MON_A and MON_B are placed over the monitor's pins at the east end of the
  north side, next to the keep-out, with MON_A to the west. The other four
  north pads are spread over the part of the side west of them.
- Every core VDD and I/O VDD pad has a 5 um filler on both sides, because it
  breaks the contact spacing rule (Cnt.b) where it abuts another pad.
- CLK, TS_CLK and RES_CLK each sit between the core supply pair of their side,
  so their neighbours do not switch. SCLK, the slow SPI clock, sits next to the
  south VDD pad.
- The ten RES outputs (16 mA into 10 pF) lie between the two east I/O supply
  pairs, in groups of four, one and five between supply pads.

Pad list
--------

The tables are written from the final DEF by ``make pads``, and ``make
check-pads`` fails when they differ from it. ``make handoff`` runs that check
and hands the same list over as ``lrp_chip_pads.csv``.

.. include:: pads_table.rst

Derivative lrp_chip_1k
----------------------

The derivative keeps every rule above on its 2,400 um die: the same pads on the
same sides in the same order, bonded to the same leads, with the gaps between
pads grown to fill the longer sides. Its tables are written from its own final
DEF by ``make DERIVATIVE=1k pads`` and compared by ``make DERIVATIVE=1k
check-pads``.

.. include:: pads_table_1k.rst

.. include:: monitor_table_1k.rst
