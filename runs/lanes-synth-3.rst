lanes-synth-3: lanes kept whole in synthesis
============================================

The 20-lane partition was first synthesized flat. Keeping ``lrp_lane`` whole builds the lane once for
all 20 places, and it came out smaller and, after the clock tree, faster. Both builds were taken
through the same flow and the same 800 um floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - flat (lanes-*-2)
     - ``lrp_lane`` kept (lanes-*-3)
   * - synthesized cells
     - 16,262
     - 16,007
   * - synthesized area (um2)
     - 329,588
     - 324,756
   * - placed WNS (ns)
     - +1.026
     - +0.923
   * - WNS after the tree (ns)
     - +0.82
     - +1.03
   * - routed WNS (ns)
     - +0.88
     - +1.22
   * - routed cell area (um2)
     - 428,019
     - 423,356
   * - sign-off setup / hold (ns)
     - +1.037 / +0.057
     - +1.203 / +0.060
   * - sign-off clock latency (ns)
     - 1.194
     - 1.095

The flat build's worst end after the tree was ``scan_en`` into the SCE pins, a path that the flow
times only because it leaves ``scan_en`` free; sign-off holds it in every mode. The kept build's worst
ends are the drain outputs ``sc_odd`` and ``sc_even``.

The worst placed path of the kept build runs from the group replica ``s4_period[3]`` through three
buffers (1.3 ns of fan-out to the four lanes of its group) into ``lane[7]``'s window select, the
13-bit residual and the window test, to ``s5_hit`` at 6.77 ns, +0.923 ns of slack. If S5 ever becomes
short of time, a one-hot copy of the period in S4 would take most of those buffers off the path.

CI (``make ci-lanes``) passes on the kept build, and the placed netlist is proved equal to the RTL.
