fill-extraction-2: sign-off's extraction and the metal fill, with signoff 1.6d
==============================================================================

chip-fill-1 found that sign-off's extraction leaves the metal fill out: SPEF files of the same DEF with
and without fill were equal apart from their date. That finding is the ``tool:`` row ``fill-parasitics``
in ``signoff/pending``, and the fill timing check stands in for it. We tried it again with signoff 1.6d,
on the layouts of release 1.0 (the DEFs that release-1 judged, byte for byte).

Runs
----

Only the parasitics group was run, once on each DEF, each with its own output folder. The unfilled chip
DEF is the filled one with its ``FILLS`` section (647,662 shapes) deleted and nothing else changed. The
partition's sign-off DEF holds no fill, so its filled counterpart is the DEF of its fill stage
(``6_fill.def``, 109,411 shapes), whose routing is the same. The two scratch configurations are copies of
the committed ones that differ only in ``files.def``.

.. code-block:: text

   awk 'NR < 94545 || NR > 742208' build/lrp_chip/6_final.def > build/fill2/6_final_nofill.def
   sed 's|^def = .*|def = "build/fill2/6_final_nofill.def"|' signoff/lrp_chip.toml > build/fill2/lrp_chip_nofill.toml
   sed 's|^def = .*|def = "build/lrp_lanes/6_fill.def"|' signoff/lrp_lanes.toml > build/fill2/lrp_lanes_filled.toml
   signoff run signoff/lrp_chip.toml --only parasitics -j 2 --out build/signoff/fill2_filled
   signoff run build/fill2/lrp_chip_nofill.toml --only parasitics -j 2 --out build/signoff/fill2_unfilled
   signoff run build/fill2/lrp_lanes_filled.toml --only parasitics -j 2 --out build/signoff/fill2_lanes_filled
   signoff run signoff/lrp_lanes.toml --only parasitics -j 2 --out build/signoff/fill2_lanes_unfilled

Each run passed the group in 71 to 78 s. The filled chip's run:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 71 s
   SIGNOFF PARTIAL lrp_chip (not signed off): 1 passed; not run: lock, design, ...

Results
-------

The exported layout of the filled run still holds the fill (its ``final.def`` has the ``FILLS``
section), but the extraction reads the same wires from both layouts. Its log gives the same counts for
the filled and the unfilled chip:

.. code-block:: text

   [INFO RCX-0442] 100% of 170350 wires extracted
   [INFO RCX-0045] Extract 21898 nets, 147583 rsegs, 147583 caps, 199499 ccs

For the partition both logs read 19,243 nets, 145,309 segments and 198,328 coupling capacitors. At every
corner and at both levels the SPEF with fill equals the SPEF without it, line for line, once the
``*DATE`` line is left out. The totals are the sums of the ``*D_NET`` capacitances times ``*C_UNIT``:

.. list-table::
   :header-rows: 1

   * - level, corner
     - without fill (pF)
     - with fill (pF)
   * - lrp_chip, slow
     - 238.596
     - 238.596
   * - lrp_chip, typical
     - 213.032
     - 213.032
   * - lrp_chip, fast
     - 187.469
     - 187.469
   * - lrp_lanes, typical
     - 148.232
     - 148.232

To be sure that the compared nets run beside fill, we counted the fill shapes on a net's own layer within
1 um of its wires in the filled DEF, and took the five chip nets with the most (typical corner):

.. list-table::
   :header-rows: 1

   * - net
     - fill shapes within 1 um
     - without fill (fF)
     - with fill (fF)
   * - ``u_core/u_engine/s4_first``
     - 290
     - 48.155
     - 48.155
   * - ``net1999``
     - 223
     - 122.988
     - 122.988
   * - ``u_core/u_reg_file/cfg_sep[6]``
     - 211
     - 95.569
     - 95.569
   * - ``net4960``
     - 191
     - 128.303
     - 128.303
   * - ``_00483_``
     - 187
     - 82.899
     - 82.899

The fill timing check finds +4.6% of net capacitance at the chip and +2.9% in the partition when the fill
is extracted as a grounded net (chip-fill-1), so the fill is not too small to show.

Verdict
-------

The ``tool:`` row ``fill-parasitics`` stays. With signoff 1.6d the extraction still takes only the wires
of signal and supply nets, and sign-off's timing still leaves the fill out. ``make check-fill-timing``
goes on standing in for it.

Not run here: the fill timing check itself (its figures are those of chip-fill-1 and release-1), and the
chip's own timing groups on either SPEF, which would only repeat the equal files.
