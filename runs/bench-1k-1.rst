bench-1k-1: the chip's bench for lrp_chip_1k
============================================

The derivative ``lrp_chip_1k`` is built from the released RTL with the define
``LRP_1K``. Its bench is the chip's own bench, run with ``+words=1024``, which
switches the bench's expectations to the interface specification's section on
the derivative: the cap at 1,024 words, 26-bit scores, the flags word
``{cap_overflow, table_index[3:0], word_count[10:0]}`` with no empty bit, ``B``
up to 1,020 and CTRL bit 1 CLEAR_COUNTERS. REVISION comes from
``+revision=0500`` as before, and the cases from ``tests/cases/words1024``.
Without ``+words`` the bench expects the released design and runs exactly its
old checks. It still has twelve runs, and the derivative's runs keep their
names, each with checks of its own after the released ones
(``tb/lrp_chip_1k_checks.svh``).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks added for the derivative
   * - every run
     - REVISION 0x0500 at the end, and every record against the model with the
       derivative's flags word and score width
   * - workload
     - The case workload_1024 (three pixels of 1,024 stored words), which
       prints ``FIGURE pixel_cycles_1024`` and holds it to 56 x 1,024 + 200
   * - sizes
     - The cases cap (word 1,025 on dropped, two out-of-range words among
       them) and full_weight (score A of 1,024 x 65,535 = 67,107,840)
   * - tables
     - The case background (``B`` of 1,020, 1,019 and 511 against thresholds
       up to 1,019, tables 15, 14 and 8)
   * - drops
     - A pixel of exactly 1,024 words (flags 0x0400), then one of 1,026 with
       an out-of-range word after the cap: CNT_CAP rises by 2, CNT_RANGE by 1,
       ``cap_overflow`` set and word count 1,024. Each counter's event swept
       across a clear, offsets -1 to 3 from the write's cycle W, which covers
       both edges of the clear cycle and the next edge.
   * - registers
     - A clear at 0, and from 6, 37, 1 and 4 with every bank held. CNT_CAP read
       in the frame right after the clear. IRQ_STATUS, configuration and the
       open pixel kept, CTRL reading 0, and counting again from 0. CTRL =
       0x0003 with pixels in flight. A clear among six pixels' records and one
       among 240 out-of-range words, each count held to the window of 16 CLK
       cycles around bit 24. Reads in flight with CLK at 20 to 32 ns.
   * - resets
     - A clear in the first frame after RST_N, behind a word on the fifth
       TS_CLK edge. A clear in the frame right after a soft reset, then a word
       counted. RST_N at its shortest from 0 to 7 CLK cycles after the
       clearing write's bit 24, then a word and a pixel counted from 0.
   * - capture_reset
     - Two words counted in capture mode, then a CTRL write with bit 1 taken in
       capture mode between two words, which leaves CNT_RANGE at 1. A 24-cycle
       scan shift with counts in three counters, then RST_N, the reset state,
       and counting from 0.
   * - counters
     - CNT_CAP driven to 0xFFFF by one pixel with 65,540 words beyond the cap,
       then a clear with CNT_RANGE, CNT_CAP and CNT_PIXDROP at 0xFFFF and
       CNT_RECORD past 32,768, and each counting again from 0.

The edge sweep is the one of eco-clear-bench-1, with one change. There TS_CLK
was locked to CLK at half its rate. Here CLK runs at 10 ns, the TS_CLK
period, during the sweeps, since the bench's TS_CLK generator is left as it
is, and the banks are filled at 8.333 ns before the CNT_CAP and CNT_PIXDROP
sweeps, because the timestamp FIFO drains only with a faster CLK. Aligned
writes are taken 4 CLK edges after bit 24, and every sweep lost events up to
offset 1 and kept them from 2, in 6 or 7 trials per counter:

.. code-block:: text

   drops: clear edges of CNT_RANGE: lost up to offset 1, kept from 2, 6 trials
   drops: clear edges of CNT_RECORD: lost up to offset 1, kept from 2, 7 trials
   drops: clear edges of CNT_CAP: lost up to offset 1, kept from 2, 6 trials
   drops: clear edges of CNT_PIXDROP: lost up to offset 1, kept from 2, 6 trials

At 120 MHz a read in the frame after the clearing write cannot meet the clear.
With CLK slowed to 20, 24, 28 and 32 ns, the read's bit 8 comes 360 ns after
the write's bit 24, just after the 11 CLK cycles in which the write may act.
Every read returned 0. A slower CLK would bring bit 8 inside those 11 cycles,
which the SPI port section forbids, and a first attempt at 320 ns showed the
write lost there.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run (``build/signoff/``)
     - verdict
     - figures
   * - bench_1k_final, ``signoff/lrp_chip_1k.toml``, 12 runs
     - lock, design, bench 17 of 17
     - pixel_cycles 14,336, pixel_cycles_1024 57,344, short 1,035
   * - bench_lanes_1k_final, ``signoff/lrp_lanes_1k.toml``, 6 runs
     - lock, design, bench 9 of 9
     - as above
   * - bench_released, ``signoff/lrp_chip.toml``
     - lock, design, bench 17 of 17
     - pixel_cycles 14,336, short 1,035
   * - bench_released_lanes, ``signoff/lrp_lanes.toml``
     - lock, design, bench 9 of 9
     - as above
   * - mutants_1k
     - 26 of 30, control 19 of 20
     - survivors 2, 5, 8, 14; control 95
   * - mutants_released
     - 26 of 30, control 20 of 20
     - survivors 2, 5, 8, 14

The mutants of the derivative ran before its design files reached this
branch, from a copy in the build folder with the same define
(``LRP_1K``), the same twelve runs at ``+words=1024 +revision=0500`` and both
timestamp macros in its list. The bench runs above are those of the committed
configurations, on the same RTL and bench.

The derivative's survivors are the released survivors of mutant-survivors-2
at their new line numbers: bit 4 of ``job_base + 64 * LANES``, the weight
arbiter's ``!loader_request || waited``, ``lane[4].shadow_enable`` and the
drain's ``!clear``, with ``waited`` without reset in control. No mutant of the
draw lies in the counter clear. We did not prove them again for the
derivative. The released chip's draw moved with the parameterized RTL, to the
same four survivors and 20 of 20 in control, against 26 of 30 and 19 of 20 in
release-8.

Failure tests
-------------

``make test-bench-1k-faults`` (in ``test-checks``) runs the derivative's twelve
runs in the project's simulator on the released RTL, where each must fail, and
five faults in the clear, each patched into a copy of the RTL
(``tests/cases/checks/bench_1k``). All 17 cases failed as they must, in 55 s:

.. code-block:: text

   test bench_1k_released_sizes: BENCH FAIL sizes pixel 5 record mismatch
   test bench_1k_released_registers: BENCH FAIL REVISION after reset: register 05 read 0400, expected 0500
   test bench_1k_released_short: BENCH FAIL REVISION at the end of the short run: register 05 read 0400, expected 0500
   test bench_1k_clear_gate_closed: BENCH FAIL after the clear: CNT_RANGE read 6, expected 0
   test bench_1k_clear_late: BENCH FAIL clear edges: CNT_RECORD lost events up to offset 2 and kept them from 3
   test bench_1k_clear_record: BENCH FAIL after the clear: CNT_RECORD read 4, expected 0
   test bench_1k_clear_saturated: BENCH FAIL clear from saturation: CNT_CAP read 65535, expected 0
   test bench_1k_clear_test_mode: BENCH FAIL CTRL bit 1 written in capture mode between two words: CNT_RANGE read 2, expected 1

On the released RTL seven runs fail only on REVISION (workload, short, basic,
separation, resets, capture_reset, spi_edge), sizes, tables, drops and
counters on a record, and registers on REVISION first. With
``+revision=0400`` under Verilator, registers fails on CNT_CAP before the clear
(549 words beyond the released cap against 37), resets on the clear in the
first frame after RST_N, capture_reset on the capture-mode clear and workload
on the first 1,024-word record.

Bench time
----------

CPU seconds of each run in sign-off's bench check. The machine ran other
sign-off jobs beside these, so figures of one run move by up to 50% between
identical builds.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - run
     - released, before
     - released, after
     - derivative
   * - workload
     - 1.9
     - 1.9
     - 5.0
   * - sizes
     - 1.7
     - 3.0
     - 5.8
   * - tables
     - 6.7
     - 10.9
     - 10.1
   * - drops
     - 0.8
     - 1.3
     - 3.1
   * - registers
     - 4.3
     - 5.1
     - 4.3
   * - counters
     - 22.3
     - 28.5
     - 24.2
   * - all twelve
     - 48.7
     - 65.6
     - 64.8

The released runs execute no new check, so their "after" column is the load
of the machine. Run in pairs one after the other, the old and the new bench
took 7.4 to 7.9 s and 7.8 to 11.0 s for tables, 1.7 to 1.9 s and 1.6 s for
sizes, and 3.4 to 3.7 s and 3.1 to 3.8 s for registers. The derivative's runs
take about 65 s together, 16 s more than the released bench's 49 s in its
quietest run here, and both stay over the 40 s that sign-off advises. Most of
the difference is the 1,024-word pixels of the workload, sizes and tables
cases (57,000 CLK cycles each) and CNT_CAP's 65,540 words in counters.

Not run or not covered
----------------------

- Coverage and gatesim of the derivative, which need its netlists.
- Scan shift of the pulse register and the counters on their chains, and a
  scan load of the clear in capture. The RTL has no chains, so the scan-shift
  check here judges only what RST_N leaves, and the capture check loads the
  pulse register through a CTRL write.
- A read whose fetch meets the clear cycle. At every timing that the host
  rules allow, the fetch came after it.
- The first CLK cycle out of RST_N as a clear cycle, which no frame that the
  SPI port takes can reach.

Gate-level runs
---------------

Sign-off's gatesim of ``lrp_chip_1k`` later ran the twelve runs on the
synthesized and the routed netlist. On the routed netlist, whose scan chains
are stitched, ``capture_reset`` failed from every start at the first pixel
after its scan shift: the shift had written the weight SRAM, and the pixel
used the table written before it. The interface specification did not say
that a test writes the SRAMs (design review D4). It now does, and the run
writes its table again after RST_N, as a host must. Gatesim then passed 24 of
24 (a run with ``--only design,bench,gatesim`` at 413aa2c's bench).
