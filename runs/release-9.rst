release-9: release 1.6, metal revision 3 on release 1.4, not signed off
=======================================================================

Release 1.6 is release 1.4's layout with metal revision 3 (the counter clear and the clocked weight
reset, weight-reset-1 and eco-metal-revision-3). This run rebuilt it from a clean clone of 5e9007b
beside the specification's locked files, in a build folder of its own, with the commands below. The
machine was shared with the derivative's checks and with CI, so its times are of this run only.

.. code-block:: text

   make -k THREADS=8 RELEASE=1 signoff       # 15:30 to 16:08, exit 2
   make THREADS=8 checks                     # to 17:08, exit 2
   signoff run signoff/lrp_chip_metal_revision_3.toml --record -j 6 --out build/signoff/eco_metal_revision_3
   signoff run signoff/lrp_chip_metal_revision_3_150mhz.toml --record -j 6 --out build/signoff/eco_metal_revision_3-150mhz

``make signoff`` stopped before metal revision 3's sign-off and the checks, since the chip's own
runs failed their mutants check (below), so the fix's runs were started by hand with ``--record``,
whose rows are in ``runs/signoff.csv``. Both levels' final DEFs equal release 1.4's (6e2d4f78 and
510264b9), and metal revision 3's stage gave both proofs EQUIVALENT and base layers equal.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_lanes-150mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF FAIL lrp_chip (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL lrp_chip-150mhz (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN lrp_chip_metal_revision_3 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   SIGNOFF FAIL lrp_chip_metal_revision_3-150mhz (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, faults, record

- ``lrp_chip`` at both grades: the record check failed on the exceptions (16, recorded 15) and the
  excepted endpoints (244, recorded 242), which the RST_N bound into CLK adds; the figures were
  renewed with ``--record`` on those two checks (7ef9ddd). The mutants check gave 25 of 30 where the
  release bars ask 26, and 20 of 20 in control logic. The draw follows the RTL's text, which changed,
  and its survivors are 2, 8 and 14 (no output changes), 16 (the loader's stale flag never reset,
  which each load sets before it reads it) and 5 (the host always ahead of the loader at the weight
  SRAM, which changes only whether a load in flight takes an entry's old or new value, an outcome
  the interface leaves free). It stands in ``signoff/pending``.
- Metal revision 3 at both grades: every check but mutants passed (frozen 12 of 12, goals 6 of 6 with
  111 rerouted nets against 111, crossings 19 of 19, DRC and LVS clean). Its mutants check's run with
  no mutant on failed, as on ``lrp_chip_1k`` (derivative-signoff-2): the draw gates TEST_MODE's pad
  input, which the simulator then never updates. The 150 MHz run was FAIL, not OPEN, because the
  pending row's key did not name its run; the key now covers both (21bbec9).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 120 MHz
     - 150 MHz
   * - chip setup slack (SPI_MOSI, typical)
     - +0.196 ns
     - +0.196 ns
   * - chip hold slack
     - +0.099 ns
     - +0.099 ns
   * - partition setup and hold slack
     - +1.332 and +0.059 ns
     - +0.627 and +0.059 ns
   * - workload power, metal revision 3
     - 24.57 mW
     - 30.31 mW
   * - mutants, chip's own bench
     - 25 of 30, 20 of 20
     - 25 of 30, 20 of 20
   * - mutants, partition
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

Checks
------

Of the project's checks 29 passed and one failed, ``check-eco-layout-metal_revision_3``, whose scan
shift check flagged the second spare synchronizer flop's D as unknown in the first cycle. That flop's
input is the first stage's output, itself a watched flop off the chains, so the check now leaves a
pin of a watched flop to that flop (21bbec9). The failure tests stopped at the ECO layout test, which
passed metal revision 2's count of spare flops (1) for metal revision 3 (3); it takes the revision's
own count from 7a5e4bc.

At 7a5e4bc, in the same checkout and on the same builds and sign-off runs,
``make check-eco-layout-metal_revision_3`` passed all seven of its checks (scan shift: eight chains of
940 to 942 flops, every bit through, and none of the 135 pins that the three spare flops reach unknown
in 1,900 cycles; unknown outputs; strict antenna, 0 markers; fill timing and power at both grades),
and ``make test-checks`` gave all 113 results as intended (exit 0). All 30 checks have now passed on
release 1.6's layouts, the last seven at 7a5e4bc.

.. code-block:: text

   PASS reset crossing: 9 macros read, every input of the retained ones held by registers whose resets assert on CLK
   PASS clock_insertion 120mhz RES_CLK_DIV slow 3.332 ns (limit 3.50, earliest 3.182)
   PASS res_skew 120mhz slow -0.185 ns at RES_D_5 (limit 1.00)
   PASS power_target 150mhz: 30.28 mW at the workload with CLK at 6.667 ns
   PASS antenna_strict lrp_chip: 0 markers, none over 220
   FAIL check-eco-layout-metal_revision_3

Not run or not met
------------------

- Release 1.6 is not signed off: the two mutants items above stay open.
- The hand-off was not made in this run.
