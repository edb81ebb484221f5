derivative-signoff-1: sign-off of lrp_lanes_1k and lrp_chip_1k, and of the released design beside it
=====================================================================================================

The derivative's RTL is frozen at 62f2b0a and its outline at 2,400 um. This record holds its sign-off
runs after the bench's derivative runs (bench-1k-1) and the RES skew fix (derivative-res-skew-1), and
a release-bar sign-off of the released design from the same RTL and flow.

Derivative
----------

Both levels were first run once with ``--record`` (the partition at 3ef6d6e, the chip at 2c6db9d on
its final layout), whose figures are in ``runs/signoff.csv``. Then ``make DERIVATIVE=1k signoff
THREADS=8`` ran in the main checkout at 2c6db9d: the partition's and the chip's sign-off in every mode
(func, shift, capture) at slow, typical and fast, then ``make checks`` and ``make test-checks`` for
the derivative. The lock was compared in every run.

.. code-block:: text

   SIGNOFF PASS lrp_lanes_1k: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_chip_1k: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lrp_lanes_1k
     - lrp_chip_1k
   * - setup slack at 8.333 ns
     - +1.133 ns
     - +0.189 ns
   * - hold slack
     - +0.060 ns
     - +0.038 ns
   * - cells after synthesis
     - 16,233
     - 12,447
   * - cell area
     - 438,390 um²
     - 370,520 um²
   * - die
     - 800 x 800 um
     - 2,400 x 2,400 um
   * - workload power (sign-off)
     - 7.006 mW
     - 25.701 mW, partition included
   * - bench_pixel_cycles, goal at most 14,536
     - 14,336
     - 14,336
   * - bench_pixel_cycles_1024, goal at most 57,544
     - 57,344
     - 57,344

The chip's bench caught 26 of 30 mutants and 19 of 20 in control logic (survivors 2, 5, 8 and 14,
control 95), and the partition's 26 of 30 and 16 of 20 (survivors named in its notes include 6 and
29, control 91). Survivors 2, 14 and 95 are those of the released draw, 8 is lane 4's enable as the
released survivor 28 is, and 5, 6 and 29 have no answer yet. Coverage and gatesim (24 of 24) passed,
and the bench's twelve runs took 73 s in sign-off's note, over the 40 s it advises.

The project's checks on the derivative gave, among others:

.. code-block:: text

   PASS utilization placed 52.7% (target 52%, at most 53%)
   PASS flat_timing 120mhz setup          slow WNS   0.248 ns  SPI_MOSI -> u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
   PASS flat_timing 120mhz hold           fast WNS   0.085 ns  u_core/u_engine/u_sequencer/rec_score_a[22]$_DFF_PN0_/Q -> u_core/u_engine/score_held[56]$_DFF_PN0_/SCD
   PASS clock_insertion 120mhz RES_CLK_DIV slow 3.475 ns (limit 3.50, earliest 3.275) at u_core/u_result_port/res_d[4]$_DFFE_PN0P_/CLK
   PASS res_skew 120mhz slow 0.240 ns at RES_D_7 (limit 1.00)
   PASS res_skew 120mhz fast -0.309 ns at RES_D_1 (limit 1.00)
   PASS scan_shift balance: 949 to 951 flops, 0.2% apart (limit 10%)
   PASS ir_split sum: 0.215% of the supply across 2 levels (limit 3%)
   PASS power_target 120mhz: 25.70 mW at the workload with CLK at 8.333 ns (chip 25.70 mW with the partition's 7.01 mW inside), limit 40.0 mW

Of the derivative's 16 checks, 15 passed (utilization, flat timing, clock insertion, RES skew, scan
shift, four-state, IR split and current density, power target, pads, grade design files, fill timing,
bank requesters, short pixels, strict antenna, SRAM clock lead). The spares check failed:

.. code-block:: text

   lrp_chip: 92 islands, 564 spare cells of 10135 um2, 3.20% of 17609 placed cells
   lrp_chip: worst distance 97.2 um (hold5716), centre of a logic cell to the centre of the nearest spare of each kind
     the spares are 3.20% of the placed cells, outside 1.5% to 3%
   FAIL spares lrp_chip: 1 faults in build/lrp_chip_1k/6_final.def

The derivative takes the released chip's spare budget of 510 cells, sized for release-6's logic on
the smaller die, and the cover of the larger core took 564. A budget of its own, at its next layout
run with its sign-off repeated, is the fix, and ``signoff/pending`` lists the miss. The partition's
spares pass (1.82%, worst 99.0 um).

The failure tests first stopped at the derivative's workload VCD, which ran without its define and
plusargs. With that fixed (babc42b), ``make DERIVATIVE=1k test-checks`` passed, with 80 results as
intended, among them the derivative bench's 17 (its runs on the released RTL and five clear faults).

RES_CLK_DIV's insertion is 3.475 ns of the 3.5 ns budget, up from 3.185 ns before the RES pad
registers moved to their pads, since its leaves now reach the whole east side. This is the thinnest
margin of the derivative.

Released design
---------------

We cloned 413aa2c (the parameterized RTL with the rebased metal revision patches and the derivative's
bench runs) into an empty folder beside the specification's locked files and ran ``make signoff
THREADS=8 RELEASE=1``. It took 115 min 45 s, side by side with the derivative's runs, and ended with
exit 0:

.. code-block:: text

   SIGNOFF PASS lrp_lanes: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_lanes-150mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrp_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lrp_chip-150mhz: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lrp_chip_metal_revision_1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS lrp_chip_metal_revision_2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS lrp_chip_metal_revision_2-150mhz: 32 passed; not applicable: rebuilt, faults

Every record check passed against ``runs/signoff.csv``, all 30 project checks passed, and the failure
tests passed. The four DEFs equal release-8's (6e2d4f78, 510264b9, 73980786, 59c075a4). The clock tree
change that followed (1247b6a) leaves the released layout as it is, as released-identity-2 shows on
2c6db9d, so these runs stand for it.

Not run
-------

- No clean-checkout ``make DERIVATIVE=1k signoff`` was made; the derivative's runs above used the main
  checkout's build folder, whose stages had run before.
- The derivative has no hand-off, timing pages, board timing sheet or power breakdown, and no release
  run.
- The die-area goal of ``lrp_chip_1k`` is not yet among its locked limits.
