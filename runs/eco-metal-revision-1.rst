eco-metal-revision-1: metal revision 0 to 1 by the metal-only ECO stage
=======================================================================

The first use of the metal-only ECO stage (``doc/eco.rst``): bit 0 of the chip's
metal revision goes from its tie-low cell to its tie-high cell, so REVISION
reads 0x0101 instead of 0x0100. The change is ``eco/metal_revision_1/``: an
RTL patch of one parameter (``METAL_REVISION`` 4'h0 to 4'h1 in
``rtl/lrp_reg_file.v``), the bench argument ``+revision=0101``, and a mapping
of one line, ``tie u_core/u_reg_file/u_metal_bit_0 high``.

The base is the release 1.1 chip, rebuilt from commit a0d2cf6 into an empty
build folder (``make gds-chip THREADS=8``; the layout stages' inputs are those
of 616209c). Then, at commit a0d2cf6 and 8 threads, ``make
eco-metal_revision_1``, the partition's sign-off (``signoff run
signoff/lrp_lanes.toml -j 8``, SIGNOFF PASS, 28 checks), which the chip's
sign-off reads, and ``signoff run signoff/lrp_chip_metal_revision_1.toml -j 8
--out build/signoff/eco_metal_revision_1 --record``. The bench and timing of
the changed nets were run at commit 1e59620 (``make bench-eco-metal_revision_1
eco-timing-metal_revision_1 THREADS=4``) on the same files.

A first try of the stage stopped in the route: the tie-high cell's pin lies
under a Metal2 wire of a held net, which the chip's route had laid over the
idle pin, and the router found no way into it (DRT-0073). The changed nets may
now use Metal1 as well (commit a0d2cf6), and the new wire leaves the pin on
Metal1 for 0.48 um to a free Via1 site.

Netlist
-------

The patched RTL synthesized with the chip's own recipe (``netlist_diff.txt``).
Synthesis restructures freely round one changed constant, so the counts by
master differ in many kinds (17,294 cells before, 17,332 after); the layout
does not take this netlist's structure but the mapping, and the proofs below
show that the mapped layout equals the patched RTL. Of the revision ties:

.. code-block:: text

   tie u_core/u_reg_file/u_metal_bit_0/u_tie_high: 0 loads before, 1 after
   tie u_core/u_reg_file/u_metal_bit_0/u_tie_low: 1 loads before, 0 after
   tie u_core/u_reg_file/u_metal_bit_1/u_tie_low: 1 loads before, 1 after   (bits 1 to 3 unchanged)

The change in connections, from the stage's log (``6_1_edit.log``):

.. code-block:: text

   eco: 0 gates, 0 moved loads, 0 opened outputs, 1 revision bits
   eco: u_core/u_reg_file/u_metal_bit_0 now high, 1 loads (_26777_/A2) on _14554_
   eco: net _12820_: lost _26777_/A2
   eco: net _14554_: gained _26777_/A2
   eco: 2 changed nets, 0 of them new

No spare cell was used: all 67 islands of the chip stay free. Cell
``_26777_`` (an AND-OR-invert) is the gate of the register file's read
multiplexer that bit 0 feeds.

Route, fill and the held layout
-------------------------------

.. code-block:: text

   eco_route: 21881 nets held as 363449 special shapes, 2 to route, 647811 fill shapes set aside
   eco_route: no violations after routing
   eco_refill: 3 windows on 2 nets, 26 of 647811 fill shapes removed, 13 added, 0.1 s
   eco_def: 93522 components, 0 differ, 0 added
   eco_def: 43 pins, 0 differ, 0 added
   eco_def: 21881 nets held with their pins and wiring, 2 named nets rerouted
   PASS eco_def: build/eco/metal_revision_1/6_final.def differs from build/lrp_chip/6_final.def only in the 2 named nets

The new wire of ``_14554_`` is 6.7 um long (Metal1 0.48 um, Metal2 2.5 um,
Metal3 3.7 um), because 616209c placed each idle tie cell beside its partner.
``_12820_`` keeps no wire, as the tie-low cell now drives nothing.

Base layers:

.. code-block:: text

   base_layers: 257 layers compared, 121 left out (Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, TopVia1, TopVia2, Via1, Via2, Via3, Via4, every datatype)
   PASS base_layers: build/eco/metal_revision_1/6_final.gds equals build/lrp_chip/6_final.gds on 257 base layers, 29014336 shapes (38 s)

Equivalence
-----------

Both netlists of the change against the patched RTL, in function mode
(``tools/README.rst`` names the prover and its settings):

.. code-block:: text

   equiv_synth: Verdict: EQUIVALENT (exit 0)
   equiv_final: Verdict: EQUIVALENT (exit 0)

The ECO'd netlist proved against the unpatched RTL fails, as ``make test-eco``
shows.

Bench
-----

``make bench-eco-metal_revision_1``: the bench's register test with
``+revision=0101``:

.. code-block:: text

   PASS eco bench metal_revision_1 patched_rtl registers: BENCH PASS, as expected
   PASS eco bench metal_revision_1 eco_netlist registers: BENCH PASS, as expected
   PASS eco bench metal_revision_1 release_rtl registers: BENCH FAIL REVISION after reset: register 05 read 0100, expected 0101 (at 3014.917 ns), as expected

Sign-off also ran every bench test with ``+revision=0101`` on the patched RTL,
and on the synthesized and the ECO'd netlists from four start states each
(gatesim, 24 of 24).

Timing
------

Both changed nets are constant, so no path passes them
(``make eco-timing-metal_revision_1``):

.. code-block:: text

   eco_timing func slow _12820_ setup: constant, no path
   eco_timing func slow _14554_ setup: constant, no path
   PASS eco_timing func slow: 2 changed nets, 0 paths timed, none negative
   PASS eco_timing func fast: 2 changed nets, 0 paths timed, none negative

The chip's worst paths in sign-off, mode func, equal release-2's:

.. list-table::
   :header-rows: 1

   * - check
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - setup, func
     - +0.286 ns, SPI_MOSI to request_address[0]
     - +0.217 ns, the same path
   * - hold, func
     - +0.402 ns
     - +0.137 ns, drain to a score SRAM's A_DIN[5]
   * - hold, shift and capture
     - +0.254 ns
     - +0.063 ns, FIFO storage to ingest

The typical corner gives +0.217 ns setup, the worst figure.

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  slack        60 of 60 items passed, 99 s
   PASS  frozen       11 of 11 items passed, 172 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  lvs          28 of 28 items passed, 884 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lrp_chip_metal_revision_1: 31 passed; not applicable: rebuilt, faults, record

The frozen table, against the release's ``build/lrp_chip/6_final.def``: 0
changes of ports, clock tree, placement, base layers, pins, pin order,
outline, TopVia1, TopMetal1, TopVia2 and TopMetal2. The goals: 0 cells added,
removed or moved, 3 nets rerouted (at most 3: the two nets and the fill round
them, which sign-off counts as one net). Figures of the run: power 47.22 mW,
IR drop 0.333%, 0 DRC markers, wire on Metal1 0.48 um. The run took 22 min 47
s of wall time on a shared 15-core machine. Its record, the first for this
configuration, was written with ``--record``, so the record check was not
compared in this run.

This change is a demonstration of the stage. Metal revision 1 is not a
release: the release stays 1.1 with REVISION 0x0100.
