chip-cts-1: clock trees of the chip
===================================

The first tree was built from the CLK pad alone. The builder followed CLK through the two test clock
muxes and the divider and put every register of the chip into one tree:

.. code-block:: text

   [INFO CTS-0010]  Clock net "CLK" has 3278 sinks.
   [INFO CTS-0102]  Path depth 0 - 20
   [INFO CTS-0901]  Latency 1500.8 - 3361.7 ps, skew 1860.9 ps, largest slew at a register 62.5 ps

TS_CLK and SCLK then had trees of 2 sinks each, and the chip missed setup by 0.84 ns. The trees are now
built on the four nets that drive registers, each named by the pin that drives it: the CLK pad, the
TS_CLK and SCLK mux outputs and the RES_CLK_DIV buffer.

RES_CLK_DIV
-----------

On its own root the divided clock got a tree of 15 levels (1.75 ns) for 18 registers, as the builder
delayed it to match the CLK tree behind the divider, and the RES_CLK pad stayed on the root, so the data
at the RES pads would trail RES_CLK by that tree. It now gets one level by hand: the divider's buffer is
sized to sg13g2_buf_16 and drives one sg13g2_buf_8 for each group of at most 8 registers (groups split at
the widest gap) and one more for the pad, placed beside the group nearest the pad. Clock and data then
leave for the pads from the same place and level.

SCLK root delay
---------------

With propagated clocks and no delay, the SPI inputs still missed at slow:

.. code-block:: text

   SPI_CS_N recovery at u_spi_slave/bit_count[3]     -0.840 ns   (SCLK latency 0.95 ns)
   SPI_MOSI setup at request_address[0]               -0.163 ns

The board changes MOSI and CS_N 18 ns after SCLK falls and the chip takes them on the next rising edge,
so every nanosecond of SCLK latency is a nanosecond of budget, while SPI_MISO, launched on the same tree,
has about 14 ns to spare. Three sg13g2_dlygate4sd3_1 between the SCLK pad and its mux (about 1.6 ns at
slow) gave +0.42 ns on the CS_N recovery, which the fast corner now binds, and +1.51 ns on MOSI. The
test modes take CLK on the mux's other input and see none of it. A fourth cell (sg13g2_dlygate4sd2_1)
was added after chip-route-1, where test-mode hold delay on MOSI took the margin.

Insertion
---------

Measured on the final layout with sign-off's parasitics and the 5% late derate, from each pad's pin:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - fast (ns)
   * - CLK, chip registers (mean, max)
     - 2.29, 2.34
     - 1.00, 1.02
   * - CLK, partition pin
     - 1.29
     - 0.57
   * - CLK, SRAM clock pins
     - 1.61 to 2.13
     - 0.71 to 0.93
   * - TS_CLK
     - 1.58
     - 0.69
   * - SCLK
     - 3.18
     - 1.35
   * - RES_CLK_DIV (behind the divider)
     - 3.03
     - 1.31

The partition's view adds its own tree of about 1.0 to 1.1 ns at slow to its pin, so its registers sit
at about 2.3 to 2.4 ns, level with the chip's. Every pad stays under 3.5 ns. The chip tree takes 2.2 ns
behind the pad where 1.6 ns were planned, because it waits for the partition's internal sinks. The SRAM
clock pins arrive up to 0.7 ns before the registers, which the builder chose for the SRAM read paths,
the tightest of the chip (score bank read into ``score_held``).
