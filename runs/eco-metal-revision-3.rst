eco-metal-revision-3: the weight SRAM's clocked reset and the counter clear on release 1.4's chip
=================================================================================================

The CLK domain's reset asserts as soon as RST_N falls. It cleared the registers that drive the weight
SRAM's enable, address and data at a time that no timing check covers, so a write granted near that
moment could store a mixed word at an entry that the host never addressed. The RTL has the fix behind
``CLOCKED_WEIGHT_RESET`` since d267233, and metal revision 3 brings it to release 1.4's masks together
with metal revision 2's counter clear. The ECO notes (Metal revision 3) give the design and hazards.
The runs below were made in one checkout from 810290d to aa893c0, on release 1.4's routed chip rebuilt
from the checkout, whose final DEF is release-7's (sha256 6e2d4f78).

Fix
---

The patched RTL moves 71 registers from the CLK domain's reset to ``weight_rst_n`` (17 in the table
loader, 27 in the weight arbiter, 27 in the register file), found by comparing each register's reset
between the release's ``1_synth.v`` and the change's. The mapping keeps metal revision 2's 17 gates
and adds 14: the two synchronizer stages on the spare flops of islands 021 and 024, the bypass on
island 024's mux, and 11 inverters that give the 71 registers ten reset nets of at most 8. Island
009's tie-high holds the two flops' RESET_B.

.. code-block:: text

   eco: 31 gates, 136 moved loads, 0 opened outputs, 2 revision bits
   eco: gate weight_sync_1 (flop) takes spare_021_flop, 217.3 um from its pins
   eco: gate weight_sync_2 (flop) takes spare_024_flop, 60.6 um from its pins
   eco: gate weight_bypass (mux) takes spare_024_mux, 45.1 um from its pins
   eco: 110 changed nets, 31 of them new
   eco_route: no violations after routing
   PASS eco_def: build/eco/metal_revision_3/6_final.def differs from build/lrp_chip/6_final.def only in the 110 named nets
   PASS base_layers: build/eco/metal_revision_3/6_final.gds equals build/lrp_chip/6_final.gds on 257 base layers, 28953269 shapes (55 s)
   PASS reset crossing: 9 macros read, every input of the retained ones held by registers whose resets assert on CLK

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - metal revision 2
     - metal revision 3
   * - spare cells taken
     - 17
     - 31, and island 009's tie-high
   * - nets changed (new)
     - 50 (17)
     - 110 (31)
   * - wire on the changed nets, against the release
     - 4,913 um
     - 14,160 um, against 7,833 um (+6,328 um)
   * - longest new net
     - ``clear``, 630 um
     - ``weight_rst_west``, 602 um
   * - ECO'd DEF, sha256
     - 59c075a4 (release-8's)
     - 8a6db418
   * - reset crossing check on the ECO'd netlist
     - FAIL, 38 of 38 registers
     - PASS, 0 of 38
   * - worst setup and hold, both grades
     - +0.196 ns, +0.099 ns
     - +0.196 ns, +0.099 ns

Equivalence
-----------

The netlist of the change was EQUIVALENT to the patched RTL in 2 s. The routed netlist against the
patched RTL then ended INCONCLUSIVE (exit 2): after 817 s of its 1,200 s budget the search had found
no relation between the registers, with no difference seen at a port. The tools notes (Tools,
Equivalence) keep the log's words.

The fault is not in the netlist: the same spares and nets grafted onto the netlist of the change by
hand proved in 6 s, the routed netlist with the weight registers put back on the CLK domain's reset
proved against the RTL without the clocked reset in 15 s, and the routed netlist against the netlist
of the change proved in 7 s. Renaming the spare flops and the mux to the RTL's names, dropping the
inverter pairs, clocking the spare flops from the CLK root, and the proof's settings for unset
registers, races, cloned clock gates and clock gates as enables all still ended INCONCLUSIVE, most of
them with a budget of 150 s. The
stage now proves the routed netlist against the netlist of the change, which is proved against the
RTL (106043f), and both verdicts are EQUIVALENT. Metal revisions 1 and 2 pass the same two proofs and
keep release-8's DEFs.

Checks
------

- ``make bench-eco-metal_revision_3``: the registers run passes on the patched RTL and on the ECO'd
  netlist and fails on release 1.4's RTL (``CNT_CAP read in the frame right after the clear``). The
  resets, capture_reset and tables runs also pass on both, in 1 min 55 s.
- ``make test-eco-clear`` on metal revision 3: the three faults fail the bench with their messages.
  ``make test-reset-crossing`` and ``make test-eco-map`` fail their bad inputs.
- Sign-off with ``--only lock,design,frozen,crossings,slack,electrical,constrained`` at both grades
  passed every item (frozen 12 of 12, with ``nets_rerouted`` 111 and no except unused; crossings 19
  of 19; slack 60 of 60; electrical 28 of 28; constrained 26 of 26):

.. code-block:: text

   figures: period_ns=8.333 setup_slack_ns=0.19624 hold_slack_ns=0.098872 timed_endpoints=24596
   SIGNOFF PARTIAL lrp_chip_metal_revision_3 (not signed off): 7 passed
   figures: period_ns=6.667 setup_slack_ns=0.19624 hold_slack_ns=0.098872 timed_endpoints=24596
   SIGNOFF PARTIAL lrp_chip_metal_revision_3-150mhz (not signed off): 7 passed

- Timing of the changed nets on those runs' parasitics: recovery at the weight registers from
  ``spare_024_flop`` +3.523 ns at 150 MHz slow and +5.189 ns at 120 MHz slow, removal +0.240 ns at
  fast (``issued[2]``), and +0.192 ns of hold between the two stages at fast. The shift and capture
  modes pass at every corner and grade.

What failed on the way
----------------------

- The first mapping let the stage choose the inverters. It took island 013's inverter for the west
  group, which metal revision 2's gate ``count_reset_1_invert@013`` needs, and the stage stopped. The
  inverters now name their islands from a least-wire assignment.
- ``net5557`` lost all four of its registers, and the timing of the changed nets found no path
  through its buffer (setup and hold, mode func). ``background_weight[3][2]`` now takes its reset
  from it (aa893c0).
- ``constrained`` failed with ``1 endpoints are unconstrained: spare_021_flop/D``, because RST_N has no
  input delay. The fix's own constraints file bounds that path by one CLK period (105a61d).
- ``make eco-map-metal_revision_3`` stopped on ``names no gate for 1 spares taken
  (spare_009_tie_high)``. The map now counts a tie cell under the gates that name its net (ce15016).

Not run or still failing
------------------------

- ``make eco-timing-metal_revision_3`` still fails: ``_00599_ hold: no constrained path and not
  constant`` in mode func at both corners and grades. RST_N has no input delay, so no net of its tree
  has a hold path, and the script asks one of every changed net. The script reads the chip's
  constraints alone, not the fix's.
- The fix's whole sign-off was not run, so bench, coverage, mutants, gatesim, equiv, rtl, structure,
  the layout checks, power, IR drop, DRC, LVS, antenna, levels, goals and record are unjudged. The
  runs above used ``--only`` and are not recorded.
- ``make signoff-lanes`` was not run, so the release's checks on the ECO'd layout (scan shift,
  unknown outputs, fill timing, power, strict antenna), which read the partition's sign-off run,
  and ``make test-eco`` and ``make test-eco-layout`` were not run. Neither was ``make handoff``.
- The hand-off's constraints are the chip's and lack the bound on RST_N into ``spare_021_flop``.

Afterwards
----------

On merging, the fix's own SDC was dropped: the chip's constraints bound RST_N into CLK since 9f512c7,
which covers ``spare_021_flop/D`` and goes into the hand-off. The whole sign-off of the fix at both
grades followed in release-9.
