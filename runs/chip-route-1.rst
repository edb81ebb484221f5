chip-route-1: routing and sign-off timing in every mode
=======================================================

The chip was routed on Metal2 to Metal5 with 277 antenna diodes at the partition (one beside each of its
inputs and one beside each gate that it drives), filled with fill cells only, and repaired again on the
routed database by the ECO stage. Global routing had no overflow, and detailed routing ended with no
violation. The first sign-off timing run (``--only slack,electrical,clocks,sdc,constrained,exceptions``)
passed the functional mode and failed both test modes:

.. code-block:: text

   fail removal/shift/slow_1p08V_125C: -2.5743 ns, RST_N to u_core/u_ts_reset_sync/stage2$_DFF_PN0_/RESET_B
   fail hold/shift/slow_1p08V_125C: -2.6486 ns, SPI_MOSI to u_core/u_spi_slave/shift_in[0]$_DFF_PP0_/D

In the test modes every register takes CLK and every input has a minimum delay of 0 at its pin. The
builder had hung the two test clock muxes on leaves of the CLK tree, so the TS_CLK and SCLK registers
were clocked 3.36 ns after the CLK pad, and the flow repaired hold in the functional mode only. Four
changes followed:

- the muxes take CLK from the first level of the CLK tree, which brings those registers to about 1.3 ns;
- after the tree, hold is repaired in the capture and shift modes, each in a session of its own, and the
  cells that this adds are kept from later functional repair (130 cells);
- the tester holds RST_N released in both test modes (case analysis), so the reset tree is timed in the
  functional mode alone; without it, the removal repair put 3.3 ns of delay cells on the reset trunk and
  the functional RST_N bound missed by 0.56 ns;
- each scan chain starts at the flop that captures its TS_D pin in function. Chains 4 to 7 had started at
  CLK flops of the sequencer, where the test-mode hold delay broke the functional TS_CLK to CLK bound
  (``TS_D[6]`` to ``job_word[4]/SCD`` at -0.51 ns).

The next run left one miss, in the functional mode, where the test-mode hold cells on MOSI had taken the
setup margin:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.01836 ns, SPI_MOSI to u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D

A fourth delay cell at the SCLK root (sg13g2_dlygate4sd2_1) closed it. Sign-off timing then passed.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - failing items
   * - first
     - +0.397
     - -2.649
     - 12 (removal and hold in shift and capture)
   * - test-mode repair, chain heads, RST_N held
     - -0.018
     - +0.055
     - 1 (MOSI setup, func, slow)
   * - fourth SCLK delay cell
     - +0.198
     - +0.068
     - 0
   * - signal pins on Metal5, bond pads in the GDS (final)
     - +0.240
     - +0.050
     - 0

The ECO stage repairs the routed database when hold falls under 0.05 ns at the flow's extraction. In the
final build hold was 0.075 ns there, so it changed nothing, and sign-off read 0.050 ns.

RES pad paths
-------------

The project's RES skew check then read the RES data up to 1.91 ns behind RES_CLK at the pads at slow
(limit 1.0 ns). Each data bit passes its pad register (0.51 ns), the test multiplexer in front of the pad
(0.50 ns) and a delay cell (0.97 ns) that repair had put there for a hold miss that only the two-corner
session sees, where the forwarded clock is timed at one corner and the data at the other. RES_CLK now
passes a multiplexer of the same kind, with the clock on both inputs, and repair is kept off the nets
from the RES registers to their pads. Sign-off timing still passes, and the check reads 0.870 ns at
slow and 0.349 ns at fast (RES_VLD the worst at both).
