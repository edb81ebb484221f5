eco-trial-1: IRQ_DISABLE on spare cells, a trial of the metal-only ECO stage
============================================================================

This run is a trial of the ECO stage (``doc/eco.rst``) with a logic change,
and it is not released: the release stays 1.1, and nothing of the trial
enters the release's RTL, bench or interface.

The change, ``eco/trial_irq_disable/``: bit 3 of IRQ_MASK becomes IRQ_DISABLE.
A write of IRQ_MASK loads it with the other three bits, reset clears it, and
while it is set the IRQ register's D input is held low, so the IRQ pin stays
low whatever IRQ_STATUS and IRQ_MASK hold. Reads of IRQ_MASK still return bits
2 to 0 only. It needs one register and three gates, which the mapping gives
to spare kinds:

.. code-block:: text

   gate disable_flop flop D=new:disable_next CLK=pin:u_core/u_reg_file/irq_mask[0]$_DFFE_PN0P_/CLK RESET_B=pin:u_core/u_reg_file/irq_mask[0]$_DFFE_PN0P_/RESET_B Q=new:irq_disable
   gate disable_hold mux S=net:_03415_ A0=pin:u_core/u_spi_slave/host_write_data[3]$_DFFE_PN0P_/Q A1=new:irq_disable X=new:disable_next
   gate level_invert inverter A=pin:u_core/u_reg_file/irq$_DFF_PN0_/D Y=new:irq_level_n
   gate irq_gate nor A=new:irq_level_n B=new:irq_disable Y=new:irq_next
   move u_core/u_reg_file/irq$_DFF_PN0_/D new:irq_next

``_03415_`` is the inverted write enable of IRQ_MASK, which the three mask
registers share; the multiplexer holds the flop while it is high. The flop
takes the clock leaf and the reset net of ``irq_mask[0]``. The bench patch
adds IRQ_DISABLE to the bench's register model and a test step: with RECORD
set and unmasked, a write of IRQ_MASK with bit 3 set must bring IRQ low within
16 cycles while IRQ_STATUS keeps RECORD, IRQ_MASK must read back 0x0001, and
IRQ must rise again once bit 3 is cleared.

The base is the release 1.1 chip rebuilt from a0d2cf6 (as in
``runs/eco-metal-revision-1.rst``). ``make eco-trial_irq_disable`` ran at
commit a0d2cf6 and 4 threads; ``make bench-eco-trial_irq_disable``, ``make
check-eco-trial_irq_disable`` and ``make eco-timing-trial_irq_disable`` ran on
the same files at commits 1e59620 to 2a3f279, at 4 or 8 threads (the last
check run at 2a3f279 with 4 threads took 26 min 46 s).

Netlist
-------

The patched RTL synthesized with the chip's recipe has one register more,
``u_core/u_reg_file/irq_disable$_DFFE_PN0P_`` (17,294 cells before, 17,285
after, as synthesis restructures round the change). The ECO'd layout takes the
mapping, not that netlist's structure. The connections changed, from the
stage's log:

.. code-block:: text

   eco: 4 gates, 1 moved loads, 0 opened outputs, 0 revision bits
   eco: gate disable_flop (flop) takes spare_013_flop, 88.8 um from its pins
   eco: gate disable_hold (mux) takes spare_013_mux, 48.3 um from its pins
   eco: gate irq_gate (nor) takes spare_013_nor, 50.1 um from its pins
   eco: gate level_invert (inverter) takes spare_013_inverter_b, 72.0 um from its pins
   eco: net _03415_: gained spare_013_mux/S
   eco: net _14552_: gained spare_013_inverter_b/A, lost u_core/u_reg_file/irq$_DFF_PN0_/D
   eco: net clknet_leaf_372__00570_: gained spare_013_flop/CLK
   eco: net eco_trial_irq_disable_disable_next: gained spare_013_flop/D, gained spare_013_mux/X
   eco: net eco_trial_irq_disable_irq_disable: gained spare_013_flop/Q, gained spare_013_mux/A1, gained spare_013_nor/B
   eco: net eco_trial_irq_disable_irq_level_n: gained spare_013_nor/A, gained spare_013_inverter_b/Y
   eco: net eco_trial_irq_disable_irq_next: gained spare_013_nor/Y, gained u_core/u_reg_file/irq$_DFF_PN0_/D
   eco: net net3457: gained spare_013_flop/RESET_B
   eco: net spare_013_low: lost spare_013_flop/D, lost spare_013_flop/CLK, lost spare_013_flop/RESET_B, lost spare_013_mux/S, lost spare_013_mux/A0, lost spare_013_mux/A1, lost spare_013_nor/A, lost spare_013_nor/B, lost spare_013_inverter_b/A
   eco: net u_core/u_spi_slave/host_write_data[3]: gained spare_013_mux/A0
   eco: 10 changed nets, 4 of them new

Spares used: ``spare_013_flop``, ``spare_013_mux``, ``spare_013_nor`` and
``spare_013_inverter_b``, all of island 13, which leaves 66 free islands of
each kind and one inverter in island 13. The spare flop's scan pins stay on
the island's tie-low net, so the new register is on no scan chain.

Route, fill and the held layout
-------------------------------

.. code-block:: text

   eco_route: 21877 nets held as 363242 special shapes, 10 to route, 647811 fill shapes set aside
   eco_route: no violations after routing
   eco_refill: 30 windows on 10 nets, 958 of 647811 fill shapes removed, 724 added, 1.0 s
   eco_def: 93522 components, 0 differ, 0 added
   eco_def: 43 pins, 0 differ, 0 added
   eco_def: 21877 nets held with their pins and wiring, 10 named nets rerouted
   PASS eco_def: build/eco/trial_irq_disable/6_final.def differs from build/lrp_chip/6_final.def only in the 10 named nets
   PASS base_layers: build/eco/trial_irq_disable/6_final.gds equals build/lrp_chip/6_final.gds on 257 base layers, 29014336 shapes (53 s)

Equivalence
-----------

.. code-block:: text

   equiv_synth: Verdict: EQUIVALENT (exit 0)
   equiv_final: Verdict: EQUIVALENT (exit 0)

Both the netlist of the change and the ECO'd netlist are proved equal to the
patched RTL in function mode.

Bench
-----

``make bench-eco-trial_irq_disable``, the patched bench's register test:

.. code-block:: text

   PASS eco bench trial_irq_disable patched_rtl registers: BENCH PASS, as expected
   PASS eco bench trial_irq_disable eco_netlist registers: BENCH PASS, as expected
   PASS eco bench trial_irq_disable release_rtl registers: BENCH FAIL IRQ high with IRQ_DISABLE set (at 1502191.731 ns), as expected

The patched RTL and the ECO'd netlist print ``IRQ_DISABLE: IRQ held low while
set and high again once cleared``; the release's RTL keeps IRQ high with the
bit set, which is the change in behaviour. Sign-off's bench group ran every
bench test on the patched RTL, and its gatesim group on the synthesized and
the ECO'd netlists from four start states each (24 of 24).

Timing
------

``make eco-timing-trial_irq_disable``, worst path through each changed net in
mode func (for the clock leaf, the worst path launched by its registers):

.. list-table::
   :header-rows: 1

   * - net
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - irq_disable (spare flop Q)
     - +6.751
     - +0.592
     - +7.581
     - +0.194
   * - disable_next (mux to flop D)
     - +4.560
     - +0.708
     - +6.742
     - +0.254
   * - irq_level_n, _14552_
     - +6.303
     - +0.975
     - +7.416
     - +0.332
   * - irq_next (NOR to IRQ register)
     - +6.303
     - +0.592
     - +7.416
     - +0.194
   * - _03415_ (write enable)
     - +4.560
     - +1.685
     - +6.742
     - +0.621
   * - host_write_data[3]
     - +5.280
     - +0.743
     - +7.028
     - +0.249
   * - net3457 (reset)
     - +3.199
     - +4.212
     - +6.164
     - +1.607
   * - clknet_leaf_372__00570_
     - +2.771
     - +0.559
     - +5.937
     - +0.194
   * - spare_013_low
     - constant
     - constant
     - constant
     - constant

All in ns. The chip's worst slacks in sign-off are those of release 1.1:
setup +0.286 ns at slow and +0.217 ns at fast and typical (SPI_MOSI), hold
+0.063 ns (capture mode, fast). The clock tree is left out of this run's
frozen table because the spare flop joins leaf 372; its insertion delay and
skew are in its paths' slack above.

Sign-off
--------

``make check-eco-trial_irq_disable THREADS=4`` at commit 2a3f279 judges the
trial with a copy of metal revision 1's configuration made for its files,
without the goals and the clock tree. The other groups were not run, so the
verdict is PARTIAL and the trial is not signed off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 130 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  frozen       10 of 10 items passed, 147 s
   PASS  slack        60 of 60 items passed, 154 s
   PASS  gatesim      24 of 24 items passed, 404 s
   PASS  routing      6 of 6 items passed, 426 s
   PASS  lvs          28 of 28 items passed, 718 s
   PASS  drc          3 of 3 items passed, 1601 s
   SIGNOFF PARTIAL lrp_chip_trial_irq_disable (not signed off): 8 passed; not run: lock, design, coverage, mutants, ...

The frozen table: 0 changes of ports, placement, base layers, pins, pin order,
outline and the top metals. DRC with the kit's deck and its density rules: 0
markers; 4.84 um of the new wires lie on Metal1. Not run for the trial:
coverage, mutants, crossings, power, IR, electrical limits, clocks and the
constraint checks. The new register is in the CLK domain and reads only CLK
signals, so it adds no clock crossing, but no run shows it.
