antenna-strict-1: the strict antenna check on the release 1.1 GDS
=================================================================

The router's antenna check sees the partition only as its abstract, which has
no antenna values, and the kit's antenna deck takes a net as protected once any
layer joins a diffusion to it, even a layer above the one being etched. So a
long chip wire into a partition input, whose driver joins it only on a higher
metal, passes both. chip-antenna-1 ran a stricter copy of the kit's deck once
by hand. It is now a project check, ``make antenna-strict`` (``mk/antenna.mk``),
and ``make checks`` runs it.

The check
---------

The copy of the deck is made in ``build/checks/antenna`` at run time from the
kit's ``antenna.drc`` and is never committed. Three edits make it strict:

- The diode flag of every net is 0, so every net is held to the Ant.b limit of
  200 and never to the Ant.e limit of 20,000.
- The area of each metal and via layer counts toward the ratio only while the
  net has no diffusion (a diode or a driver) through that layer.
- The deck finds its rule values in the kit's folder.

The make target stops if any of the three edits did not take, since the copy
would then be the kit's own deck.

We read the report before writing the script. Each marker is one gate shape
(the polygon of GatPoly over Activ) under the category of the rule it breaks,
and it carries every ratio of its net as a value: ``m1_ratio`` to
``tm2_ratio``, ``v1_ratio`` to ``tv2_ratio``, the cumulative ones that the rule
compares (``sum_m1_m2`` for Ant.b_Metal2, ``sum_v1_v3`` for Ant.d_Via3, and so
on) and ``has_diode``. One net over the limit from Metal2 up gives a marker
under each of Ant.b_Metal2 to Ant.b_TopMetal2 for each of its gate shapes.

``scripts/check_antenna_strict.py`` prints one line per marker with its rule,
the ratio that the rule compares, and the centre of the gate shape. A marker in
a child cell (the partition, an SRAM) is given in that cell's coordinates. An
Ant.b marker with a ratio up to 220 may stand. It fails on an Ant.b marker over
220, on an Ant.b marker whose ratio is missing, on any marker of another rule
(via, poly, contact or diode rules), and on a report that is missing, cannot be
parsed, is of another top cell or has no Ant.b category.

Runs
----

The release 1.1 GDS of both levels, the partition first, each in one KLayout
session with ``-rd threads=4``. Two sign-off extractions at 2 threads ran
beside the first five minutes of the chip's run. Memory is KLayout's own
figure from its log.

.. code-block:: text

   make antenna-strict-lanes ANTENNA_LANES_GDS=.../lrp_lanes/6_final.gds
   antenna_strict lrp_lanes: .../lrp_lanes/6_final.gds in 214 s
   PASS antenna_strict lrp_lanes: 0 markers, none over 220

   make antenna-strict-chip ANTENNA_CHIP_GDS=.../lrp_chip/6_final.gds
   antenna_strict lrp_chip: .../lrp_chip/6_final.gds in 1174 s
   PASS antenna_strict lrp_chip: 0 markers, none over 220

.. list-table::
   :header-rows: 1

   * - level
     - polygons read
     - wall time
     - peak memory
     - markers
   * - lrp_lanes
     - 3.34 million
     - 3 min 34 s
     - 1.4 GB
     - 0
   * - lrp_chip
     - 55.8 million
     - 19 min 34 s
     - 2.5 GB
     - 0

Neither level has a net at or over the limit of 200, so no marker needs a fix,
and there is nothing at the partition's edge to diagnose.

Margin
------

A run with no marker shows nothing of the margin, so we ran the same strict
copy once more on each level with the Ant.b limit lowered to 50, through a
scratch copy of the kit's rule values (``-rd drc_json_default=``). This run is
for the record only.

.. list-table::
   :header-rows: 1

   * - level
     - gate shapes at 50 or more
     - 100 or more
     - 150 or more
     - 180 or more
     - worst ratio
   * - lrp_lanes alone
     - 514
     - 70
     - 16
     - 6
     - 192.6
   * - lrp_chip, its own cell
     - 1,282
     - 317
     - 112
     - 40
     - 198.6
   * - lrp_chip, partition cell
     - 512
     - 70
     - 16
     - 6
     - 192.6
   * - lrp_chip, SRAM cells
     - 4
     - 4
     - 0
     - 0
     - 122.0

A gate shape is one polygon of GatPoly over Activ, so most gates count twice
(n and p). Markers in the SRAM cells are the kit macro's own nets, and each
stands for every placement of its macro.

The worst nets lie inside either level, away from the partition's edge. Most
are long Metal3 or Metal4 runs whose driver joins them only through a higher
layer. We found each gate's cell and pin from the marker's place and the DEF:

- In the partition, ``lane[1].u_lane/_0293_`` (192.6) into D of
  ``lane[1].u_lane/s6_weight[0]``: 249 um of Metal4 up to the gate, with the
  driver ``_0811_`` joined through Metal5.
- In the chip, ``u_core/u_spi_slave/request_data[15]`` (198.6) into A of the
  delay cell ``hold5945``: 119 um of Metal4 and 136 um of Metal5.
- In the chip, ``u_core/u_engine/u_sequencer/rec_pixel_number[11]`` (198.1)
  into A1 of ``_25562_``.
- In the chip, ``_00490_`` (195.8) from the weight SRAM's ``A_DOUT[0]`` into D
  of ``u_core/u_engine/u_weight_arbiter/read_register[0]``: 232 um of Metal3.

At the partition's edge the highest ratios are 122.6, at a gate 8 um south of
the partition, and 109.5, 9 um east of it. The diodes that the chip's route
step puts beside each partition input and each gate that the partition drives
keep these nets far below the limit. Within the partition's outline every
marker at 50 or more lies in the partition's own cell, whose counts and worst
ratio are those of the partition run alone (512 gate shapes against 514), so
the chip's wiring raises no ratio inside the partition.

No flow change follows. The router's antenna repair stops just under 200 (40
gate shapes of the chip's own cell between 180 and 198.6), so a ratio margin in
``repair_antennas`` would be the setting to change if margin against the strict
deck is wanted.

Failure test
------------

``make test-antenna-strict``, a prerequisite of ``make test-checks``, draws a
small GDS (``tests/cases/checks/antenna/long_wire.py``): an ``sg13g2_inv_1``
whose input carries a 400 um Metal2 wire, driven by a second inverter whose
output joins the wire on Metal3 only. The kit's unchanged deck finds no marker
in it. The strict copy finds the net at a ratio of 1654.7 from Metal2 up, and
the check fails as it should. The same report with every cumulative ratio set
to 210 passes, and fails again once those ratios are taken out. A copy of the
kit's deck whose diode flag reads 0.2 in place of 0.16 stops the strict copy
from being made. The five cases take 8 s in all.

.. code-block:: text

   test antenna_strict_long_wire: FAIL antenna_strict long_wire: 12 of 12 markers over 220 and 0 without a ratio (Ant.b_Metal2, ...)
   test antenna_strict_within: PASS antenna_strict test: 12 markers, none over 220
   test antenna_strict_no_ratio: FAIL antenna_strict test: 0 of 12 markers over 220 and 12 without a ratio (Ant.b_Metal2, ...)
   test antenna_strict_missing_report: FAIL antenna_strict test: cannot read build/checks/tests/antenna/missing.lyrdb (No such file or directory)
   test antenna_strict_changed_deck: FAIL antenna_strict: build/checks/tests/antenna/changed_kit.drc no longer takes the strict edits

A report path relative to the working folder is taken by the deck as relative
to the GDS's folder, and KLayout then ends with exit 0 although it wrote no
report. The target passes an absolute path, and the script fails on a missing
report.

Not done
--------

- The check has not run within a whole ``make signoff``. It adds about 23
  minutes to ``make checks`` at 4 threads.
- The strict copy, like the kit's deck, counts a driver's diffusion as a
  diode. Whether a ratio of up to 220 may stand is the allowance given for
  this deck, not a rule of the kit.
- The nets behind the near misses above were found by hand, not by the
  check, which gives places only.
