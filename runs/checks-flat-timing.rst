checks-flat-timing: the chip timed flat with the partition's routed netlist
==========================================================================

``make check-flat-timing`` links the chip's netlist with the partition's routed netlist under ``u_lanes``
and reads each level's parasitics, the partition's with ``-path u_lanes``, in one session for each corner,
in func mode with the chip's constraints. It reports the worst setup and hold slack of all paths and of the
paths through the partition's pins. The partition's netlist and parasitics come from its newest
sign-off run. The chip is taken at the latest stage that exists
(``CHECK_CHIP_STAGE``): sign-off's netlist and parasitics once it has extracted the routed chip, until then
an extraction with the flow's nominal rules for a routed chip, or estimated parasitics with ideal clocks for
a placed one. The check fails if any partition net is left without parasitics.

Routed chip (6_final after f760e77), extracted with the flow's nominal rules since no sign-off run of it
exists yet, clocks propagated, partition from its full sign-off run
(``lanes_full``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - boundary setup (ns)
     - boundary hold (ns)
   * - slow
     - +0.254
     - +0.215
     - +1.236
     - +0.669
   * - fast
     - +0.089
     - +0.073
     - +5.302
     - +0.252

.. code-block:: text

   PASS flat_timing setup          slow WNS   0.254 ns  SPI_MOSI -> u_core/u_spi_slave/request_address[0]$_DFFE_PN0P_/D
   PASS flat_timing boundary_setup slow WNS   1.236 ns  u_core/u_reg_file/period[3][1]$_DFFE_PP1P_/Q -> u_lanes/s4_bin_wrap[64]$_DFF_PN0_/D
   PASS flat_timing boundary_hold  slow WNS   0.669 ns  u_core/u_engine/u_phase_gen/ph_odd[24]$_DFFE_PP0P_/Q -> u_lanes/lane[9].u_lane/shadow_bins[24]$_DFF_PN0_/D
   PASS flat_timing hold           fast WNS   0.073 ns  u_core/u_ingest/ing_data[15]$_DFFE_PP0P_/Q -> u_core/u_engine/ts_bank[3].u_bank/u_sram/A_DIN[15]

Paths through the partition's pins have more than 1.2 ns of setup and 0.25 ns of hold in the flat chip.
The worst paths overall lie in the chip's own logic (the SPI input and the timestamp bank inputs).

Earlier runs on the way:

- The routed chip of 3f338ba with the parasitics of sign-off's chip timing run (``chip_timing``) gave
  +0.470, +0.371, +1.120 and +0.708 ns at slow and +0.285, +0.114, +5.382 and +0.224 ns at fast. Sign-off's
  own timing of that run, which reads the partition's Liberty view, found the same worst setup path at
  slow with +0.241 ns. The difference is at the SPI_MOSI pad, which sign-off drives from its own port
  driver (1.318 ns through the pad) where the constraints give a 1.0 ns input transition.
- That routed chip, extracted here with the flow's nominal rules, gave +0.443, +0.366, +1.237 and
  +0.690 ns at slow and +0.286, +0.114, +5.334 and +0.238 ns at fast.
- The placed chip (3_place, estimated parasitics, ideal clocks) failed overall, with -1.838 ns of setup on
  the SPI_CS_N recovery and -0.527 ns of hold into a score bank at slow, while the boundary met (+1.625 ns
  setup, +0.904 ns hold).
- The chip after its clock tree (4_cts, estimated parasitics, propagated clocks) passed at both corners,
  with +1.437 ns of boundary setup at slow and +0.294 ns of boundary hold at fast.

By default each level takes its newest finished sign-off run that holds parasitics, and the chip's only
when it is not older than the chip's DEF. Without one the check extracts the routed chip itself.

Bad input
---------

``make test-checks`` multiplies every capacitance of the partition's slow SPEF by 30. The check failed at
every line:

.. code-block:: text

   FAIL flat_timing setup          slow WNS -46.089 ns  u_lanes/s4_period[2]$_DFF_PN0_/Q -> u_lanes/lane[5].u_lane/s5_hit$_DFF_PN0_/D
   FAIL flat_timing boundary_setup slow WNS -25.340 ns  u_core/u_reg_file/period[3][1]$_DFFE_PP1P_/Q -> u_lanes/s4_bin_wrap[10]$_DFF_PN0_/D
   FAIL flat_timing boundary_hold  slow WNS  -4.127 ns  u_core/u_engine/bc_last$_DFF_PP0_/Q -> u_lanes/s3_last$_DFF_PN0_/D

A missing partition SPEF also fails (``cannot read build/checks/tests/missing.spef``).

Not run
-------

Only func mode is timed flat. The test modes, the typical corner and the partition's other sign-off
checks are left to sign-off at each level.
The sessions run in the layout tool through ``PNR_RUN``. In OpenROAD itself the same scripts left the
partition's output port nets (58 drivers) and most of the chip's nets without parasitics, which the check
reports as a failure rather than timing them bare.
