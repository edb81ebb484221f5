chip-signoff-1: whole sign-off of the routed chip
=================================================

Four whole runs of ``signoff run`` were made on ``build/lrp_chip/6_final.def`` and ``6_final.gds``, each
with a copy of the chip's configuration that adds three entries the committed one lacks: the I/O cells'
LEF under ``[platform]``, a lib and model for the bond pad (``views/bondpad_70x70.lib`` and
``views/bondpad_70x70_model.v``) and the lockup latches under ``[[allow]]``. The first three runs found
faults of the layout, which were mended in the flow before the next:

.. list-table::
   :header-rows: 1

   * - run
     - failed
     - cause
     - fix
   * - 1
     - rtl, structure, crossings, equiv, power, ir, gatesim, parasitics, routing, macros
     - the hand-built tree gave nets the names of their cells (``res_clk_div_leaf_0``), which the netlist
       reader refuses; every port had two pins on TopMetal2 (``DRT-0302``, 39 nets above Metal5)
     - new nets are named apart from their cells; each signal port has one pin on the Metal5 strip of its
       pad's own pin
   * - 2
     - equiv, rtl, drc (Pad.fR, Pad.kR)
     - bond pads drawn only in the GDS were no longer known as the kit's, so 7,920 Pad.kR and 692 Pad.fR
       markers counted; the chains' ends changed the partition's ``scan_in`` pins from the RTL's 0
     - bond pads stay in the database, with a view of their own; each chain enters the partition through
       an AND with SCAN_EN
   * - 3
     - drc (density), crossings
     - as below
     - RES_CLK behind a matching multiplexer (RES skew, see chip-route-1)
   * - 4 (final)
     - drc (density), crossings, record
     - as below
     -

The final run, 28 checks passing:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          28 of 28 items passed
   FAIL  drc          3 of 11 items passed
   FAIL  crossings    10 of 12 items passed
   ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.459 / +0.321 / +0.279
     - +0.238 / +0.136 / +0.051
   * - shift
     - +13.316 / +17.010 / +17.526
     - +0.233 / +0.136 / +0.051
   * - capture
     - +13.316 / +17.010 / +17.526
     - +0.233 / +0.136 / +0.051

Power is 47.3 mW, the static drop 0.33% (4.0 mV), cell area 374,870 um2 and signal wire 1,402,000 um.

DRC
---

Every rule but density passes. The misses are all density:

.. code-block:: text

   AFil.g   global Activ 31.4%, at least 35%
   GFil.g   global GatPoly 11.3%, at least 15%
   AFil.g2  Activ 20.4 to 24.4% in 4 windows of 800 um round the monitor's keep-out, at least 25%
   MnFil.h  Metal1 to Metal5 under 25% in 1 to 7 windows over the partition and the keep-out

The flow fills Metal1 to TopMetal2 with the kit's fill script and leaves Activ and GatPoly unfilled.
The kit's Activ and GatPoly fill would not help as it stands: it fills the rows' fill cells, and sign-off
allows no device layer over a cell. Those layers can only come from cells in the rows (the kit's decap
cells carry both, and are barred from fill here because of Metal1 spacing) or from fill in the pad ring
and the ring gap, whose free area (about 0.7 mm2) would add about a third of what is missing. The metal
windows fail where the partition's own routing leaves gaps too narrow for 1 um fill squares at 2 um
spacing, and round the monitor's keep-out, which takes no fill on any layer.

Not the layout
--------------

- crossings: RST_N's asynchronous assertion reaches every register and the partition's ``rst_n``, and
  SPI_CS_N the SPI registers, which the ``reset`` scheme does not accept as synchronizer stages.
- record: ``runs/signoff.csv`` has no row for the chip yet.
