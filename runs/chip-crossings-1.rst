chip-crossings-1: the chip's clock-domain crossings
===================================================

``signoff run signoff/lrp_chip.toml --only crossings`` on the routed chip found
3,604 unlisted crossings in the first whole run, most of them RST_N reaching the
clears of every CLK and TS_CLK register:

.. code-block:: text

   3604 crossings with no [[crossing]] entry: RST_N (asynchronous) to
   u_core.u_spi_slave.u_ack_sync.stage2 (SCLK), RST_N (asynchronous) to
   u_core.u_ts_reset_sync.stage2 (TS_CLK), RST_N (asynchronous) to u_lanes.rst_n (CLK)

Each domain's reset is ``test_mode ? RST_N : stage2``. Synthesis builds that
bypass from plain gates (nand2, o21ai, a21o), through which RST_N still reaches
the clears structurally, although TEST_MODE at 0 holds it off in functional
mode. Listing RST_N under the reset scheme alone therefore failed, with every
register taken as a synchronizer stage.

The configuration now lists the Gray pointers and SPI toggles as synchronizers,
the FIFO words and the SPI held data as qualified, RST_N as a reset into the
three reset synchronizers, SPI_CS_N as a synchronizer input into CLK, and the
rest of RST_N, SPI_CS_N and ``spi_lock`` as ``other`` with their reasons.

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 7 s
   note: listed with a reason, and not verified: other/RST_N, other/SPI_CS_N, other/u_core.u_spi_slave.spi_lock

Not verified: the three ``other`` entries rest on their reasons. Putting each
bypass behind a kit multiplexer cell in its wrapper, as the clock muxes are,
would let the reset scheme judge the functional path.
