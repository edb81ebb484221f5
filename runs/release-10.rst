release-10: release 1.6 from a clean checkout of d4e940a, not signed off
========================================================================

Release 1.6 is release 1.4's layout with metal revision 3 (the counter clear and the clocked weight
reset). The mapping is the one that reset-arcs-1 gave, and this run is the first clean-checkout release
run of it. The checkout was a fresh clone of d4e940a beside the specification's locked files, with
``build`` linked to an empty folder of its own. Other runs shared the machine at 4 threads: the
derivative's tries of derivative-spares-1, in a scratch checkout.

.. code-block:: text

   make -k THREADS=8 RELEASE=1 signoff       # 22:34 to 23:17, exit 2 (metal revision 3's mutants)
   make THREADS=8 checks                     # 23:25 to 00:06, exit 0
   make THREADS=8 test-checks                # to 00:13, exit 0
   make THREADS=8 handoff                    # to 00:14, exit 0

Both levels were built from synthesis, and their final DEFs equal release 1.4's byte for byte (6e2d4f78
and 510264b9). Metal revision 3's ECO stage rebuilt the change on them, and its final DEF is ecba2137,
the same file that reset-arcs-1 signed off. ``make signoff`` stopped after metal revision 3's sign-off
failed, before the checks, so the checks, their failure tests and the hand-off were run by the next
commands, in the same checkout and build.

Sign-off (``--release``)
------------------------

.. code-block:: text

   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_lanes-150mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lrp_chip-150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL lrp_chip_metal_revision_3 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   SIGNOFF FAIL lrp_chip_metal_revision_3-150mhz (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

- The released base, ``lrp_chip`` at both grades, is SIGNOFF PASS under the release bars, which it
  failed in release-9. Its mutants check counted 27 of 30 over all modules (90.0%) and 20 of 20 in
  control logic, by the chip's own bench. Survivor 5 is caught by the registers run's weight tie case
  (chip-mutants-10), and survivor 16 was proved equivalent. The record check passed 17 of 17 at both
  grades.
- Metal revision 3 passed every check but mutants at both grades. Among them: frozen, goals (111
  rerouted nets against 111), crossings 19 of 19, DRC and LVS clean, gatesim 24 of 24 and record
  17 of 17. Its mutants check stopped on the fault of the sign-off command's instrumented model in the
  ``tool:`` row of ``signoff/pending``. With ``--release`` the command gives that row ERROR and the
  run FAIL, where the runs without ``--release`` in reset-arcs-1 gave OPEN.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 120 MHz
     - 150 MHz
   * - chip setup slack (SPI_MOSI, typical)
     - +0.196 ns
     - +0.196 ns
   * - chip hold slack (fast)
     - +0.099 ns
     - +0.099 ns
   * - partition setup and hold slack
     - +1.332 and +0.059 ns
     - +0.627 and +0.059 ns
   * - workload power, release 1.4 / metal revision 3
     - 24.54 / 24.57 mW
     - 30.28 / 30.31 mW
   * - mutants, chip's own bench
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - mutants, partition
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - IR drop, chip
     - 0.169%
     - 0.208%

Checks and failure tests
------------------------

``make checks`` passed all 36 of the project's checks. Those that depend on the period ran at both
grades, and the checks on metal revision 3's layout were among them. ``make test-checks`` gave all 123
results as intended. Excerpts:

.. code-block:: text

   PASS reset crossing: 9 macros read, every input of the retained ones held by registers whose resets assert on CLK
   PASS reset_arcs 150mhz slow setup +0.270 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_WEN
   PASS reset_arcs 120mhz fast hold +0.690 ns spare_024_flop/CLK -> u_core/u_engine/u_weight/u_sram/A_ADDR[2]
   PASS reset_race 120mhz slow margin +2.763 ns (bound 0.000): first stage's D at 1.464 ns, setup 0.421 ns; 71 cleared flops and 7 clock gates, the earliest change at 4.647 ns
   PASS reset_race 120mhz fast margin +1.011 ns (bound 0.000): first stage's D at 1.032 ns, setup 0.153 ns; 71 cleared flops and 7 clock gates, the earliest change at 2.195 ns
   PASS check-bank-requesters: 12 bench runs, no bank with two requesters
   PASS clock_insertion 120mhz RES_CLK_DIV slow 3.332 ns (limit 3.50, earliest 3.182)
   PASS res_skew 120mhz slow -0.185 ns at RES_D_5 (limit 1.00)
   PASS power_target 150mhz: 30.28 mW at the workload with CLK at 6.667 ns
   PASS antenna_strict lrp_chip: 0 markers, none over 220
   PASS check-eco-layout-metal_revision_3

``make THREADS=8 eco-timing-metal_revision_3``, run afterwards in the same build, passed in every mode
and corner at both grades (110 changed nets; 177 paths timed in func, 16 in shift and capture).

``check-reset-race`` (d4e940a) ran here for the first time on metal revision 3. Its three failure tests
fail as intended on this build: an unjudged database, a 5 ns bound, and a first stage that RST_N
does not reach.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` (release 1.4's views, whose parts read 0x0400) and
``build/handoff_0x0403`` (metal revision 3's GDS, netlist, abstract, parasitics and Liberty, timed
on its own sign-off run's parasitics), each with its generated manifest. This is the first hand-off
of release 1.6 from a clean checkout. It was made from a sign-off run that failed only on the
``tool:`` row.

Not signed off
--------------

Release 1.6 is not signed off: metal revision 3's mutants check stands on the sign-off command's
fault at both grades, and no kill ratio stands in for it. Everything else that this run judged passed.
