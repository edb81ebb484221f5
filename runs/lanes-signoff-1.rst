lanes-signoff-1: sign-off of the routed partition
=================================================

The routed partition (``build/lrp_lanes/6_final.def`` and ``6_final.gds``, synthesized netlist
``1_synth.v``) was run through sign-off in two parts, ``--only timing,layout`` and
``--only logic,decks``, the bench being left to the chip.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - timing
     - slack, clocks, electrical, corners, parasitics, constrained and exceptions pass in all three
       modes; sdc fails (below)
   * - layout
     - placement, grid, antenna and routing pass; power and ir could not run
   * - logic
     - size, structure, crossings, equiv and rtl pass (12,194 logic cells of the 34,000 planned)
   * - decks
     - DRC (3 items, 205 s) and LVS (8 items, 115 s) pass

Figures: setup slack +1.540 ns, hold slack +0.036 ns, cell area 351,640 um2, signal wire 796,830 um.
Sign-off times the slow corner with the nominal extraction rules' capacitance times 1.12, which is why
its setup slack differs from the flow's +1.41 ns.

The sdc check fails on what the configuration lacks, as in ``lanes-early-1``: the drivers and loads
of the ports and the func budgets of the scan ports. Power and ir stop because the design's bench
names a file list that does not exist yet (``RTL_REST``). Neither is a fault of the layout.

Hold is the thinnest figure. In the flow's own timing at the fast corner the worst ends are the
first flop of each scan chain (``scan_in[3]`` into ``lane[11].u_lane.shadow_bins[11]`` at +0.053 ns)
and the first registers behind ``bc_*`` and ``ph_*`` (``s3_last`` at +0.07 ns). Their inputs have a
minimum delay of 0 against the mean clock arrival, and the flow repaired them to its 0.05 ns margin
with 93 delay buffers. Sign-off, with its minimum RC, read the worst hold slack 14 ps below the flow's.
