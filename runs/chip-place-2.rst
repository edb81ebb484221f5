chip-place-2: first placement of the chip
=========================================

The chip was placed from a netlist of the current RTL with the partition as a macro (its abstract and
Liberty from its own flow) and ideal clocks. The netlist came from a synthesis run outside make, because
the synthesis script does not yet read the macros' Liberty or keep the black boxes (see below).

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - longest pad side (west, 20 pads and two 5 um fillers)
     - 1,610 um
   * - pad-limited die (with two 180 um corners and 140 um of bond pad and seal ring a side)
     - 2,250 um
   * - cells and macros (the partition by its own cells, 351,642 um2)
     - 1,215,078 um2
   * - core needed at 52% with the 400 x 400 um keep-out
     - 1,590 um
   * - die (core plus 2 x 355 um)
     - 2,300 um, area-limited
   * - utilization at the floorplan, after placement
     - 51.3%, 52.2%

The netlist has about 335,000 um2 of standard cells after the scan swap, against the plan's estimate of
273,000, so the die is 2.30 mm rather than the pad-limited 2.25 mm.

Timing at slow, func mode
-------------------------

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack (ns)
     - path
   * - CLK
     - 1.024
     - score bank read (6.72 ns clock to output) into ``score_held``
   * - TS_CLK
     - 2.828
     - TS_D[15] into ``u_ts_capture/word[15]``
   * - RES_CLK
     - 1.154
     - ``res_d[3]`` to the RES_D[3] pad into 10 pF
   * - RES_CLK_DIV
     - 5.045
     - record buffer into the RES pad registers
   * - SCLK
     - -1.115
     - SPI_MOSI into ``request_address[0]``
   * - asynchronous
     - -1.892
     - SPI_CS_N recovery at ``miso_shift[10]``

Both SCLK misses come from the board budget. SPI_MOSI and SPI_CS_N change 18 ns after SCLK falling and are
taken on the next rising edge, 20 ns after it, so 2 ns remain for the input pad (1.29 ns at slow), the
1.2 ns setup uncertainty, the gate that releases the reset and its tree to about 50 flops:

.. code-block:: text

   18.000   38.000 v input external delay
    1.288   39.288 v u_pad_SPI_CS_N/p2c (sg13g2_IOPadIn)
   ...
    0.145   40.843 ^ rebuffer2341/X (sg13g2_buf_8)
           38.579   data required time
           -2.269   slack (VIOLATED)

With ideal clocks the SCLK pad and tree are not counted at the capture flops, and they will give back
about 1.5 ns once the tree is built. The reset gate sits behind a chain of repair buffers that should
shrink then too. Hold misses of up to 0.21 ns at fast are at the SRAM data inputs, which the clock tree
stage repairs with delay cells.

Not run: clock tree, routing, timing in shift and capture, the fast corner for setup.
