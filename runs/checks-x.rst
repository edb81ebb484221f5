checks-x: outputs known from early reset on
===========================================

``make check-x`` runs ``scripts/x_check_tb.sv`` in the simulator in four states, with every register
unknown at power-up. RST_N is low from the start for 40 ns (4 TS_CLK cycles, the shortest reset), CLK and
TS_CLK run, SCLK stays low and SPI_CS_N high, and the other inputs are held as the top-level bench holds
them. RES_CLK, RES_VLD, RES_D[7:0], IRQ and SPI_MISO are judged on both CLK edges and at every change,
from the second CLK rising edge with RST_N low to 400 CLK cycles after its release. MON_A and MON_B are
analog and left out. The SRAMs take the kit's functional models.

.. list-table::
   :header-rows: 1

   * - design
     - files
     - verdict
   * - RTL
     - ``rtl/*.v``
     - pass, 1,203 samples known
   * - synthesized
     - ``build/lrp_chip/1_synth.v``, ``build/lrp_lanes/1_synth.v``
     - pass, 1,203 samples known
   * - laid out
     - chip 6_final after f760e77, partition from its full sign-off run
     - pass, 1,203 samples known

.. code-block:: text

   PASS x_check rtl: RES_CLK, RES_VLD, RES_D, IRQ and SPI_MISO known in 1203 samples from the second CLK edge in reset to 400 CLK cycles after release

Bad input
---------

``make test-checks`` deletes the reset of the IRQ register in a copy of ``rtl/lrp_reg_file.v``. IRQ then
stays unknown until the first CLK edge after the release, and the check failed:

.. code-block:: text

   unknown at 12.501 ns: RES_CLK 0 RES_VLD 0 RES_D 00000000 IRQ x SPI_MISO 0
   FAIL x_check test_irq_without_reset: 13 of 1203 samples unknown

Not run
-------

Only the power-up reset is run. A reset from a random two-state start, and resets in mid-traffic, are
the top-level bench's.
