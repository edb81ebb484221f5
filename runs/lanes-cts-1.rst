lanes-cts-1: clock insertion of the partition
=============================================

The first tree of ``lrp_lanes`` met timing but not its budget. The partition may spend 1.3 ns of
insertion at the slow corner, and the tree took 2.0 ns:

.. code-block:: text

   [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.
   [INFO CTS-0018]     Created 1248 clock buffers.
   [INFO CTS-0100]  Leaf buffers 862
   [INFO CTS-0102]  Path depth 13 - 14
   [INFO CTS-0901]  Latency 1994.2 - 2099.8 ps, skew 105.6 ps, largest slew at a register 91.5 ps

Every register, gated or not, lay between 2.0 and 2.2 ns. The 3,512 sinks need no more than about 440
leaf buffers at the fan-out limit of 8, but the leaf clusters were held to 60 um across and so held 4
sinks on average (862 leaves). With 100 to 150 um between buffers and the 4x buffer in the list, the
tree then needed 14 levels.

The settings now allow leaf clusters of 120 um and 400 um between buffers, and the tree is built of the
8x and 16x buffers only. The tree came out at 6 to 7 levels:

.. list-table::
   :header-rows: 1

   * - run
     - levels
     - clock buffers
     - insertion (ns)
     - skew (ps)
     - WNS (ns)
     - hold (ns)
   * - lanes-cts-1
     - 13 to 14
     - 1,248
     - 1.99 to 2.10
     - 106
     - +1.09
     - +0.05
   * - lanes-cts-2
     - 6 to 7
     - 694
     - 1.10 to 1.18
     - 76
     - +1.32
     - +0.06

Insertion is the tree builder's figure at the slow corner. With the 5% late derate the registers read
1.1 to 1.2 ns from the ``clk`` pin. The routed timing views give a clock tree path of 0.98 ns at the
sharpest input edge and 1.07 ns at 0.1 ns of input slew. Buffers 300 um apart with clusters of 100 um gave 8 levels and
1.25 to 1.34 ns, so the margin to the budget is about 0.15 ns.
