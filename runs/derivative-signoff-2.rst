derivative-signoff-2: lrp_chip_1k laid out again with the clocked weight reset
===============================================================================

``lrp_chip_1k`` sets CLOCKED_WEIGHT_RESET (weight-reset-1), so its chip was laid out again from
synthesis with ``make DERIVATIVE=1k gds-chip`` at d267233. Its partition is unchanged, and its
outline stays 2,400 um. This record holds the sign-off runs of that layout, the two fixes that
followed, and the project's checks.

First run
---------

``make DERIVATIVE=1k signoff THREADS=8 RELEASE=1`` in the main checkout at d267233:

.. code-block:: text

   SIGNOFF PASS lrp_lanes_1k: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   ERROR mutants      0 of 1 items passed, 176 s
           error run: with no mutant on, run test=resets,words=1024,revision=0500 of lrp_chip_tb does not pass on the RTL as Yosys reads it: BENCH FAIL after capture mode: STATUS 0001 when idle (at 1247490.605 ns)
   FAIL  clocks       25 of 27 items passed, 187 s
           fail port_skew/shift/slow_1p08V_125C/CLK: 1.391 ns (at most 1.2), u_core/u_spi_slave/shift_in[0]$_DFF_PN0_/CLK at 1.065, mean 2.456; 4 of 23 port registers over
   FAIL  constrained  25 of 26 items passed, 187 s
           fail endpoints/func: 1 endpoints are unconstrained: u_core/weight_reset.u_weight_reset_sync/stage1$_DFF_P_/D
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 3.7911e+05, recorded as 3.7052e+05 (within 7.41e+03)
   SIGNOFF FAIL lrp_chip_1k (not signed off): 27 passed; failed: mutants, clocks, constrained, record

Fixes at 9f512c7:

- The clocked reset's first flop takes RST_N as data. The constraints now bound RST_N into CLK by one
  CLK period in the functional mode, as they bound it into the reset synchronizers. The released
  base's final DEF is unchanged by it (6e2d4f78).
- In the test modes the SPI registers were clocked 1.39 ns ahead of the mean CLK arrival at the port
  registers. The derivative's settings put a delay cell (sg13g2_dlygate4sd1_1) in place of the
  released buffer in front of the SPI clock mux's CLK input, which acts in the test modes alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - lrp_chip_1k
     - d267233
     - 9f512c7
   * - test-mode port skew at slow
     - 1.391 ns (limit 1.2)
     - 1.195 ns
   * - setup slack, worst (SPI_MOSI, typical)
     - +0.193 ns
     - +0.127 ns
   * - hold slack, worst (shift, fast)
     - +0.112 ns
     - +0.109 ns
   * - test-mode hold into shift_in[0] at fast
     - +0.112 ns
     - +0.109 ns
   * - unconstrained endpoints
     - 1
     - 0

Recorded run
------------

``signoff run signoff/lrp_chip_1k.toml --record -j 8`` at 9f512c7, whose figures are in
``runs/signoff.csv`` (74aa8ee):

.. code-block:: text

   SIGNOFF OPEN lrp_chip_1k (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - derivative-signoff-1
     - derivative-signoff-2
   * - setup slack at 8.333 ns
     - +0.189 ns
     - +0.127 ns
   * - hold slack
     - +0.038 ns
     - +0.109 ns
   * - cells after synthesis
     - 12,447
     - 12,441
   * - cell area
     - 370,520 um²
     - 382,561 um²
   * - wire length
     - 1,455,700 um
     - 1,348,800 um
   * - workload power
     - 25.70 mW
     - 25.20 mW
   * - static IR drop, chip
     - 0.153%
     - 0.149%

Mutants
-------

The mutants check's run with no mutant on fails the capture-mode cases of the bench (``resets``:
STATUS busy after a pixel in capture mode; ``capture_reset``: WT_ADDR not cleared by RST_N pulsed in
capture mode) on sign-off's instrumented model, while the same runs pass on the RTL in the bench
check. We rebuilt that model from sign-off's files and bisected its mutant selects:

- With every select held at 0 the model passes. With select 85 alone left live it fails. Mutant 85
  gates TEST_MODE's pad input (``TEST_MODE & ~select``).
- Probed at every CLK edge after the bench raises TEST_MODE, TEST_MODE is 1 and select 85 is 0, but
  the gate's output stays 0, so the chip never enters the test modes. The simulator does not
  re-evaluate that assignment.
- With the clocked reset's bypass taken out of the model (its output tied to the CLK domain's reset)
  it still fails, and writing the SPI and TS_CLK clock muxes as plain assignments does not help. The
  released base's draw has no mutant on TEST_MODE and passes.
- The draw of metal revision 3 puts its mutant 84 on TEST_MODE's pad input too, with the same result.

This is a fault of the sign-off command's model, listed as ``tool:`` for ``lrp_chip_1k:mutants`` in
``signoff/pending``. No kill ratio is measured for this draw.

Checks
------

``make DERIVATIVE=1k THREADS=6 checks`` at 74aa8ee, then ``make DERIVATIVE=1k THREADS=6
test-checks``. The failure tests gave all 82 results as intended, the two of the reset crossing
check among them. 16 of the 18 checks pass, ``check-reset-crossing`` among them (0 of 38 registers at the
weight SRAM cleared asynchronously).

.. code-block:: text

   FAIL clock_insertion 120mhz RES_CLK_DIV slow 3.593 ns (limit 3.50, earliest 3.388) at u_core/u_result_port/res_d[4]$_DFFE_PN0P_/CLK
   lrp_chip: 91 islands, 558 spare cells of 10026 um2, 3.10% of 18001 placed cells
   FAIL spares lrp_chip: 1 faults in build/lrp_chip_1k/6_final.def

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - derivative-signoff-1
     - derivative-signoff-2
   * - RES_CLK_DIV insertion at slow
     - 3.475 ns
     - 3.593 ns (over 3.5)
   * - CLK insertion at slow
     - 
     - 3.203 ns
   * - RES skew, slow and fast
     - 0.240 and 0.309 ns
     - 0.406 and 0.308 ns
   * - spares
     - 3.20%
     - 3.10% (over 3%)
   * - timestamp bank lead at slow (target 0.7 ns)
     - 0.975 to 1.021 ns
     - 1.247 to 1.265 ns, reads +1.228 to +1.246 ns
   * - power target
     - 25.7 mW
     - 25.20 mW (limit 40.0)

RES_CLK_DIV's divider hangs from a leaf of the CLK tree and its leaves run the whole east side to the
RES registers beside their pads. This layout reached the leaf 0.12 ns later than the last. The miss
stands in ``signoff/pending`` with its figure; the fix to try at the next layout run is to clock the
divider from the tree's first level, as the test clock feed is, and time the CLK to RES_CLK_DIV paths
again. The spares' miss has its own row, as before.

Not run or not met
------------------

- The derivative is not signed off: the mutants check is open as a tool fault, and RES_CLK_DIV's
  insertion and the spare share miss their targets.
- The runs were made in the main checkout, not a clean clone.
