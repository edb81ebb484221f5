lanes-route-1: first routed partition
=====================================

The partition was taken from the synthesized netlist (13,301 cells, 3,512 registers) through scan
swap, floorplan, placement with scan stitching, clock tree, global and detailed routing, fill and GDS.
Every stage was timed at the slow corner for setup and at the fast corner for hold, with scan flops,
clock gates, 5% derates and the 0.25 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cell area (um2)
     - cells
   * - placement (ideal clocks)
     - +1.046
     - 0
     - +0.089
     - 336,225
     - 15,618
   * - clock tree
     - +1.32
     - 0
     - +0.06
     - 352,102
     - 16,048
   * - routing (extracted)
     - +1.41
     - 0
     - +0.06
     - 352,972
     - 16,048

Global routing left no overflow (7 gcell edges over the adjusted capacity, all with free tracks), and
detailed routing ended with no violation after 3 iterations. Final utilization is 69.8% of the
712.4 um square core, without the 218 antenna diodes at the inputs and the fill.

The worst placed paths at the slow corner:

.. code-block:: text

   s4_period[0] -> window select, t - e and t - e + P, wrap, entry -> lane[1].s5_entry[0]   +1.046  (S4 to S5)
   sc_pair -> drain multiplexer -> sc_even[5], 35% of the period outside                     +1.059
   lane[15].s6_weight -> 25-bit add with clear -> lane[15].accumulator[24]                  +1.150  (S6 to S7)
   cfg_period -> S3 wrap adder -> s4_bin_wrap[25], 20% of the period outside                +1.542
   ph_even -> lane[6].shadow_bins[39]                                                        +3.592
   bc_bin -> s3_bin[4]                                                                       +4.740

The S5 path spends about 1.0 ns in buffers after the group replica ``s4_period``, which selects one
of four window starts in 13 bits for each of the four lanes of its group.

Not checked here: timing against the corner RC rules (the flow extracts with the nominal rules),
static drop, DRC and LVS of the GDS, and the full sign-off run.
