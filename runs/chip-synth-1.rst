chip-synth-1: chip synthesis from the committed files
=====================================================

Until this run the chip netlist came from a synthesis script outside make, because the committed script
read only the cells' Liberty and knew no black box. ``make synth-chip`` stopped on the pads and SRAMs:

.. code-block:: text

   ERROR: [SV-001] rtl/lrp_chip.v:42: there is no module, interface, program or primitive 'sg13g2_IOPadIn'
   ERROR: [SV-001] rtl/lrp_sram_ts.v:13: there is no module, interface, program or primitive 'RM_IHPSG13_1P_512x16_c2_bm_bist'

The synthesis script now reads the slow Liberty of the pads, the three SRAMs and the monitor after the
cells' own, keeps the partition, the monitor and the analog pad as black boxes, and joins flat names
with a slash, so that the constraints' ``u_core/u_result_port/u_clock_buffer/u_cell/X`` names a pin of
the netlist. Two ways to declare the analog pad failed first:

- the kit's pad Liberty, which holds the analog pad, stops the mapping (``MAP-001 the delays of the cell
  sg13g2_IOPadAnalog/0 are out of range``);
- the kit's pad models as a library file are refused, as their ``pad`` ports differ from the Liberty's
  (``SV-025``).

Make now cuts the port list of ``sg13g2_IOPadAnalog`` out of the kit's pad models into the build folder,
and synthesis takes that port-only module as the black box's declaration.

The netlist is byte for byte the one that chip-place-4 was placed from. After the RTL changes that
followed it has 17,494 cells (3,262 registers). Synthesis estimates the worst slack at -3.317 ns on the
SPI_CS_N recovery with ideal clocks, which the SCLK tree takes back (chip-cts-1).

The chip rules now build the partition's abstract, Liberty and routed DEF as prerequisites, so
``make place-chip`` needs nothing in ``build/`` beforehand, and the estimated partition abstract is gone.
