lanes-ci-1: the partition's CI checks on bad inputs
===================================================

``flow/lrp_lanes/check.tcl`` runs on the placed database in each sign-off mode. Each of its checks
was run once on a broken copy and failed the session (exit 1):

.. list-table::
   :header-rows: 1

   * - broken input
     - report
   * - the constraints with a false path from a port that does not exist
     - ``constraint matches nothing: [WARNING STA-0366] port 'no_such_port' not found.``
   * - the constraints without the output budget of ``sc_even`` and ``sc_odd``
     - ``50 unconstrained endpoints, such as sc_even[0] sc_even[10] ...``
   * - an SRAM placed off the grid, half outside the die, not fixed
     - ``macro u_stray is not fixed``, ``lies outside the die``, ``is off the manufacturing grid``
   * - one cell's VDD pin taken off its net, and the SRAM's supply pins left open
     - ``supply pin _09681_/VDD is not on a POWER net`` and three more

The grid check of the power analysis (``check_power_grid``) did not see the open VDD pin, since every
shape of the net was still connected. The pin-by-pin test in the script caught it.

On the clean database, ``make ci-lanes`` took 14 s on 4 threads from an empty build folder:
synthesis, floorplan, placement, the checks in three modes and the proof of the placed netlist against
the RTL (EQUIVALENT, exit 0).

``scripts/check_lanes_floorplan.tcl`` holds the placed database to the floorplan and scan targets. On a
copy of the routed database with one flop's SCD left open, ``bc_bin[0]`` moved to the north edge and one
signal wire written on TopMetal1 into its DEF, it failed with:

.. code-block:: text

   floorplan check failed: port bc_bin[0] is on the top edge, not left
   floorplan check failed: chain 3 forks or stops after 290 flops
   floorplan check failed: 149 of 3512 scan flops are on no chain
   floorplan check failed: chain lengths 439 439 439 290 439 439 439 439 differ by more than 10%
   floorplan check failed: 1 wire segments of signal nets lie above Metal5

Its first version stopped every chain at the first inverter pair that placement had put behind a Q pin
(``s6_first[2]`` drove only ``rebuffer273``, an inverter). The chains are now followed through buffers
and inverters, and an odd count of inversions between two flops is reported as a fault.
