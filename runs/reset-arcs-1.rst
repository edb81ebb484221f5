reset-arcs-1: the clocked weight reset's clear at the weight SRAM, and metal revision 3's timing
================================================================================================

``make eco-timing-metal_revision_3`` failed in release-9 because the net ``_00599_`` from the RST_N pad
to the spare synchronizer's first flop has no hold path: RST_N has no input delay, and the
constraints bound it into CLK by set_max_delay alone, as an asynchronous input into a synchronizer.
``scripts/eco_timing.tcl`` now takes a list of such inputs (``ECO_ASYNC_INPUTS``, RST_N in
``mk/eco.mk``): a changed net whose setup path starts at one of them and that has no hold path is
listed as having no hold relation. Any other net without a path still fails.

The script's run on release-9's build (the layout, both sign-off runs of metal revision 3 and their
parasitics, in the scratch checkout of that run) then reached its reset-arc rows, which time the
paths from the spare synchronizer's second stage through the cleared registers' clear-to-output arcs,
and found one negative. ``scripts/reset_arcs.tcl`` (``make check-reset-arcs``) times the same clear
from the second stage's clock pin to every input of the weight SRAM, at slow and fast in mode func.
Both were run on the same databases and parasitics with the recipe's settings (CLK_PERIOD of the
grade, the chip's constraints, the partition's views):

.. code-block:: text

   PASS eco_timing 120mhz func slow: 110 changed nets, 177 paths timed, none negative
   PASS eco_timing 120mhz func fast: 110 changed nets, 177 paths timed, none negative
   PASS eco_timing 120mhz shift slow|fast, capture slow|fast: 110 changed nets, 16 paths timed, none negative
   FAIL eco_timing 150mhz func slow: see timing_150mhz_func_slow.tsv
   PASS eco_timing 150mhz func fast: 110 changed nets, 177 paths timed, none negative
   PASS eco_timing 150mhz shift slow|fast, capture slow|fast: 110 changed nets, 16 paths timed, none negative

   PASS reset_arcs slow setup +0.612 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN      (120 MHz)
   PASS reset_arcs slow hold +1.301 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_DIN[0]    (120 MHz)
   PASS reset_arcs fast setup +5.256 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN      (120 MHz)
   PASS reset_arcs fast hold +0.469 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_DIN[0]    (120 MHz)
   FAIL reset_arcs slow setup -1.054 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN      (150 MHz)
   PASS reset_arcs slow hold +1.301 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_DIN[0]    (150 MHz)
   PASS reset_arcs fast setup +3.590 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN      (150 MHz)
   PASS reset_arcs fast hold +0.469 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_DIN[0]    (150 MHz)

The failing path at 150 MHz and slow leaves ``spare_024_flop/Q`` 2.36 ns after the CLK pad's edge,
passes the bypass multiplexer ``spare_024_mux`` (0.66 ns) and two spare inverters of the reset tree
(0.95 and 0.72 ns on their long wires), clears ``u_table_loader/state[0]`` (0.55 ns to Q), and
reaches A_WEN through the loader's request and the arbiter's grant at 8.18 ns, against a required
7.60 ns at the macro's next edge: a miss of 1.054 ns (with OCV and uncertainty). At 120 MHz the same
path has 0.612 ns to spare.

So with that mapping, in 150 MHz parts at the slow corner, the clocked clear could change the weight
SRAM's write enable inside the setup window of the CLK edge after the one that launched it, and a
WT_DATA write in flight when RST_N falls could still store a wrong entry. Sign-off does not time
clear-to-output arcs, so release-9's runs passed.

The mapping changed
-------------------

A script of the same kind listed, at 150 MHz and slow, the worst such path through each of the 71
registers: four missed, all through the loader's request and the host's grant to A_WEN (``state[0]``
-1.054 ns, ``issued[4]`` -0.956, ``state[1]`` -0.862, ``waited`` -0.047 ns), and the six registers on
the multiplexer's own net had +3.9 ns or more. The mapping now puts those four on ``weight_rst_n``
in place of four of the six, which move into the inverter groups. Run again, that left the arbiter's
``pending`` at -0.547 ns behind its pair, since the multiplexer's net had grown; ``pending`` moved
onto ``weight_rst_n`` too, in place of the loader's ``issued[2]``, which joined group 3. Each time the
stage (``make THREADS=6 eco-metal_revision_3``) ran clean with 110 changed nets, base layers equal
and both proofs EQUIVALENT, all on release-9's build in the scratch checkout with this commit's
mapping, scripts and make files copied in.

Metal revision 3's sign-off at both grades on the new layout (final DEF ecba2137, as both runs' reports
name it; this record first gave c0a57c6c, which is not that file's hash), with ``--record``:

.. code-block:: text

   SIGNOFF OPEN lrp_chip_metal_revision_3 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   SIGNOFF OPEN lrp_chip_metal_revision_3-150mhz (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The mutants check is the ``tool:`` row. The recorded figures changed in power (24.5649 to
24.5652 mW and 30.3143 to 30.3146 mW) and wire length (1.33797e+06 to 1.33875e+06 um), whose rows in
``runs/signoff.csv`` are renewed. The checks that read the change, run by make in the same checkout:

.. code-block:: text

   PASS reset_arcs 120mhz slow setup +1.936 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN
   PASS reset_arcs 120mhz slow hold +2.025 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_ADDR[2]
   PASS reset_arcs 120mhz fast setup +5.732 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN
   PASS reset_arcs 120mhz fast hold +0.690 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_ADDR[2]
   PASS reset_arcs 150mhz slow setup +0.270 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN
   PASS reset_arcs 150mhz slow hold +2.025 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_ADDR[2]
   PASS reset_arcs 150mhz fast setup +4.066 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN
   PASS reset_arcs 150mhz fast hold +0.690 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_ADDR[2]
   PASS eco_timing 120mhz and 150mhz, func, shift and capture, slow and fast: 110 changed nets, none negative
   PASS reset crossing: 9 macros read, every input of the retained ones held by registers whose resets assert on CLK

``eco_timing`` times the reset arcs from the change's registers to every endpoint. From the second
stage the worst is now ``gate_copy_49/GATE``, the clock gate of the sequencer's ``run_*`` registers,
at -1.009 ns at 150 MHz and slow. That clear asserts two CLK edges after RST_N falls, while RST_N holds
every other register in reset, so such a path changes nothing. ``ECO_RESET_HELD`` (``spare_024_flop``
in ``mk/eco.mk``) names that stage: its paths are judged at the weight SRAM's inputs
(``reset_arcs_held``), must exist in mode func, and its worst path elsewhere is listed without a
verdict. The other registers of the change, the counter clear's flop and the first stage, are
judged at every endpoint as before.

Failure tests, in the same checkout: ``make test-eco-timing`` (the timing of the changed nets at a
CLK period of 5 ns fails with a negative ``reset_arcs_held`` slack; a misnamed SRAM fails),
``make test-reset-arcs`` (a database that the sign-off run did not judge; a stage pin that does not
exist) and the untimed-net case of ``make test-eco`` with ``ECO_ASYNC_INPUTS`` given, run alone, all
failed as intended. The first mapping is the bad input on which both checks were seen to fail at
150 MHz, above.

The derivative's clocked reset, laid out by synthesis, meets the same check at 120 MHz:
derivative-signoff-3.

Hand-off
--------

``make THREADS=6 handoff`` then ran in the same checkout and wrote ``build/handoff_0x0403`` (GDS,
LEF, netlist, Liberty and SPEF at slow, typical and fast, and ``manifest.tsv``, which names the
checkout as 7a5e4bc with local changes and the run as SIGNOFF OPEN). Each corner's Liberty is
written in a session of its own: RES_D[0]'s clock-to-output table starts at 6.116 ns at slow and
2.563 ns at fast. It is not a hand-off from a clean checkout of a commit.
