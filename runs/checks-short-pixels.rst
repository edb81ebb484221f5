checks-short-pixels: throughput below T_min
===========================================

The plan derives ``T_min`` = 15 words at 20 lanes and a cost of about 1,036 CLK cycles per pixel below
it, because the two scans of the peak search then bound the slot. Until this run only 16-word pixels
(the bench's short run, 1,035 cycles) and 256-word pixels had been measured.

The bench's short run reads its case through ``+cases``, and pointed by hand at a folder of twelve
14-word pixels made with the case generator's code it measured 1,035 cycles, matched every record and
then failed on its own bound, which is the formula at every length:

.. code-block:: text

   FIGURE short_pixel_cycles 1035
   BENCH FAIL 1035 CLK cycles per pixel of 14 words, at most 984 allowed (at 207056.837 ns)

No bench run can therefore stand for pixels below ``T_min``, so ``tb/lrp_short_pixels_tb.sv`` was
written for them. It resets the chip, writes table 0 over SPI and sends a burst of 12 pixels of each
length on TS_D, every word in range. A pixel start waits while four pixels have no record, so no pixel is
dropped and the engine always has a pixel waiting. The figure is the mean CLK cycles from the first
record of a burst to the one before the last, as the bench computes its own. Record numbers must follow
each other, and every pixel must give a record.

Bound
-----

From ``T_min`` up the bound is the formula ``56 T + 200``, as in the bench. Below ``T_min`` it is the
plan's floor of 1,036 cycles plus the 60 cycles that the formula leaves above the same floor at 16
words (1,096), so every length below 15 words is held to 1,096 cycles (``SHORT_PIXEL_BOUND``).

Result
------

``make check-short-pixels`` on the RTL of f9e10e5, in the simulator, took 0.7 s:

.. list-table::
   :header-rows: 1

   * - words
     - cycles per pixel
     - longest interval
     - bound
     - verdict
   * - 1, 2, 4, 8, 14
     - 1,035
     - 1,036
     - 1,096 (floor)
     - pass
   * - 15
     - 1,035
     - 1,036
     - 1,040 (formula)
     - pass
   * - 16
     - 1,035
     - 1,036
     - 1,096 (formula)
     - pass

The cost is 1,035 cycles at every length from 1 to 16 words, one below the derived floor, and equal to
the bench's short run. At 15 words the formula holds with 5 cycles to spare, so ``T_min`` = 15 stands.
Seeds 2 and 3, and bursts of 24 pixels, gave the same figures.

By hand with ``+lengths=17,18,19,20`` we measured 1,035, 1,062, 1,106 and 1,158 cycles, all within the
formula (1,152 to 1,320). At 18 to 20 words that is 27 to 36 cycles above the plan's ``S(T)`` (1,035,
1,070 and 1,125), which the plan leaves to the gaps between passes. At 18 words the passes, not the
peak search, already set the slot.

Bad input
---------

``make test-short-pixels`` runs the check with the bound below ``T_min`` at 1,000 cycles, under the
measured cost, and the check failed on all five lengths below 15 words:

.. code-block:: text

   FAIL short_pixels 1 words: 1035 CLK cycles per pixel, longest 1036, bound 1000 (floor)
   FAIL short_pixels: 5 errors

Not checked
-----------

- The records' ranges and scores are not compared with the model. Only their number, order and times
  are read.
- Only the RTL at 20 lanes is run, not a netlist.
- The check is not part of sign-off's bench and gives no sign-off figure.
