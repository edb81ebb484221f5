checks-res-skew: RES data against RES_CLK at the pads
=====================================================

``make check-res-skew`` times the flat chip with clocks propagated at the slow and the fast corner, one
corner a session, and compares the arrival of RES_D[7:0] and RES_VLD at the outer pin of their pads with
that of RES_CLK at its pad. All leave on the same RES_CLK_DIV rising edge. Late arrivals are compared
with late ones and early with early, on both data edges, so the figure is the largest difference of
either sign. The limit is 1.0 ns.

.. list-table::
   :header-rows: 1

   * - routed chip
     - slow (ns)
     - fast (ns)
     - verdict
   * - 6_final after 388bcd2, hold delay cells in the data paths
     - +0.886 to +1.912, worst RES_D[4]
     - +0.114 to +0.725
     - fail at slow
   * - 6_final after f760e77, RES_CLK through a matching multiplexer
     - -0.111 to +0.870, worst RES_VLD
     - -0.293 to +0.349
     - pass

Both were extracted here with the flow's nominal rules.

.. code-block:: text

   RES_D_4  data minus clock +1.358 to +1.912 ns
   FAIL res_skew slow 1.912 ns at RES_D_4 (limit 1.00)

The data lagged the clock at every bit. At slow, the path of RES_D[4] after the RES_CLK_DIV leaf buffer held
the pad register's clock-to-output (0.51 ns), the test-mode multiplexer (0.50 ns) and a hold delay cell that
repair had put in front of the pad (``hold5359``, 0.97 ns), while RES_CLK went from the same leaf level
(``res_clk_div_leaf_5``) to its pad without them:

.. code-block:: text

   0.138    2.846 ^ res_clk_div_leaf_3/X (sg13g2_buf_8)
   0.513    3.361 ^ u_core/u_result_port/res_d[4]$_DFFE_PP0P_/Q (sg13g2_dfrbpq_2)
   0.503    3.864 ^ _15036_/X (sg13g2_mux2_1)
   0.974    4.837 ^ hold5359/X (sg13g2_dlygate4sd3_1)
   4.532    9.369 ^ u_pad_RES_D_4/pad (sg13g2_IOPadOut16mA)

The next layout drives the RES_CLK pad through a multiplexer like the data's (``res_clk_matched``) and has no
delay cell in the data paths, and the check passes at both corners:

.. code-block:: text

   RES_VLD  data minus clock +0.390 to +0.870 ns
   PASS res_skew slow 0.870 ns at RES_VLD (limit 1.00)
   PASS res_skew fast 0.349 ns at RES_VLD (limit 1.00)

Earlier figures: the routed chip of 3f338ba read 1.792 ns at slow and 0.685 ns at fast with its own
extraction, and 1.771 ns and 0.647 ns with the parasitics of sign-off's chip timing run. The placed chip
(3_place) read 1.106 ns at slow and 0.801 ns at fast, and the chip after its tree (4_cts) 1.580 ns and
0.630 ns.

Bad input
---------

``make test-checks`` puts a 4 mA output pad in place of RES_D[0]'s 16 mA pad in a copy of the chip's
netlist. The check failed at the fast corner, which passes on the real netlist:

.. code-block:: text

   FAIL res_skew fast 3.040 ns at RES_D_0 (limit 1.00)

Not run
-------

The figure compares late arrivals with late ones and early with early at each corner. The bound that
on-chip variation would add by taking the data late against the clock early is not judged, since
sign-off's output delays cover it as setup and hold against RES_CLK.
