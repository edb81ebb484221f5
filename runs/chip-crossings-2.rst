chip-crossings-2: reset bypasses behind kit multiplexers, and the SPI lock window
=================================================================================

chip-crossings-1 left three ``other`` entries resting on their reasons. Synthesis had built each
domain's test-mode reset bypass (``test_mode ? rst_n : stage2``) and the SPI frame reset from plain
gates, so RST_N reached 3,001 clears structurally although TEST_MODE at 0 holds it off. The bypasses now
sit behind ``lrp_reset_mux``, a wrapper round one ``sg13g2_mux2_1`` like ``lrp_clock_mux``, and the case
analysis of the functional mode cuts RST_N off at the multiplexer's test input.

In the same change the SPI shift state lost ``spi_lock`` as a reset. It is reset by RST_N and SPI_CS_N
alone and counts from the first SCLK edge of every frame. ``~spi_lock`` reaches SCLK through a two-flop
synchronizer (``u_lock_sync``) that SPI_CS_N resets between frames, and ``frame_enable`` takes its output
once, on the 7th edge, and gates the read and write requests. A frame begun while the lock clears is
therefore taken or ignored whole, where it could lose its first bits before and then write a shifted
address.

Flow and checks ran on the chip built in the working tree from this RTL (synthesis through the ECO
stage), with the partition's views of the last signed-off run. The lines below are from
``signoff run signoff/lrp_chip.toml --only crossings,rtl,equiv``.

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 14 s
           note: listed with a reason, and not verified: other/RST_N, other/SPI_CS_N
   PASS  equiv        6 of 6 items passed, 14 s
   PASS  rtl          6 of 6 items passed, 43 s

Crossing entries
----------------

.. list-table::
   :header-rows: 1

   * - entry
     - chip-crossings-1
     - this run
   * - synchroniser, Gray pointers and SPI toggles
     - 12
     - 12
   * - synchroniser, ``spi_lock``
     - none (other, 46)
     - 1
   * - reset, RST_N
     - 6
     - 8
   * - other, RST_N
     - 3,001, every clear of CLK, TS_CLK and the partition
     - 72, SCLK registers only
   * - reset, CLK reset release into TS_CLK
     - 1
     - 1
   * - synchroniser, SPI_CS_N into CLK
     - 1
     - 1
   * - reset, SPI_CS_N
     - none
     - 2
   * - other, SPI_CS_N
     - 46
     - 47
   * - qualified, FIFO words, SPI held request, read data
     - 536
     - 536

RST_N now reaches, under the reset scheme, the two stages of the CLK and TS_CLK synchronizers and the
two-flop synchronizers of the acknowledge and the lock on SCLK. The FIFO's read reset synchronizer
(``u_read_reset_sync``) no longer takes RST_N, because its clear is the TS_CLK domain's synchronized
reset, so it left the entry's ``to`` list.

The two remaining ``other`` entries are narrowed with ``to`` to the SCLK registers that have no
synchronizer, since SCLK runs only during frames.

- RST_N clears ``bit_count``, ``shift_in``, ``read_frame``, ``miso_shift``, ``frame_enable`` and the held
  request (``request_toggle``, ``request_write``, ``request_address``, ``request_data``). Its release meets
  an SCLK edge only in a frame in progress. ``spi_lock`` is then set until SPI_CS_N has been high, so
  ``frame_enable`` and the held request have their reset value at D, and the shift state reaches the
  request and SPI_MISO only through ``frame_enable``. The bench runs resets (RST_N released mid-frame) and
  spi_lock_window (frames in progress when RST_N rises) check such frames.
- SPI_CS_N clears the shift state and ``frame_enable`` between frames. Its release is a recovery path
  timed against the next SCLK rising edge from the port's input delay, and its rising edge is swept by
  the spi_edge run.

Both entries are limited to the functional mode. In capture mode the frame reset follows the CLK
domain's reset and RST_N is held at 1, so neither reaches an SCLK clear there.

To see that the reset scheme does not fit the SCLK registers, a copy of the configuration took every
RST_N crossing under it. It failed:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 10 s
           fail reset/RST_N: RST_N to u_core.u_spi_slave.bit_count[0]: stage 1 of 2
           (u_core.u_spi_slave.bit_count[0]) must feed one flip-flop of its own clock and nothing else ...

Simulator fault found on the way
--------------------------------

With the three multiplexers all selecting RST_N in the test modes, the bench's resets run hung in
capture mode. Verilator 5.046, which sign-off builds the bench with, had shared the term
``TEST_MODE & RST_N`` of the three cells, evaluated it once at start and never again, because the bench
drives both inputs from a class task. The test modes therefore stayed in reset. Only the CLK bypass now
takes RST_N, and the TS_CLK bypass and the SPI frame reset take the CLK domain's reset, which is RST_N in
the test modes. Function is unchanged.

Bench
-----

The spi_lock_window run begins a write or a read in each of the 11 CLK cycles after RST_N rises, at three
phases each, with the first SCLK edge 2 to 20 ns after SPI_CS_N falls, and eight frames that RST_N joins
in progress. Writes carry 32 bits, so a frame that lost its first bits would still end in a write. It
runs inside the spi_edge run, since the bench is held to twelve runs.

.. code-block:: text

   spi_lock_window: CLK cycle 0 after RST_N: 0 of 3 writes and 0 of 3 reads taken
   spi_lock_window: CLK cycle 1 after RST_N: 0 of 3 writes and 0 of 3 reads taken
   spi_lock_window: CLK cycle 2 after RST_N: 0 of 3 writes and 1 of 3 reads taken
   spi_lock_window: CLK cycle 3 after RST_N: 3 of 3 writes and 3 of 3 reads taken
   ...
   spi_lock_window: CLK cycle 10 after RST_N: 3 of 3 writes and 3 of 3 reads taken
   BENCH PASS

On the RTL before this change the same run fails at the first frame that lost a bit:

.. code-block:: text

   BENCH FAIL write begun 25.83 ns after RST_N rose: register 08 read 13ad, expected 1fff

The SPI unit bench sweeps 48 frames over 0 to 12 CLK cycles. It takes 36 of them and fails on the old
slave with ``frame begun 25.2 ns after RST_N requested 1 18 88a1``. ``--only lock,design,bench,coverage``
passes with lines at 100% and branches at 99.79%, as before.

SCLK timing
-----------

The frame reset now passes the kit multiplexer on its way to the clears. Sign-off's slack check on this
layout, against the signed-off chip:

.. list-table::
   :header-rows: 1

   * - path, func
     - corner
     - before (ns)
     - after (ns)
   * - SPI_CS_N recovery at the shift state
     - slow
     - 1.126
     - 0.758
   * - SPI_CS_N recovery at the shift state
     - typical
     - 0.735
     - 0.500
   * - SPI_CS_N recovery at the shift state
     - fast
     - 0.548
     - 0.393
   * - SPI_MOSI setup at ``request_address``
     - slow
     - 0.459
     - 0.686
   * - SPI_MOSI setup at ``request_address``
     - fast
     - 0.279
     - 0.365

All 60 slack items pass, so the SPI constraints hold unchanged. The recovery margin has lost about
0.37 ns at slow to the multiplexer and the buffers that repair placed before it.

Other checks on this build
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``--only gatesim``, synthesized and final netlists
     - pass, 24 of 24 items
   * - ``make check-x``
     - pass at RTL, synthesized and laid out, 1,203 samples known
   * - ``make check-scan``
     - pass, chip chains of 937 to 939 flops (0.2% apart), partition chains unchanged
   * - unit benches ``spi``, ``reset_sync``, ``ts_fifo``
     - pass in Verilator (seeds 1 to 3) and in the four-state simulator

Mutants and the whole sign-off (DRC, LVS, power, density) were not run on this build.
