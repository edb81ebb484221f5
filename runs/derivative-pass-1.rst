derivative-pass-1: the first full pass of lrp_lanes_1k and lrp_chip_1k
======================================================================

This pass took the derivative from its first synthesis to the filled GDS at both levels and ran
sign-off on each in every mode, to find out whether the RTL needs another change before its freeze.
It ran in the main checkout at 6664313 (the RTL of 62f2b0a with the flow's derivative selection), with
``make DERIVATIVE=1k signoff THREADS=8`` for the partition and, after the partition's sign-off had
failed on its bench, ``make DERIVATIVE=1k gds-chip`` and ``signoff run signoff/lrp_chip_1k.toml -j 8``
for the chip. The bench's derivative runs were not yet in the checkout when either sign-off started,
and they were merged while the chip's was running, so every bench-driven check of this pass failed
or ran on a mixture. Those checks are judged in derivative-signoff-1 instead.

Flow
----

The partition keeps its 800 um outline, since its area after the scan swap, 393,422 um², lies under
the 399,600 um² that the released side allows. The chip's floorplan derived its die as the plan's rule
gives it:

.. code-block:: text

   floorplan: longest pad side 1610 um, pad-limited die 2250 um, area-limited die 2400 um
   floorplan: die 2400 um, core 1689.6 um from 355.2 um, cell and macro area 1401013 um2, utilization 52.0%
   macros: 11 placed, 13 channels blocked softly

The timestamp group fits between the weight SRAM's band and the score banks on the 2,400 um die, with
its channel on the partition's broadcast pins (``doc/images/lrp_chip_1k_placed.png``). Both levels
routed with no violation left after the router's last iteration, and both filled and streamed out.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL lrp_lanes_1k (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record
   SIGNOFF FAIL lrp_chip_1k (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels, goals, record

Every layout and timing check passed at both levels: slack in every mode at slow, typical and fast,
clocks, electrical, placement, grid, IR drop, antenna, DRC and LVS. The failures were the bench run
``tables`` (and at the chip ``sizes``, ``drops`` and ``counters``), whose released checks did not know
the derivative's flags word, everything that repeats the bench, the partition's verdict as seen by the
chip's levels check, the figure ``bench_pixel_cycles_1024`` that only the new workload prints, and the
record check, for which neither level had a row yet.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - lrp_lanes_1k
     - lrp_chip_1k
     - released, release-8 (120 MHz)
   * - setup slack at 8.333 ns
     - +1.133 ns
     - +0.189 ns
     - chip +0.196 ns (typical, SPI_MOSI)
   * - hold slack
     - +0.060 ns
     - +0.099 ns
     - +0.099 ns
   * - cells after synthesis
     - 16,233
     - 12,447
     -
   * - die
     - 800 x 800 um
     - 2,400 x 2,400 um
     - 2,340 x 2,340 um
   * - power in the workload
     - 6.807 mW
     - 25.638 mW, partition included
     -

The chip's worst setup path was not read in this pass. The power figures are sign-off's own, at its
workload run. Neither the project's checks nor the power target ran in this pass.

Outcome
-------

Nothing in the pass calls for an RTL change: the timestamp reads from the taller banks, the 26-bit
accumulators and compares and the wider drain all meet 8.333 ns. The derivative's RTL is frozen at
62f2b0a and its outline fixed at 2,400 um (the plan, Derivative, RTL freeze).
