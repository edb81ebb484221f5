chip-fill-1: density fill of the chip and the partition
=======================================================

chip-signoff-5 left the chip open on the kit's density rules alone. This run
fills both levels with the project's own fill stage and checks the result with
the kit's density deck and with sign-off, on the routed databases of
chip-signoff-5 and lanes-signoff-4.

Fill
----

Metal fill goes into the routed databases, where the router's density fill
places it from rules of our own (``flow/common/fill_metal.json`` and, at the
chip only, ``fill_topmetal.json``). The tile sizes and spacings follow the
kit's MFil and TMxFil values: widths of 1 to 5 um, at least 0.6 um between
tiles and 0.5 to 1.0 um to other metal on Metal1 to Metal5, and 5 x 10 um
tiles 4.9 um off other shapes on the top metals.

.. list-table::
   :header-rows: 1

   * - layer
     - tiles (um)
     - to fill (um)
     - to other metal (um)
   * - Metal1
     - 5 x 2, 2 x 2, 1 x 1
     - 0.6
     - 0.5
   * - Metal2
     - 2 x 5, 2 x 2, 1 x 2, 1 x 1
     - 0.6
     - 0.5
   * - Metal3
     - 5 x 2, 2 x 2, 2 x 1, 1 x 1
     - 0.6
     - 0.65
   * - Metal4
     - 2 x 5, 2 x 2
     - 0.6
     - 0.8
   * - Metal5
     - 5 x 2, 2 x 2
     - 0.8
     - 1.0
   * - TopMetal1, TopMetal2
     - 5 x 10
     - 3.0
     - 4.9

Metal2 lies furthest under its minimum, so it takes the smallest tiles and the
closest spacing. Metal3 to Metal5 start higher and get less, to stay under 55%.

- The chip's fill keeps 5 um inside the seal ring. The ring is drawn alone
  first and measured, which gives 41.4 um from the die edge and 19 um legs at
  its bevelled corners.
- The chip's fill stays out of the partition, the keep-out and the pad ring.
  The router's fill leaves the pad ring empty, so the I/O fillers, which have no
  Metal2, get plain 2 x 5 um Metal2 tiles 3 um inside their edges.
- The partition fills its own 800 um square in a copy of its routed database
  (``6_fill``), whose DEF its GDS is streamed from. Its sign-off DEF stays the
  routed one, because the chip's stages count the partition's cells from it and
  rerun from the floorplan when it changes.

Activ and GatPoly fill goes into each top cell after the seal ring
(``flow/common/fill_feol.py``). The free area is the die inside the seal ring
less 5 um, less every instance box (vias excepted) grown by 1.2 um, which
covers AFil.c, AFil.d, GFil.d and GFil.e. Tiles of 5, 2 and 1 um are laid in
horizontal stripes, one Activ stripe to two GatPoly stripes, at least 1.1 um
apart, so GatPoly never lies over Activ fill. The four 800 um windows that hold
the whole keep-out take Activ alone, since there only the Activ window minimum
binds. The DEF reader puts the database's metal fill into a cell of its own,
which sign-off does not allow, so both scripts move it into the top cell.

The partition has almost no free area for Activ and GatPoly (0.010 mm2 in
strips too narrow for a tile), and none is placed there.

.. image:: ../doc/images/lrp_chip_fill_corner.png
   :width: 480
   :alt: south-west corner of the filled chip

The picture (``make doc/images/lrp_chip_fill_corner.png``) shows the chip's
south-west 440 um: Activ tiles in green and GatPoly tiles in red between the
seal ring and the bond pads and in the ring gap, Metal2 fill in blue over the
corner cell and the I/O fillers, and Metal5 fill in violet over the core.

Results
-------

Global figures are those of the kit's density deck in sign-off. The lowest
window is our own sum over the deck's 800 um windows at 400 um steps, which
gives the deck's figures wherever the deck reports a window.

.. list-table::
   :header-rows: 1

   * - layer
     - rule (global, window)
     - chip-signoff-5
     - chip-fill-1
     - lowest window, before
     - lowest window, after
   * - Activ
     - 35 to 55%, 25 to 65%
     - 31.39%
     - 36.18%
     - 20.4%
     - 26.8%
   * - GatPoly
     - 15% or more
     - 11.30%
     - 16.02%
     - (no rule)
     - (no rule)
   * - Metal1
     - 35 to 60%, 25 to 75%
     - 40.26%
     - 46.87%
     - 22.5%
     - 33.1%
   * - Metal2
     - 35 to 60%, 25 to 75%
     - 35.04%
     - 41.53%
     - 16.4%
     - 32.3%
   * - Metal3
     - 35 to 60%, 25 to 75%
     - 42.79%
     - 52.60%
     - 18.7%
     - 31.7%
   * - Metal4
     - 35 to 60%, 25 to 75%
     - 42.99%
     - 52.69%
     - 17.3%
     - 32.1%
   * - Metal5
     - 35 to 60%, 25 to 75%
     - 44.02%
     - 53.33%
     - 21.3%
     - 33.4%
   * - TopMetal1
     - 25 to 70%
     - 48.52%
     - 45.86%
     - (no rule)
     - (no rule)
   * - TopMetal2
     - 25 to 70%
     - 43.01%
     - 40.69%
     - (no rule)
     - (no rule)

The highest windows are 40.7% for Activ and 61.3% for metal. The deck found
no marker, against 31 before. Sign-off on the filled GDS and DEF, the
partition first (``--only drc,lvs,routing``), then the chip (``--only
drc,lvs,routing,slack``) with the partition's report taken from that run:

.. code-block:: text

   lrp_lanes
   PASS  lvs          9 of 9 items passed, 134 s
   PASS  routing      6 of 6 items passed, 259 s
   PASS  drc          3 of 3 items passed, 435 s
   lrp_chip
   PASS  slack        60 of 60 items passed, 99 s
   PASS  routing      6 of 6 items passed, 334 s
   PASS  lvs          28 of 28 items passed, 582 s
   FAIL  drc          3 of 4 items passed, 1061 s
           fail pending/rule/*Fil*: nothing fails under the pending row lrp_chip:drc:rule/*Fil*: remove the row
           note: not counted: 692 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The chip's drc fails only because the density row in ``signoff/pending`` has
nothing left to cover. The deck, the GDS's wires and its cells pass, and the
692 Pad.fR markers are the same count as before. Slack is unchanged: setup
+0.279 ns and hold +0.051 ns at the worst corner.

The fill takes about 26 s on the chip: 2.6 s for the metal fill session,
9 s for the merge, 4.7 s for the seal ring and 7.6 s for the Activ and
GatPoly tiles. The partition's metal fill, streaming and tiles take about 7 s.

Filler cells and the margin
---------------------------

The chip's free area after the clearances is 0.868 mm2, and the tiles cover
0.262 mm2 with Activ and 0.258 mm2 with GatPoly, which sets the global
figures. We measured the rows' filler cells as a source of more room: inside
the 0.45 mm2 of the chip where only filler cells stand, Activ covers 28.8% and
GatPoly 36.0%, because the kit's filler cells carry both. Our stripes reach
about 35% of each in open area, so taking filler cells out of long runs and
tiling the gap would trade GatPoly for Activ at best and add nothing in all. It
was not done, and the filler cells stay as the router placed them.

So the aims of 38 to 40% Activ, 17 to 18% GatPoly and 28% in every Activ
window are not met. Each rule is met, with 1.2, 1.0 and 1.8 points to spare.
More Activ and GatPoly needs more cell-free area in the floorplan, or cells
that carry more of both.

Extraction
----------

The extraction that sign-off runs (OpenRCX with the kit's rules) does not read
fill. SPEF files of the same DEF with and without fill are equal apart from
their date: 148.232 pF in all for the partition's signal nets, 203.975 pF for
the chip's. Sign-off's timing therefore does not see the fill.

To bound what it leaves out, we turned the fill into a grounded special net and
extracted again. That adds 6.7% to the partition's net capacitance and 11.7%
to the chip's. Timed in the flow with the nominal rules, the partition's setup
slack moved from +1.223 to +1.205 ns and its hold from +0.058 to +0.060 ns,
and the chip's from +0.285 to +0.296 ns and +0.069 to +0.077 ns. Real fill
floats and couples less than grounded fill.

Checks and what was not run
---------------------------

- The metal fill stage stops when a fill shape lies in the partition, the
  keep-out, the seal ring's corners, or over the pad ring on a layer other than
  Metal2. It failed as it should on a database given a Metal3 tile inside
  ``u_ptmon`` ("1 fill shapes in the boxes that must stay free").
- The Activ and GatPoly stage stops on a tile over a cell, outside the fill
  area, or Activ and GatPoly fill closer than 1.1 um. It failed on a GDS given a
  1 um Activ tile over an ``sg13g2_inv_2`` ("1 1/22 tiles over a cell").
- The floorplan check passes on the placed chip, as before. On a routed DEF it
  stops in its wire loop and counts filler cells into utilization, with or
  without fill, so it was not run on the filled database.
- The kit's full deck was run on four clips of the chip (a seal ring corner,
  the pad ring, the partition's edge, the north-east quarter). It found fill
  too close to the seal ring's bevelled corners, mended since, and otherwise
  only Pad.fR markers and markers on shapes cut by the clip, which a clip of
  chip-signoff-5's GDS shows alike.
- Magic's DRC, the strict antenna deck and the partition's timing with fill were
  not run. The partition's abstract and timing views were not written again,
  since its routed database is unchanged.

Timing with the fill extracted
------------------------------

The grounded-fill measurement above is now a project check, ``make
check-fill-timing`` (``scripts/fill_timing.tcl``). It reads the filled
database of each level, ``6_final`` of the chip and ``6_fill`` of the
partition, and extracts it twice with the kit's rules, once as it stands and
once with every fill shape on one grounded net. Both extractions are timed in
func, shift and capture at slow and fast, the chip's macros and the partition
by their Liberty views. The net lives in the session only and the database is
never written. The check fails when a slack with fill is negative, when the
database holds no fill, or when the fill adds no capacitance.

Two things in the extraction needed care:

- The database carries the flow's via resistance, a tenth of the technology
  LEF's. The check sets every cut layer to the LEF's value, as sign-off's
  extraction has it.
- Once a macro's Liberty is loaded, the router's extraction also counts that
  macro's pin metal. The bond pads then add 63 pF to the pad nets (65.8 pF
  against 2.6 pF), which sign-off's extraction leaves out. Both extractions
  therefore run before any Liberty is read.

.. list-table::
   :header-rows: 1

   * - level
     - signal nets without fill
     - with fill
   * - lrp_chip
     - 231.412 pF
     - 242.046 pF (+4.6%)
   * - lrp_lanes
     - 159.907 pF
     - 164.498 pF (+2.9%)

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup without, with fill (ns)
     - hold without, with fill (ns)
   * - lrp_chip func slow
     - +0.517, +0.521
     - +0.271, +0.215
   * - lrp_chip func fast
     - +0.280, +0.281
     - +0.096, +0.100
   * - lrp_chip shift and capture slow
     - +12.655, +12.459
     - +0.268, +0.262
   * - lrp_chip shift and capture fast
     - +17.609, +17.585
     - +0.075, +0.073
   * - lrp_lanes func slow
     - +1.193, +1.184
     - +0.235, +0.234
   * - lrp_lanes func fast
     - +2.282, +2.278
     - +0.064, +0.067

.. code-block:: text

   PASS fill_timing lrp_chip func slow hold  WNS   0.215 ns,   0.271 ns without fill  u_core/u_result_port/res_d[5]$_DFFE_PN0P_/Q -> RES_D[5]
   PASS fill_timing lrp_chip shift fast hold  WNS   0.073 ns,   0.075 ns without fill  SPI_MOSI -> u_core/u_spi_slave/request_data[0]$_DFFE_PN0P_/D
   PASS fill_timing lrp_lanes func fast hold  WNS   0.067 ns,   0.064 ns without fill  bc_period[0] -> s3_period[0]$_DFF_PN0_/D

The largest change is the hold of the RES port at slow. The fill delays the
forwarded clock more than the data, 9.214 to 9.389 ns at the RES_CLK pad
against 8.236 to 8.347 ns at RES_D[5], so the data leads the clock by 56 ps
more. The RES skew check runs on sign-off's parasitics and does not see this.
The partition's test modes give the same figures as its func mode, apart from
setup (+4.900 ns at slow and +5.995 ns at fast, with fill).

The router's extraction sees less of the fill than sign-off's extraction in the
measurement above (+4.6% against +11.7% at the chip, +2.9% against +6.7% in
the partition), and more capacitance without fill (231.4 against 204.0 pF).
Which of the two is closer to the silicon is not known. Every slack stays
positive with either.

The check failed as it should on three bad inputs (``make test-fill-timing``,
a prerequisite of ``test-checks``):

.. code-block:: text

   test fill_timing_unfilled: FAIL fill_timing lrp_chip func slow: 6_eco.odb holds no fill
   test fill_timing_missing_db: FAIL fill_timing lrp_chip func slow: cannot read build/checks/tests/missing.odb
   test fill_timing_heavy_rules: FAIL fill_timing lrp_chip func slow setup WNS -183.438 ns, -169.264 ns without fill  u_core/u_reg_file/cfg_sep[1]$_DFFE_PN0P_/Q -> u_core/u_engine/u_peak_finder/pair_score[11]$_DFFE_PN0P_/D

The heavy rules are the kit's with every coupling and fringe value thirty
times larger. All twelve sessions take about a minute.

Not covered by the check:

- Fill is grounded here, while on the die it floats. That is the pessimistic
  side for total capacitance.
- The chip times the partition by its Liberty view, which was written from
  the partition's routed database without fill. The partition's own fill is
  seen only by the partition's sessions.
- Sign-off's own timing still leaves the fill out, and no setting of it
  changes that.

More Activ and GatPoly margin
-----------------------------

The first tiling kept 1.0 um between Activ tiles, where AFil.b asks 0.42 um,
and laid one Activ stripe to two GatPoly stripes. The stage now keeps each kind
at its own minimum spacing (0.42 um for Activ, 0.8 um for GatPoly) and the
two kinds 1.1 um apart. The drawn-layer rules give no distance between Activ
fill and GatPoly fill, but the kit's layout deck merges fill into Activ and
GatPoly, so the two must never overlap, and we keep the 1.1 um that AFil.c and
GFil.d ask of fill against drawn shapes. Outside the keep-out windows five
stripes in seven are GatPoly (``APPAPPP``). In open area that covers 22% with
Activ and 52% with GatPoly, against 23% and 47% before, and the keep-out
windows now take 85% Activ instead of 69%. Small tiles are still placed in
what the large ones leave, each on its own lattice inside its stripe.

The free area is unchanged at 0.868 mm2, and the tiles now cover 0.312 mm2
with Activ and 0.308 mm2 with GatPoly.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - before
     - after
   * - Activ, global
     - 35 to 55%
     - 36.18%
     - 37.09%
   * - GatPoly, global
     - 15% or more
     - 16.02%
     - 16.92%
   * - Activ, lowest window
     - 25% or more
     - 26.8%
     - 28.7%
   * - Activ, highest window
     - 65% or less
     - 40.7%
     - 42.4%

The margins grow from 1.2, 1.0 and 1.8 points to 2.1, 1.9 and 3.7. The lowest
window is the one at (1200, 1200) um. The global figures are those of the
kit's density deck, which found no marker, and the windows are our own sum as
before. Metal fill was not changed, and the metal figures of this build lie
within 0.2 points of those in the first table.

Trials with the same stage, on the same sealed GDS:

.. list-table::
   :header-rows: 1

   * - stripes outside the keep-out windows, inside
     - Activ
     - GatPoly
     - lowest Activ window
   * - APP, A
     - 37.42%
     - 16.57%
     - 28.7%
   * - APPAPPP, A (taken)
     - 37.09%
     - 16.92%
     - 28.7%
   * - APPP, A
     - 36.75%
     - 17.28%
     - 28.7%
   * - APP, AAAAP
     - 36.63%
     - 17.11%
     - 26.9%
   * - AAPP, A
     - 38.93%
     - 15.15%
     - 28.7%

The sum of the two global figures is close to fixed by the free area, so the
pattern only shares it out. GatPoly in the keep-out windows costs the lowest
window more than it gains. Two more ideas were dropped:

- A cell clearance of 1.1 um instead of 1.2 um adds 0.005 mm2 of free area and
  0.03 points.
- AFil.a and GFil.a only bound the width, so bars of any length would pass.
  The kit's own fill uses small squares, and we keep tiles of at most 5 um.

Checks:

- The stage also stops on fill closer to its own kind than AFil.b or GFil.c.
  It failed as it should on a sealed GDS given two 2 um Activ tiles 0.3 um
  apart ("1 1/22 tiles closer than 0.42 um to another").
- The kit's fill tables (``activfiller`` and ``gatpolyfiller``) found no
  marker on the chip.
- Sign-off's drc on the chip (``--only drc``, 1169 s), with the partition's
  report taken from a passing run on the same GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1169 s
           note: not counted: 692 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   Rule AFil.b: 0 error(s)
   Rule GFil.c: 0 error(s)
   Rule GFil.j: 0 error(s)

The partition still gets no tile, and its GDS is the same shape for shape, so
its drc was not run again. The fill timing check is not affected, since
extraction sees no Activ or GatPoly. The picture of the south-west corner was
not drawn again and still shows the first tiling. LVS and the other sign-off
checks were not run on the new GDS.
