Setebos-LRP plan
================

Setebos-LRP is a multi-period maximum-likelihood range estimator for one receive
channel of a long-range survey lidar. It sits behind a photon-counting SPAD
receiver and its TDC. Timestamps arrive on the west edge, are stored per pixel in
SRAM and are replayed many times through an array of likelihood lanes. We find
two separated peaks on a coarse grid, refine each down to one 250 ps bin, and
send one result record per pixel on the east edge.

The chip is built in IHP SG13G2 with a pad ring, at 120 MHz. It has two levels:
the chip ``lrp_chip`` (pads, core logic, nine SRAMs and the keep-out for the
process and temperature monitor) and one hardened partition ``lrp_lanes`` (the
lane array). What is seen at the ports and registers is specified in the
interface specification.

A derivative, ``lrp_chip_1k``, stores 1,024 timestamp words per pixel instead of
512. It is built from the same sources with other parameters and memories, and
its section at the end of this plan gives every difference.

Algorithm
---------

Timestamps and periods
~~~~~~~~~~~~~~~~~~~~~~

A timestamp word is ``TS_D[15:0] = {pixel_start, period_id[1:0], bin[12:0]}``
with 250 ps bins. The laser runs four repetition periods. Period ``p`` has a
length ``P[p]`` in bins, set by the registers PERIOD0 to PERIOD3 in the range
1,024 to 8,191. A word whose bin is not below its period's length fails the
range check and is dropped.

A pixel opens at a word with ``pixel_start`` set, even when that word itself is
dropped, and closes at the next such word or after ``IDLE_CYCLES`` CLK cycles
without a word. At most 512 words are stored per pixel and the excess is
counted and dropped.

Candidates and scores
~~~~~~~~~~~~~~~~~~~~~

A candidate is an unfolded range ``r`` in bins, 16 bits wide (0 to 65,535, or
2.46 km). The pulse window has 16 entries of ``2^s`` bins and is centred on the
candidate, with ``s = 2`` on coarse passes, ``s = 1`` on fine pass 1 and
``s = 0`` on fine pass 2. The window therefore spans 64, 32 or 16 bins. Its
start in period ``p`` is

    ``e = (r - 8 * 2^s) mod P[p]``

and is computed by ``phase_gen``. For a stored word ``(p, t)`` a lane forms the
residual ``d = (t - e) mod P[p]``. If ``d < 16 * 2^s`` the lane adds the weight
``W[d >> s]``, else it adds nothing. A score is the sum over the pixel's stored
words. The largest score is 512 x 65,535 = 33,553,920, which is below 2^25, so
25 bits hold every score without overflow.

Weight tables
~~~~~~~~~~~~~

The weights are one of 16 log-weight tables of 16 unsigned 16-bit entries. The
host writes each table as the pulse's log-weight ``log(1 + s*h/b)`` at one-bin
spacing. The table of a pixel is chosen from its background level:

- ``n[p]`` is the number of stored words of period ``p`` (after the range check
  and the cap).
- ``B = (n[0]*K[0] + n[1]*K[1] + n[2]*K[2] + n[3]*K[3]) >> 8``, with ``K[p]``
  from BG_K0 to BG_K3 (8 bits).
- The table index is the number of thresholds BG_THR0 to BG_THR14 that are
  strictly below ``B``.

Because at most 512 words are stored and ``K[p]`` is at most 255, ``B`` is at
most 512 x 255 >> 8 = 510. It fits 9 bits and the estimator holds no
saturation logic. A threshold above 510 is never passed.

Coarse passes use a flat window. The table loader reads the pixel's 16 entries
and writes the largest into all 16 entries of the lanes' shadow table. A coarse
candidate then scores the largest weight times the number of words within its
64-bin window. We chose this because a pulse-shaped table on a 4-bin grid
misses a target that lies between two coarse candidates: with a Gaussian pulse
(sigma 2 bins) halfway between cells, each cell scores about 5 while about 40 of
the 1,024 candidates score 9.2 on pairs of background words in the central
entries. Fine passes use the table as written, one entry per bin.

Passes
~~~~~~

Every pixel runs the same passes, with ``LANES`` candidates per pass. The
design has 20 lanes (see below).

- **Coarse.** 1,024 candidates ``r = 64c`` for ``c = 0 .. 1023``, in 64-bin
  (2.4 m) steps over 2.46 km. This takes ``ceil(1024/LANES)`` passes, 52 at 20
  lanes. The last pass holds candidates 1,020 to 1,039, so lanes 4 to 19 are
  disabled. They score nothing, and the drain writes none of their pairs.
- **Peak search.** ``c1`` is the candidate with the best coarse score, the lowest
  ``c`` on a tie. ``c2`` is the best candidate with ``|c - c1| >= SEP``, again
  the lowest ``c`` on a tie. SEP is in coarse steps, 1 to 511, so such a
  candidate always exists among the 1,024. The fallback ``c2 = c1`` for no such
  candidate is kept in the model and the RTL but cannot occur.
- **Fine pass 1** for each peak. ``LANES`` candidates at a step of
  ``q = ceil(128/LANES)`` bins (7 at 20 lanes), ``r = 64c - q*(LANES/2) + q*l``
  for lane ``l``. At 20 lanes this covers ``64c - 70`` to ``64c + 63``.
- **Fine pass 2** for each peak. ``LANES`` candidates at 1-bin steps,
  ``r = r1 - LANES/2 + l``, where ``r1`` is the pass 1 winner. At 20 lanes this
  covers ``r1 - 10`` to ``r1 + 9``, which includes the 7-bin pass 1 step.

Candidates outside 0 to 65,535 are disabled and never win. The winner of a fine
pass is the enabled lane with the best score, the lowest candidate on a tie.
The result of peak A (from ``c1``) and of peak B (from ``c2``) is the winner of
its fine pass 2 and its score. The fine passes run in the order A1, B1, A2, B2.

A pixel with no stored word (its start word failed the range check and nothing
followed) runs no pass and gives a record with zero ranges and scores.

The reference model is bit-exact with these rules. Its own tests place a
Gaussian pulse (sigma 2 bins, 100 signal and 156 background words) at each of
the 64 offsets of coarse cells 300 and 1,009. All 128 ranges land within one
bin, while the coarse window taken from the pulse table instead of the flat
one misses 31 of them.

Units and levels
----------------

The chip ``lrp_chip`` holds the pads, the core ``u_core`` (``lrp_core``), the
partition ``u_lanes`` (``lrp_lanes``) and the monitor ``u_ptmon``
(``lrp_ptmon``), which is a black box. The partition sits directly in the chip,
beside the core, and the core brings the ``bc_*``, ``ph_*``, ``wt_*`` and
``sc_*`` buses out as ports. Inside the core, ``u_engine`` (``lrp_engine``) holds
the pass machinery and all nine SRAM wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 44

   * - module
     - instance
     - clock
     - function
   * - ``lrp_ts_capture``
     - ``u_core/u_ts_capture``
     - TS_CLK
     - input registers for TS_D and TS_VLD, placed at the west pads
   * - ``lrp_ts_fifo``
     - ``u_core/u_ts_fifo``
     - TS_CLK, CLK
     - asynchronous FIFO of 16 words, Gray pointers, flop storage
   * - ``lrp_ingest``
     - ``u_core/u_ingest``
     - CLK
     - pixel framing, bank claim, range check, 512-word cap, drop counters, bank writes
   * - ``lrp_bg_estimator``
     - ``u_core/u_bg_estimator``
     - CLK
     - per-period counts, background level and table index
   * - ``lrp_spi_slave``
     - ``u_core/u_spi_slave``
     - SCLK, CLK
     - SPI mode 0 shift logic, request toggle with held data, ``spi_lock``
   * - ``lrp_reg_file``
     - ``u_core/u_reg_file``
     - CLK
     - registers, counters, status and IRQ
   * - ``lrp_result_port``
     - ``u_core/u_result_port``
     - CLK, RES_CLK_DIV
     - two-record buffer, clock divider, serializer and RES pad registers
   * - ``lrp_engine``
     - ``u_core/u_engine``
     - CLK
     - the units below, the nine SRAM wrappers, S1 and S2
   * - ``lrp_sequencer``
     - ``u_core/u_engine/u_sequencer``
     - CLK
     - bank roles, job order, pass schedule, timestamp reads, result records
   * - ``lrp_phase_gen``
     - ``u_core/u_engine/u_phase_gen``
     - CLK
     - window starts of every lane and period for the next pass
   * - ``lrp_table_loader``
     - ``u_core/u_engine/u_table_loader``
     - CLK
     - the next pass's shadow weight table, flat for coarse passes
   * - ``lrp_weight_arbiter``
     - ``u_core/u_engine/u_weight_arbiter``
     - CLK
     - weight SRAM shared by the table loader and the host
   * - ``lrp_drain``
     - ``u_core/u_engine/u_drain``
     - CLK
     - lane scores into the score banks or into ``refine``
   * - ``lrp_peak_finder``
     - ``u_core/u_engine/u_peak_finder``
     - CLK
     - two scans of a pixel's coarse scores for ``c1`` and ``c2``
   * - ``lrp_refine``
     - ``u_core/u_engine/u_refine``
     - CLK
     - best of the ``LANES`` scores of each fine pass
   * - ``lrp_lanes``
     - ``u_lanes``
     - CLK
     - broadcast registers, active and shadow weight table, lane array, drain select
   * - ``lrp_lane``
     - ``u_lanes``, ``LANES`` copies
     - CLK
     - residual, wrap, window test, weight select, 25-bit accumulate, score register
   * - ``lrp_ptmon``
     - ``u_ptmon``
     - none
     - process and temperature monitor, black box

The sequencer describes each pass to ``phase_gen`` and the table loader, which
fill the lanes' shadow registers, and starts the pass when both are ready. The
drain moves the lane scores of a finished pass into the score banks (coarse) or
into ``refine`` (fine).

Every SRAM, clock gate, clock mux, clock buffer and synchronizer sits behind a
wrapper (``lrp_sram_ts``, ``lrp_sram_score``, ``lrp_sram_weight``,
``lrp_clock_gate``, ``lrp_clock_mux``, ``lrp_clock_buffer``, ``lrp_sync``,
``lrp_reset_sync``). Only these instantiate kit cells. The SRAM BIST pins are tied off, ``A_BM`` is all ones and ``A_DLY`` is
tied to 1.

``LANES`` is a parameter of ``lrp_lanes`` and ``lrp_engine``, accepted from 12
to 24 and even only, because the drain and the phase writes move two lanes per
cycle. The plan started at 16, the only value in the range that divides 1,024.
The first synthesis of the partition gave 13,301 cells at 16 lanes
(lanes-synth-1) against the specification's estimate of 17,000, so we moved to
20 lanes, which gave 16,262 cells (lanes-synth-2) and 16,007 with ``lrp_lane``
built once and kept whole (lanes-synth-3). At about 740 cells a lane, 22 lanes
would give about 17,700 on the flat synthesis (an estimate), slightly farther
from 17,000 than 20. The RTL sets ``LANES`` = 20 in ``lrp_chip``. The last coarse pass has disabled
lanes, and the throughput target becomes the formula below with the rounded-up
pass count.

Pixel pipeline and memories
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 8 32

   * - memory
     - macro
     - count
     - use
   * - timestamp banks
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 4
     - one pixel each (``ts_bank[0].u_bank`` to ``ts_bank[3].u_bank``)
   * - coarse score banks
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - two pixel buffers of two banks (``score_bank[0].u_bank`` to
       ``score_bank[3].u_bank``)
   * - weight tables
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - 16 tables of 16 entries at address ``{index, entry}`` (``u_weight``)

A timestamp bank moves through the roles free, ingest, waiting, coarse and fine,
and back to free. ``ingest`` claims a free bank at a pixel start and writes the
pixel's stored words at addresses 0 to 511. At the close the bank waits for its
coarse passes. Banks are claimed in turn, so pixels keep their order through
every stage. Each bank has exactly one role at a time, so a single-port SRAM
never sees two requesters. A pixel that starts while no bank is free is dropped
whole and counted. Its pixel number is still used up.

Coarse score ``c`` goes to bank ``c[0]`` of the pixel's buffer at word
``c[9:1]``. The drain writes an even and an odd candidate in the same cycle,
one into each bank of the buffer, and the peak finder reads both banks in
parallel. The other buffer holds the previous pixel's scores while they are
searched.

Pixels move through three stages at once: ingest of pixel n+2, coarse passes of
pixel n+1, and the peak search and fine passes of pixel n. One processing slot
runs the coarse passes of n+1 while ``peak_finder`` scans the other buffer for
pixel n, then the four fine passes of n. The rules that keep the banks and
buffers apart are:

- The peak search of a pixel starts only when the drain of its last coarse
  pass has been written.
- A1 starts only when ``c1`` is known, and B1 only when ``c2`` is known, because
  their phase sets are computed from them.
- A2 and B2 start only when the A1 and B1 winners are known, for the same
  reason.
- The record of a pixel is closed after the drain of B2.

Coarse and fine jobs alternate while both have work. When no pixel waits for
coarse passes, the slot runs only the peak search and fine passes, so the last
pixel of a burst is not held back. When one does wait, the fine passes of pixel
n follow the coarse passes of n+1, so the record of n can be delayed by up to
52 x 512 = 26,624 CLK cycles behind a 512-word pixel. In the testbench's sizes
run the record of the first 512-word pixel leaves about 17 us before that of
the second, after the second's coarse passes.

The weight SRAM is shared by the table loader and the SPI port. The loader wins
a request in the same cycle, but only once: the host access goes first in the
next cycle, so it waits at most one CLK cycle. The loader fills the shadow table
for each pass. It keeps the copy for the next pass when that pass uses the same
table in the same form (the 52 coarse passes of a pixel load their flat table
once), and a host write to the weight SRAM discards the copy, so the next pass
loads the table again.

Lane pipeline
-------------

The path from a timestamp bank read to every accumulator is exactly 7 cycles,
the same for every lane, because the sequencer ends passes by count.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - level
     - register
   * - S0
     - core
     - bank address, sampled by the SRAM
   * - S1
     - core
     - bank output register beside the SRAM pins, with no logic ahead of it
       (6.4 ns clock to output at slow)
   * - S2
     - core
     - bank select, the ``bc_*`` outputs of the core
   * - S3
     - lanes
     - partition input register
   * - S4
     - lanes
     - replica of the broadcast, one per group of four lanes
   * - S5
     - lanes
     - select ``e`` by period, ``t - e`` and ``t - e + P`` in parallel, pick by
       sign, window test ``d < 16 << s``, entry index ``d >> s``
   * - S6
     - lanes
     - 16:1 weight select
   * - S7
     - lanes
     - ``acc <= first ? w : acc + w`` on 25 bits, and on ``last`` the same sum
       also loads the score register

The ``first`` and ``last`` markers travel with the first and last cycle of every
pass, whether or not the cycle carries a word. Every pass is therefore captured
without waiting for a later pass.

Each lane holds an active and a shadow set of four 13-bit window starts and an
enable. The active set is loaded from the shadow on the edge at which the pass's
first cycle enters S4, so S5 sees the new starts with that cycle. The active
weight table is loaded from its shadow on the edge at which that cycle enters
S5. ``phase_gen`` writes the shadow set during the previous pass, all four
periods at once, two lanes per cycle, so a set takes ``LANES/2`` cycles (10).
The score registers are drained through two ports, an even and an odd lane per
cycle, so a drain also takes ``LANES/2`` cycles.

Pass schedule and throughput
----------------------------

Start rule
~~~~~~~~~~

A pass may start only when both of these hold:

- Its phase shadow set and its weight shadow table are complete.
- Its last cycle cannot reach S7 before the previous pass's drain has ended.

A pass over a pixel with ``T`` stored words lasts ``max(T, MIN_PASS)`` cycles.
Cycles past the last word carry only the markers. ``MIN_PASS`` is chosen in the
engine so that the second condition always holds. The sequencer takes the
larger of ``LANES/2`` and 8, which is 10 at 20 lanes. ``LANES/2`` is enough when
the drain starts in the cycle after the score registers load, because the
following pass's ``last`` then reaches S7 on the edge that takes the last pair.
The floor of 8 comes from the sequencer, which holds a finished pass's
description for 7 cycles after its last read until the drain takes it.

The second condition was added for a long pass followed by a one-word pass. If
B2 of a 256-word pixel is followed at once by a coarse pass of a one-word pixel,
that pass's ``last`` reaches S7 one cycle after B2's and reloads every score
register before the drain has read them. A stream of equally short pixels does
not show the fault, because the phase loads already space such passes by
``LANES/2`` cycles.

Throughput
~~~~~~~~~~

There are ``ceil(1024/LANES) + 4`` passes per pixel, 56 at 20 lanes, and they
run back to back, one stored word per cycle. A pixel of ``T`` words costs at
most

    ``(ceil(1024/LANES) + 4) * T + 200`` CLK cycles,

which is 56 x 256 + 200 = 14,536 cycles at ``T = 256``. The specification's
target of 17,608 cycles, written for 16 lanes, stays the locked goal and is met
with room. The testbench measures the cost as ``FIGURE pixel_cycles N``, the
steady-state number of CLK cycles between successive result records in the
workload run, and fails the run above the bound for its own lane count.

At ``T = 256`` the passes alone take 14,336 cycles. The table load before A1
(about 17 cycles) and the wait for the pass 1 winner before A2 (about 25
cycles) are hidden under passes of 256 cycles, and so is the peak search. The
200 cycles are therefore left for gaps between passes, at most 3 cycles per
pass (168 cycles). The workload run measures 14,336 cycles, exactly 56 x 256,
so the passes run with no gap at all (sign-off's bench check).

Short pixels and ``T_min``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Below some length ``T_min`` the formula cannot hold. We derive it from the
fixed costs of the schedule at 20 lanes. Latencies are counted from the cycle in
which a pass's last word is at S0.

- **Score writes.** The 1,024 coarse scores are written at two per cycle into
  the two single-port banks of a buffer, 512 cycles per pixel. Each coarse
  pass drains in ``LANES/2`` = 10 cycles under the following pass, so a coarse
  pass cannot be shorter than 10 cycles. No design meets the formula at
  ``T <= 5``, since 56 x 5 + 200 = 480 is below the 512 write cycles.
- **Phase load.** A shadow set takes ``LANES/2`` = 10 cycles and can only be
  written after the current pass has moved its set to active, so again a pass
  lasts at least 10 cycles. We write ``T' = max(T, 10)``, which is also
  ``MIN_PASS``.
- **Fine table.** The fine table (16 entries, one per cycle, after an SRAM read)
  can only be written after the last coarse pass has taken its flat table into
  the active registers. A1 therefore starts at least 17 cycles after the start
  of the last coarse pass, which adds ``max(0, 17 - T')``.
- **Fine pass 2 waits for the pass 1 winner.** The last word of A1 reaches S7
  after 7 cycles, the drain takes 10, ``refine`` registers the winner 1 cycle
  later and ``phase_gen`` writes the A2 set in the next 10. A2's first cycle
  enters S4 three cycles after it starts, so A2 can start 26 cycles after A1's
  last cycle. B1 runs in between, which adds ``max(0, 25 - T')``. B2 then
  follows A2 without a further wait, since it is one pass behind B1.
- **Peak search.** The two scans read the 1,024 scores of a buffer at two per
  cycle, 512 cycles each plus 2 cycles of read latency. The search starts 19
  cycles after the last word of the pixel's last coarse pass, once the drain has
  been written, so ``c2`` is registered 1,047 cycles after that word. B1's phase
  set takes 10 more cycles and B1's first cycle enters S4 three cycles after it
  starts, so B1 can start 1,054 cycles after that word. In the schedule B1 of
  that pixel starts one slot plus ``T' + max(0, 17 - T') + 1`` cycles after the
  word, so the slot must last at least ``1,053 - T' - max(0, 17 - T')`` cycles.

The steady-state cost of one pixel is then the larger of the passes with their
waits and the peak search floor,

    ``S(T) = max(56 T' + max(0, 17 - T') + max(0, 25 - T'), 1,053 - T' - max(0, 17 - T'))``

plus the gaps between passes. For ``T' <= 17`` the floor is 1,036 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 16 16 22

   * - ``T``
     - passes and waits
     - peak search floor
     - ``S(T)``
     - formula
     - measured (bench)
   * - 256
     - 14,336
     - 797
     - 14,336
     - 14,536
     - 14,336 (workload)
   * - 19
     - 1,070
     - 1,034
     - 1,070
     - 1,264
     -
   * - 18
     - 1,015
     - 1,035
     - 1,035
     - 1,208
     -
   * - 16
     - 906
     - 1,036
     - 1,036
     - 1,096
     - 1,035 (short)
   * - 15
     - 852
     - 1,036
     - 1,036
     - 1,040
     - 1,035 (short-pixel check)
   * - 14
     - 798
     - 1,036
     - 1,036
     - 984
     - 1,035 (short-pixel check)
   * - 10
     - 582
     - 1,036
     - 1,036
     - 760
     -

The passes are the bound from ``T = 19`` up, where 52 coarse passes cover the
peak search. From 15 to 18 words the peak search stretches the slot to about
1,036 cycles, which still fits the 200-cycle allowance, by only 4 cycles at 15
words. At 14 words and below the formula no longer holds, so we take ``T_min``
= 15 words. Below it a pixel costs about 1,036 CLK cycles whatever its length,
because the two scans of the peak search are the bound. The score writes (512
cycles) and the phase loads are never the bound at 20 lanes.

The latencies above are the planned ones, taken to 20 lanes. The testbench's
short run (twelve pixels of 16 words) measures 1,035 CLK cycles per pixel, one
below the derived floor, and the workload run measures 14,336 (both in
sign-off's bench check). The short-pixel check (checks-short-pixels) measures
1,035 cycles at 1, 2, 4, 8, 14 and 15 words as well, so the floor holds at
every length measured and the formula holds at 15 words with 5 cycles to spare.
It holds lengths below ``T_min`` to 1,096 cycles, the floor plus the 60 cycles
that the formula leaves above it at 16 words.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - clock
     - source
     - period
     - domain
   * - CLK
     - CLK pad
     - 8.333 ns
     - core, SRAMs, lanes
   * - TS_CLK
     - TS_CLK pad
     - 10 ns
     - capture registers and FIFO write side, asynchronous to CLK
   * - SCLK
     - SCLK pad
     - 40 ns
     - SPI shift logic, asynchronous to CLK
   * - RES_CLK_DIV
     - CLK / 2, generated on a buffer after the divider register
     - 16.667 ns
     - RES pad registers
   * - RES_CLK
     - generated on the RES_CLK port from RES_CLK_DIV
     - 16.667 ns
     - forwarded with RES_D and RES_VLD

Setup uncertainty is 3% of each period (0.25, 0.30, 1.2, 0.5 and 0.5 ns in the
order of the table). Hold uncertainty is 0.05 ns. OCV is 5% late and early at
every corner.

Crossings
~~~~~~~~~

- TS_CLK to CLK through ``ts_fifo``, with Gray pointers and two-flop
  synchronizers. TS_CLK writes at most one word per 10 ns. The CLK side reads
  one word per cycle, because ``ingest`` closes a pixel and claims the next
  bank in the same cycle. Only a start word that meets a bank claim waits one
  cycle, and since every claim takes a free bank, at most four such waits come
  close together. The FIFO therefore never fills in operation. In the
  testbench's counters run, 65,800 one-word pixels sent back to back use every
  pixel number.
- SCLK to CLK by a toggle request with held address and data. Read data goes
  back from CLK to SCLK held under the same handshake, and read frames carry a
  turnaround byte to give the CLK side time.
- CLK to RES_CLK_DIV is synchronous, since RES_CLK_DIV is divided from CLK.

SPI
~~~

The SPI port runs in mode 0. SPI_MOSI and SPI_CS_N are sampled on SCLK rising
edges, and the master changes SPI_MOSI on falling edges. SPI_MISO is launched on
SCLK rising, the edge at which the master samples the previous bit. The SCLK
domain therefore uses the rising edge only.

An earlier plan captured SPI_MOSI on the falling edge. That puts the last bit of
a frame on the same falling edge from which the master raises SPI_CS_N with a
0 ns minimum delay, and SPI_CS_N clears the shift state through a pad and a gate
while SCLK still has to pass its tree, so the write can be lost. The register
write is now requested on the 24th rising edge, and the request toggle and its
held data are cleared only by RST_N, never by SPI_CS_N.

The rising-edge capture leaves 2 ns at the pins for the 18 ns board delay (see
the board budgets below). The clock tree stage therefore places a chain of
delay cells (about 2.0 ns at slow) between the SCLK pad and its clock mux, which
moves every SPI register's edge later by that much. SPI_MISO, launched from the
same tree, has time to spare, and the test modes take CLK at the mux's other
input.

Resets
~~~~~~

RST_N asserts asynchronously in every domain. It is released through
``lrp_reset_sync`` in CLK and in TS_CLK. The lanes get the synchronized CLK
reset from the core.

The SPI shift state is held in reset while RST_N is low and while SPI_CS_N is
high, so every frame counts its bits from its first SCLK edge. The flag
``spi_lock`` is set asynchronously by RST_N low and cleared in the CLK domain
once RST_N is released and the synchronized SPI_CS_N has been seen high. Its
release crosses into SCLK through a two-flop synchronizer, which each frame
samples once, at its 7th SCLK rising edge, into an enable that gates the
frame's request and read data. A frame is therefore taken or ignored whole, and
a frame in progress when RST_N rises always finds the lock set. The shift
state leaves reset on an SPI_CS_N falling edge with SCLK low, and timing checks
that release as recovery against SCLK rising.

The test-mode bypass of each reset, behind the CLK and TS_CLK synchronizers
and for the SPI frame reset, is a kit multiplexer cell. With TEST_MODE held at
0 it closes RST_N off the domain's clears in the netlist, so sign-off's reset
crossing check follows RST_N only into the synchronizers.

The weight SRAM is the one memory whose contents outlive RST_N, since the host
writes the tables once. Its enable, write, address and data are decoded from the
weight arbiter's request registers and from the table loader's control, table
index and read counter. These registers, and the register file's WT_DATA request,
write data and WT_ADDR one edge ahead of them, are cleared by
``lrp_reset_sync_clocked`` in ``lrp_chip_1k``, and by two spare flops and a spare
multiplexer wired the same way in release 1.6 (metal revision 3). It takes RST_N
through two flops with no asynchronous clear, so
its clear asserts and releases just after a CLK edge, and both are timed as
recovery and removal. The macro's inputs therefore change only just after a CLK
edge, provided the clear, through the registers' clear-to-output arcs, settles
at every input of the macro before the next edge's setup limit. Sign-off's
timing leaves those arcs out, so ``make check-reset-arcs`` times them at slow
and fast. On ``lrp_chip_1k``'s layout the clear settles with +1.483 ns to spare
at slow and holds with +0.517 ns at fast (derivative-signoff-3). In metal
revision 3 the five registers whose clear reaches A_WEN through the loader's
request and the host's grant take the multiplexer's output directly, which
gives +0.270 ns at 150 MHz and +1.936 ns at 120 MHz at slow (reset-arcs-1).

The CLK domain's own clear, which asserts as soon as RST_N falls, still reaches
the registers ahead of these, so it can hand the register file a request whose
address or data is half cleared. Such a request is taken on some edge k at the
earliest, reaches the arbiter on edge k+1 and the macro on edge k+2. The
synchronizer's first flop takes RST_N from its pad, ahead of the reset
synchronizer, the reset tree and the clear of the register that disturbs the
request, so it has seen RST_N low by edge k, or by edge k+1 if RST_N fell within
its setup and hold window at k, in which case the disturbance also comes after
k. ``make check-reset-race`` times this race on each layout, at slow and fast
with the clear arcs enabled. It compares the longest path from RST_N to the
first flop's D, plus that flop's setup time, with the shortest path from RST_N
through the CLK domain's clear to the D of any register that the clocked clear
clears, or to the enable of the clock gate that clocks one
(``scripts/reset_race.tcl``). The margin is +1.372 ns at slow and +0.522 ns at
fast on ``lrp_chip_1k``'s layout (derivative-signoff-3), and +2.763 ns and
+1.011 ns in metal revision 3 (release-10). The clocked clear comes just after edge k+1
or k+2, before the macro can take the request. A WT_DATA write that is in flight when RST_N falls is thus
written whole or not at all, and no other entry changes. The clocked clear
releases on the second or third CLK edge after RST_N rises, at most one edge
apart from the rest of the CLK domain, and nothing asks for the weight SRAM in
the first 8 CLK cycles after that. In the test modes the bypass gives these
registers the CLK domain's reset, which RST_N then clears at once.

The eight timestamp and score SRAMs take their inputs from registers under the
CLK domain's clear, so RST_N falling can change one of their entries. Each is
written before it is read after a reset, so nothing of them is used.
``make check-reset-crossing`` traces every SRAM input back to its registers and
their clears, with TEST_MODE and SCAN_EN held at 0, and fails when a register
that drives the weight SRAM is cleared by a reset that asserts asynchronously.

A soft reset (CTRL.SOFT_RESET) clears the CLK-domain datapath only. It flushes
``ts_fifo`` by moving the read pointer to the synchronized write pointer and
never resets a crossing's pointers. The reset lengths and what each reset does
at the ports are given in the interface specification.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - mode
     - TEST_MODE
     - SCAN_EN
     - clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - CLK at 40 ns, TS_CLK and SCLK domains clocked from CLK
   * - capture
     - 1
     - 0
     - CLK at 40 ns, TS_CLK and SCLK domains clocked from CLK

In the test modes the TS_CLK and SCLK domains take CLK through
``lrp_clock_mux``. Each domain's reset comes from RST_N through a TEST_MODE mux
after its synchronizer, and SPI_CS_N does not reset the SPI state, so shifting
never clears a chain. The RES_CLK_DIV divider keeps running from CLK.

There are eight scan chains with scan-in on TS_D[7:0] and scan-out on
RES_D[7:0]. Chain ``i`` runs from the TS_D[i] pad through core segment ``i``,
into ``u_lanes.scan_in[i]``, through lanes segment ``i``, out of
``u_lanes.scan_out[i]`` and through the core's TEST_MODE mux to the RES_D[i]
pad. The segments of the eight chains are balanced within 10%. Lockup latches
join domains, and no chain ends on the first stage of a synchronizer. Chains are
stitched after placement, so the RTL holds no scan flops. The planned
estimate was about 5,200 flops. The routed chip has chains of 937 to 939 flops
and lockup latches, of which 532 or 533 lie in the partition (checks-scan), so a
load shifts in about 38 us at 25 MHz.

Pads and bond map
-----------------

The package is an 80-lead QFN with 55 bonded pads and 3.3 V I/O. The I/O cells
are 80 x 180 um and the corners 180 x 180 um. Leads are numbered
counter-clockwise from the north end of the west side: 1 to 20 on the west
(north to south), 21 to 40 on the south (west to east), 41 to 60 on the east
(south to north) and 61 to 80 on the north (east to west).

The pads of a side are placed in the order of the tables below, and they bond
in that order to consecutive leads centred on the side, so no two bond wires
cross. The west side uses all 20 leads. The other sides leave their end leads
unconnected: 21 to 24 and 37 to 40 on the south, 41 and 59 to 60 on the east,
61 to 67 and 74 to 80 on the north. The pad ring spreads the pads of a side
between its corners and fills the gaps with I/O fillers.

Every clock pad sits between the core supply pair of its side, so its
neighbours do not switch. The ten RES outputs (16 mA into 10 pF) lie between
the two east I/O supply pairs, in groups of at most five between supply pads.
MON_A
and MON_B sit at the east end of the north side, next to the keep-out, with
MON_A to the west. A core VDD or I/O VDD pad breaks the contact spacing rule
(Cnt.b) where it abuts another pad, so each gets a 5 um filler on both sides.

.. list-table:: West, north to south
   :header-rows: 1
   :widths: 10 24 26 40

   * - lead
     - pad
     - cell
     - instance
   * - 1
     - TS_D[15]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_15``
   * - 2
     - TS_D[14]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_14``
   * - 3
     - TS_D[13]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_13``
   * - 4
     - TS_D[12]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_12``
   * - 5
     - TS_D[11]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_11``
   * - 6
     - TS_D[10]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_10``
   * - 7
     - TS_D[9]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_9``
   * - 8
     - TS_D[8]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_8``
   * - 9
     - VSS
     - sg13g2_IOPadVss
     - ``u_pad_vss_west``
   * - 10
     - TS_CLK
     - sg13g2_IOPadIn
     - ``u_pad_TS_CLK``
   * - 11
     - VDD
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_west``
   * - 12
     - TS_VLD
     - sg13g2_IOPadIn
     - ``u_pad_TS_VLD``
   * - 13
     - TS_D[7]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_7``
   * - 14
     - TS_D[6]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_6``
   * - 15
     - TS_D[5]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_5``
   * - 16
     - TS_D[4]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_4``
   * - 17
     - TS_D[3]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_3``
   * - 18
     - TS_D[2]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_2``
   * - 19
     - TS_D[1]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_1``
   * - 20
     - TS_D[0]
     - sg13g2_IOPadIn
     - ``u_pad_TS_D_0``

.. list-table:: South, west to east
   :header-rows: 1
   :widths: 10 24 26 40

   * - lead
     - pad
     - cell
     - instance
   * - 25
     - TEST_MODE
     - sg13g2_IOPadIn
     - ``u_pad_TEST_MODE``
   * - 26
     - SCAN_EN
     - sg13g2_IOPadIn
     - ``u_pad_SCAN_EN``
   * - 27
     - IOVSS
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_south``
   * - 28
     - IOVDD
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_south``
   * - 29
     - RST_N
     - sg13g2_IOPadIn
     - ``u_pad_RST_N``
   * - 30
     - VSS
     - sg13g2_IOPadVss
     - ``u_pad_vss_south``
   * - 31
     - CLK
     - sg13g2_IOPadIn
     - ``u_pad_CLK``
   * - 32
     - VDD
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_south``
   * - 33
     - SCLK
     - sg13g2_IOPadIn
     - ``u_pad_SCLK``
   * - 34
     - SPI_CS_N
     - sg13g2_IOPadIn
     - ``u_pad_SPI_CS_N``
   * - 35
     - SPI_MOSI
     - sg13g2_IOPadIn
     - ``u_pad_SPI_MOSI``
   * - 36
     - SPI_MISO
     - sg13g2_IOPadOut16mA
     - ``u_pad_SPI_MISO``

.. list-table:: East, south to north
   :header-rows: 1
   :widths: 10 24 26 40

   * - lead
     - pad
     - cell
     - instance
   * - 42
     - IRQ
     - sg13g2_IOPadOut16mA
     - ``u_pad_IRQ``
   * - 43
     - IOVSS
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_east_0``
   * - 44
     - IOVDD
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_east_0``
   * - 45
     - RES_D[0]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_0``
   * - 46
     - RES_D[1]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_1``
   * - 47
     - RES_D[2]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_2``
   * - 48
     - RES_D[3]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_3``
   * - 49
     - VSS
     - sg13g2_IOPadVss
     - ``u_pad_vss_east``
   * - 50
     - RES_CLK
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_CLK``
   * - 51
     - VDD
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_east``
   * - 52
     - RES_D[4]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_4``
   * - 53
     - RES_D[5]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_5``
   * - 54
     - RES_D[6]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_6``
   * - 55
     - RES_D[7]
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_D_7``
   * - 56
     - RES_VLD
     - sg13g2_IOPadOut16mA
     - ``u_pad_RES_VLD``
   * - 57
     - IOVDD
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_east_1``
   * - 58
     - IOVSS
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_east_1``

.. list-table:: North, east to west
   :header-rows: 1
   :widths: 10 24 26 40

   * - lead
     - pad
     - cell
     - instance
   * - 68
     - MON_B
     - sg13g2_IOPadAnalog
     - ``u_pad_MON_B``
   * - 69
     - MON_A
     - sg13g2_IOPadAnalog
     - ``u_pad_MON_A``
   * - 70
     - IOVSS
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_north``
   * - 71
     - IOVDD
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_north``
   * - 72
     - VSS
     - sg13g2_IOPadVss
     - ``u_pad_vss_north``
   * - 73
     - VDD
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_north``

Floorplan
---------

Die and core
~~~~~~~~~~~~

The west side carries 20 pads, the most of any side, and sets the pad ring:

- The pads take 20 x 80 um, plus the two 5 um fillers beside the west VDD pad,
  which is 1,610 um.
- With the corners the pad ring is 1,610 + 2 x 180 = 1,970 um.
- The I/O cells carry no bond pad, so a 70 x 70 um bond pad sits outside each
  cell, and the seal ring outside that, 140 um per side in all.
- The pad-limited die is therefore 1,970 + 2 x 140 = 2,250 um.
- The pad cells take 180 um and the core ring a 35 um gap on each side, so the
  core starts 140 + 180 + 35 = 355 um inside the die.

The floorplan takes the larger of the pad-limited die and the die that the
cells need at the 52% target, rounded up to 10 um. The cell and macro area of
the chip's netlist after the scan swap, with the partition counted by its own
cells, is 1,286,378 um². At 52% with the 400 x 400 um keep-out this needs a core
of sqrt(1,286,378 / 0.52 + 160,000) = 1,623 um, and a die of
1,623 + 2 x 355 = 2,333 um, rounded up to 2,340 um. The die is therefore area-limited:

- die 2,340 x 2,340 um, 5,475,600 um², square,
- core 2,340 - 2 x 355 = 1,630 um (1,629.6 um on the site grid), starting at
  355.2 um in die coordinates.

The outline was set by chip-place-4, the first placement against the
partition's 20-lane views, and is fixed at RTL freeze. The 16-lane netlist of
chip-place-2 had needed 2,300 um. Both exceed the pad-limited 2,250 um, because
the logic outside the partition came out larger than planned (about
335,000 um² of cells after the scan swap in chip-place-2, against the 273,000
estimated from 13,000 cells) and the partition grew with its 20 lanes.

Utilization
~~~~~~~~~~~

Utilization is standard-cell plus macro area over the core area less the
keep-out. The partition counts with its own cells, as in the flat chip. Spare
cells of both levels are left out and reported apart, so the figure stays that
of the design's own cells. The figures below are those of the utilization check
on the placed chip (checks-utilization, chip-spares-1).

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - item
     - area (um²)
     - derivation
   * - core
     - 2,654,912
     - extent of the rows, 1,629.4 um square
   * - keep-out
     - 160,000
     - 400 x 400
   * - available
     - 2,494,912
     - core less keep-out
   * - timestamp banks
     - 181,237
     - 4 x 236.8 x 191.34
   * - score banks
     - 318,880
     - 4 x 416.64 x 191.34
   * - weight SRAM
     - 28,127
     - 236.8 x 118.78
   * - partition cells
     - 425,669
     - routed partition, spares excluded
   * - other cells
     - 356,513
     - placed chip, pads, fill and spares excluded
   * - total
     - 1,310,426
     - 52.5% of the available area
   * - spare cells, apart
     - 15,771
     - 700 at the chip and 360 in the partition, 0.63% of the available area

The check allows one point above the 52% target for the buffers that repair adds
after the outline is fixed. The routed chip reads 53.3%, which the check does
not judge. Counted by its outline rather than its cells, the partition makes the
top-level placer see about 61%.

Placement
~~~~~~~~~

Coordinates are from the core's south-west corner, rounded to the micron, as
placed by the macro script in the routed chip (6_final of 3f338ba). The script
finds the objects by query and derives every place from the sizes and the
channel width.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - block
     - place and size
     - notes
   * - keep-out
     - x 1,230 to 1,630, y 1,229 to 1,630
     - all layers, holds ``u_ptmon``, with MON_A and MON_B pads on the north side
       next to it
   * - west strip
     - x 0 to 120
     - ``ts_capture``, ``ts_fifo``, ``ingest`` next to the west pads
   * - timestamp banks
     - 2 x 2 group, x 156 to 669, y 424 to 902
     - upper pair R0, lower pair MX, so all pins face a shared horizontal
       channel of 97 um holding the S1 registers and bank select, centred on
       the partition's ``bc_*`` pins
   * - ``u_lanes``
     - 800 x 800 um, x 709 to 1,509, y 310 to 1,110
     - ``bc_*`` pins on the west edge facing the timestamp banks, ``sc_*`` on the
       north edge, ``ph_*``, ``wt_*``, ``cfg_*``, the clock, reset and scan pins
       on the south edge, and ``metal_revision`` at the south edge's west end,
       nearest the register file
   * - score banks
     - 2 x 2 group, x 316 to 1,190, y 1,149 to 1,630
     - under the north edge, west of the keep-out, pins facing a channel that
       holds the score store and ``peak_finder``
   * - weight SRAM
     - x 1,198 to 1,435, y 151 to 270
     - MX with pins north, under the partition's ``wt_*`` pins
   * - south band
     - y 0 to about 300
     - ``sequencer``, ``phase_gen``, ``bg_estimator``, ``refine``, ``reg_file``,
       ``spi_slave`` near the south pads
   * - east strip
     - x 1,510 to 1,630, below the keep-out
     - ``result_port`` next to the RES pads

The timestamp group is 2 x 236.8 um plus a 40 um channel wide (514 um) and
2 x 191.34 um plus the 97 um channel high (480 um). The score group is
2 x 416.64 + 40 = 874 um wide and 480 um high. Its east edge lies one 40 um
channel west of the keep-out, and the partition's north edge one channel below
it. Macros use R0 and MX only, so their Metal4 supply pins stay upright and meet
the Metal5 straps. Channels between macros are at least 40 um, and those up to
80 um wide get soft blockages.

The partition's outline follows from its cells. Its side is derived from the
cell area after the scan swap, grown by 10% for the tree, port buffers and
repair (measured from placement to routing at 16 lanes), at 70% utilization:
391,537 um² at 20 lanes asks for 792 um with the core margin, which we round up
to 800 x 800 um (lanes-floorplan-2). The 720 um outline of the 16-lane plan
refused the 20-lane netlist. The routed partition holds 423,356 um² of cells,
67.7% of its core (lanes-route-3). It has 4,257 flops (lanes-synth-3).

Spare cells
-----------

Both levels carry islands of spare cells, so that a late fix can be made in
metal alone. Every logic cell must lie within about 100 um of a spare flop,
mux, NAND, NOR and inverter, and the spares must be 1.5 to 3% of the placed
cells of each level. The reach is measured from the centre of each logic cell
(fill, decap, antenna cells and the spares excluded) to the centre of the
nearest spare of each of those five kinds, the farthest kind counting.

Island content
~~~~~~~~~~~~~~

The kinds come from the fixes that this design has needed so far and the ones
it is likely to need. Metal revision 1 moved a revision bit to the other cell of
its tie pair and took no spare. The IRQ_DISABLE trial took a flop, a mux, a NOR
and an inverter of one island (eco-trial-1). A NAND gives the other polarity of
a two-input gate, and a tie-low cell holds the island's own inputs. These six
cells form the small island, 28.8 um long. The large island adds an and-or
gate, a tie-high cell, a second inverter and a 4x buffer, two cells at each
end, so that the six kinds stand at the same places in both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - kind
     - master
     - islands
     - use
   * - ``mux``
     - sg13g2_mux2_1
     - all
     - a new select between two sources
   * - ``nand``, ``nor``
     - sg13g2_nand2_1, sg13g2_nor2_1
     - all
     - two-input gates of both polarities
   * - ``flop``
     - sg13g2_sdfrbpq_1
     - all
     - the scan flop with asynchronous reset that the scan swap uses
   * - ``inverter_a``
     - sg13g2_inv_1
     - all
     - a polarity change
   * - ``tie_low``
     - sg13g2_tielo
     - all
     - the constant on the island's own inputs
   * - ``and_or``, ``tie_high``, ``inverter_b``, ``buffer``
     - sg13g2_a21o_1, sg13g2_tiehi, sg13g2_inv_1, sg13g2_buf_4
     - large
     - an added term, a constant 1, a second inversion and a strong driver

``lrp_lanes`` keeps its ten-cell islands in the order of release-6 (nand, nor,
inverter, ties, inverter, mux, and-or, buffer after the flop), 39.36 um long.

Cells are named ``spare_<NNN>_<kind>`` and their tie nets ``spare_<NNN>_low``
and ``spare_<NNN>_high``, with the island number ``NNN`` counted from 000 row by
row from the south-west. Islands added by a later pass (below) are numbered
after the first ones. At the chip the partition's own islands appear as
``u_lanes/spare_...``. The ECO stage finds the spares by this prefix, and
``make check-spares`` lists them with master, place and orientation in
``build/lrp_chip/spares.csv`` and ``build/lrp_lanes/spares.csv``.

Every input of an island, the flop's CLK and RESET_B included, is on its
``spare_<NNN>_low`` net, so the flop is held in reset and its Q is a known 0.
Every other output is open, and no spare flop is on a scan chain. The
tie_high cell of a large island drives only its own net. The islands are
FIXED, and cells and tie nets are dont_touch. Their clock pin is on a tie
net, so the tree builder never sees them. Repair, the tree, routing, the ECO
stage and fill leave them where they are. ``make check-spares`` holds each
level's final DEF to the spares of the database where they were completed
(master, place, orientation, FIXED, tie nets, open outputs, no scan chain),
and fails on a moved or rewired spare.

Chip islands from the placed logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release-6 put ten-cell islands on a grid of 180 x 160 um with a reach of
140 um, and missed both targets (70 islands, 3.87% of the placed cells, worst
reach 119.4 um). The chip's logic does not fill its core. It lies in the rows
between the SRAMs, the partition and the pad ring, in bands of very different
density, so a grid puts islands where there is no logic and leaves gaps where
the macros cut the rows short. A 100 um reach over every row asked for about
120 islands.

We therefore choose the islands from the placed logic
(``spare_cover`` in ``flow/common/spares.tcl``). After the placement stage's
repair and legalization, every row offers a candidate place every 20 um, off
the macros with their 4 um halo and out of the 40 um strip in front of the
RES pads, which is kept for the pad multiplexers, the RES_CLK delay cell and
the pad registers. A greedy cover takes, in turn, the candidate that reaches
the most logic cells not yet reached within 95 um of each of its five kinds,
first outside the soft-blocked channels between the macros and then inside
them. An island whose cells all lie within reach of others is dropped. The
place in front of the RES_CLK pad counts as a cell, since the clock tree
script sets its delay cells there later.

Legalization then moves the logic off the islands. A second pass adds small
islands for cells that it moved beyond 98 um, and the same pass runs again
after each test-mode hold repair, for the tree's and the repair's cells. The
budget is 510 spare cells, 2.85% of release-6's 17,395 final logic cells. The
islands that serve the most logic cells (each cell counted at its nearest
island) become large while the budget allows and the row has room.

The layout of chip-spares-2 gives this distribution, where the bands are
bounded by the macros (west of the timestamp SRAMs, south of them and of the
partition, the middle between them, north of the partition and east of it):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - band
     - logic cells
     - islands
   * - south (pad registers, sequencer, phase generator, register file)
     - 8,721
     - 32
   * - middle (between the SRAM columns and the partition)
     - 4,510
     - 23
   * - north (score SRAMs, drain and refine)
     - 2,542
     - 16
   * - west (timestamp capture and FIFO)
     - 1,021
     - 6
   * - east (RES pad strip and the weight SRAM)
     - 87
     - 5

The sparse east band takes five islands for 87 cells, which is why most
islands are small. The greedy cover found 80 islands, and the passes after
legalization and hold repair added 2. Three islands are large.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``lrp_lanes``
     - ``lrp_chip`` (own cells)
   * - islands
     - 36 on a 132 um grid
     - 82 (3 large, 79 small)
   * - spare cells
     - 360
     - 504
   * - share of placed cells
     - 1.79% of 20,073
     - 2.76% of 18,237
   * - worst distance, straight
     - 99.0 um
     - 98.1 um

The figures are those of chip-spares-2. The partition keeps its grid, whose
half-diagonal of 93 um bounds the distance to an island's centre, and whose
worst cell lies 99.0 um from the farthest of its five kinds.
The spare maps ``doc/images/lrp_chip_spares.png`` and
``doc/images/lrp_lanes_spares.png`` show each level's islands with a circle of
the reach round each, and would mark any cell beyond it in red. They are
generated from the final DEFs by ``scripts/spare_map.py`` (``make
spare-maps``).

.. image:: images/lrp_chip_spares.png
   :width: 100%

Sign-off judges the spares like any other cell. Structure, equivalence and
the RTL comparison pass with no entry for them, and their open outputs and
tied inputs are not reported. No timed endpoint is added, since every pin of
a spare flop is constant. Their open outputs carry no parasitics, so the flat
checks, the hand-off and the timing page leave them out of their search for
routed nets without parasitics, as they do the idle tie cells of the revision.

Revision ties
~~~~~~~~~~~~~

Each bit of the metal revision is a pair of tie cells in a wrapper
(``u_metal_bit_N``), one tie-high and one tie-low, of which one drives the bit.
The pair is dont_touch, since placement repair otherwise merges nearby tie
cells and drops the idle ones, and the idle cell is placed beside its partner
after repair (``flow/common/revision_ties.tcl``), so that flipping a bit takes a
wire of a few microns. The chip's four pairs lie next to the register file and
the partition's four at the west end of its south edge, beside its
``metal_revision`` pins (integration notes, Revision ties).

Power
-----

There are four core supply pairs (VDD and VSS, one per side) and four I/O pairs
(IOVDD and IOVSS, two on the east and one each on the south and north). The
core ring runs on TopMetal1 and TopMetal2 inside the pad ring. The chip grid has
Metal1 rails, Metal5 horizontal straps (also across every SRAM, whose supply
pins are upright on Metal4), TopMetal1 vertical straps and TopMetal2 horizontal
straps. ``lrp_lanes`` has its own Metal1, Metal5 and TopMetal1 grid with supply
pins on TopMetal1, joined from the chip's TopMetal2. No strap crosses the
keep-out. Signals route on Metal1 to Metal5 only.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The chip grid from the pads to the partition's pins gets 2.0%
and the partition's grid 1.0%, that is 24 mV and 12 mV of the nominal 1.20 V.

We estimate the core's power at about 20 mW at 120 MHz, of which about 9 mW is
the clock to some 5,200 flops, so about 17 mA per rail, about 10 mA of it in
the lanes. This is an estimate, made for the 16-lane plan, and the workload's
activity replaces it at sign-off. The drops below are estimates as well and
use the grid as built: 5 um straps on TopMetal1 and TopMetal2 at a 100 um pitch
in the chip, 2.2 um straps on Metal5 and TopMetal1 at a 75.6 um pitch (20 rows)
in the partition, and 0.44 um Metal1 rails.

- **Chip grid.** The TopMetal straps form a mesh of about 0.35 ohm per square
  (0.0145 and 0.021 ohm per square, times a pitch of 20 widths). A square mesh
  loaded evenly and fed at its edges drops 0.074 x I x R at its centre, 0.4 mV
  at 17 mA. The core ring and the pad connections add a few mV, so we expect
  well under the 24 mV share.
- **Partition.** A Metal1 rail between two via stacks 75.6 um apart carries
  about 5 uA and drops about 0.03 mV. The via stacks from Metal1 to TopMetal1
  add about 0.2 mV, so we expect about 1 mV against the 12 mV share, with room
  for the lanes' local density to be several times the average.

The current density limits of the technology LEF are 1 mA/um on Metal1,
2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1 and 16 mA/um on TopMetal2. A
5 um TopMetal2 strap carries 80 mA, nearly five times the whole core current,
so even one supply pad carrying all of it stays inside the limit. A Metal1 rail
(0.44 mA allowed) carries a few uA. Straps and supply-pad connections are held
to these limits at the workload's power by a project script.

At the workload's power (47.3 mW for the chip, 11.9 mW inside the partition)
sign-off measured a static drop of 0.327% on the chip grid and 0.061% inside
the partition, 0.388% in all against 3%. The worst grid segment carries 25% of
its DC limit at the chip and 15% in the partition (release-1).

Workload power of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 draws 47.2 mW on the workload at the typical corner, 35.26 mW in
the chip's own cells and 11.95 mW in the partition. The split below is from run
power-1 (``make power-breakdown`` on the sign-off power checks of release-3's
layouts). The SRAMs take 3.23 mW of it, and the pads are almost all the
forwarded RES_CLK driving its 10 pF board load.

.. table:: Workload power by component (mW, power-1)

   =============  ======  =========  ======
   component      chip    partition  total
   =============  ======  =========  ======
   clock          9.414   3.202      12.615
   sequential     14.852  6.391      21.244
   combinational  0.286   2.361      2.647
   SRAMs          3.228   0.000      3.228
   pads           7.482   0.000      7.482
   total          35.262  11.954     47.216
   =============  ======  =========  ======

.. table:: The largest units (mW, power-1)

   =================================  =========  =====  ================
   unit                               level      power  flops (gated)
   =================================  =========  =====  ================
   clock tree                         chip       9.41   \-
   RES output pads                    chip       7.45   \-
   lanes (20)                         partition  6.72   3540 (2620)
   nine SRAMs                         chip       3.23   \-
   clock tree and 37 clock gates      partition  3.20   \-
   sequencer                          chip       3.17   665 (0)
   register file                      chip       2.16   417 (0)
   broadcast pipeline (S3 to S6)      partition  1.92   205 (0)
   phase generator                    chip       1.76   405 (0)
   =================================  =========  =====  ================

The chip has no clock gate, and each of its 3,265 working flops takes about 4
to 5 uW at its clock pin whether it loads or not. Most of its units change state
in fewer than 9% of their cycles, the register file in 0.18% and the result
port in 0.02%. The partition gates 3,132 of its 4,293 flops.

Power recovery
~~~~~~~~~~~~~~

Release 1.2 lowers the power at the workload from 47.2 mW to at most 40 mW at
typical, with the function, the pins' behaviour, the clock and the throughput
of release 1.1. The breakdown of release 1.1 (run power-1) shows where the
power goes. The chip's own 3,310 flops draw 14.9 mW and its clock tree 9.4 mW,
although its registers change in fewer than 1% of cycles on average: they are
enable registers, built as a flip-flop with a feedback multiplexer, so each of
them and every leaf buffer toggles in every CLK cycle. The pads draw 7.5 mW and
the nine SRAMs 3.2 mW. The partition draws 12.0 mW, of which 6.4 mW is
sequential and 3.2 mW its clock tree, and its 500 accumulator and 320 weight
flops are clocked every cycle while a lane hits in about 3% of them.

We take the following measures, each in a commit of its own with its measured
saving. The expected savings are estimates from the breakdown, at about 4.4 uW
for each flop clocked every cycle and 37 fJ for each clock edge.

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - id
     - measure
     - flops affected
     - expected saving
   * - M1
     - Clock gating of the chip's register banks from their load enables.
       Registers that load together share one ``lrp_clock_gate`` (the kit's
       latch-based gate with a test enable), whose enable is exactly the
       bank's load condition, clear and soft reset included, and whose test
       enable is ``scan_en``. The bank's own load condition is then dropped
       from its register code, so the enable is functional. Banks of fewer
       than four bits, registers that load in most cycles, and the SCLK
       domain (which runs only in frames) stay on the free clock.
     - about 2,900 of 3,310
     - 12 to 16 mW (flops and the leaf buffers behind the gates), less
       about 0.5 mW for the gates
   * - M2
     - Pipeline registers that hold data only for a valid word load only then:
       the timestamp words after the bank read (``ts_held``) on the read's
       S1 valid (``p1_read``), the score words (``score_held``) on the peak
       search's read one cycle earlier, and the partition's S4 operand
       replicas (bin, wrapped bin, period and shift) on ``s3_valid``. The
       valid, first and last markers stay on the free clock, since a pass
       of a one-word pixel carries its last marker without a valid word.
     - about 250 (chip), 150 (partition)
     - about 0.5 mW, since passes read in 88% of the workload's cycles
   * - M3
     - In each lane, the weight register loads only on an S5 hit
       (``s5_hit``) or in the cycle after one (``s6_hit``, a new register),
       when it clears. The accumulator loads only on ``s6_hit`` or on a
       pass's first word (``s6_first``), since it adds zero otherwise. The
       window entry is left on the free clock, because its enable would be
       the S5 window test itself, the partition's slowest path.
     - 820 of the partition's 4,100
     - 3 to 4 mW
   * - M4
     - Not taken. The SRAMs' read enable would follow their memory enable, so
       that an idle bank draws no read-enable power (about 0.3 mW). Sign-off's
       power check takes the pins' states as independent and would then count
       a fraction of the reads, 2.7 mW less in all (design review, G9). Every
       SRAM is already enabled only in a cycle that reads a used word or
       writes one.
     - 9 SRAMs
     - none
   * - M5
     - The clock trees are rebuilt for the gated sinks and shaped from their
       reports (levels, buffers and their share of the power). The gates sit
       at the root of their bank's subtree, so the buffers behind a gate stop
       with it. A gated net of more than eight sinks gets a buffer, since the
       gate cell has the Liberty fan-out limit of 8 and reaches the clock slew
       limit near 35 fF. RES_CLK_DIV, whose insertion is 3.07 of 3.5 ns in
       release-3, gets no gate.
     - trees of both levels
     - included in M1 to M3
   * - --
     - The pads' 7.5 mW is reported and not recovered, since RES_CLK runs at
       60 MHz with or without a record, and RES_D is 0 between records.
     - 10 output pads
     - none

The measures took the workload's power from 47.2 to 24.4 mW at typical
(runs power-2 and release-4), against the release's target of 40.0 mW. The
partition's measures saved 4.9 mW and the chip's gating 18.3 mW, and shaping
the tree round the gates and holding the outline cost 0.4 mW. Of the 24.4 mW,
the pads take 7.5 mW, the partition 7.0 mW, the clock tree of the chip
4.1 mW, the SRAMs 3.2 mW and the chip's flops 2.4 mW.

Test and reset hold through the gates as follows.

- In scan shift, ``scan_en`` opens every gate, so each flop of a gated bank
  shifts on every edge. In capture, the gates follow their functional enables,
  as the flops' own multiplexers did before.
- Reset is asynchronous at every flop and needs no clock. After its release a
  closed gate keeps its bank at the reset value until the bank loads, which is
  exactly what the enable register did.
- The gate's latch is open while the clock is low, so an enable must settle
  before the rising edge at the gate, which is earlier than at the bank's flops.
  The enables come from registers through a few gates and have most of a cycle.
- SPI reads take the register file's outputs, which do not need a clock, and
  the read data is held by its own register, loaded on the request.

Timing of the 6.667 ns layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same groups, on the layout closed at 6.667 ns and timed at that period
(run grades-1-chip-150mhz, func, slow). Every CLK group keeps 0.19 ns or more.
The smallest slack of all is the SPI_MOSI path, which SCLK's board budget sets
and the test modes' hold delay on the same pin takes from, at both grades. With
a buffer in place of the delay cell in front of the SCLK mux's test input it
keeps +0.250 ns at slow on the release 1.4 layout (chip-margins-1).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - group
     - setup at slow
     - worst path
   * - CLK register to register
     - +0.189
     - phase generator ``reduce_step`` to ``remainder``
   * - SRAM outputs to registers
     - +0.216
     - ``ts_bank[1]`` read data to ``ts_held``
   * - registers to SRAM inputs
     - +1.096
     - ``u_sequencer/rd_count`` to ``ts_bank[2]`` A_MEN
   * - into the partition
     - +0.557
     - ``u_reg_file/period`` to ``u_lanes/cfg_period3``
   * - inside the partition
     - +0.627
     - the partition's own run at 6.667 ns (grades-1-lanes-150mhz)
   * - out of the partition
     - +3.313
     - ``u_drain/sc_pair`` through the partition to ``score_odd``
   * - TS_CLK, SCLK, RES_CLK_DIV, RES pads
     - +2.236, +0.055, +1.045, +4.633
     - SCLK: SPI_MOSI to ``request_address``

Hold is +0.128 ns or more at fast in func and +0.069 ns in every mode. The
workload draws 30.2 mW at 150 MHz, typical, against 24.4 mW at 120 MHz and the
40.0 mW target, of which the partition takes 8.8 mW.

Clock tree budget
-----------------

Insertion delay from each clock pad is at most 3.5 ns at slow. For CLK we
planned 0.4 ns in the pad, 1.6 ns in the chip tree to the partition's ``clk``
pin and 1.3 ns in the partition tree, 3.47 ns with the 5% late derate. The chip
tree balances its own registers and the SRAM clock pins to the partition's
internal sinks, so it ends at the partition pin early by the latency that the
partition's Liberty view gives for its own tree. SRAM read paths may take up to
0.3 ns of early clock, and their input hold (0.85 ns at slow) is then met with
delay cells.

The measured trees split as follows, at slow with the late derate, on the
released chip (``make clock-trees`` on release-1). The chip tree counts from
the pad's output and the partition tree from its ``clk`` pin, and the latest
arrival and its margin count from the port. The chip's registers and SRAMs are
clocked later than the partition pin because they are balanced to the
partition's own sinks behind it.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 22 16 14

   * - clock
     - pad (ns)
     - chip tree (ns)
     - partition tree (ns)
     - latest (ns)
     - margin to 3.5 ns
   * - CLK
     - 0.13
     - 1.36 to the partition pin, 2.31 to 2.43 to registers
     - 1.00 to 1.08
     - 2.58
     - 0.92
   * - TS_CLK
     - 0.13
     - 1.06 to 1.10
     - none
     - 1.23
     - 2.27
   * - SCLK
     - 0.11
     - 2.21 of root delay cells, then 0.80 to 0.81
     - none
     - 3.13
     - 0.37
   * - RES_CLK_DIV
     - 0.13
     - 2.96 to the divider's output, then 0.12 to 0.14
     - none
     - 3.23
     - 0.27

Every share of the CLK split holds: the pad takes 0.13 ns of 0.4, the chip tree
1.36 ns of 1.6 to the partition pin and the partition tree 1.08 ns of 1.3.
SCLK is late on purpose, because its root delay closes the SPI input budget
below. RES_CLK_DIV is the latest, 0.27 ns inside the target, because the
divider hangs from the end of the CLK tree. The forwarded RES_CLK is judged by
its skew to RES_D at the pads, not by this target.

Release 1.3 adds two branches to the CLK tree (Speed grades, SRAM clock skew).
The SRAM tree ends at the nine SRAMs about 1.3 ns after the CLK port at slow,
the earliest CLK sinks. The capture registers of the score and timestamp banks
end latest, because their gates take 0.54 and 0.28 ns delay cells in front of
the 1.9 to 2.1 ns that the registers' tree gives them, so the CLK tree's share
behind the pad is 2.5 ns there, with 0.9 ns to the 3.5 ns limit on the
6.667 ns layout (2.62 ns at ``score_held``, ``make check-clock-insertion`` on
its 120 MHz sign-off run). The figures of the table above are those of
release 1.

The read from a timestamp bank into S1 has about +1.1 ns at slow: 8.333 ns less
0.25 ns uncertainty, the 6.4 ns clock to output, 0.32 ns of OCV on it and about
0.25 ns for setup and wire. The S5 to S7 stages, the 25-bit add with its clear
included, fit one cycle each.

The TS_CLK tree to the capture registers is kept short (about 0.5 ns), because
every extra ns of it there moves 1 ns from the TS input hold margin to setup.

Speed grades
------------

The chip is sold in two speed grades, 120 MHz and 150 MHz. Both are the same
die, with the same pads, bond map, keep-out, function and throughput in cycles.
One layout of each level serves both: it is closed at the faster grade's CLK
period of 6.667 ns and signed off at both periods. The constraints take CLK's
period from ``CLK_PERIOD``, whose default is the specification's 8.333 ns, the
flow lays both levels out with ``LAYOUT_PERIOD = 6.667``, and each level has a
sign-off configuration for each grade (``lrp_chip``, ``lrp_chip-150mhz``,
``lrp_lanes``, ``lrp_lanes-150mhz``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - 120 MHz
     - 150 MHz
     - follows
   * - CLK period
     - 8.333 ns
     - 6.667 ns
     - ``CLK_PERIOD``
   * - RES_CLK_DIV and RES_CLK
     - 16.667 ns
     - 13.333 ns
     - CLK / 2
   * - CLK setup uncertainty
     - 0.25 ns
     - 0.25 ns
     - the specification's 0.25 ns binds over 3% (0.20 ns)
   * - TS_CLK, SCLK, shift and capture
     - 10, 40, 40 ns
     - 10, 40, 40 ns
     - unchanged
   * - TS_CLK and SCLK crossings, RST_N
     - 8.333 ns
     - 6.667 ns
     - one period of CLK, the faster clock that each meets
   * - SPI_CS_N into CLK
     - 26.333 ns
     - 24.667 ns
     - 18 ns of board delay plus one CLK period
   * - RES pad budget
     - 7.5 ns output delay, skew 1.0 ns
     - the same
     - the board's budget

The board budgets of TS, SPI and RES stay as they are, so the TS and SPI
paths keep their slack and the RES pads lose 3.333 ns of their 16.667 ns
cycle.

Timing at 6.667 ns before the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the released 1.2.1 layout (commit 1888f11, run release-5) at
6.667 ns on its own sign-off parasitics, with ``make timing-groups`` and
``CLK_PERIOD=6.667``. The table gives the worst setup slack of each path group
in func at slow, and the fix that each deficit took. Hold does not depend on
the period and had +0.120 ns or more in every group.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - group
     - 8.333 ns
     - 6.667 ns
     - worst path at 6.667 ns and its fix
   * - CLK register to register
     - +0.800
     - -0.866
     - ``u_drain/score_odd`` to ``u_refine/pair_range``, and the phase
       generator's ``reduce_step`` to ``remainder`` (-0.848). Both are logic
       that synthesis mapped for 8.333 ns: the pair compare of refine is a
       25-bit ripple comparator of 3.2 ns and its select drives 41 bits.
       Synthesized and repaired against 6.667 ns, the same RTL maps to faster
       structures. No RTL change was needed.
   * - SRAM outputs to registers
     - +1.176
     - -0.490
     - ``score_bank[2]`` read data to ``score_held``. The SRAMs' clock to
       output is 6.40 to 6.69 ns at slow and 6.73 ns with the 5% derate, so
       with the register's 0.33 ns setup and 0.25 ns of uncertainty no read
       fits a 6.667 ns cycle on a common clock arrival. Fixed by useful skew
       (below).
   * - registers to SRAM inputs
     - +3.097
     - +1.431
     - ``u_sequencer/rd_count`` to ``ts_bank[1]`` A_MEN. This slack pays for
       the SRAM clocks' lead.
   * - into the partition
     - +0.784
     - -0.882
     - The CLK domain's synchronized reset to ``u_lanes/rst_n``, with the
       partition's own 2.70 ns of reset tree behind the pin. At 8.333 ns
       repair had strung the reset net through chains of small buffers, 17
       to the partition pin and 29 to the farthest core register (6 ns).
       Repaired against 6.667 ns, the partition pin is five buffers from the
       synchronizer, and the recovery paths into the core's registers, which
       missed by up to 0.377 ns, run through stronger buffers.
   * - inside the partition
     - +1.236
     - about -0.43
     - The partition's own paths, at its own period. Laid out at 6.667 ns.
   * - out of the partition
     - +3.886
     - +2.220
     - no change needed
   * - SCLK, TS_CLK, RES pads
     - +0.406, +2.265, +7.406
     - +0.406, +1.949, +4.074
     - no change needed. SCLK keeps its board budget, and its SPI_MOSI path
       pays the hold delay that the same pin needs in the test modes.

SRAM clock skew
~~~~~~~~~~~~~~~

The SRAMs take their clock from a tree of their own, rooted at a small buffer
in front of the CLK pad and built by the tree builder beside the registers'
trees. It reaches all nine SRAMs at about the same time, 1.25 ns after the
pad at slow. The registers' tree reaches the capture registers of the score
and timestamp banks later, because it balances them to the partition's
internal sinks, and each clock gate of those capture registers takes a delay
cell at its clock input (``sram_capture_delays`` in the chip's settings).
The lead of an SRAM's clock over its capture registers is then paid by its
input paths, whose slack comes from the address, data and enable registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - bank
     - read at 6.667 ns, no lead
     - lead target at slow
     - built by
   * - score banks (4 x 512x32)
     - -0.49 ns
     - 1.0 ns or more
     - SRAM tree, and 0.54 ns delay cell at the capture gates
   * - timestamp banks (4 x 512x16)
     - -0.45 ns
     - 0.7 ns or more
     - SRAM tree, and 0.28 ns delay cell at the capture gates
   * - weight SRAM (256x16)
     - +0.73 ns
     - none needed
     - SRAM tree alone

The lead is at most what the SRAM's input paths leave, 1.4 ns at 6.667 ns on
the release-5 layout. ``make check-sram-skew`` holds each bank to its target
on the final chip. On the 6.667 ns layout the SRAMs are clocked 1.30 to 1.31 ns
after the CLK port at slow, and the score banks lead by 1.26 to 1.31 ns, the
timestamp banks by 0.92 to 0.96 ns and the weight SRAM by 0.72 ns. At fast the
leads are 0.30 to 0.55 ns (run grades-1-chip-150mhz). Hold into the SRAMs gains what the lead takes, and hold
from their read data loses it, which has more than 3 ns at slow and 1 ns at
fast. The test modes run at 40 ns, so the lead costs them nothing.

Board timing budgets
--------------------

Loads are 10 pF. Port delays are given against the clock at its pin, so the
clock's pad and tree delay count against the data's.

- **TS_D, TS_VLD** into registers on TS_CLK rising, 4.5 ns maximum and 1.0 ns
  minimum input delay. Setup has 10 - 0.30 - 4.5 = 5.2 ns for the input pad,
  the wire and the register. The data pad takes up to 1.1 ns at slow (falling,
  with the 1.0 ns input transition of the constraints), and the TS_CLK pad and
  its short tree (about 0.65 ns) come back on the capture side, so we expect
  about +4.5 ns. Hold has 1.0 - 0.05 = 0.95 ns, less the TS_CLK latency over
  the data pad at fast (about 0.25 ns), so about +0.7 ns.
- **RES_D, RES_VLD** from registers on RES_CLK_DIV rising, the edge that leaves
  as RES_CLK, through the same 16 mA pad type with the same load. The board
  samples on the next RES_CLK rising edge, so setup has
  16.667 - 7.5 = 9.17 ns. The minimum output delay of 1.0 ns means that data
  may lead the clock at the pads by at most 1.0 ns. Data and clock leave
  through equal pads (about 4.2 ns at slow into 10 pF), so their difference is
  the RES registers' clock to output and their wires. We planned 0.5 to 0.8 ns
  of lag at slow. The data-to-clock skew at the pads must stay within 1.0 ns at
  both corners and is measured by the skew check. The first routed chip had
  the data 1.79 ns behind the clock at slow, from a hold delay cell and the test
  multiplexer in each data path. RES_CLK now passes through a multiplexer like
  the data's, and repair leaves the RES pad paths alone. Placement's repair
  can still buffer a RES net before the clock tree stage holds it, and with
  the registers wherever placement puts them the bits spread by up to 1.7 ns.
  The clock tree stage therefore takes those buffers out, gives the data
  multiplexers and the pad registers strong cells, puts every multiplexer
  beside its pad, gives RES_VLD a multiplexer of its own, and passes RES_CLK
  through one short delay cell, so that the bits sit around the clock. The
  skew is 0.94 ns at slow and 0.34 ns at fast (release-1). A half-period launch on
  RES_CLK falling was rejected. It leaves 8.333 - 7.5 = 0.83 ns, and 0.5 ns of
  uncertainty with 5% OCV across two 5 ns pads (0.55 ns) makes it about
  -0.2 ns at slow.
- **SPI_MOSI, SPI_CS_N** into registers on SCLK rising, 18 ns input delay from
  the master's falling edge. At the pins this leaves 20 - 18 = 2.0 ns, and
  0.8 ns after the 1.2 ns uncertainty. The SCLK pad and its tree add to the
  capture side. The data pad (up to 1.3 ns at slow), the wire, the register's
  setup, the release of the shift state's reset and OCV subtract. With ideal
  clocks the placed chip missed by -1.1 ns on SPI_MOSI and -1.9 ns on the
  SPI_CS_N recovery (chip-place-2), so the SCLK root now carries about 2.0 ns of
  delay cells. Sign-off and the flat timing check then give +0.355 ns of setup
  at slow on SPI_MOSI into ``request_address`` (release-1), less the test-mode
  hold delay that SPI_MOSI also carries. That delay grows with the SPI
  registers' test clock, which takes CLK from the first level of the CLK tree
  through one buffer in front of the SCLK mux, kept as short as the test
  modes' port skew limit of 1.2 ns allows. It costs about 1.4 ns at slow, and
  +0.250 ns is left on the release 1.4 layout (chip-margins-1). SPI_MISO
  has about 14 ns to spare, so the delay costs nothing there. Hold is about
  20 ns, because the launch is half a period after the previous capture edge,
  so no delay cells are needed.
- **SPI_MISO** from a register on SCLK rising with 18 ns output delay to the
  master's next rising edge. It has 40 - 18 = 22 ns for the SCLK pad and tree,
  the register and a 16 mA pad into 10 pF (about 6 ns at slow together), about
  +14 ns after uncertainty and OCV. A launch on the falling edge would leave
  2 ns and cannot close.

In the test modes every port is timed against CLK at 40 ns with 40% of the
period outside. An input may change from CLK's rising edge at its pin to 16 ns
after it, so every test input needs hold delay for as long as its register's
test clock takes. The board timing sheets give what this takes of a tester,
and the interface specification gives when SCAN_EN and RST_N, which no test
mode times, may change.

The flat timing check of the released chip, with the partition's routed
netlist and parasitics, meets setup and hold at slow and fast in func mode
(+0.355 and +0.344 ns at slow, +0.224 and +0.114 ns at fast), and paths
through the partition's pins keep more than 1.1 ns of setup and 0.19 ns of
hold. Sign-off of the released chip meets setup and hold in func, shift and
capture at every corner: +0.355 ns of setup at slow and +0.224 ns at fast in
func, and +0.082 ns of hold (release-1). The SPI_MOSI input is the worst setup
path at both corners.

Size estimates
--------------

The specification estimates 17,000 cells for the lane array and 13,000 for the
rest of the chip. Its planned sizes for sign-off's size check are twice those,
34,000 cells for ``lrp_lanes`` and 26,000 for ``lrp_chip``, because synthesis
settings alone move a cell count by half. The size check holds each level's
synthesized netlist to its planned size, so these figures are the limits and
the estimates are the expectation.

The partition came out near its estimate (16,007 cells at 20 lanes). The rest
of the chip came out at 17,441 cells (release-1), about a third above its
estimate, for three reasons.

- It holds 3,262 registers, one cell each. The sequencer (665), the register
  file (417), the phase generator (405), ``ts_fifo`` (303) and the result port
  (284) carry most of them, and the phase generator and drain grow with the 20
  lanes chosen after the estimate was made at 16.
- 4,387 cells (a quarter) are inverters and buffers. The library's flip-flop
  used here has a true output only, and synthesis buffers every net above the
  library's fanout limit of 8.
- 3,583 cells are two-wide AND-OR-invert gates, which the read multiplexers of
  the register file, the phase table and the drain are built from.

These counts are from the synthesized chip of chip-synth-1.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - figure
     - estimate
     - measured
   * - lane array cells (``lrp_lanes``)
     - 17,000
     - 16,007 synthesized, 4,257 registers (lanes-synth-3); 19,023 placed with
       the tree and repair (lanes-route-3)
   * - other cells (``lrp_chip`` without the partition)
     - 13,000
     - 17,441 synthesized (release-1), 3,262 registers (chip-synth-1);
       21,842 placed with the tree and repair (release-1)
   * - lane array cell area
     - 360,000 um²
     - 423,356 um² routed (lanes-route-3)
   * - other cell area
     - 273,000 um²
     - 356,836 um² placed (checks-utilization)
   * - worst setup slack of the partition at slow
     - above 0 ns
     - +1.203 ns in sign-off (release-1)
   * - worst setup slack of the chip at slow, func
     - above 0 ns
     - +0.355 ns in sign-off (release-1)

Sign-off levels and names
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 34

   * - level
     - configuration
     - kind
     - contents
   * - ``lrp_lanes``
     - ``signoff/lrp_lanes.toml``
     - hardened partition
     - lane array, no SRAM
   * - ``lrp_chip``
     - ``signoff/lrp_chip.toml``
     - top, flat chip with pad ring
     - core logic, nine SRAMs, ``u_lanes``, ``u_ptmon``, pads
   * - ``lrp_lanes-150mhz``, ``lrp_chip-150mhz``
     - ``signoff/lrp_lanes_150mhz.toml``, ``signoff/lrp_chip_150mhz.toml``
     - the same levels at the 150 MHz grade
     - the same layouts, with ``CLK_PERIOD`` at 6.667 ns

Both grades' configurations of a level include the specification's limits
and a common part (``signoff/lrp_lanes_common.toml``,
``signoff/lrp_chip_common.toml``), and differ in their modes' period and their
design files. The 150 MHz design files are written from the 120 MHz ones by
``scripts/grade_designs.py``, which runs the bench with CLK at 6.667 ns.

The SDC clock names are CLK, TS_CLK, SCLK, RES_CLK_DIV and RES_CLK at the chip,
and CLK on port ``clk`` in the partition. The mode names are func, shift and
capture at both levels.

The derivative's levels, ``lrp_lanes_1k`` and ``lrp_chip_1k``, are listed with
the derivative (Levels and builds).

Verification
------------

The self-checking testbench of ``lrp_chip`` compares every record with the
reference model. It has twelve runs, and all of them pass in sign-off's bench
check at 20 lanes.

- The workload run sends pixels of 256 words faster than they are processed.
  It prints ``FIGURE pixel_cycles`` (14,336) and gives the activity for power.
- The short run sends twelve pixels of 16 words and prints
  ``FIGURE short_pixel_cycles`` (1,035).
- The basic run holds single and double targets and background-only pixels,
  targets at chosen offsets of coarse cell 200, in cell 1,009, near range 0
  and in the last cell, and for every lane a pair of clusters on both ends of
  the coarse windows that this lane alone serves.
- The sizes run sends pixels of 1, 2, 20, 35, 512 and 600 words, then pixels
  of 64 words and of one word in turn.
- The separation run covers SEP at 6, at 511 and written as 0.
- The tables run places targets at the 64 offsets of a coarse step and at the
  ends of the range, selects tables by thresholds near the deciding bits, and
  rewrites tables between pixels.
- The drops run covers out-of-range bins and start words, words outside a pixel
  and bank exhaustion.
- The registers run reads and writes every register over SPI, writes a weight
  table during table loads, races host writes to the table in use against
  its loads, sets and clears every IRQ bit, including a clear that meets a new
  event, and sends write frames of 32 SCLK edges with CLK at 50 MHz. It also
  times a WT_DATA write so that the arbiter takes it in the cycle of the
  table loader's read of the same entry, in the load before fine pass A1, and
  needs A1 to keep the old entry, since the loader wins that cycle; the same
  write one cycle earlier must reach A1. The frame is counted in CLK cycles
  from a fixed phase of CLK to TS_CLK, with counts for 8.333 and 6.667 ns that
  follow the pipeline, so a change of the pipeline's length fails the case.
  The pixel's two clusters make peak A's record differ by the entry that A1
  used.
- The resets run applies RST_N and the soft reset alone, together and in
  mid-traffic, cuts frames with SPI_CS_N, releases RST_N during a frame, sweeps
  RST_N across a word and a write request that cross into CLK, and stops
  TS_CLK, each with an access right after the reset ends. It also asserts
  RST_N with CLK and TS_CLK stopped, in a record and in a read frame, and
  needs the outputs cleared before any clock edge. Last, it pulses RST_N in
  capture mode with CLK stopped after words have passed the FIFO, and needs
  the reset state with no record and no word taken afterwards.
- The capture_reset run pulses RST_N for 20 ns in capture mode with CLK
  stopped, once low with TS_CLK stopped and once high with TS_CLK running.
  Before each pulse IRQ_MASK, IDLE_CYCLES and WT_ADDR are written and words
  are taken in capture mode. RES_VLD and IRQ must then stay 0 for 3,000 CLK
  cycles, every register and counter must read its reset value, and the first
  pixel afterwards must give one record, of pixel 0, equal to the model's.
- The spi_edge run raises SPI_CS_N right after the last SCLK edge of a write,
  reads right after a write and sends bits past the end of a frame. It then
  begins frames in each CLK cycle of the ``spi_lock`` window after RST_N and
  at several offsets within a cycle, and checks that each frame is taken or
  ignored whole and that frames from 8 CLK cycles on are taken.
- The counters run sends 65,800 one-word pixels back to back, so pixel numbers
  wrap and the drop counters saturate, and covers IDLE_CYCLES = 0 and
  configuration written while busy.

Every run also checks the outputs in every cycle. RES_D is 0 and RES_VLD
frames exactly 18 bytes, SPI_MISO is 0 outside read data, and IRQ follows
IRQ_MASK and the events. IRQ is 0 while IRQ_MASK is 0, falls only after a
write to IRQ_STATUS or IRQ_MASK, rises only near the end of a record or after
a word that can set an unmasked bit, and is high from 16 CLK cycles after a
record with RECORD unmasked until the next such write. Each of these IRQ
rules, and the capture-mode reset of the resets run and of each case of the
capture_reset run, fails on a fault patch of its own
(``make test-bench-faults``).

The partition runs the workload, short, basic, tables, registers and resets
runs as ``lrp_lanes``, and a bench of its own at its ports
(``tests/unit/engine/lanes_ports_tb.sv``) reads every score register after
each pass and in and after reset, which the core never does.

The model's own tests (``python3 model/test_model.py``) place a pulse with
background at each of the 64 offsets of two coarse cells, compare the model
with a plain recomputation from the definitions, and check framing, the cap,
the pixel number and the register rules.

Project checks cover the scan shift through every chain (checks-scan), a
four-state simulation in which no output is unknown from early reset on
(checks-x), flat timing across the partition (checks-flat-timing), clock
insertion from every pad (checks-clock-insertion), the RES data-to-clock skew
(checks-res-skew), utilization (checks-utilization), the floorplan and scan
targets of both levels (chip-check-1, lanes-ci-1), the static drop split and
current density of the grids (checks-power), the pad table against the final
DEF, the exceptions' endpoint counts (chip-exceptions-1), the race that the
clocked weight reset rests on (``make check-reset-race``), one requester a
cycle on every SRAM bank in all bench runs, with the loader ahead of a host
request in the request's first cycle and a probe that confirms that the
registers run's timed weight writes meet the reads they aim at
(``make check-bank-requesters``),
the cost of pixels shorter than ``T_min`` (checks-short-pixels), and the
antenna rules of both levels' GDS under a stricter copy of the kit's antenna
deck (antenna-strict-1). Each was seen to fail on a bad input, as its record
or its failure test shows.

Derivative with 1,024 words per pixel
-------------------------------------

``lrp_chip_1k`` is a second design built from the same RTL, constraints and
flow scripts as the released chip. It stores up to 1,024 timestamp words per
pixel in four larger timestamp banks, and it carries the counter clear in its
RTL. Its levels are ``lrp_lanes_1k`` and ``lrp_chip_1k``. The released design
keeps its parameters as the defaults and still builds release 1.4's base
byte for byte, on which metal revision 3 makes release 1.6. Whatever this section does not mention is as in the rest of the plan.

Nothing of the derivative had been built or run when this section was
written. Its figures are derived from the released runs named with them and
from the kit's SRAM views, and they stand as estimates until the derivative's
own runs replace them.

Why 1,024 words
~~~~~~~~~~~~~~~

In daylight and on pixels with a high background, a pixel brings more than
512 words. The released chip stores the first 512 and drops every later word,
signal words among them, so the estimate works from part of the pixel's
returns, and CNT_CAP counts hundreds of words a pixel until it saturates.
Storing 1,024 words keeps those words for the passes. The pass count does not
change, so the cost is time per pixel, which grows with the words stored.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - item
     - released design
     - derivative
   * - words stored per pixel
     - 512
     - 1,024, the excess counted in CNT_CAP as before
   * - timestamp banks
     - 4 x RM_IHPSG13_1P_512x16_c2_bm_bist, 236.8 x 191.34 um
     - 4 x RM_IHPSG13_1P_1024x16_c2_bm_bist, 236.8 x 336.46 um
   * - timestamp bank clock to output at slow
     - 6.25 to 6.39 ns
     - 7.12 to 7.25 ns, 0.87 ns later
   * - counter clear
     - metal revisions 2 and 3 only, through the counters' asynchronous resets
     - CTRL bit 1 in the RTL, a synchronous clear that scan tests
   * - REVISION
     - 0x0400, 0x0401, 0x0402, 0x0403
     - 0x0500
   * - sign-off grades
     - 120 and 150 MHz
     - 120 MHz only
   * - layout closed at
     - 6.667 ns
     - 8.333 ns

The bank timing is that of the kit's SRAM views (slow Liberty, read data after
the clock at the smallest clock transition, over the table's loads). The
record's layout changes with the word count and is given in the interface
specification (Derivative lrp_chip_1k).

Unchanged are the pads and bond map, the clocks, modes and port budgets, the
20 lanes and their passes (52 coarse and 4 fine), the 7-cycle path from a bank
read to the accumulators, the score banks, the weight SRAM, the keep-out, the
IR drop split and the clock insertion budget.

Widths and ranges
~~~~~~~~~~~~~~~~~

The top parameter ``WORDS`` sets every width that follows from the word count.
The derived widths are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - quantity
     - width
     - released
     - derivative
     - range in the derivative
   * - timestamp bank address
     - log2(WORDS)
     - 9
     - 10
     - 0 to 1,023
   * - word count
     - log2(WORDS) + 1
     - 10
     - 11
     - 0 to 1,024
   * - score and accumulator
     - 16 + log2(WORDS)
     - 25
     - 26
     - 0 to 67,107,840
   * - weighted count ``sum(n[p]*K[p])``
     - log2(WORDS) + 8
     - 17
     - 18
     - 0 to 261,120
   * - background level ``B``
     - log2(WORDS)
     - 9
     - 10
     - 0 to 1,020

The largest score is 1,024 x 65,535 = 67,107,840, which is below
2^26 = 67,108,864, so 26 bits hold every score without overflow. With at most
1,024 stored words and ``K[p]`` at most 255, ``B`` is at most
1,024 x 255 >> 8 = 1,020. As in the released design, neither needs saturation
logic. Thresholds from 510 to 1,019 can now be passed, and one of 1,020 or more
never is.

These stay as they are:

- The candidate index is 10 bits, since the coarse grid keeps its 1,024
  candidates whatever the word count.
- A score bank keeps its 9-bit address and 32-bit word, which holds the 26-bit
  score.
- The weight SRAM, its 16 tables and their 16-bit entries are unchanged.
- Of the partition's ports only ``sc_even`` and ``sc_odd`` change, to 26 bits.

Throughput
~~~~~~~~~~

The pass count stays at 56, so a pixel of ``T`` words still costs at most
``56 * T + 200`` CLK cycles. The derivative's limits hold two figures of the
bench to it:

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - ``T``
     - bound (CLK cycles)
     - goal
     - measured from
   * - 256
     - 56 x 256 + 200 = 14,536
     - ``bench_pixel_cycles``
     - ``FIGURE pixel_cycles N`` of the workload run
   * - 1,024
     - 56 x 1,024 + 200 = 57,544
     - ``bench_pixel_cycles_1024``
     - ``FIGURE pixel_cycles_1024 N`` of a sustained workload of 1,024-word
       pixels

At 120 MHz a 1,024-word pixel takes about 480 us. The fixed costs of the
schedule do not depend on the word count, so ``T_min`` and the cost of short
pixels are those derived above.

A record can wait longer. When the next pixel waits for its coarse passes, the
fine passes of pixel n, and with them its record, follow the 52 coarse passes
of n+1. Behind a 1,024-word pixel that is up to 52 x 1,024 = 53,248 CLK cycles
beyond the pixel's own cost.

Outline
~~~~~~~

The derivative's outline follows the released chip's rule. The die is the
larger of the pad-limited die and the die that 52% utilization needs with the
keep-out, rounded up to 10 um, from the cell and macro area of the chip's
netlist after the scan swap. We expect it near 2.42 mm, from the released
derivation with the four taller banks in place of the released ones:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - released (chip-place-4)
     - derivative, expected
   * - timestamp banks
     - 4 x 236.8 x 191.34 = 181,237 um²
     - 4 x 236.8 x 336.46 = 318,695 um²
   * - cell and macro area after the scan swap
     - 1,286,378 um²
     - 1,286,378 + 137,458 = 1,423,836 um²
   * - core, ``sqrt(area / 0.52 + 160,000)``
     - 1,623 um
     - 1,702 um
   * - die, core + 2 x 355 um
     - 2,333 um, rounded up to 2,340 um
     - 2,412 um, rounded up to 2,420 um
   * - core in the outline
     - 1,629.6 um
     - 1,709.8 um on the site grid
   * - pad-limited die
     - 2,250 um
     - 2,250 um

The expected figure keeps every other cell of the released derivation. The
26-bit accumulators and score registers of the 20 lanes and the wider counts
add an estimated few thousand um², which does not move it, since a die of
2,420 um serves cell and macro areas from 1,419,600 to 1,437,332 um². The logic
has changed since the netlist of chip-place-4, so the derivative's own
synthesis can move the figure by a step of 10 um either way, and the
pad-limited 2,250 um stays the floor. The figure is fixed at the derivative's
RTL freeze from its first synthesis after the scan swap, and its die-area goal
then joins the derivative's locked limits.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 62f2b0a, which parameterized the RTL.
Its first full pass (runs/derivative-pass-1.rst) took both derivative levels to
the filled GDS and through sign-off in every mode, and nothing in it called for
another RTL change. The outline is fixed there by the rule above:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - derivative, at the freeze
   * - cell and macro area after the scan swap
     - 1,401,013 um²
   * - core, ``sqrt(area / 0.52 + 160,000)``
     - 1,689.5 um
   * - area-limited die, core + 2 x 355.2 um
     - 2,399.9 um, rounded up to 2,400 um
   * - pad-limited die
     - 2,250 um
   * - die
     - 2,400 um square, 5,760,000 um²
   * - core in the outline
     - 1,689.6 um from 355.2 um

The area is 23,000 um² below the expected 1,423,836 um², because the released
netlist after the scan swap is now 1,263,889 um² (released-identity-1) against
chip-place-4's 1,286,378 um², and the taller banks add their 137,458 um² to
that. The 2,400 um die serves up to 1,401,269 um², so the outline holds only
while the logic does not grow by more than about 250 um². The flow takes the
fixed side from ``flow/lrp_chip/settings_1k.tcl``.

The pads keep their order and bond map. The pad ring spreads each side's pads
with equal gaps, so on the larger die the gaps grow and no pad changes side.

Floorplan
~~~~~~~~~

The macro script (``flow/lrp_chip/macros.tcl``) finds every macro by query and
derives each place from the macro sizes, the core and the channel widths, so
the derivative's floorplan is the same script with the 1024x16 banks in place
of the 512x16 banks. The
timestamp group becomes 2 x 236.8 + 40 = 514 um wide and
2 x 336.46 + 97 = 770 um high, with the 97 um pin channel between its rows.
The upper pair stays R0 and the lower pair MX, so all bank pins face the shared
channel that holds the S1 registers and the bank select, and the group stays
centred on the partition's ``bc_*`` pins. The kit's LEF puts the signal pins of
the 1024x16 bank along its lower edge over the same span as the 512x16's, so
the channel's layout does not change. The score group, the partition, the
weight SRAM and the bands keep their relations to the pads and to the data
flow.

The places below are worked from the script's rules by hand with the kit's LEF
sizes, on a 2,420 um die (core 1,709.8 um from 355.2 um). The same working
gives the released places of the routed chip within a micron.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - block
     - released (6_final of 3f338ba)
     - derivative, worked
   * - keep-out
     - x 1,230 to 1,630, y 1,229 to 1,630
     - x 1,310 to 1,710, y 1,309 to 1,709
   * - score banks
     - x 316 to 1,190, y 1,149 to 1,630
     - x 396 to 1,270, y 1,229 to 1,709
   * - ``u_lanes``
     - x 709 to 1,509, y 310 to 1,110
     - x 790 to 1,590, y 389 to 1,189
   * - timestamp banks
     - x 156 to 669, y 424 to 902
     - x 236 to 750, y 359 to 1,129
   * - weight SRAM
     - x 1,198 to 1,435, y 151 to 270
     - x 1,278 to 1,515, y 231 to 349

We checked that the taller group fits between the south core edge and the
score banks as follows. The ``bc_*`` pins lie about 354 um above the
partition's south edge (the released group's centre, 424 + 240 um, less the
partition's 310 um). The partition sits one channel under the score banks, at
y 389, so the group's centre is at y 743 and its 770 um run from y 359 to
1,129. That leaves 100 um under the score banks, the 40 um channel with 60 um to
spare, and 359 um above the south core edge for the south band. The group could
grow to banks of about 397 um before the channel under the score banks closes.
To the west the group starts 116 um east of the 120 um west strip, and the
script stops if it ever reaches into that strip.

The floorplan of derivative-pass-1, on the fixed 2,400 um die (core 1,689.6 um
from 355.2 um), placed the blocks as follows, in core coordinates
(``doc/images/lrp_chip_1k_placed.png``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - block
     - derivative, placed (derivative-pass-1)
   * - keep-out
     - x 1,290 to 1,690, y 1,290 to 1,690
   * - score banks
     - x 376 to 1,249, y 1,210 to 1,688
   * - ``u_lanes``
     - x 769 to 1,569, y 371 to 1,171
   * - timestamp banks
     - x 216 to 729, y 378 to 1,149
   * - weight SRAM
     - x 787 to 1,024, y 212 to 331

The timestamp group fits with 61 um under the score banks and 378 um above the
south core edge. The weight SRAM sits farther west than in the worked table,
because the pin placer put the partition's ``wt_*`` pins about 136 um from its
west edge, where the released partition has them about 607 um in. The script
places the SRAM under those pins, as in the released chip.

The middle band between the timestamp banks, the partition and the score banks
loses area to the taller group. The channel above the group shrinks from about
247 um to 100 um, and the group's bottom falls from y 424 to 359, while the
larger core adds 80 um to every row.

The partition's outline stays at 800 um as long as its cell area after the scan
swap stays below about 399,600 um², which the 10% growth and 70% utilization of
its own rule allow. That is about 8,000 um² above the 391,537 um² of
lanes-floorplan-2, and the lanes' wider accumulators, score registers and drain
take an estimated few thousand. The partition's floorplan fails if its derived
side passes the frozen 800 um, so a larger netlist cannot go unseen.

Power grid
~~~~~~~~~~

The grid script (``flow/lrp_chip/pdn.tcl``) needs no change. It finds the
SRAMs by their master name, which the 1024x16 bank shares with the others, and
lays Metal5 strap pairs across each one at the 75.6 um pitch, joined to its
upright Metal4 supply pins and up to TopMetal1. The kit's LEF runs those pins
over the bank's whole height, so a taller bank meets more straps: about five
VDD and four VSS straps across a 1024x16 bank, where a 512x16 bank gets three
and two. The chip's TopMetal1 straps (vertical) cross each bank over 336 um
instead of 191 um, and one or two more TopMetal2 straps (horizontal) cross it.
The bank's supply connections therefore grow with its height, which is where
its extra current is drawn.

The larger die changes the static drop only a little.

- The drop of an evenly loaded TopMetal mesh fed at its edges depends on the
  total current and the sheet resistance, not on the mesh's size (Power), so
  the 80 um larger core adds nothing by itself. The core ring grows by about
  5% in length with the die.
- The current grows slightly. A read of a 1024x16 bank takes 26.5 pJ at
  typical against 19.6 pJ for a 512x16 (the kit's SRAM views), and a timestamp
  bank reads in about 88% of the workload's cycles, so the derivative draws
  about 0.7 mW more (an estimate), against the 24.54 mW of release 1.5 at
  120 MHz (release-8). The lanes' extra bits add a little to the partition.
- The partition keeps its outline and grid.

The split of the 3% limit stays as it is, 2.0% for the chip grid and 1.0%
inside the partition, and the derivative's locked limits hold both levels to
it. The released chip's drop lies far inside its shares, so we expect the
derivative's to stay there too. Current density is held to the technology
LEF's limits by the same project script, on the derivative's own workload.

Clock tree
~~~~~~~~~~

The budget stays at 3.5 ns of insertion from each clock pad at slow, split for
CLK into 0.4 ns in the pad, 1.6 ns in the chip tree to the partition's ``clk``
pin and 1.3 ns in the partition tree. The partition keeps its outline, so its
tree (1.00 to 1.08 ns, release-1) stays within its share.

The chip tree's trunk grows with the die. The CLK pad keeps its place in the
south side's order, and with the wider gaps its centre moves from about
x 1,235 to 1,277 um in die coordinates. The partition's ``clk`` pin, in the
middle of its south edge, moves from about (1,465, 665) to (1,545, 744) um, so
the path from the pad's inner edge to the pin grows from about 575 to 692 um,
about 120 um. For the cost of that length we take the SRAM tree, a long trunk
with few sinks, which reaches the score banks 1.4 to 2.0 mm from the pad
1.25 ns after it at slow (Speed grades, SRAM clock skew). That is at most about
0.09 ns per 100 um, so we expect the chip tree to the partition pin to take
about 0.1 ns more, about 1.46 ns against the 1.36 ns of release-1 and the
1.6 ns share.

The chip tree balances its registers and SRAMs to the partition's internal
sinks, so every CLK sink moves later by about the same amount. The branches to
the score banks and to the result port lengthen by about as much as the trunk,
since both move with the core's north-east corner. The SRAMs' clock lead over
their capture registers is a difference between two trees that both lengthen,
so it should hold.

RES_CLK_DIV is the clock to watch. Its divider hangs from the end of the CLK
tree, and it had the least margin of all clocks: 3.23 ns in release-1, on a
layout closed at 8.333 ns, and 3.332 ns on the 6.667 ns layout of release 1.4
(release-7). Another 0.1 ns leaves it 0.07 to 0.17 ns. The derivative's layout
is closed at 8.333 ns, and the insertion check measures it on the routed chip.

On the derivative's routed chip (derivative-signoff-2) RES_CLK_DIV reaches
3.593 ns at slow, 0.093 ns over the budget. It was 3.185 ns before the RES
pad registers were moved beside their pads (derivative-res-skew-1), since the
clock's leaves now run the whole east side, and 3.475 ns on the layout before
the clocked weight reset (derivative-signoff-1). The derivative's clock tree
script therefore clocks the divider from the CLK tree's first level, as it does
the test clock feed: RES_CLK_DIV then reaches its registers 1.421 ns after the
pad at slow (derivative-signoff-3), and the CLK to RES_CLK_DIV paths and the
divider's own loads in the CLK domain, which now see it early, meet setup and
hold. The released chip keeps its divider on a leaf, and its layout is
unchanged. The same layout gives the SCLK root's last delay cell the larger
size, which moves the SPI registers' functional edge 0.3 ns later (SCLK
insertion 3.194 ns) and leaves SPI_MOSI's functional setup +0.255 ns at slow
after the test-mode hold cells that the derivative's SPI test delay asks for.

Timestamp read path
~~~~~~~~~~~~~~~~~~~

The read from a timestamp bank into S1 is the path that the taller banks slow
down. At slow the 1024x16 bank gives its read data 7.12 to 7.25 ns after the
clock, 0.87 ns later than the 512x16 (6.25 to 6.39 ns, the kit's SRAM views),
which costs about 0.91 ns with the 5% late derate. The input pins' setup and
hold are the same in both views, so the paths into the banks do not change.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - read into ``ts_held`` at slow
     - 8.333 ns
     - 6.667 ns
   * - release 1.5 (release-8 at 8.333 ns, release-7 at 6.667 ns)
     - +2.321 ns
     - +0.655 ns
   * - derivative with the same clock lead, estimate
     - about +1.4 ns
     - about -0.26 ns

The timestamp banks' clock leads their capture registers by 1.40 to 1.46 ns at
slow on that layout (release-7), and each nanosecond of lead is a nanosecond of
this slack. The derivative therefore keeps the SRAM tree and the delay cells at
the capture gates, and the SRAM skew check's target of 0.7 ns for the
timestamp banks, at which the read would still keep about +0.7 ns. Without a
lead the read would have about 0 ns. A 150 MHz grade would need a lead of about
1.7 ns, more than the 1.4 ns that the banks' input paths leave at 6.667 ns
(SRAM clock skew), so the derivative has no 150 MHz grade. Hold from the read
data gains the 0.87 ns.

The derivative's routed chip (derivative-signoff-2) gives the timestamp banks a
lead of 1.247 to 1.265 ns over their capture registers at slow, and the reads
keep +1.228 to +1.246 ns. Both lie above the check's targets (0.7 ns of lead and
a positive read), and the chip's worst setup path is elsewhere (+0.127 ns, from
SPI_MOSI).

Levels and builds
~~~~~~~~~~~~~~~~~

Three top parameters set the derivative apart. Their defaults are the released
design's values unless the Verilog define ``LRP_1K`` is set.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - parameter
     - released
     - with ``LRP_1K``
     - tops that take it
   * - ``WORDS``
     - 512
     - 1,024
     - ``lrp_chip`` and ``lrp_lanes``
   * - ``COUNTER_CLEAR``
     - 0
     - 1
     - ``lrp_chip``
   * - ``BASE_REVISION``
     - 0x04
     - 0x05
     - ``lrp_chip``

Sign-off takes a hardened partition's RTL as the chip instantiates it, and a
parameter on the partition's instance would change the released netlist, so
the derivative is selected by the define and not by overrides. Each level's
design file carries it. ``lrp_lanes`` takes ``WORDS`` alone, for the width of
its accumulators and score ports. The define also makes the timestamp SRAM
wrapper instantiate RM_IHPSG13_1P_1024x16_c2_bm_bist in place of
RM_IHPSG13_1P_512x16_c2_bm_bist. The preprocessor picks the macro, rather than
a generate branch, so that the instance keeps its name in both designs.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - level
     - configuration and limits
     - design file
     - build and sign-off folders
   * - ``lrp_lanes_1k``
     - ``signoff/lrp_lanes_1k.toml``, including
       ``signoff/lrp_lanes_1k.limits.toml``
     - ``designs/lrp_lanes_1k.json``
     - ``build/lrp_lanes_1k``, ``build/signoff/lrp_lanes_1k``
   * - ``lrp_chip_1k``
     - ``signoff/lrp_chip_1k.toml``, including
       ``signoff/lrp_chip_1k.limits.toml``
     - ``designs/lrp_chip_1k.json``
     - ``build/lrp_chip_1k``, ``build/signoff/lrp_chip_1k``

The derivative is signed off at 120 MHz only, with CLK at 8.333 ns, and both of
its levels are laid out at that period. The released layout is closed at
6.667 ns because it serves two grades, and the derivative has only the one.
SDC clock names, mode names and port prefixes are those of the released
levels. REVISION reads 0x0500, from ``BASE_REVISION`` 5 and metal revision 0 at
both levels.

Built with the defaults, the released levels must keep their final DEFs and
both metal revisions' ECO'd DEFs exactly as in release 1.5 (release-8: sha256
6e2d4f78 for the chip, 510264b9 for the partition, 73980786 and 59c075a4 for
metal revisions 1 and 2).

Counter clear
~~~~~~~~~~~~~

With ``COUNTER_CLEAR`` = 1 the register file builds the clear that metal
revision 2 added to release 1.4 in metal. A CTRL write with data bit 1 set loads
a one-cycle pulse into a register of the register file, in the cycle in which
the same write gives its soft reset pulse when bit 0 is set. On the CLK edge that ends that cycle,
CNT_RANGE, CNT_CAP, CNT_PIXDROP and CNT_RECORD load 0 synchronously. The
counters are clock-gated banks (Power recovery, M1), so the pulse is part of
each counter gate's enable, which opens the gate for the load.

The metal revision could only reach the counters through their asynchronous
reset pins, from spare cells. It had to keep TEST_MODE off that path, so that
scan data could not reset the counters, and it left the pulse register off the
scan chains. In the RTL the clear is an ordinary synchronous load. It is timed
like any register path, it crosses no reset domain, and its pulse register is
stitched into a chain like every other flop.

- In scan shift, ``scan_en`` opens every gate and the counters and the pulse
  register shift with their chains. The clear does not act.
- In capture, the counters load 0 when the pulse register holds a 1 from the
  scan load, so scan tests the clear and its gate enables.
- RST_N clears the pulse register and a soft reset does not.

Seen at the pins, the clear has the outcomes of metal revision 2, except that
scan can now exercise it. The interface specification states them
(Derivative lrp_chip_1k). With ``COUNTER_CLEAR`` = 0 the clear's logic is not
built, so the released netlists do not change.
