checks-clock-insertion: insertion delay from the clock pads
===========================================================

``make check-clock-insertion`` times the flat chip as ``check-flat-timing`` does, at the slow corner with
clocks propagated, and takes the latest arrival of the rising edge, with the 5% late derate, at every
register, latch and SRAM clock pin of each clock, the partition's registers included. A pin counts for a
clock only when that clock alone reaches it, since the test-mode clock muxes would otherwise lend CLK's
pins to SCLK and TS_CLK. RES_CLK_DIV is measured from the CLK pad through the divider. The limit is 3.5 ns.

Routed chip (6_final after f760e77), extracted with the flow's nominal rules, partition from its full
sign-off run:

.. list-table::
   :header-rows: 1

   * - clock
     - latest (ns)
     - earliest (ns)
     - sinks
   * - CLK
     - 2.185
     - 1.391
     - 2,875 chip registers and latches, 9 SRAMs, 4,257 partition registers
   * - TS_CLK
     - 1.624
     - 1.558
     - 305
   * - SCLK
     - 3.196
     - 3.177
     - 76
   * - RES_CLK_DIV
     - 2.846
     - 2.827
     - 17

.. code-block:: text

   PASS clock_insertion CLK         slow 2.185 ns (limit 3.50, earliest 1.391) at u_lanes/lane[10].u_lane/score_held[18]$_DFF_PN0_/CLK
   PASS clock_insertion SCLK        slow 3.196 ns (limit 3.50, earliest 3.177) at u_core/u_spi_slave/request_data[11]$_DFFE_PN0P_/CLK

SCLK is the latest because the flow delays it at its root for the SPI input budgets, and it keeps 0.30 ns
to the limit. The routed chip of 3f338ba read 2.275 ns on CLK and 3.206 ns on SCLK with the parasitics of
sign-off's chip timing run. On the placed chip, before the tree, the check failed at 31 ns on CLK, which
was the unbuffered clock net, and after the chip's tree (4_cts, estimated parasitics) it passed with CLK at
2.349 ns and SCLK at 2.951 ns.

Bad input
---------

``make test-checks`` multiplies every capacitance of the partition's slow SPEF by 30, which slows the
partition's own tree. The check failed on CLK:

.. code-block:: text

   FAIL clock_insertion CLK         slow 8.340 ns (limit 3.50, earliest 1.506) at u_lanes/s4_bin_wrap[20]$_DFF_PN0_/CLK

Not run
-------

The fast corner is not measured, since the limit is stated at slow. The latency is the timer's, from the
clock port, so the board's own clock skew is not included.
