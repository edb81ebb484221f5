Setebos-LRP integration notes
=============================

The chip is handed over as a flat, sealed and filled GDS of ``lrp_chip`` with
its pad ring, together with the views below. The lane array ``lrp_lanes`` is
hardened first and placed in the chip as a macro. Sign-off runs on both levels,
and the chip is signed off flat, pad ring included, at the slow and fast
corners.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - instance
     - contents
   * - ``lrp_chip``
     - top
     - 55 pads, ``u_core`` (``lrp_core``), ``u_lanes`` (``lrp_lanes``),
       ``u_ptmon`` (``lrp_ptmon``, black box)
   * - ``lrp_core``
     - ``u_core``
     - all logic outside the lanes, with ``u_engine`` (``lrp_engine``) holding
       the nine SRAMs
   * - ``lrp_lanes``
     - ``u_lanes``
     - hardened partition of 20 lanes, 800 x 800 um, no SRAM

Views handed off
----------------

``make handoff`` writes every view of both levels into ``build/handoff``, a
folder for each level and the monitor, with a manifest. The parasitics come
from each level's sign-off run in ``build/signoff/lrp_chip`` and
``build/signoff/lrp_lanes``, so the target depends on those runs. When either
is missing it starts the chip's sign-off, which signs off the partition first. The manifest holds every file
that a run judged or wrote to that run's copy, and it stops the hand-off when a
run judged other sources or layouts than the checkout and build hold now. A
layout is therefore never handed off with the parasitics or verdict of
another. In the table, CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C`` and MODE is func, shift or capture.

Metal revision 3 (release 1.6, REVISION 0x0403) gets a second set in
``build/handoff_0x0403``: the ECO'd chip's GDS, routed netlist and abstract,
the corner parasitics of its own 120 MHz sign-off run
(``build/signoff/eco_metal_revision_3``) and the chip's Liberty timed on them,
with a manifest of its own. Pads, constraints, the partition's views and the
monitor's are those of the base set, which the change does not touch. The base
set in ``build/handoff`` holds release 1.4's masks, which read 0x0400.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - file
     - what it is
     - made by
   * - ``lrp_chip/lrp_chip.gds``
     - the flat chip, 2,340 x 2,340 um, with seal ring and metal fill, and the
       SRAM, I/O, bond pad and partition cells merged under the final DEF; the
       file that sign-off judged
     - the GDS step of the chip's flow (``build/lrp_chip/6_final.gds``)
   * - ``lrp_chip/lrp_chip.lef``
     - abstract of the chip for package and board tools, with each signal pin
       on the Metal5 of its pad cell and the supply pins on the bond pads'
       TopMetal2
     - ``flow/lrp_chip/handoff.tcl``
   * - ``lrp_chip/lrp_chip.v``
     - routed netlist, without fill cells and I/O fillers
     - ``flow/lrp_chip/handoff.tcl``
   * - ``lrp_chip/lrp_chip_CORNER.spef``
     - parasitics of the routed chip at the corner
     - the chip's sign-off run (``parasitics/CORNER.spef``)
   * - ``lrp_chip/lrp_chip_CORNER.lib``
     - timing model of the chip in func mode, timed on the corner's SPEF
     - ``flow/lrp_chip/handoff.tcl``
   * - ``lrp_chip/lrp_chip_MODE.sdc``, ``lrp_chip_MODE_150mhz.sdc``
     - the chip's constraints in the mode at the 120 MHz and at the 150 MHz
       grade, written out with the clock tree propagated
     - ``flow/lrp_chip/handoff.tcl`` from ``constraints/lrp_chip.sdc``
   * - ``lrp_chip/lrp_chip_pads.csv``
     - pad list and bond map, as in the pads and bond map notes
     - ``scripts/die_tables.py`` from the final DEF
   * - ``lrp_lanes/lrp_lanes.gds``
     - the partition, 800 x 800 um
     - the partition's flow (``build/lrp_lanes/6_final.gds``)
   * - ``lrp_lanes/lrp_lanes.lef``
     - abstract of the partition, with pins on its west, north and south
       edges and supply pins on TopMetal1
     - the partition's flow
   * - ``lrp_lanes/lrp_lanes_CORNER.lib``
     - timing model of the partition at the corner, written from an SDC
       without driving cells
     - the partition's flow
   * - ``lrp_lanes/lrp_lanes.v``
     - routed netlist, without fill cells
     - ``flow/lrp_chip/handoff.tcl``
   * - ``lrp_lanes/lrp_lanes_CORNER.spef``
     - parasitics of the routed partition at the corner
     - the partition's sign-off run (``parasitics/CORNER.spef``)
   * - ``lrp_lanes/lrp_lanes_MODE.sdc``, ``lrp_lanes_MODE_150mhz.sdc``
     - the partition's constraints in the mode at each grade, clock CLK on
       ``clk``
     - ``flow/lrp_chip/handoff.tcl`` from ``constraints/lrp_lanes.sdc``
   * - ``lrp_ptmon/lrp_ptmon.lef``, ``lrp_ptmon_CORNER.lib``,
       ``lrp_ptmon_model.v``
     - the monitor's abstract, its Liberty views without timing arcs and its
       stub model (CORNER is slow, typ or fast here)
     - committed in ``views/``
   * - ``manifest.tsv``
     - every file above with its size, sha256, the commit of the checkout
       (``git describe``), the sign-off run involved and its source
     - ``scripts/handoff_manifest.py``

The chip's SDC files carry the clock names CLK, TS_CLK, SCLK, RES_CLK_DIV and
RES_CLK. Both grades share every other view, since they share the layout. The
chip's Liberty views are timed at 120 MHz, and their arcs do not depend on the
period.

Parasitics
~~~~~~~~~~

Sign-off extracts each level once, with the kit's nominal extraction rules and
its own via resistances, and writes that extraction for each corner with the
capacitance unit scaled: 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast.
The three SPEF files of a level therefore differ only in that unit, and wire
resistance is nominal at every corner. We hand them off as they are, because
they are the parasitics that sign-off timed, and the manifest notes the units
of each file and that the corners share one extraction.

The chip's Liberty views are timed on these files. The partition's Liberty
views rest on nominal parasitics at every corner: the partition's flow writes
them from its own extraction with the nominal rules, and the chip was built
and signed off with these views. A view timed on the partition's corner
parasitics would be one that no sign-off run has judged, so it is not made.

Monitor keep-out
----------------

The process and temperature monitor is designed by the analog team and placed
as ``u_ptmon`` in a 400 x 400 um keep-out at the north-east corner of the
core. We deliver its abstract ``lrp_ptmon`` as a LEF macro of 400 x 400 um
with an obstruction on every routing and top metal layer. A Liberty view per
corner with no timing arcs and a stub model with MON_A and MON_B stand in for
the monitor in timing and simulation. MON_A and MON_B are not timed.

The tables below are written from the final DEF, with the abstract's pins and
the technology LEF's current limits, by the same script and check as the pad
list.

.. include:: monitor_table.rst

Pins and supply
~~~~~~~~~~~~~~~

MON_A and MON_B are 4 x 4 um Metal4 pins on the north edge. Each is wired
north, about 35 um on Metal4 and a short step on Metal3, to its analog pad
(leads 69 and 68), which stands over it. VDD and VSS are TopMetal1 bars of
8 x 360 um along the west edge.

The monitor is fed from the core grid. Four TopMetal2 straps of each net, 5 um
wide at a 100 um pitch, run east across the core and end on the bars, each joined to its bar by a TopVia2 array. The technology LEF allows
16 mA per um of TopMetal2, 10 mA per TopVia2 cut and 15 mA per um of
TopMetal1, which gives the joint limits in the table: 320 mA into VDD and
280 mA out of VSS, where the southern VSS strap overlaps the bar by 3.3 um
and its joint has only four cuts. A bar carries 120 mA along its length, so
the monitor should draw its current from more than one joint when it needs
more. These limits are DC averages. At the workload's power, sign-off puts at
most 1.0 mA of the core's own current on any of these eight straps
(chip-signoff-5), so nearly all of each limit is left for the monitor. The
chip's static drop of 0.327% in the release run (release-1) does not include
the monitor, whose views carry no power.

Layers and fill
~~~~~~~~~~~~~~~

Inside the keep-out the chip draws only the shapes of the last table: the ends
of the eight TopMetal2 straps and their TopVia2 cuts over the bars, in the west
30 um where the abstract leaves TopMetal2 open, and the ends of the MON_A and
MON_B wires inside their Metal4 pins. No cell, wire or via of the chip lies
anywhere else inside, so Activ, GatPoly, Metal1 to Metal3, Metal5 and
TopMetal1 are empty there.

The fill stage keeps every fill shape out of the outline. Metal fill on
Metal1 to Metal5 stops at least 1.5 um from it, TopMetal1 fill at 5.5 um and
TopMetal2 fill at 1.7 um, and Activ fill at 1.7 um. The four 800 um windows
that hold the whole keep-out take Activ fill alone, so no GatPoly fill lies
within 20 um of it. These distances were measured on the filled GDS of
chip-signoff-6. The monitor's shapes along its edge must keep each layer's
spacing to those fill shapes and to the chip's straps on their own.

Density
~~~~~~~

The kit's density rules judge the finished chip with the monitor's layout
merged in. Activ and Metal1 to Metal5 are checked in windows of 800 x 800 um
at a 400 um step: Activ between 25% and 65% (AFil.g2, AFil.g3) and each metal
between 25% and 75% (M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k). A window that
holds the whole keep-out has 25% of its area inside it. With the monitor at a
density d on a layer, the rest of that window needs (1 - d) / 3 for 25% in
all, so an empty monitor needs a third of the rest.

The fill round the keep-out is made that dense, so the chip passes every
window rule with the keep-out empty (chip-fill-1): the lowest Activ window
holding it is at 26.8% and the lowest metal window at 31.7%. The monitor's own
layout then only has to stay under the maximum rules, 65% Activ and 75% of
each metal over its area. The global rules (Activ 35% to 55%, GatPoly at least
15%, Metal1 to Metal5 35% to 60%, TopMetal1 and TopMetal2 25% to 70%) count
the monitor's 2.9% of the die with the rest of the chip. The chip's Activ
(36.2%) and GatPoly (16.0%) leave little margin, so Activ and GatPoly in the
monitor are welcome.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` holds the keep-out empty on the placed chip,
run by ``make check-chip``. It fails when the monitor does not fill the
core's north-east corner, when any other cell overlaps it, when its abstract
leaves a routing layer open, or when a wire or via of any net touches one of
its obstructions. It reads the placed database only, and ``make ci`` runs it
on the chip placed from a clean checkout. On the routed chip
sign-off counts a supply wire or fill in the monitor's obstructions as a
short. ``make check-pads`` fails when the tables above differ from the final
DEF.

Pads and bond map
-----------------

The pad list and bond map, with the rules that place the pads, are in the pads
and bond map notes (Setebos-LRP pads and bond map), written from the final
DEF. The port functions are in the interface specification.

Board timing sheet
------------------

All loads are 10 pF. Delays are at the chip pins, against the clock named.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - signal
     - clock
     - period
     - budget
   * - TS_D[15:0], TS_VLD
     - TS_CLK rising
     - 10 ns
     - input delay at most 4.5 ns and at least 1.0 ns
   * - RES_D[7:0], RES_VLD
     - RES_CLK rising
     - 16.667 ns
     - valid at least 7.5 ns before the next RES_CLK rising edge (the board
       samples there); data-to-clock skew at the pads within 1.0 ns at both
       corners
   * - SPI_MOSI, SPI_CS_N
     - SCLK
     - 40 ns
     - input delay at most 18 ns from the falling edge at which the master
       drives them, at least 0 ns; sampled on rising
   * - SPI_MISO
     - SCLK
     - 40 ns
     - output delay 18 ns; driven from a rising edge, sampled by the master
       on the next one
   * - RST_N
     - none
     - none
     - asynchronous; low for at least 4 CLK and 4 TS_CLK cycles; an SPI frame
       begun 8 CLK cycles or more after its release, with SPI_CS_N high for at
       least 40 ns and three CLK periods before it, is taken, an earlier one is
       taken or ignored whole
   * - all ports, test modes
     - CLK
     - 40 ns
     - 40% of the period outside the chip, in and out. The tester's window
       for each pin is in the board timing sheets (section Test ports), and
       the one for SCAN_EN and RST_N in the interface specification (section
       Test modes)

Test mode and scan
------------------

TEST_MODE at 1 selects the test modes, in which the TS_CLK and SCLK domains
take CLK and every reset comes from RST_N. SCAN_EN at 1 shifts and at 0
captures. CLK runs at up to 25 MHz in both modes.

There are eight scan chains, with scan-in on TS_D[7:0] and scan-out on
RES_D[7:0]. Each chain has one segment in the core and one in ``lrp_lanes``,
balanced within 10%, and is stitched after placement. The routed chip has
chains of 937 to 939 flops and lockup latches (checks-scan), a shift of about
38 us per load at 25 MHz. RES_CLK and RES_VLD keep their function in the test
modes.

In parts that read REVISION 0x0402 or 0x0403, the counter clear is made of spare cells
that scan neither loads nor observes: its flop is on no chain, and TEST_MODE
holds its gate and the eight reset gates behind it off. A part whose clear is
stuck therefore passes the scan test. The test program covers it with a
functional step after scan and RST_N: with TEST_MODE at 0, it sends a few
words outside a pixel so that CNT_RANGE counts them, writes CTRL = 0x0002,
and reads all four counters as 0.

Spare cells and metal revision
------------------------------

Both levels carry islands of spare cells, so that a late fix can be made in
metal alone. An island is one row of abutted cells. The partition's islands
hold ten cells each on a grid. The chip's were chosen from its placed logic,
so that every logic cell lies within about 100 um of a spare flop, mux, NAND,
NOR and inverter. Most hold those five and a tie-low cell, and a few in the
densest logic hold ten (table below). The cells are
named ``spare_NNN_KIND`` at the level that owns them, which is
``u_lanes/spare_NNN_KIND`` in the flat chip. NNN numbers the islands of a level
row by row from the south-west, starting at 000.

- Every input, the flop's clock and reset included, is on the island's own
  tie-low net ``spare_NNN_low``, and every output is open. The flop is held in
  reset, so its Q is a known 0, and it is on no scan chain.
- The islands are placed as fixed cells during placement, before the clock
  tree (the chip adds a few after its test-mode hold repair). Their cells,
  flops included, and their tie nets are dont_touch, so no repair, clock tree or
  fill stage moves or uses them. The flops' clock pins are on a tie net, so the
  clock tree builder never takes them for sinks. An ECO clears dont_touch on
  the cells that it takes.
- A spare is counted as in use once one of its nets reaches beyond its
  island.

.. include:: spares_table.rst

The hand-off holds the full list of each level, with every cell's name,
master, lower left corner, orientation, island and whether it is in use
(``lrp_chip/lrp_chip_spares.csv`` and ``lrp_lanes/lrp_lanes_spares.csv``). The
partition's list is in its own coordinates, to which the origin of
``u_lanes`` in the chip's DEF is added (it is placed N).

Metal-only ECO
~~~~~~~~~~~~~~

A late fix is made by ``make eco-NAME`` on the routed and filled database, as
the ECO notes describe. The fix is a patch of the RTL in ``eco/NAME/``, which
make applies to a copy of ``rtl/`` and synthesizes. Each gate that the new
netlist adds or changes is mapped to the nearest free spare of its kind, and
each changed constant to a tie cell. The cells that it replaces are
disconnected but stay where they are, only the changed nets are routed again
on Metal1 to Metal5, and the metal fill is redone where wires moved. The stage
proves the changed netlist equal to the changed RTL, and a comparison of the
two GDS files holds every layer below Metal1 unchanged, so a fix needs new
metal and via masks only. After a fix the spare list is written again from
the changed DEF, and the cells that it took show as in use.

Revision ties
~~~~~~~~~~~~~

The read-only REVISION register (address 0x05) holds BASE_REVISION in
[15:8] and METAL_REVISION in [7:0]. METAL_REVISION[3:0] belongs to the chip
and [7:4] to the partition, so a metal-only fix of either level shows. Each
bit comes from a wrapper ``u_metal_bit_N`` that holds one tie-high cell
(``u_tie_high``) and one tie-low cell (``u_tie_low``), and the bit's net is
joined to one of their outputs by metal. To change a bit, an ECO moves that
net from one cell's output to the other's, which changes only metal and vias
beside the wrapper. The two cells of a pair are placed side by side, and both
are dont_touch, so that repair keeps each bit on its own pair. The table gives
both cells of every bit and the one that drives it in the layout that is
handed off.

.. include:: revision_ties_table.rst

Each level's own table is handed off as ``lrp_chip/lrp_chip_revision_ties.csv``
and ``lrp_lanes/lrp_lanes_revision_ties.csv``, in the coordinates of the level.

Both tables here are written by ``make spare-tables`` from the final DEFs of
both levels. ``make handoff`` and ``make check-spare-tables`` fail when they
differ from those DEFs, when a spare is not fixed or not of its kind's master,
or when a wrapper lacks a tie cell or has other than one of them driving its
bit. ``make test-spare-tables`` shows each of these failing on a changed DEF.

Known limitations
-----------------

- Pixels shorter than 15 words cost about 1,036 CLK cycles each, more than the
  throughput formula allows, because the two scans of the peak search are the
  bound. This figure is derived. The bench measures 1,035 cycles at 16 words
  and 14,336 at 256 (bound 14,536).
- A record can wait behind the coarse passes of the next pixel, up to 26,624
  CLK cycles behind a 512-word pixel, because records leave in pixel order.
- Pixels arriving faster on average than they are processed fill the four
  timestamp banks, and whole pixels are then dropped. The pixel numbers in the
  records show where.
- Configuration or weight tables written while pixels are in flight may apply
  to them or not, so hosts write them between bursts.
- The SPI input margin at slow rests on the delay cells at the SCLK root, and
  the test-mode hold delay on SPI_MOSI comes out of it. Release 1.4 keeps
  +0.250 ns of setup on SPI_MOSI at slow and +0.196 ns at typical, against
  +0.055 ns in release 1.3 (chip-margins-1).
- The RES data-to-clock skew is 0.94 ns at slow against its 1.0 ns limit
  (release-1), because the bits leave their registers at different places.
- The chip's Activ and GatPoly densities lie 2.1 and 1.9 points above the
  kit's global minimums (chip-fill-1). A monitor layout without Activ or
  GatPoly leaves them as they are.
- The partition's abstract carries no antenna values, so a router's antenna
  check at the chip cannot see the gates behind the partition's inputs. The
  chip places a diode beside each input pin of the partition and beside each
  gate that the partition drives, and ``make antenna-strict`` runs both
  levels' GDS through a stricter copy of the kit's antenna deck
  (antenna-strict-1).
- Sign-off's extraction does not read the metal fill, so its timing leaves the
  fill out. The project's fill timing check times both levels with the fill
  extracted as a grounded net, and every slack stays positive (chip-fill-1).