lanes-floorplan-2: outline for 20 lanes
=======================================

The RTL moved from 16 to 20 lanes to bring the array near its planned size. The floorplan then
stopped on its own outline check:

.. code-block:: text

   floorplan: scan cell area 391537 um2, derived side 800 um, frozen side 720 um
   Error: floorplan.tcl, 25 floorplan: the netlist needs a side of 800.0 um, more than the frozen 720 um

The side is derived from the cell area after the scan swap, grown by 10% for the tree, port buffers
and repair, at 70% utilization. The 10% was measured on the 16-lane partition (320,724 um2 after the
swap, 352,972 um2 routed). At 20 lanes this asks for 792 um, rounded up to 800 um; the outline is now
frozen there and the abstract grew with it.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells (synthesis)
     - registers
     - scan cell area (um2)
     - side (um)
     - placed WNS (ns)
     - routed cell area (um2)
     - final utilization
   * - 16
     - 13,301
     - 3,512
     - 320,724
     - 720
     - +1.046
     - 352,972
     - 69.8%
   * - 20
     - 16,262
     - 4,257
     - 391,537
     - 800
     - +1.026
     - 428,019
     - 68.4%

Worst placed paths at 20 lanes, slow corner, ideal clocks:

.. code-block:: text

   s4 group replica -> window select, wrap, window test -> lane[14].s5_hit    +1.026  (S4 to S5)
   sc_pair -> drain multiplexer -> sc_even[21]                                 +1.409
   lane[15].s6_weight -> 25-bit add -> lane[15].accumulator[24]                +1.446  (S6 to S7)
   cfg_period -> S3 wrap adder -> s4_bin_wrap[64]                              +1.622
   ph_even -> lane[1].shadow_bins[27]                                          +3.194
   bc_valid -> s3_valid                                                        +4.712

Sign-off of the routed 20-lane partition (``lanes-signoff-2``) gave setup +1.037 ns, hold +0.057 ns,
clock latency 1.194 ns at slow (budget 1.3 ns), clock skew 80 ps, and passed DRC and LVS. Its sdc,
power and ir checks fail for the reasons given in ``lanes-early-1`` and ``lanes-signoff-1``.
