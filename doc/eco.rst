Metal-only ECO stage
====================

A late fix to a released chip is made in metal alone. The stage takes the routed and filled chip of
the release (``build/lrp_chip/6_final``), rewires spare cells and revision tie cells by a mapping that
is written for the fix, routes only the nets whose pins changed and writes the ECO'd DEF, netlist and
GDS. Cells never move and none is added or removed, so every layer below Metal1 stays as it was and
only the Metal1 to Metal5 wiring, its vias and its fill differ. The frozen design's RTL and scripts stay
as they are, so make still rebuilds the release's database from the checkout.

Each fix has a folder of its own in ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - the RTL change, as ``git diff`` writes it from the checkout's top
   * - ``bench.patch``
     - the bench change, where the fix changes what the bench must see (optional)
   * - ``bench.args``
     - plusargs added to every bench run in sign-off, such as ``+revision=0101`` (optional)
   * - ``mapping``
     - the gates and constants of the fix, by the rule below

Steps
-----

``make eco-NAME THREADS=4`` runs these steps into ``build/eco/NAME``:

#. ``rtl/`` and ``tb/`` are copied and patched.
#. The patched RTL is synthesized with the chip's own synthesis recipe and settings into
   ``1_synth.v``. ``netlist_diff.txt`` counts its cells by master against the release's
   ``1_synth.v`` and lists registers added or removed and the loads of every revision tie cell.
#. The mapping is applied to the release's database (``flow/lrp_chip/eco_metal.tcl``). The wires of
   every net that gained or lost a pin are destroyed, and the nets are listed in ``6_1_edit.nets``.
#. The changed nets are routed in a scratch session (``flow/common/eco_route.tcl``). Every other net
   becomes a special net there, its wires and vias turned into special shapes of exactly its metal,
   and the metal fill is set aside. The router then routes the changed nets around shapes that it
   cannot move. The router's own incremental mode moves neighbouring wires and clock trunks to make
   way, which a metal-only change must not do. The changed nets may use Metal1 to Metal5, one layer
   more than the chip's own route (Metal2 to Metal5): an idle tie cell or spare was never given a way
   into its pin, and a held Metal2 wire can cover it, so the new wire may leave the pin on Metal1 to a
   free via site. In metal revision 1 the wire leaves the tie-high cell's pin on Metal1 for 0.5 um,
   because a held Metal2 wire runs over the pin. The route must end with no violation in the router's
   check, which reads the held shapes too.
#. The changed nets' wiring is spliced into the edited DEF (``flow/common/eco_def.py``).
#. The metal fill is refilled round the new wires (``flow/common/eco_refill.tcl``). Each wire and via
   grown by 5 um on its own layer is a window, and windows that come within 1.5 um of each other are
   joined. Every fill shape that touches a window is removed, and the window less 1.5 um at its edge
   is filled again with the rules of the fill stage (``flow/common/fill_metal.json``), so new tiles
   keep 1.5 um from the fill that stays. TopMetal fill is not touched.
#. ``eco_def.py compare`` holds the ECO'd DEF to the release's: every component and pin line is
   unchanged, and every net that the stage did not name keeps its pins and its wiring as written.
#. The GDS is made with the chip's own merge, seal ring and Activ and GatPoly fill scripts.
#. ``scripts/check_base_layers.py`` compares the ECO'd GDS with the release's on every base layer.
#. The netlist of the change and the ECO'd netlist are each proved equal to the patched RTL in
   functional mode (``$(EQUIV_CHIP_RUN)``, see ``tools/README.rst``). A proof that fails or gives no
   answer stops the stage.

Mapping
-------

The mapping names the gates of the fix as spare kinds and joins their pins to nets of the routed
database. A fix is written by hand from the netlist of the change, because no tool computes a
functional patch, and the proof of the ECO'd netlist against the patched RTL shows that it is
complete. One statement stands on each line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Statement
     - Effect
   * - ``gate NAME KIND PIN=TARGET ..``
     - the nearest free spare of the kind takes the gate, with each pin named joined to its target
   * - ``move INSTANCE/PIN TARGET``
     - a load of the routed database leaves its net for the target
   * - ``open INSTANCE/PIN``
     - an output of a replaced cell is disconnected, and the cell stays where it is
   * - ``tie WRAPPER high|low``
     - a revision bit's loads move to the wrapper's other tie cell

A target is ``net:NAME`` (a net of the routed database), ``pin:INSTANCE/PIN`` (the net on that pin
now) or ``new:NAME`` (a net of the fix, created with the prefix ``eco_NAME_``). Registers keep their
names through synthesis and layout, so boundary nets are best found by a register's pin, such as
``pin:u_core/u_reg_file/irq$_DFF_PN0_/D``. Cell and net names of synthesis also survive in the
layout, and a net such as ``net:_03415_`` may be named where no register pin reaches it.

The rules for spares:

* A kind is the suffix of the spare's name (``nand``, ``nor``, ``inverter``, ``mux``, ``and_or``,
  ``buffer``, ``flop``). ``inverter`` takes either of a large island's two. At the chip, ``and_or`` and
  ``buffer`` stand only in the three large islands, so a fix that needs them may reach farther.
* A spare is free while every input is on its own island's ``spare_NNN_low`` net and its output is
  open. Spares inside the partition are not used by the chip's stage.
* Gates are taken one at a time, the one with the most pins already placed first. Each takes the free
  spare of its kind whose centre lies nearest the centre of the pins that it joins.
* Pins that the mapping does not name stay on the island's tie-low net. A spare flop therefore keeps
  SCE and SCD low, and its CLK and RESET_B must be named, on a clock tree leaf net and on the reset of
  its domain.
* A net may not drive more pins than the kit's Liberty allows (8), and many clock leaf and reset nets of
  the routed chip are already there. The stage stops with the net named when a change would pass the
  limit. A spare flop's CLK and RESET_B are therefore best taken from a register nearby whose nets drive
  7 pins or fewer (the IRQ_DISABLE trial takes those of ``irq_status[1]``).

A revision bit is a pair of tie cells (``WRAPPER/u_tie_high``, ``WRAPPER/u_tie_low``). The bit's loads
are the pins that the other tie cell drives in the release's ``1_synth.v``, and the fix's netlist must
give the new tie cell as many. The pins are moved by name, never the whole net, because placement's
repair can leave one tie cell serving the loads of several wrappers.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - route check of ``eco_route.tcl``
     - any violation of the router's rules after the changed nets are routed
   * - ``eco_def.py compare``
     - a component or pin line that differs, a net outside the changed ones with other pins or wiring,
       or a net added or removed without being named
   * - ``check_base_layers.py``
     - any difference between two GDS files, flattened and compared by XOR, on a layer below Metal1
   * - equivalence
     - a netlist that is not proved equal to the patched RTL, or a proof with no answer

``check_base_layers.py`` takes its layers from the kit's layer properties at run time. Every layer
and datatype is compared but those of Metal1 to Metal5, Via1 to Via4, TopMetal1, TopMetal2, TopVia1
and TopVia2, which the script names when it runs. Wells, implants, Activ, GatPoly, Cont and their fill
and no-fill datatypes are among the 257 compared, and so is any layer that either file holds and the
map lacks. The XOR runs cell by cell over the flattened geometry (about 40 s for the chip), and
``--flat`` makes it a plain flat XOR.

Two more make targets judge a fix after its stage:

.. list-table::
   :header-rows: 1

   * - Target
     - Runs, and fails on
   * - ``make bench-eco-NAME``
     - the patched bench's tests in ``ECO_BENCH_TESTS`` (default ``registers``) with the folder's
       ``bench.args``, on the patched RTL and on the ECO'd netlist (with the partition's netlist and
       the kit's models, no delays), each of which must pass, and on the release's RTL, which must
       fail, so that the bench is seen to tell the two apart; a run with no verdict fails
   * - ``make eco-timing-NAME``
     - the worst setup and hold path through each changed net at slow and fast in mode func, on the
       ECO'd database with the parasitics of the fix's own sign-off run, which must have judged the
       same DEF (``scripts/eco_timing.tcl``); a net that the database lacks, a negative slack, or a
       net with a signal and no constrained path fails. A constant net is listed as constant, and a
       clock net by the paths that its registers launch

``make test-eco``, which ``make test-checks`` runs, shows the checks failing on bad inputs: a copy of
the release's GDS with one standard cell moved by a site and one with one Activ fill tile removed
(base layers), the ECO'd DEF of metal revision 1 with one held wire moved by a track (held nets), the
trial's bench check on the release's RTL as if it held the fix (bench), a list of changed nets that
names a net the database lacks (timing), and metal revision 1's netlist proved against the unpatched
RTL (equivalence).

``make eco-map-NAME`` draws the fix's ECO'd DEF twice, whole (``doc/images/lrp_chip_NAME.png``) and
zoomed to the changed nets with a 25 um margin (``doc/images/lrp_chip_NAME_zoom.png``), with the
spares taken named by their gates and the changed nets' wires by layer. It also writes
``build/eco/NAME/spares_taken.csv``, which gives each spare taken with its island, kind and cell, and
the Manhattan and straight distance from its output pin to the farthest pin that the output drives,
then each changed net with its pins and its routed length in the ECO'd DEF and in the release's,
marking the longest. A spare counts as taken when one of its pins is on a net other than its island's
tie nets, or when its output drives a net. The script (``scripts/eco_map.py``) fails on a missing or
unreadable input, a changed net that the DEF lacks, a gate of the mapping that no taken spare
matches, or no spare taken. ``make test-eco-map``, also run by ``make test-checks``, shows it failing
on a missing DEF and on a list of changed nets that names a net the DEF lacks.

Sign-off
--------

A released fix has its own sign-off configuration, ``signoff/lrp_chip_NAME.toml``. It includes the
chip's locked limits, judges the ECO'd files and the patched design (``build/eco/NAME/design.json``,
made by make), and holds the layout to the release's final DEF by a ``[frozen]`` table. Its goals
allow no cell added, removed or moved and bound the nets rerouted. ``make signoff-eco-NAME`` runs it
into ``build/signoff/eco_NAME``.

A trial is not released and has no configuration of its own. ``make check-eco-NAME`` judges its
bench, gate-level runs, equivalence, frozen layout (the clock tree left out, since a spare flop joins
a tree), timing, electrical limits (fan-out among them), routing, DRC and LVS with a copy of metal revision 1's, made for its files. Its
verdict is PARTIAL, never a sign-off.

Use
---

#. Write the RTL change and, where needed, the bench change, and save each as a patch in
   ``eco/NAME/``.
#. Synthesize it (``make build/eco/NAME/1_synth.v``) and read ``netlist_diff.txt`` and the changed
   cone in ``1_synth.v``.
#. Write the mapping in spare kinds and run ``make eco-NAME``. The log ``6_1_edit.log`` names the
   spares taken and every changed net.
#. Run ``make bench-eco-NAME`` and the fix's sign-off (``make signoff-eco-NAME``, or ``make
   check-eco-NAME`` for a trial), then ``make eco-timing-NAME``, and record the runs in ``runs/``.

The stage's runs on release 1.1 are recorded in ``runs/eco-metal-revision-1.rst`` and
``runs/eco-trial-1.rst``, and its run on release 1.2 (metal revision 0 to 1, not released) in
``runs/eco-metal-revision-2.rst``. The trial's mapping names nets of release 1.1's netlist and is
kept as its record. Its RTL and bench patches apply to release 1.2 and serve the stage's failure
tests.
