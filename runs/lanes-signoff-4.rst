lanes-signoff-4: the partition signed off
=========================================

The whole sign-off of ``lrp_lanes`` was run with ``--record`` on the routed
partition of lanes-route-3 (layout from 0e25f43, RTL from b429375), after the
bench gained its fine-lane and short-pixel runs at the partition's level. The
verdict was SIGNOFF PASS, with 27 checks passed and frozen, macros, rebuilt,
levels, goals, faults and record not applicable.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 574 s
   PASS  gatesim      8 of 8 items passed, 492 s
   PASS  ir           2 of 2 items passed, 350 s
   PASS  drc          3 of 3 items passed, 558 s
   SIGNOFF PASS lrp_lanes: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The run before it (lanes-signoff-3, from the same layout) failed only on
mutants, 19 of 30 caught, because the partition was tested through two runs of
the chip's bench whose targets never fell on lanes 16 to 19. The bench now
sends clusters that every fine lane wins in turn, and the partition takes the
workload, short, basic and tables runs.

.. list-table::
   :header-rows: 1

   * - figure
     - lanes-signoff-3
     - lanes-signoff-4
   * - mutants caught, all
     - 19 of 30
     - 27 of 30
   * - mutants caught, control
     - 17 of 20
     - 18 of 20
   * - setup slack at slow (ns)
     - 1.203
     - 1.203
   * - hold slack at fast (ns)
     - 0.060
     - 0.060
   * - power at the workload (mW)
     - not run
     - 11.9
   * - static IR drop
     - not run
     - 0.061%

The survivors are registers written before they are read (``score_held``,
``s6_weight``, the accumulator), an entry decode that coarse passes cannot
show because their 16 entries are equal, and ``wt_all`` on entry 15, whose own
write comes last in a fine load. Density rules were not checked at this level.
