checks-scan: scan shift through every chain
===========================================

``make check-scan`` shifts a random pattern through the eight chains of the routed partition and of the
chip, with the partition's routed netlist under ``u_lanes``. Each chain is first traced in the netlist from
its scan-in to its scan-out port, counting scan flops entered at SCD and lockup latches, through buffers,
the test-mode multiplexer and the pads. The simulator then runs the netlist in four states at 25 MHz in
shift mode (chip: TEST_MODE = 1, SCAN_EN = 1, RST_N = 1, SPI_CS_N = 1; partition: scan_en = 1,
rst_n = 1) with every flop unknown at the start. The first known bit at a scan-out must appear after
exactly the traced length, and every later bit must equal the bit shifted in that many cycles before, over
twice the longest chain. Chain lengths must lie within 10% of the shortest.

Cell models are made from the kit's Liberty. The clock gate (sg13g2_slgcp_1), which that leaves out, has
its own model in ``scripts/cell_models.v``, and the SRAMs are boxes, since shifting never reads them.
The pads take the kit's models.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chain lengths
     - lockup latches
     - verdict
   * - lrp_lanes
     - routed netlist of its full sign-off run
     - 532 (7 chains), 533
     - 0
     - pass, all bits right
   * - lrp_chip
     - 6_final after f760e77, with the partition
     - 937 (4), 938 (3), 939
     - 1 or 2 a chain
     - pass, all bits right

.. code-block:: text

   PASS scan_shift chain 7: came out after 939 cycles, length 939, 955 of 955 bits right
   PASS scan_shift balance: 937 to 939 flops, 0.2% apart (limit 10%)

The chip's run takes about 6 s and the partition's under a second.

Bad input
---------

``make test-checks`` ties the reset of the first scan flop in a copy of the partition's netlist to 0, as
a chain flop that a reset synchronizer clears while shifting would be. The trace still counts 532 flops,
and the simulation failed on that chain:

.. code-block:: text

   FAIL scan_shift chain 4: came out after 150 cycles, length 532, 473 of 932 bits right

It also runs the chip with TEST_MODE at 0, where RES_D carries the function, and every chain failed
(``came out after 2 cycles, length 937``).

Not run
-------

The cell models have no delays, so the run shows the chains' order and length but not their timing,
which sign-off's shift mode covers. Capture mode and pattern generation are not simulated.
