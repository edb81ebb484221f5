fill-extraction-3: sign-off's extraction and the metal fill, tried again on release 1.1
=======================================================================================

The ``tool:`` row ``fill-parasitics`` in ``signoff/pending`` says that sign-off's extraction leaves
the metal fill out (chip-fill-1, fill-extraction-2). We tried it again on the partition of release
1.1 with the signoff command now installed. It reports version 1.6d, as in fill-extraction-2, so the
question is answered by the extraction itself and not by the version.

Runs
----

The partition's synthesized netlist, sign-off DEF and GDS and the DEF of its fill stage were copied
from the release 1.1 build into ``build/lrp_lanes``. The sign-off DEF and GDS are byte for byte the
release 1.1 copies. The sign-off DEF holds no fill, since the partition's fill goes only into
``6_fill.def`` and the GDS. ``6_fill.def`` with its ``FILLS`` section (109,351 shapes on Metal1 to
Metal5) taken out equals the sign-off DEF byte for byte, so the two runs differ in the fill alone.
The filled run's configuration is a copy of the committed one that differs only in ``files.def``.

.. code-block:: text

   sed 's|^def = .*|def = "build/lrp_lanes/6_fill.def"|' signoff/lrp_lanes.toml > build/fillx/lrp_lanes_filled.toml
   signoff run signoff/lrp_lanes.toml --only parasitics -j 2 --out build/signoff/fillx_lanes
   signoff run build/fillx/lrp_lanes_filled.toml --only parasitics -j 2 --out build/signoff/fillx_lanes_filled

Both passed the group, in 1 min 49 s and 1 min 52 s of wall time:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 108 s
   SIGNOFF PARTIAL lrp_lanes (not signed off): 1 passed; not run: lock, design, ...
   PASS  parasitics   3 of 3 items passed, 111 s
   SIGNOFF PARTIAL lrp_lanes_filled (not signed off): 1 passed; not run: lock, design, ...

The filled run's exported layout still holds the fill (``FILLS 109351`` in its ``final.def``), but
the extraction logs of the two runs give the same counts:

.. code-block:: text

   [INFO RCX-0442] 100% of 172269 wires extracted
   [INFO RCX-0045] Extract 19402 nets, 146904 rsegs, 146904 caps, 199199 ccs

Results
-------

At each of the three corners the SPEF of the filled DEF equals the SPEF without fill line for line,
once the ``*DATE`` line is left out. Totals are the sums of the ``*D_NET`` capacitances of the 19,362
loaded nets, and they equal the wire capacitance figures of each run's report.

.. list-table::
   :header-rows: 1

   * - corner
     - without fill (pF)
     - with fill (pF)
     - 300 nets nearest the fill, without (fF)
     - with fill (fF)
   * - slow
     - 168.673
     - 168.673
     - 6,036.458
     - 6,036.458
   * - typical
     - 150.600
     - 150.600
     - 5,389.695
     - 5,389.695
   * - fast
     - 132.528
     - 132.528
     - 4,742.932
     - 4,742.932

The 300 nets are those with the most fill shapes on their own layer within 1 um of their wires in
``6_fill.def``, from 23 to 78 shapes a net. Of the 19,402 nets, 14,753 have fill within 1 um. No
net's capacitance differs between the two runs at any corner. The five with the most fill nearby, at
typical:

.. list-table::
   :header-rows: 1

   * - net
     - fill shapes within 1 um
     - without fill (fF)
     - with fill (fF)
   * - ``net224``
     - 78
     - 69.148
     - 69.148
   * - ``net3748``
     - 58
     - 54.191
     - 54.191
   * - ``net3628``
     - 55
     - 72.471
     - 72.471
   * - ``net3649``
     - 47
     - 42.245
     - 42.245
   * - ``net3733``
     - 45
     - 38.947
     - 38.947

The fill timing check finds +2.9% of net capacitance in the partition when the same fill is
extracted as a grounded net (chip-fill-1), so fill of this amount would show if it were read.

Verdict
-------

Sign-off's extraction still does not read the metal fill. The ``tool:`` row ``fill-parasitics``
stays, and ``make check-fill-timing`` goes on standing in for it.

Not run here: the chip, whose extraction takes the same path (fill-extraction-2 found its SPEFs equal
with and without fill under the same version string), the fill timing check itself, and any timing
group on the two SPEFs, which would only repeat equal files.
