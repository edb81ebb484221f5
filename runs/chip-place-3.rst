chip-place-3: the 20-lane RTL, with lockup latches
==================================================

The RTL moved to 20 lanes, which widens the pair selects of the partition's ports, and the partition's
views were not yet rebuilt for it. We placed a netlist of the new RTL against the estimated abstract
(``flow/lrp_chip/lanes_estimate.tcl``, the planned 720 um square with its pins on the planned edges and
its cells counted at 70%), so the paths into and out of the partition are not timed in this run.

Two faults in the scan swap came out on the way. The divided-clock flops were compared by the timer's
names against the database's escaped names, so none was kept plain, and the stitch then refused a
RES_CLK_DIV flop:

.. code-block:: text

   Error: place.tcl, 24 scan: u_core\/u_result_port\/byte_index\[0\]$_DFFE_PP0P_ is clocked by RES_CLK_DIV, which no chain takes

The names are now compared without the escapes, and 18 flops stay plain. The stitch also orders each band
by clock domain and puts a lockup latch (sg13g2_dllrq_1, reset tied high) at each change of domain:

.. code-block:: text

   scan: 3257 flops in 8 chains of 407 408, 5 lockup latches

.. list-table::
   :header-rows: 1

   * - group (slow, func)
     - chip-place-2 (16 lanes)
     - chip-place-3 (20 lanes, estimated partition)
   * - CLK
     - 1.024
     - 0.532 (``ing_bank`` into the pixel drop counter)
   * - TS_CLK
     - 2.828
     - 3.100
   * - RES_CLK
     - 1.154
     - 2.743
   * - SCLK
     - -1.115
     - -1.095
   * - asynchronous (SPI_CS_N recovery)
     - -1.892
     - -2.008
   * - utilization (placed)
     - 52.2%
     - 52.8%

The floorplan check passes on this placement too, with chains of 407 and 408 flops. The lockup latches
must be listed as allowed latches for the structure check.

Partition views of 20 lanes (chip-place-4)
------------------------------------------

Once the partition's own views of 20 lanes existed, the chip was placed again against them. The partition
grew to 800 x 800 um with about 417,000 um2 of cells, and the outline followed it: the area-limited die is
now 2,340 um (core 1,630 um), above the pad-limited 2,250 um. The macros kept their places relative to the
partition without a change of script. Worst setup slack at slow is 1.025 ns on CLK (a score bank read),
-1.214 ns on SCLK (SPI_MOSI) and -1.996 ns on the SPI_CS_N recovery; paths to and from the partition meet
with more than 1.025 ns. The placed utilization is 52.6%, the floorplan check passes, and the early
sign-off gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.
