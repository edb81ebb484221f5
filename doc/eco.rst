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
#. The netlist of the change is proved equal to the patched RTL, and the ECO'd netlist equal to the
   netlist of the change, both in functional mode (``$(EQUIV_CHIP_RUN)``, see ``tools/README.rst``), so
   that the ECO'd netlist follows the RTL. A proof that fails or gives no answer stops the stage. The
   ECO'd netlist is not proved against the RTL directly, because with metal revision 3's spare
   synchronizer that proof found no relation between the registers within its budget of 1,200 s,
   while the chained one takes seconds.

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
     - the nearest free spare of the kind takes the gate, with each pin named joined to its target;
       ``KIND@NNN`` takes the spare of that kind on island ``NNN``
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
  spare of its kind whose centre lies nearest the centre of the pins that it joins. A gate that names
  its island takes that island's spare, so that a fix planned on the spare map keeps its plan.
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
     - a netlist of the change that is not proved equal to the patched RTL, an ECO'd netlist that is
       not proved equal to it, or a proof with no answer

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
(base layers), the ECO'd DEF of the released metal revision (metal revision 3) with one held wire
moved by a track (held nets), the trial's bench check on the release's RTL as if it held the fix
(bench), a list of changed nets that names a net the database lacks (timing), and that revision's
ECO'd netlist proved against the unpatched RTL (equivalence).

``make eco-map-NAME`` draws the fix's ECO'd DEF twice, whole (``doc/images/lrp_chip_NAME.png``) and
zoomed to the changed nets with a 25 um margin (``doc/images/lrp_chip_NAME_zoom.png``), with the
spares taken named by their gates and the changed nets' wires by layer. It also writes
``build/eco/NAME/spares_taken.csv``, which gives each spare taken with its island, kind and cell, and
the Manhattan and straight distance from its output pin to the farthest pin that the output drives,
then each changed net with its pins and its routed length in the ECO'd DEF and in the release's,
marking the longest. A spare counts as taken when one of its pins is on a net other than its island's
tie nets, or when its output drives a net. A spare tie cell counts when its net reaches a cell outside
its island, and it is listed under the gates that name its net as a target. The script (``scripts/eco_map.py``) fails on a missing or
unreadable input, a changed net that the DEF lacks, a gate of the mapping that no taken spare
matches, or no spare taken. ``make test-eco-map``, also run by ``make test-checks``, shows it failing
on a missing DEF and on a list of changed nets that names a net the DEF lacks.

Sign-off
--------

A released fix has its own sign-off configuration, ``signoff/lrp_chip_NAME.toml``. It includes the
chip's locked limits, judges the ECO'd files and the patched design (``build/eco/NAME/design.json``,
made by make), and holds the layout to the release's final DEF by a ``[frozen]`` table. Its goals
allow no cell added, removed or moved and bound the nets rerouted. ``make signoff-eco-NAME`` runs it
into ``build/signoff/eco_NAME``. A fix released at both speed grades also has
``signoff/lrp_chip_NAME_150mhz.toml``, judged with ``build/eco/NAME/design_150mhz.json``, and make
runs the two side by side, the second into ``build/signoff/eco_NAME-150mhz``.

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
``runs/eco-rebase-1p2.rst``, a record named eco-metal-revision-2 until metal revision 2 took
that name. The trial's mapping names nets of release 1.4's netlist, and its RTL and bench patches
serve the stage's failure tests.

Metal revision 2
----------------

Metal revision 2 is release 1.5. A write of 1 to CTRL bit 1 (CLEAR_COUNTERS) clears CNT_RANGE,
CNT_CAP, CNT_PIXDROP and CNT_RECORD, and REVISION reads 0x0402. The interface specification gives
what the host sees (Registers, Interrupt, Requests that meet). Like metal revision 1, the fix is made
on release 1.4's routed chip, so it does not contain metal revision 1. The partition is not changed.

Function
~~~~~~~~

The RTL patch (``eco/metal_revision_2/rtl.patch``) makes two changes:

* ``lrp_reg_file`` registers ``clear_counters <= write & (host_address == CTRL) &
  host_write_data[1]``, reset by RST_N. This is a single-cycle pulse in the same CLK cycle as the soft
  reset pulse that the same write gives (the clear cycle), and CTRL still reads 0.
* ``lrp_core`` makes ``count_rst_n = clk_rst_n & ~(clear_counters & ~test_mode)``. It is the
  asynchronous reset of the 64 counter flops (``count_range``, ``count_cap`` and ``count_pixel_drop``
  in ``lrp_ingest``, ``count_record`` in ``lrp_reg_file``) and of nothing else. IRQ_STATUS, IRQ_MASK,
  the configuration registers, the datapath and the soft reset are not touched.

Chip metal revision bit 1 moves to its tie-high cell, and ``bench.args`` gives the bench
``+revision=0402``.

We clear the counters through their asynchronous reset and not synchronously. A synchronous clear
needs a gate in front of the D pin of each of the 64 flops. It must also open each counter's clock
gate, which the event enable and the "not saturated" term keep closed, or an idle or saturated
counter would never see the clear. The four islands near the counters hold four muxes and four
NORs between them, not 64 gates. Through the reset the 64 flops need 8 new reset nets, each made by a
mux or by an inverter and a NOR, which is 12 spares on those four islands. The pulse takes 5 more on
a fifth island.

Hazards
~~~~~~~

* Clock gates. The reset needs no clock, so the four clock gates, their enables and the saturation
  terms stay as they are. A counter whose gate is closed, a saturated one included, clears like any
  other.
* Reset path. Every counter's reset pin sees a registered pulse from the spare flop, never a decode.
  Behind the flop stand the and-or gate, whose other input is the static TEST_MODE, the buffer, and
  on each reset net one mux (its other data input tied low) or NOR that joins the clear to the CLK
  domain's synchronized reset. The clear rises only from a write taken after the domain has left
  reset, so it never meets the reset's release. Such a gate can pulse its reset net high only if the
  clear falls just as RST_N asserts, and RST_N then holds the counters in reset. The clear is
  released by the CLK edge that ends the clear cycle, so removal at that edge is what makes a count
  on it lost, and recovery must be met before the next edge. Sign-off times both against the
  counters' gated clocks at every corner and mode, at both grades. In shift and capture TEST_MODE
  holds the clear off and the constraints hold RST_N, so no reset path is timed there (Stage and
  sign-off, below).
* Test mode. The and-or gate ANDs the pulse with TEST_MODE inverted (``_00946_``, from an inverter
  on the TEST_MODE pad's output), so in shift and capture the counters see only RST_N, through the
  domain's test-mode path, whatever the spare flop holds. The flop is on no scan chain (design
  review, P9). Its SCD stays on the island's tie-low and its SCE carries part of the decode, so scan
  neither loads nor observes it, and it may hold any value in shift and capture. When TEST_MODE
  returns to 0, a 1 left in it can clear the counters once before the next CLK edge loads it from
  its D. The counters hold test data at that point anyway, and RST_N clears both. As for P9, scan
  tests neither the flop nor the gates of the clear, since TEST_MODE holds them off.
* Fan-out. The stage stops on a net past the kit's limit of 8 loads. Each of the 8 new reset nets
  drives exactly 8 counter flops, and the clear net drives the 8 reset gates. The spare flop takes
  its clock from the CLK tree leaf ``clknet_leaf_78__00571_``, which drove no sink, and its reset
  from ``net3281``, a CLK-domain reset net of 5 pins. Every reset net of the release that now feeds
  a reset gate lost at least as many counter flops to the new nets as it gained inputs, so none
  drives more pins than before. The 64 flops were split between the 8 gates by a least-wire
  assignment.
* Reach. The 64 counter flops lie together at x 1318 to 1425 um and y 386 to 592 um in release
  1.4's final DEF (release-7), although CNT_RECORD sits in ``lrp_reg_file`` and the other three in
  ``lrp_ingest``. Islands 013, 004, 006 and 018 lie among and beside them, and every counter flop is
  within about 110 um of the island that drives its reset. Island 009 makes the pulse. It is the
  large island nearest the CTRL decode, about 40 um from the soft reset's decode gate, and the pulse
  needs its ``and_or`` and ``buffer``, which only the chip's three large islands hold. The clear net
  runs from there to islands 006 and 018, about 300 um to the west, which is why the island's 4x
  buffer drives it. The islands are drawn on the chip's spare map (``doc/images/lrp_chip_spares.png``,
  plan, Spare cells) and counted in the spare table of the integration notes (Spare cells and metal
  revision). The map does not number them, and their places come from the spare list that ``make
  check-spares`` writes.

Spares taken
~~~~~~~~~~~~

The distance is that of the spare's centre from the centre of the pins that it joins, as the stage's
run below printed it in ``6_1_edit.log``. New nets carry the prefix ``eco_metal_revision_2_`` in the
layout.

.. list-table::
   :header-rows: 1
   :widths: 17 7 9 22 35 10

   * - gate
     - island
     - kind
     - cell
     - function
     - distance
   * - ``clear_decode``
     - 009
     - nor
     - ``spare_009_nor``
     - NOR of two terms of the CTRL write decode (``net2509``, ``_02081_``)
     - 76.5 um
   * - ``clear_hold``
     - 009
     - nand
     - ``spare_009_nand``
     - NAND of the decode with ``host_write_data[1]``, to the flop's SCE
     - 112.7 um
   * - ``clear_flop``
     - 009
     - flop
     - ``spare_009_flop``
     - holds the pulse. D is the third decode term (``net2372``), SCE low selects it and high loads
       the tied-low SCD, so the scan multiplexer makes the AND.
     - 21.1 um
   * - ``clear_test``
     - 009
     - and_or
     - ``spare_009_and_or``
     - pulse AND TEST_MODE inverted, B1 tied low
     - 39.8 um
   * - ``clear_drive``
     - 009
     - buffer
     - ``spare_009_buffer``
     - drives the clear net to the 8 reset gates
     - 222.9 um
   * - ``count_reset_0``
     - 013
     - mux
     - ``spare_013_mux``
     - ``count_rst_n_0 = clear ? 0 : net5541``
     - 32.0 um
   * - ``count_reset_1_invert``
     - 013
     - inverter
     - ``spare_013_inverter_a``
     - inverts ``net3047``
     - 31.9 um
   * - ``count_reset_1``
     - 013
     - nor
     - ``spare_013_nor``
     - ``count_rst_n_1 = ~(~net3047 | clear)``
     - 42.6 um
   * - ``count_reset_2``
     - 004
     - mux
     - ``spare_004_mux``
     - ``count_rst_n_2 = clear ? 0 : net3301``
     - 49.1 um
   * - ``count_reset_3_invert``
     - 004
     - inverter
     - ``spare_004_inverter_a``
     - inverts ``net3301``
     - 27.2 um
   * - ``count_reset_3``
     - 004
     - nor
     - ``spare_004_nor``
     - ``count_rst_n_3 = ~(~net3301 | clear)``
     - 84.5 um
   * - ``count_reset_4``
     - 006
     - mux
     - ``spare_006_mux``
     - ``count_rst_n_4 = clear ? 0 : net3178``
     - 95.3 um
   * - ``count_reset_5_invert``
     - 006
     - inverter
     - ``spare_006_inverter_a``
     - inverts ``net3181``
     - 39.8 um
   * - ``count_reset_5``
     - 006
     - nor
     - ``spare_006_nor``
     - ``count_rst_n_5 = ~(~net3181 | clear)``
     - 71.5 um
   * - ``count_reset_6``
     - 018
     - mux
     - ``spare_018_mux``
     - ``count_rst_n_6 = clear ? 0 : net3157``
     - 104.8 um
   * - ``count_reset_7_invert``
     - 018
     - inverter
     - ``spare_018_inverter_a``
     - inverts ``net2904``
     - 25.0 um
   * - ``count_reset_7``
     - 018
     - nor
     - ``spare_018_nor``
     - ``count_rst_n_7 = ~(~net2904 | clear)``
     - 91.5 um

Each new reset net drives these counter flops:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - net
     - flops (bits)
   * - ``count_rst_n_0``
     - CNT_PIXDROP 6, 7, 9, 10, 11; CNT_RANGE 5, 9; CNT_RECORD 2
   * - ``count_rst_n_1``
     - CNT_PIXDROP 12, 13; CNT_RANGE 10 to 15
   * - ``count_rst_n_2``
     - CNT_PIXDROP 0 to 5, 14, 15
   * - ``count_rst_n_3``
     - CNT_RECORD 4, 5, 9, 10, 12 to 15
   * - ``count_rst_n_4``
     - CNT_CAP 1; CNT_RECORD 0, 1, 3, 6, 7, 8, 11
   * - ``count_rst_n_5``
     - CNT_CAP 2, 3, 10 to 15
   * - ``count_rst_n_6``
     - CNT_CAP 4, 5; CNT_PIXDROP 8; CNT_RANGE 3, 4, 6, 7, 8
   * - ``count_rst_n_7``
     - CNT_CAP 0, 6 to 9; CNT_RANGE 0, 1, 2

Stage and sign-off
~~~~~~~~~~~~~~~~~~

The stage's run of this mapping on the release 1.4 chip (``make eco-metal_revision_2``, into
``build/eco/metal_revision_2``, recorded in ``runs/eco-metal-revision-2.rst``) ran clean, and the
release run (release-8) gave the same DEF:

.. code-block:: text

   eco: 17 gates, 64 moved loads, 0 opened outputs, 1 revision bits
   eco: u_core/u_reg_file/u_metal_bit_1 now high, 1 loads (_18140_/A1) on _09818_
   eco: 50 changed nets, 17 of them new
   eco_route: no violations after routing
   eco_refill: 36 windows on 50 nets, 10216 of 655771 fill shapes removed, 9706 added, 0.7 s
   PASS eco_def: build/eco/metal_revision_2/6_final.def differs from build/lrp_chip/6_final.def only in the 50 named nets
   PASS base_layers: build/eco/metal_revision_2/6_final.gds equals build/lrp_chip/6_final.gds on 257 base layers, 28953269 shapes (40 s)
   equiv_synth: Verdict: EQUIVALENT (exit 0)
   equiv_final: Verdict: EQUIVALENT (exit 0)

The fix has a sign-off configuration for each grade, ``signoff/lrp_chip_metal_revision_2.toml``
and ``signoff/lrp_chip_metal_revision_2_150mhz.toml``, which share
``signoff/lrp_chip_metal_revision_2_common.toml``. Their ``[frozen]`` table lets the CLK tree gain
``spare_009_flop`` as a sink, and their goals allow 51 rerouted nets, the mapping's 50 and the fill
round their wires.

Both configurations gave SIGNOFF PASS (31 passed) in the runs that recorded the fix's figures
(``--record``, committed in 4185503). Their parasitics time the changed nets in ``make
eco-timing-metal_revision_2`` (run at 5a557b1), which passes in every mode at slow and fast at both
grades. The tables below come from that run. Typical is timed by sign-off's slack check alone.

.. list-table:: Recovery and removal at the 64 counter flops' reset pins, worst in func mode, ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - 120 MHz, slow
     - 120 MHz, fast
     - 150 MHz, slow
     - 150 MHz, fast
   * - recovery
     - +4.044
     - +6.554
     - +2.378
     - +4.888
   * - removal
     - +1.378
     - +0.480
     - +1.378
     - +0.480
   * - setup through the counters' reset-to-output arcs
     - +3.156
     - +6.189
     - +1.490
     - +4.523

The worst recovery runs from the reset synchronizer to ``count_cap[3]``, and the worst removal and
hold from the spare flop to ``count_record[2]``. The worst path through the reset-to-output arcs ends
at ``u_count_range_gate``'s enable, ahead of the read path into ``host_read_data``. The timer leaves
such arcs out unless asked, so ``scripts/eco_timing.tcl`` turns them on for the paths that the fix's
own flop launches. The constraints hold RST_N at 1 in shift and capture, so no reset path is timed
in the test modes, and the clear is held at 0 there. With RST_N left free, as for design review F8
(capture, slow, 6.667 ns), the counters need a release 3.52 ns ahead of the next CLK edge, against
2.82 ns on release 1.4, and the chip's worst stays 4.87 ns at ``u_ingest/ing_address[2]`` with a
removal of 1.50 ns at ``u_clk_reset_sync/stage2``, so the test window of the interface
specification holds (design review F14).

.. list-table:: Routed length and worst slack of each new net, ns
   :header-rows: 1
   :widths: 22 12 8 16 16 14

   * - net
     - wire, um
     - pins
     - setup, 120 MHz slow
     - setup, 150 MHz slow
     - hold, fast
   * - ``clear``
     - 629.9
     - 9
     - +5.633
     - +3.967
     - +0.480
   * - ``clear_decode``
     - 20.0
     - 2
     - +5.239
     - +3.573
     - +0.611
   * - ``clear_hold_n``
     - 4.8
     - 2
     - +5.239
     - +3.573
     - +0.348
   * - ``clear_pulse``
     - 28.0
     - 2
     - +5.633
     - +3.967
     - +0.480
   * - ``clear_raw``
     - 38.1
     - 2
     - +5.633
     - +3.967
     - +0.480
   * - ``count_rst_1``, ``_3``, ``_5``, ``_7``
     - 2.4 each
     - 2
     - +4.044 to +4.976
     - +2.378 to +3.310
     - +0.903 to +1.265
   * - ``count_rst_n_0`` to ``count_rst_n_7``
     - 123.2 to 241.3
     - 9
     - +4.044 to +5.492
     - +2.378 to +3.826
     - +0.480 to +0.688

The lengths come from ``scripts/eco_map.py`` on the ECO'd DEF (``make eco-map-metal_revision_2``),
which also draws the change (``doc/images/lrp_chip_metal_revision_2.png`` and its zoomed copy). The
clear net is the longest new wire, at 630 um, and drives 0.139 pF with a slew of 0.24 ns at slow.
Of the release nets, ``host_write_data[1]`` grew from 439 to 473 um and ``_00946_`` from 1.4 to
223 um.

Synthesis of the patched RTL warns, once for each counter, that two CLK registers meet in the
counter's reset (the synchronized RST_N and the clear). The clear rises only from a write taken
after the domain has left reset, so the one opposing change is RST_N asserting in the clear cycle:
the spare flop's reset then drops the clear, and a counter's reset may rise for a gate delay before
RST_N holds it. No clock edge is needed to clear the counters again, and RST_N keeps them at 0
(design review F12).

The other 33 changed nets are release nets that gained a pin of the fix or lost counter flops to the
new reset nets, the two revision tie nets and the five islands' tie-low nets among them.

Metal revision 3
----------------

Metal revision 3 is made for release 1.6 on release 1.4's routed chip, like metal revisions 1 and 2.
It carries metal revision 2's counter clear again, with the same gates on the same islands, and adds
a reset for the weight SRAM's input registers whose assertion, like its release, follows CLK. REVISION
reads 0x0403. The partition is not changed.

Function
~~~~~~~~

The RTL patch (``eco/metal_revision_3/rtl.patch``) is metal revision 2's, with
``CLOCKED_WEIGHT_RESET = 1`` in the released branch of ``lrp_chip``'s parameters and
``METAL_REVISION = 4'h3``. ``lrp_reset_sync_clocked`` then drives ``weight_rst_n``: two flops with no
asynchronous clear (``stage1 <= RST_N``, ``stage2 <= stage1``) and the bypass multiplexer, which
takes the CLK domain's reset while TEST_MODE is 1. The bench patch is metal revision 2's, and
``bench.args`` gives ``+revision=0403``.

Synthesis of the patched RTL moves 71 registers from the CLK domain's reset to ``weight_rst_n``. No
other register changes its reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - registers
   * - ``lrp_table_loader`` (17)
     - ``state[1:0]``, ``ready``, ``shadow_valid``, ``stale``, ``wt_write``, ``wt_all``,
       ``shadow_index[3:0]``, ``shadow_flat``, ``issued[4:0]``
   * - ``lrp_weight_arbiter`` (27)
     - ``pending``, ``waited``, ``pending_write``, ``pending_address[7:0]``, ``pending_data[15:0]``
   * - ``lrp_reg_file`` (27)
     - ``wt_pending``, ``host_wt_request``, ``host_wt_write``, ``host_wt_write_data[15:0]``,
       ``wt_address[7:0]``

Chip metal revision bits 0 and 1 move to their tie-high cells.

Gates and nets
~~~~~~~~~~~~~~

The two synchronizer flops are spare flops of islands 021 and 024, beside the table loader and the
arbiter. The first takes RST_N at its D from the pad's core-side net ``_00599_``, both take CLK from
the leaf ``clknet_leaf_38__00571_``, which drove one clock gate in the release, and island 009's
tie-high holds both RESET_B pins. Island 024's mux is the bypass, with TEST_MODE on its select
(``_00947_``, the pad's net through two inverters) and ``net3259``, a buffered copy of the CLK
domain's reset, on A1.

The 71 registers lie in two groups in release 1.4's final DEF, 40 at x 1430 to 1625 um and y 490 to
650 um, and 31 at x 1700 to 1880 um and y 475 to 650 um. Six of them take ``weight_rst_n``
straight from the mux: the five whose clear reaches the macro's A_WEN through the loader's request
and the host's grant (the loader's ``state[1:0]`` and ``issued[4]``, the arbiter's ``pending`` and
``waited``), since behind an inverter pair their clear missed the next CLK edge at 150 MHz and slow
by up to 1.054 ns (reset-arcs-1), and ``pending_address[2]`` next to island 024. The other 65 take it through an inverter pair: one of
two inverters on the mux's net (island 027 for the west group, 005 for the east), then an inverter of
their own, in nine groups of at most 8. The groups and their islands are a least-wire assignment, and
every gate names its island, so that the stage keeps the plan and leaves metal revision 2's islands
to its own gates.

.. list-table::
   :header-rows: 1
   :widths: 19 7 9 23 32 10

   * - gate
     - island
     - kind
     - cell
     - function
     - distance
   * - ``weight_sync_1``
     - 021
     - flop
     - ``spare_021_flop``
     - first stage, D from ``_00599_``
     - 217.3 um
   * - ``weight_sync_2``
     - 024
     - flop
     - ``spare_024_flop``
     - second stage
     - 60.6 um
   * - ``weight_bypass``
     - 024
     - mux
     - ``spare_024_mux``
     - ``weight_rst_n = TEST_MODE ? net3259 : stage 2``
     - 38.3 um
   * - ``weight_reset_west``
     - 027
     - inverter
     - ``spare_027_inverter_a``
     - inverts ``weight_rst_n`` for groups 0 to 4
     - 149.0 um
   * - ``weight_reset_east``
     - 005
     - inverter
     - ``spare_005_inverter_a``
     - inverts ``weight_rst_n`` for groups 5 to 8
     - 234.7 um
   * - ``weight_reset_0`` to ``_8``
     - 021, 024, 009, 009, 026, 022, 016, 008, 007
     - inverter
     - ``inverter_a``, and ``inverter_b`` for group 3
     - ``weight_rst_n_0`` to ``_8``
     - 23.5 to 143.4 um

The distance is that of the spare's centre from the centre of the pins that it joins, as the stage
printed it in ``6_1_edit.log``. The first stage lies far from its pins because one of them is the RST_N
pad. Each reset net drives these registers:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - net
     - registers
   * - ``weight_rst_n``
     - loader ``state[0]``, ``state[1]``, ``issued[4]``; arbiter ``pending``, ``waited``,
       ``pending_address[2]``; and the two inverters below it
   * - ``weight_rst_n_0``
     - loader ``issued[0]``, ``[1]``, ``[3]``, ``stale``; arbiter ``pending_address[1]``, ``[4]``,
       ``[5]``, ``[6]``
   * - ``weight_rst_n_1``
     - arbiter ``pending_address[0]``, ``[3]``, ``pending_data[1]``, ``[2]``, ``[3]``, ``[6]``;
       ``host_wt_write_data[0]``, ``[3]``
   * - ``weight_rst_n_2``
     - ``wt_address[1]``, ``[2]``, ``[3]``, ``[5]``, ``[6]``, ``[7]``; ``host_wt_write_data[2]``, ``[6]``
   * - ``weight_rst_n_3``
     - ``wt_address[0]``, ``[4]``; loader ``issued[2]``
   * - ``weight_rst_n_4``
     - loader ``ready``, ``shadow_flat``, ``shadow_index[3:0]``, ``shadow_valid``; arbiter
       ``pending_address[7]``
   * - ``weight_rst_n_5``
     - loader ``wt_all``, ``wt_write``; arbiter ``pending_write``, ``pending_data[0]``, ``[8]``,
       ``[9]``; ``host_wt_write_data[9]``
   * - ``weight_rst_n_6``
     - arbiter ``pending_data[15:10]``; ``host_wt_write_data[10]``, ``[15]``
   * - ``weight_rst_n_7``
     - ``host_wt_request``, ``host_wt_write``, ``wt_pending``, ``host_wt_write_data[8]``, ``[14:11]``
   * - ``weight_rst_n_8``
     - arbiter ``pending_data[4]``, ``[5]``, ``[7]``; ``host_wt_write_data[1]``, ``[4]``, ``[5]``, ``[7]``

``net5557`` lost all four of its registers to these nets, which left its buffer with no load and no
timed path. ``background_weight[3][2]``, beside that buffer, moves onto it from ``net3325``. Both nets
carry the CLK domain's reset.

Hazards
~~~~~~~

* Assertion. The weight registers are cleared at the second CLK edge after RST_N falls, not at once,
  so the interface specification's minimum RST_N length with CLK running is what clears them. Their
  release follows RST_N through the same two edges as the CLK domain's own synchronizer. When RST_N
  rises close to an edge the two synchronizers can resolve one edge apart.
* Test modes. TEST_MODE selects ``net3259``, so RST_N clears the weight registers at once in shift
  and capture, as it clears every other register. The two spare flops are on no chain, and their SCE
  and SCD stay on their islands' tie-low nets. In shift RST_N is held at 1, so they hold 1 after two
  edges, and the bypass keeps them off the registers in either case. Scan therefore tests neither
  flop nor the bypass. A second stage stuck at 0 shows in function, since WT_DATA accesses and table
  loads then never complete, and one stuck at 1 only as weight registers that RST_N does not clear.
* RST_N's wire. ``_00599_`` runs from the pad to the first stage, 799 um where it was 43 um. RST_N has
  no input delay, and the chip's constraints bound it into CLK by one CLK period in mode func, as they
  bound it into the chip's synchronizers, so the path to ``spare_021_flop/D`` is timed.
* Fan-out. Every new net drives 8 pins at most. ``_00947_`` now drives 7, ``net3259`` 6, the CLK leaf
  3 and ``spare_009_high`` 2.
* The clear's own timing. The clear leaves ``spare_024_flop`` just after a CLK edge and reaches the
  weight SRAM's pins through the 71 registers' clear-to-output arcs, which sign-off's timing leaves
  out. It must settle there before the next edge's setup limit. ``make check-reset-arcs`` and the
  ``reset_arcs_held`` rows of ``make eco-timing-metal_revision_3`` time it. With every register behind
  an inverter pair but six, the first mapping missed by 1.054 ns at 150 MHz and slow, from the
  loader's ``state[0]`` through its request and the host's grant to A_WEN (+0.612 ns at 120 MHz). The
  five registers on such paths now take ``weight_rst_n`` itself: +0.270 ns at 150 MHz and +1.936 ns
  at 120 MHz at slow, +0.690 ns of hold at fast (reset-arcs-1). Its paths to other registers and
  clock gates end while RST_N holds them in reset, and are listed without a verdict; the worst, to
  the sequencer's clock gate ``gate_copy_49``, comes 1.009 ns after the next edge at 150 MHz and slow.

Stage and sign-off
~~~~~~~~~~~~~~~~~~

The stage's run of this mapping on the release 1.4 chip (``make eco-metal_revision_3``, recorded in
the run records eco-metal-revision-3 and, for the mapping with the five registers on the multiplexer's
net, reset-arcs-1) ran clean:

.. code-block:: text

   eco: 31 gates, 136 moved loads, 0 opened outputs, 2 revision bits
   eco: 110 changed nets, 31 of them new
   eco_route: no violations after routing
   eco_refill: 69 windows on 110 nets, 26390 of 655771 fill shapes removed, 24548 added, 2.0 s
   PASS eco_def: build/eco/metal_revision_3/6_final.def differs from build/lrp_chip/6_final.def only in the 110 named nets
   PASS base_layers: build/eco/metal_revision_3/6_final.gds equals build/lrp_chip/6_final.gds on 257 base layers, 28953269 shapes (54 s)
   equiv_synth: Verdict: EQUIVALENT (exit 0)
   equiv_final: Verdict: EQUIVALENT (exit 0)

The changed nets carry 14,939 um of wire, against 7,833 um on the same nets in release 1.4. The new
nets carry 5,954 um, the longest ``weight_rst_n`` at 854 um with 9 pins and ``weight_rst_west`` at
601 um with 6 (``make eco-map-metal_revision_3``). The change is drawn in ``doc/images/lrp_chip_metal_revision_3.png`` and its zoomed
copy.

``signoff/lrp_chip_metal_revision_3.toml`` and ``_150mhz.toml`` share
``signoff/lrp_chip_metal_revision_3_common.toml``. The ``[frozen]`` table lets the CLK tree gain three
sinks (``spare_009_flop`` with its leaf buffer, ``spare_021_flop`` and ``spare_024_flop``), the goals
allow 111 rerouted nets, and a ``[[crossing]]`` lists RST_N into ``spare_021_flop`` as a
synchroniser in mode func. The reset crossing check passes on the ECO'd netlist, where none of the
38 registers that drive the weight macro's inputs is cleared by a reset that asserts asynchronously.

The timing of the changed nets on the parasitics of the fix's sign-off slack runs, worst over the
weight registers' reset pins in mode func, in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - check
     - 120 MHz, slow
     - 120 MHz, fast
     - 150 MHz, slow
     - 150 MHz, fast
   * - recovery from ``spare_024_flop``
     - +4.705
     - +6.921
     - +3.039
     - +5.255
   * - removal from ``spare_024_flop`` (``issued[4]``)
     - +1.098
     - +0.328
     - +1.098
     - +0.328
   * - hold from the first stage to the second
     - +0.560
     - +0.192
     - +0.560
     - +0.192

``make eco-timing-metal_revision_3`` passes at both grades in every mode and corner. ``_00599_``, the
RST_N net into the first stage, has a setup path but no hold path, since the constraints bound RST_N
by set_max_delay alone, and is listed as an asynchronous input (``ECO_ASYNC_INPUTS``). Every other
changed net is timed, constant or held by its mode, with no negative slack.
