power-1: workload power of release 1.1 by level, unit and component
===================================================================

Release 1.1 (2a3f279, run release-3) draws 47.2 mW on the workload at the
typical corner: 35.26 mW in the chip's own cells and 11.95 mW in the partition
``lrp_lanes``. This record splits that figure by level, unit and component, as
the starting point for the power recovery of release 1.2.

We read the sign-off power checks of release-3's layouts at f9e10e5, which
builds the same design as 2a3f279: the chip's (``signoff run
signoff/lrp_chip.toml --only power``, run ``base_power_chip``) and the
partition's (run ``lrp_lanes``). Each computes power at typical from the
activity of its final netlist on the workload test, with extracted parasitics.
We also read the final netlists of both levels, ran ``make power-activity``
for a VCD of the workload on the RTL (23 s), and then ``make power-breakdown``
with its variables pointed at those runs and netlists (29 s). ``make
test-power-breakdown`` saw the script fail on both of its bad inputs:

.. code-block:: text

   PASS power_breakdown: every component within 0.5% of sign-off's figure at both levels
   test power_clock_high: FAIL power_breakdown: chip clock: 9.414 mW here against sign-off's 9.602 mW
   test power_register_not_in_vcd: FAIL power_breakdown: 1 of the RTL's registers are not in build/power/workload.vcd

Every figure below comes from power-1, that is from these two sign-off runs
and the VCD, and is copied from the fragment that the script writes
(``build/power/breakdown.rst``).

Method
------

Each cell takes the class that sign-off gives it: pads and macros by their
Liberty, then the cells whose output carries a clock, then sign-off's
registers (both lists are in the run's ``power/clocks.log``), and the rest
is combinational. A whole sign-off run, whose chip figures hold the partition
as a macro, is told from a run of the power check alone by its total. A clock
network traced in the netlists, from every clock pin back through buffers,
inverters, clock gates and clock muxes to a pad, port or divider register,
finds the same 609 and 857 cells as sign-off's clock list, pads aside, and gives each flop
its clock gate if it has one. Units come from the names that synthesis kept.
A flattened cell takes the unit of the nearest registers that it feeds, a
buffer or inverter that of the nearest registers that drive it, and the other
direction is tried where the nearest registers belong to more than one unit.
The registers are the targets of non-blocking assignments in the RTL's
edge-triggered blocks, found under the bench's ``dut``, and each change is
counted once in a cycle of the register's own clock. A gated clock counts the
cycles of the clock that it gates.

Levels and components
---------------------

.. table:: Workload power by component and level (mW)

   =============  ======  =========  ======
   component      chip    partition  total
   =============  ======  =========  ======
   clock          9.414   3.202      12.615
   sequential     14.852  6.391      21.244
   combinational  0.286   2.361      2.647
   macro          3.228   0.000      3.228
   pad            7.482   0.000      7.482
   total          35.262  11.954     47.216
   internal       24.374  8.595      32.969
   switching      10.882  3.353      14.236
   leakage        0.006   0.006      0.012
   =============  ======  =========  ======

Every class and kind equals the figure in its run's ``report.json`` to the
third decimal. The macro class of the chip is the nine SRAMs alone, 3.23 mW,
since a run of the power check alone gives the partition no power. A whole
sign-off counts the partition's own run as a macro of the chip, which is why a
summary of release-1 quoted "15.1 mW of SRAMs": that figure is the macro class
with the partition's 11.9 mW inside it. The SRAMs' own share is 3.23 mW, of
which the four timestamp banks take 2.22 mW, the four score banks 0.97 mW and
the weight SRAM 0.04 mW.

Units
-----

.. table:: The largest units at both levels (mW)

   =============================  =========  =====  =======  =====
   unit                           level      power  share %  flops
   =============================  =========  =====  =======  =====
   clock tree                     chip       9.414  19.9     0
   pads: RES outputs              chip       7.445  15.8     0
   lanes                          partition  6.716  14.2     3540
   clock tree                     partition  3.202  6.8      0
   sequencer                      chip       3.165  6.7      665
   register file                  chip       2.158  4.6      417
   broadcast pipeline (S3 to S6)  partition  1.919  4.1      205
   phase generator                chip       1.761  3.7      405
   result port                    chip       1.287  2.7      282
   timestamp FIFO                 chip       1.154  2.4      303
   engine registers               chip       1.122  2.4      200
   ingest                         chip       1.058  2.2      211
   refinement                     chip       0.948  2.0      224
   SRAM ts_bank[0]                chip       0.727  1.5      0
   SRAM ts_bank[1]                chip       0.727  1.5      0
   =============================  =========  =====  =======  =====

The remaining units of the chip are the drain (0.663 mW), the table loader
with the weight arbiter (0.613), the peak finder (0.595), the other two
timestamp banks (0.385 and 0.384), the SPI slave (0.250), the four score banks
(0.242 each), the timestamp capture (0.202), the background estimator (0.089),
the clock and reset logic (0.074, the reset synchronizers and their buffer
trees, the RES_CLK_DIV divider and the scan lockup latches) and the weight
SRAM (0.039). The TS input pads take 0.024 mW, CLK 0.010 and SPI 0.003, and
the control and supply pads under 0.001 mW. The 20 lanes take 0.336 mW each on average (0.329 in ``lane[14]`` to
0.351 in ``lane[3]``), and the partition outside the lanes 5.24 mW, most of it
its clock tree and broadcast pipeline. Its two weight tables, 512 gated flops,
take 0.009 mW.

Of the RES outputs, the RES_CLK pad alone takes 7.42 mW (6.53 mW of it
switching the 10 pF board load), since the forwarded clock runs all the time.
The SRAM wrappers hold no cell but the macro and the tie cells of its BIST
and byte-mask pins (62 to 118 a wrapper, leakage only).

.. table:: SRAMs (mW) and the share of CLK cycles in which each is enabled

   =============  =====  =========  ========
   SRAM           total  enabled %  writes %
   =============  =====  =========  ========
   ts_bank[0]     0.727  29.80      0.52
   ts_bank[1]     0.727  29.80      0.52
   ts_bank[2]     0.385  14.90      0.26
   ts_bank[3]     0.384  14.90      0.26
   score_bank[0]  0.242  4.71       1.57
   score_bank[1]  0.242  4.71       1.57
   score_bank[2]  0.242  4.71       1.57
   score_bank[3]  0.242  4.71       1.57
   u_weight       0.039  0.18       0.02
   =============  =====  =========  ========

The workload's six pixels rotate through the four timestamp banks, so banks 0
and 1 hold two pixels each and banks 2 and 3 one, as their enable shares show,
and their power follows.

Clock gating
------------

.. table:: Flops and clock pins by level

   =========  =====  =====  =======  ============  =======  ===============
   level      flops  gated  ungated  spare (tied)  latches  SRAM clock pins
   =========  =====  =====  =======  ============  =======  ===============
   chip       3332   0      3265     67            9        9
   partition  4293   3132   1125     36            0        0
   =========  =====  =====  =======  ============  =======  ===============

The chip has no clock gate. Its CLK tree (522 cells) takes 8.48 mW, the TS_CLK
tree (58 cells) 0.87 mW, the RES_CLK_DIV tree 0.06 mW and the SCLK tree under
0.01 mW. In the partition the 37 clock gates hold the shadow and active phase
sets, the score registers and the weight tables, while the accumulators (500
flops), the S5 and S6 registers of the lanes (420) and the broadcast pipeline
(205) are ungated. Nine in ten of the chip's working flops take 3.9 to 5.2 uW
each (median 4.8 uW), almost all of it internal power at the clock pin whether
the flop loads or not, and together they make most of the chip's 14.85 mW of
sequential power. A gated flop of the lanes takes a median of 0.03 uW, and an
ungated one 5.2 uW.

Register activity
-----------------

.. table:: Share of their clock's workload cycles in which a unit's registers change (%)

   ===================================  ===========  =====  ===========  ============
   unit                                 clock        bits   bit changes  any register
   ===================================  ===========  =====  ===========  ============
   chip: sequencer                      CLK          665    0.28         87.86
   chip: engine registers               CLK          200    5.07         87.76
   chip: ingest                         CLK          211    0.20         8.18
   chip: peak finder                    CLK          127    0.60         6.34
   chip: phase generator                CLK          407    0.40         5.70
   chip: drain                          CLK          145    0.49         4.12
   chip: timestamp FIFO                 CLK          25     0.43         1.90
   chip: timestamp FIFO                 TS_CLK       278    0.08         1.92
   chip: background estimator           CLK          17     0.18         1.57
   chip: table loader and arbiter       CLK          123    0.05         0.97
   chip: refinement                     CLK          224    0.03         0.29
   chip: register file                  CLK          417    0.00         0.18
   chip: result port                    CLK          265    0.00         0.02
   chip: result port                    RES_CLK_DIV  17     0.07         0.23
   chip: timestamp capture              TS_CLK       17     28.88        61.57
   chip: SPI slave                      CLK          48     0.02         0.63
   chip: SPI slave                      SCLK         76     11.88        100.00
   partition: lanes                     CLK          3540   1.40         84.77
   partition: broadcast pipeline        CLK          205    31.71        87.85
   partition: weight tables             CLK          512    0.01         0.09
   ===================================  ===========  =====  ===========  ============

"Bit changes" is the mean over a unit's register bits of the share of cycles
in which the bit changes, and "any register" the share of cycles in which at
least one register of the unit changes, that is the cycles in which the unit's
clock is needed. A change is a lower bound on a load, because a load of the
same value is not seen. The sequencer and the engine's registers are busy
because of a few registers (the sequencer's read counter ``rd_count``, 87.8%,
and the engine's S2 registers ``bc_bin`` and ``bc_period``), not because of
their banks:

.. table:: Main registers and banks: share of their clock's cycles in which they change (%)

   ====================================  ======  ====  =======  ===========
   register                              copies  bits  any bit  bit changes
   ====================================  ======  ====  =======  ===========
   reg_file threshold                    1       240   0.00     0.000
   reg_file period                       1       52    0.00     0.001
   result_port entry0, entry1            2       260   0.00     0.001
   sequencer bank_pixel                  1       64    0.01     0.000
   ts_fifo storage                       1       256   1.85     0.052
   phase_gen remainder                   1       68    0.40     0.101
   engine score_held                     1       100   5.03     0.568
   engine ts_held                        1       60    44.51    5.368
   lanes shadow_bins, active_bins        40      2080  0.34     0.104
   lanes accumulator                     20      500   2.09     0.735
   lanes s6_weight                       20      320   3.23     2.584
   lanes s5_entry                        20      80    80.98    42.888
   broadcast s4_bin, s4_bin_wrap         2       130   87.27    41.661
   weight tables, shadow and active      17      512   0.01     0.006
   ====================================  ======  ====  =======  ===========

So 2,254 flops in the ten chip units whose registers change in fewer than 9%
of their cycles (all but the sequencer, the engine's registers, the timestamp
capture and the SPI slave) take 10.3 mW of sequential power, besides their
share of the 9.41 mW chip tree. The S1 registers ``ts_held`` and
``score_held`` load every cycle, and the lanes' accumulators and S6 weights
change in 2 to 3% of cycles on an ungated clock.

Window
------

The VCD covers the whole workload run, from 0 to 816,119.485 ns, and sign-off's
``workload_ns`` of both runs is the same 816,119.485 ns. The RTL run counts
97,926 CLK cycles, 81,612 TS_CLK cycles, 1,840 SCLK cycles (in frames only)
and 48,953 RES_CLK_DIV cycles. Sign-off's netlist runs count 97,925 CLK and
81,611 TS_CLK cycles, one fewer, and 1,772 SCLK cycles. We have not found why
SCLK differs by 68 cycles. Both runs print 14,336 CLK cycles per record.

Not covered
-----------

- Power is sign-off's, at the typical corner only, and leaves out glitch
  power, since its activity comes from a run without cell delays.
- The register activity comes from the RTL, not from the netlists that
  sign-off simulated. The phase generator's ``range_even`` and ``range_odd``
  have 18 bits each in the RTL and 17 flops each in the netlist.
- Flattened cells take their unit from connectivity. The 16,756 of the chip
  (0.29 mW) and 3,661 of the partition (0.48 mW) are small next to the units'
  registers, and 237 and 379 of them (0.001 and 0.005 mW) stay unassigned.
- A VCD written without arrays lacks the register file's weights, periods and
  thresholds and the FIFO storage, and the script stops on it, so
  ``make power-activity`` dumps arrays.
- Nothing here is checked against a second power tool.
