chip-mutants-1: tests for the surviving mutants of both levels
==============================================================

The last mutant runs left seven survivors at the chip and five at the
partition. We read the RTL behind each one, looked for what it changes at
the ports, and extended the bench where the interface gives a behaviour to check.
No RTL was changed, so both draws stayed the same. The mutant checks were rerun
with ``signoff run signoff/lrp_chip.toml --only lock,design,bench,coverage,mutants
-j 3`` and the same for ``signoff/lrp_lanes.toml``. At the chip:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 495 s
   all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

At the chip every survivor is masked before it reaches a pad, or only changes
an order that the interface leaves free. Three of the partition's survivors do
change its own ports, under stimulus that the core never makes. A new bench of
the partition catches them, and sign-off counts it once it is listed as an
extra bench of ``lrp_lanes``.

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - where
     - what it checks
   * - resets run
     - RST_N asserted while CLK and TS_CLK are stopped, once in the middle of a
       record with IRQ high and once in the read data of an SPI frame.
       RES_VLD, RES_D, IRQ and SPI_MISO must be 0 with no clock edge and stay
       0 while the clocks are stopped. The clocks then run for the shortest
       reset of 4 cycles each, and the registers, the kept weight SRAM and the
       first pixel after the reset are checked.
   * - basic run
     - For every lane, a pixel with a strong cluster on one end of the coarse
       window of a cell that this lane alone serves and a weaker cluster on the
       other end of another such cell, and no other word.
   * - registers run
     - The host clears the entry beside the largest of table 0 and writes it
       back 32 times while three pixels that use the table are in their passes.
       Each peak must give one of the four results of its two fine passes with
       the old or the new table.
   * - partition runs
     - The partition now also takes the registers and resets runs of the
       chip's bench.
   * - ``lanes_ports_tb``
     - The partition at its default 20 lanes, driven at its own ports
       (``make -C tests/unit/engine ports``). Every
       score register is read through the drain select after each pass, while
       RST_N is low and right after it rises. Its passes include coarse passes
       on a shaped table, fine passes with disabled lanes, and a table changed
       by a single shadow write.

Each new check was seen to fail on a bad input. A copy of the RTL whose IRQ
register lost its asynchronous clear passes every old run, because the clock
running in reset clears it, and fails the new resets run:

.. code-block:: text

   BENCH FAIL RST_N with the clocks stopped in a record: RES_VLD 0 RES_D 00 IRQ 1 SPI_MISO 0

A copy in which lane 13 misses the last bin of its coarse window passes all
twelve old runs and fails the basic run with ``lane windows pixel 13 record
mismatch``. The race fails with ``pixel 0 with weight writes racing the loader``
when the new table is left out of the allowed results, which also shows that
some fine passes did use the new table. The partition bench fails on partition
mutants 14, 24 and 91, and alone catches 43 of the 45 partition mutants that the
chip's bench catches.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 9 27 46 18

   * - mutant
     - change
     - why no port shows it
     - now
   * - chip 4
     - ``host_grant`` no longer waits for the loader
     - The host wins a same-cycle meeting instead of the loader, so one
       access goes a cycle earlier and the other a cycle later. Only a host
       write to the very entry that the loader reads in that cycle changes
       data, and a pass may then use the old or the new table. The race in the
       registers run gives the same records with and without the mutant.
     - survives
   * - chip 24
     - ``u_write_gray_sync.stage2`` never reset
     - A reset with CLK running reloads it from the cleared first stage. With
       the clocks stopped throughout, the read side stays in reset for the two
       synchronizer edges, and the first of them clears it. Only a test-mode
       reset with CLK stopped from assertion to release could leave it, which
       the reset length rule does not allow.
     - survives
   * - chip 27
     - ``ph_even_enable`` also loaded in state FOLD
     - The lanes take ``ph_even_enable`` only with ``ph_write``, which FOLD
       never sets, and every shadow write that follows loads the right value.
     - survives
   * - chip 29
     - lane 4 always enabled
     - Lane 4 is disabled only for candidate 1,024, whose score word the drain
       skips, and for fine candidates outside 0 to 65,535, which the fine
       winner search drops by its own range test.
     - survives
   * - chip 97
     - ``waited`` never reset
     - The first clock edge in reset reloads it from ``pending``, which is
       cleared, and it is only read together with ``pending``.
     - survives
   * - chip 104
     - ``pending_write`` never reset
     - It is read only while ``pending`` is set, and it is loaded together with
       ``pending`` by every host request.
     - survives
   * - chip 108
     - ``bank_second`` loaded on ``peak_done`` in any bank state
     - ``peak_done`` comes only for the bank in SEARCH, because the peak finder
       starts with it and is cleared with the sequencer by either reset.
     - survives
   * - partition 14
     - ``score_held`` of lane 11 never reset
     - Its gated clock stops in reset, so it keeps its old score, and the core
       reads it only after the next pass has reloaded it.
     - ``lanes_ports_tb``
   * - partition 20
     - ``s6_weight`` of lane 11 never reset
     - The first clock edge in reset loads 0 from the cleared ``s5_hit``.
     - survives
   * - partition 24
     - entry decode of lane 16 in coarse passes
     - The core always loads a flat table for coarse passes, so every entry
       holds the same weight.
     - ``lanes_ports_tb``
   * - partition 91
     - entry 15 of the shadow table written with every entry
     - A fine load writes the entries in order and entry 15 last, and a flat
       load writes all 16, so the table is complete before every pass.
     - ``lanes_ports_tb``
   * - partition 98
     - accumulator of lane 16 never reset
     - It holds in reset, and the first cycle of the next pass replaces it.
     - survives

The new bench checks at the partition's ports what the interface asks of every
register (cleared by RST_N) and what the plan's lane pipeline gives for any
table, including a coarse window on a shaped table and a single shadow entry
rewritten. The core never drives those cases, so they stay hidden from the
chip's bench.

Counts
------

.. list-table::
   :header-rows: 1

   * - level and draw
     - before
     - after
     - with ``lanes_ports_tb`` listed
   * - chip, all
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - chip, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - partition, all
     - 27 of 30
     - 27 of 30
     - 29 of 30
   * - partition, control
     - 18 of 20
     - 18 of 20
     - 19 of 20

The last column comes from a trial copy of the partition's configuration with
``lanes_ports_tb`` as an extra bench, which caught mutants 14, 24 and 91:

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: all: 90.0% by the design's own bench alone, which is what binds at a release

The chip's bench now takes 12.9 s of simulation over its twelve runs and the
partition's 5.5 s over six, and line and branch coverage of the chip stayed at
100% and 99.8%.

Not run
-------

- Sign-off's gatesim check was not run. The three changed runs (basic,
  registers and resets) were run by hand on the chip's synthesized and final
  netlists of the last routed database, from all ones and from three random
  starts, and all 24 passed. The other nine runs are unchanged.
- The stopped-clock reset was tried in capture mode only in a scratch copy of
  the bench, outside the reset length rule, and showed no stray word with
  mutant 24. It is not part of the bench.
- The configuration of the partition was not changed, so the last column of
  the table is not yet what sign-off reports for ``lrp_lanes``.

SPI write request at a lower CLK rate
-------------------------------------

Once the SPI slave took ``spi_lock`` once per frame (``frame_enable``), the
chip's draw changed and gave 25 of 30 in the draw of all modules. Survivors 28
and 30 are the former 27 and 29 above under new numbers. The new survivor is
mutant 15, which inverts ``request_write`` in its hold branch, so the held bit
toggles at every SCLK rising edge that carries no request:

.. code-block:: text

   15 rtl/lrp_spi_slave.v:141: u_core.u_spi_slave.request_write inverted in
      'end else if (write_request) begin' (in the logic of request_write)

The CLK side copies ``request_write`` into ``host_write`` when the
synchronized request toggle arrives, at most 3 CLK cycles after the request
edge. At 120 MHz that is 25 ns, and the next SCLK rising edge comes 40 ns after
it at 25 MHz, so every run took the right value before the first toggle.

CLK may run below 120 MHz, and at 50 MHz the copy is made 40 to 60 ns after
bit 24, at or after bit 25. The registers run now ends with such a part:

- With no pixel in flight and TS_VLD low, CLK is changed to 20 ns at a rising
  edge. The generator takes the new period at its next half cycle, so no
  short pulse is made, and the RES_CLK period monitor restarts.
- Ten write frames of 32 SCLK edges at 25 MHz write PERIOD0, IDLE_CYCLES, SEP,
  BG_K2, BG_THR9 and IRQ_MASK with distinct values, then WT_ADDR to 0xB3 and
  three WT_DATA entries. No read is made at 50 MHz, because its answer would
  come after bit 14.
- After 35 CLK cycles CLK returns to 8.333 ns. Every address that holds a
  known value is read back against the bench model, the weight entries 0xB2 to
  0xB6 are read, and STATUS, IRQ_STATUS and the four counters must not have
  changed.

With the mutant the write frames become reads, and the run fails at the first
register that it reads back:

.. code-block:: text

   BENCH FAIL written with CLK at 50 MHz: register 04 read 0000, expected 0006 (at 1969994.889 ns)

The same mutant in the mutated build of the bench before this change passes
the registers run. We reran the mutant checks with ``signoff run
signoff/lrp_chip.toml --only lock,design,bench,coverage,mutants -j 3``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 443 s
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   15,all,caught,test=registers,"rtl/lrp_spi_slave.v:141: ..."

.. list-table::
   :header-rows: 1

   * - chip draw
     - before
     - after
   * - all
     - 25 of 30
     - 26 of 30
   * - control
     - 17 of 20
     - 17 of 20

All twelve runs pass without a mutant. Line and branch coverage stayed at 100%
and 99.8%, and the bench takes 12.9 s of simulation over its runs. The
remaining survivors are 4, 24, 28 and 30 in the draw of all modules and 97,
104 and 108 in control logic, each explained in the table above.

Not run:

- Sign-off's gatesim check. The registers run was repeated by hand, from all
  ones and from three random starts, on the synthesized and final netlists of
  the last sign-off run of the chip. Those netlists come from the RTL before
  ``frame_enable``, whose held request behaves the same. All eight passed.
- No run at a CLK rate other than 50 MHz, and no read frame at the lower rate.
