chip-signoff-7: first sign-off with the spare islands and the revision register
================================================================================

Both levels were built from synthesis to the filled GDS at 8 threads with the
spare islands and the REVISION register (main at 550f031, which differs from
the later release candidate in the constraints, the revision tie placement and
documents), and ``make signoff-chip THREADS=8`` ran the partition's sign-off
and then the chip's. The chip's run took 27 min 53 s.

What failed
-----------

The partition failed its structure check on its first run:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 8 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
           metal_revision[0], metal_revision[1], metal_revision[2], metal_revision[3]

These are the partition's metal revision bits, tied inside it by design. They
are listed under ``[[allow]]`` with that reason, and the partition then gave
SIGNOFF PASS (28 checks). The chip failed two checks:

.. code-block:: text

   FAIL  crossings    13 of 15 items passed, 66 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: u_lanes.metal_revision[3]
           (asynchronous) to u_core.u_reg_file.host_read_data[7] (CLK)
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 3.8902e+05, recorded as 3.7818e+05 (within 7.56e+03)
           fail wire_length_um: 1.503e+06, recorded as 1.4421e+06 (within 2.88e+04)

The partition's timing views give its constant outputs no clock, so the
crossing search takes them as asynchronous. They are listed as a static
crossing, since tie cells drive them. The islands add 2.9% of cell area and
4.2% of wire length to the chip. Both figures were recorded again with
``--record`` on placement and routing, where crossings also passed (16 of 16).

Other figures
-------------

Every other check passed, the slack at every corner in every mode among them.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - this run
   * - chip setup, worst corner
     - +0.224 ns
     - +0.237 ns
   * - chip hold
     - +0.082 ns
     - +0.085 ns
   * - chip power at typical
     - 47.3 mW
     - 46.9 mW
   * - synthesized cells, chip and partition
     - 17,441 and 16,007
     - 17,267 and 15,950
   * - partition mutants caught
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20

The partition's mutant draw changed with its RTL. The two new survivors in the
draw are registers that the bench never sees reset (``s6_weight`` and
``accumulator``), which are written before they are read. The draw is still
above the bar.

The project checks ran afterwards on the same build with ``make checks`` and
all passed after one change: flat timing counted the open outputs of the spares
and of the revision's idle tie cells as partition drivers without parasitics.
They have no wire, so the check now leaves them out. This run was not
repeated in full. The placement of the revision's idle tie cells changed after
it, so the release run is the one that signs off.
