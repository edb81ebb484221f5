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
- ``B = (n[0]*K[0] + n[1]*K[1] + n[2]*K[2] + n[3]*K[3]) >> 8``, saturated to 16
  bits, with ``K[p]`` from BG_K0 to BG_K3 (8 bits).
- The table index is the number of thresholds BG_THR0 to BG_THR14 that are
  strictly below ``B``.

Because at most 512 words are stored and ``K[p]`` is at most 255, ``B`` is at
most 510 and the saturation is never reached. A threshold above 510 is never
passed.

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

Every pixel runs the same passes, with ``LANES`` candidates per pass (16
planned).

- **Coarse.** 1,024 candidates ``r = 64c`` for ``c = 0 .. 1023``, in 64-bin
  (2.4 m) steps over 2.46 km. This takes ``ceil(1024/LANES)`` passes, 64 at 16 lanes.
  Lanes past candidate 1,023 in the last pass are disabled. They score nothing
  and are skipped by the drain.
- **Peak search.** ``c1`` is the candidate with the best coarse score, the lowest
  ``c`` on a tie. ``c2`` is the best candidate with ``|c - c1| >= SEP``, again
  the lowest ``c`` on a tie. SEP is in coarse steps, 1 to 511, so such a
  candidate always exists among the 1,024. The fallback ``c2 = c1`` for no such
  candidate is kept in the model and the RTL but cannot occur.
- **Fine pass 1** for each peak. ``LANES`` candidates at a step of
  ``q = ceil(128/LANES)`` bins (8 at 16 lanes), ``r = 64c - q*(LANES/2) + q*l``
  for lane ``l``. At 16 lanes this covers ``64c - 64`` to ``64c + 56``.
- **Fine pass 2** for each peak. ``LANES`` candidates at 1-bin steps,
  ``r = r1 - LANES/2 + l``, where ``r1`` is the pass 1 winner. At 16 lanes this
  covers ``r1 - 8`` to ``r1 + 7``, which includes the 8-bin pass 1 step.

Candidates outside 0 to 65,535 are disabled and never win. The winner of a fine
pass is the enabled lane with the best score, the lowest candidate on a tie.
The result of peak A (from ``c1``) and of peak B (from ``c2``) is the winner of
its fine pass 2 and its score. The fine passes run in the order A1, B1, A2, B2.

A pixel with no stored word (its start word failed the range check and nothing
followed) runs no pass and gives a record with zero ranges and scores.

The reference model is bit-exact with these rules. It shows one-bin resolution
with a pulse placed at each of the 64 offsets of a coarse cell.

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
     - sequencer, ``phase_gen``, ``peak_finder``, ``refine``, weight SRAM arbiter, the nine SRAM wrappers, S1 and S2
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

Inside the engine, the sequencer runs the pass schedule, the bank roles, the
timestamp reads and broadcast, the table loads and the score drain.
``phase_gen`` computes the window starts of every lane and period for the next
pass and writes them into the lanes' shadow registers. ``peak_finder`` makes
the two scans of a pixel's coarse scores for ``c1`` and ``c2``, and ``refine``
picks the best of the ``LANES`` scores of each fine pass.

Every SRAM, clock gate, clock mux, clock buffer and synchronizer sits behind a
wrapper (``lrp_sram_ts``, ``lrp_sram_score``, ``lrp_sram_weight``,
``lrp_clock_gate``, ``lrp_clock_mux``, ``lrp_clock_buffer``, ``lrp_sync``,
``lrp_reset_sync``). Only these instantiate kit cells. The SRAM BIST pins are tied off, ``A_BM`` is all ones and ``A_DLY`` is
tied to 1.

``LANES`` is a parameter of ``lrp_lanes`` and ``lrp_engine`` in the range 12 to
24. We plan 16, the only value in the range that divides 1,024. If the first
synthesis of the partition lands far from 17,000 cells another value is taken.
The last coarse pass then has disabled lanes and the throughput target becomes
the formula below with the rounded-up pass count.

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
     - one pixel each (``u_ts_bank0`` to ``u_ts_bank3``)
   * - coarse score banks
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - two pixel buffers of two banks (``u_score_bank0`` to ``u_score_bank3``)
   * - weight tables
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - 16 tables of 16 entries at address ``{index, entry}`` (``u_weight``)

A timestamp bank moves through the roles free, ingest, waiting, coarse and fine,
and back to free. ``ingest`` claims a free bank at a pixel start and writes the
pixel's stored words at addresses 0 to 511. At the close the bank waits for its
coarse passes. Each bank has exactly one role at a time, so a single-port SRAM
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

When no pixel waits for coarse passes, the slot runs only the peak search and
fine passes, so the last pixel of a burst is not held back.

The weight SRAM is shared by the table loader and the SPI port. The loader wins
a request in the same cycle. Its longest burst is the 16 reads of one table, so
an SPI access waits at most 16 CLK cycles.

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
periods at once, two lanes per cycle, so a set takes ``LANES/2`` cycles (8). The
score registers are drained through two ports, an even and an odd lane per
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
engine so that the second condition always holds. It is ``LANES/2`` (8) when the
drain starts in the cycle after the score registers load, because the
following pass's ``last`` then reaches S7 on the edge that takes the last pair.

The second condition was added for a long pass followed by a one-word pass. If
B2 of a 256-word pixel is followed at once by a coarse pass of a one-word pixel,
that pass's ``last`` reaches S7 one cycle after B2's and reloads all 16 score
registers before the drain has read them. A stream of equally short pixels does
not show the fault, because the phase loads already space such passes by 8
cycles.

Throughput
~~~~~~~~~~

There are ``ceil(1024/LANES) + 4`` passes per pixel and they run back to back,
one stored word per cycle. A pixel of ``T`` words costs at most

    ``(ceil(1024/LANES) + 4) * T + 200`` CLK cycles,

which is 68 x 256 + 200 = 17,608 cycles at 16 lanes and ``T = 256``. The
testbench measures this as ``FIGURE pixel_cycles N``, the steady-state number of
CLK cycles between successive result records in the workload run.

At ``T = 256`` the passes alone take 17,408 cycles. The table load before A1
(about 17 cycles) and the wait for the pass 1 winner before A2 (about 21 cycles)
are hidden under passes of 256 cycles, and so is the peak search. The 200
cycles are therefore left for gaps between passes. A gap of 2 cycles per pass
costs 136 cycles and fits, while 3 cycles would cost 204 and does not.

Short pixels and ``T_min``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Below some length ``T_min`` the formula cannot hold. We derive it from the
fixed costs of the schedule at 16 lanes. Latencies are counted from the cycle in
which a pass's last word is at S0.

- **Score writes.** The 1,024 coarse scores are written at two per cycle into
  the two single-port banks of a buffer, 512 cycles per pixel. Each coarse
  pass drains in ``LANES/2`` = 8 cycles under the following pass, so a coarse
  pass cannot be shorter than 8 cycles. No design meets the formula at
  ``T <= 4``, since 68 x 4 + 200 = 472 is below the 512 write cycles.
- **Phase load.** A shadow set takes ``LANES/2`` = 8 cycles and can only be
  written after the current pass has moved its set to active, so again a pass
  lasts at least 8 cycles. We write ``T' = max(T, 8)``.
- **Fine table.** The fine table (16 entries, one per cycle, after an SRAM read)
  can only be written after the last coarse pass has taken its flat table into
  the active registers. A1 therefore starts at least 17 cycles after the start
  of the last coarse pass, which adds ``max(0, 17 - T')``.
- **Fine pass 2 waits for the pass 1 winner.** The last word of A1 reaches S7
  after 7 cycles, the drain takes 8, ``refine`` registers the winner 1 cycle
  later and ``phase_gen`` writes the A2 set in the next 8. A2's first cycle
  enters S4 three cycles after it starts, so A2 can start 22 cycles after A1's
  last cycle. B1 runs in between, which adds ``max(0, 21 - T')``. B2 then
  follows A2 without a further wait, since it is one pass behind B1.
- **Peak search.** The two scans read the 1,024 scores of a buffer at two per
  cycle, 512 cycles each plus 2 cycles of read latency. The search starts 17
  cycles after the last word of the pixel's last coarse pass, once the drain has
  been written, so ``c2`` is registered 1,045 cycles after that word. B1's phase
  set takes 8 more cycles and B1's first cycle enters S4 three cycles after it
  starts, so B1 can start 1,050 cycles after that word. In the schedule B1 of
  that pixel starts one slot plus ``T' + max(0, 17 - T') + 1`` cycles after the
  word, so the slot must last at least ``1,049 - T' - max(0, 17 - T')`` cycles.

The steady-state cost of one pixel is then the larger of the passes with their
waits and the peak search floor,

    ``S(T) = max(68 T' + max(0, 17 - T') + max(0, 21 - T'), 1,049 - T' - max(0, 17 - T'))``

plus the gaps between passes. For ``T' <= 17`` the floor is 1,032 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - ``T``
     - passes and waits
     - peak search floor
     - ``S(T)``
     - formula
   * - 256
     - 17,408
     - 793
     - 17,408
     - 17,608
   * - 16
     - 1,094
     - 1,032
     - 1,094
     - 1,288
   * - 15
     - 1,028
     - 1,032
     - 1,032
     - 1,220
   * - 13
     - 896
     - 1,032
     - 1,032
     - 1,084
   * - 12
     - 830
     - 1,032
     - 1,032
     - 1,016
   * - 8
     - 566
     - 1,032
     - 1,032
     - 744

The peak search is hidden under the passes from ``T = 16`` up, where 64
coarse passes alone cover its 1,024 read cycles. From 13 to 15 words it
stretches the slot to about 1,032 cycles, which still fits the 200-cycle
allowance. At 12 words and below the formula no longer holds, so we take
``T_min`` = 13 words. Below it a pixel costs about 1,032 CLK cycles whatever
its length, plus the gaps between passes, because the two scans of the peak
search are the bound. The score writes (512 cycles) and the phase loads are
never the bound at 16 lanes.

These figures rest on the latencies listed above, which are the planned ones.
They are to be confirmed by the testbench's short-pixel run (pixels of 16 words)
and updated with the latencies of the engine as built.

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
  synchronizers. The CLK side reads one word per cycle and TS_CLK writes at
  most one word per 10 ns, so the FIFO never fills in operation.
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

Resets
~~~~~~

RST_N asserts asynchronously in every domain. It is released through
``lrp_reset_sync`` in CLK and in TS_CLK. The lanes get the synchronized CLK
reset from the core.

The SPI shift state is held in reset while RST_N is low, while SPI_CS_N is high
and while the flag ``spi_lock`` is set. ``spi_lock`` is set asynchronously by
RST_N low and cleared in the CLK domain once RST_N is released and the
synchronized SPI_CS_N has been seen high. A frame in progress when RST_N rises
is therefore ignored entirely, and the shift state always leaves reset on an
SPI_CS_N falling edge with SCLK low. Timing checks that release as recovery
against SCLK rising.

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
stitched after placement, so the RTL holds no scan flops. We estimate about
5,200 flops, about 650 per chain, which shift in 26 us at 25 MHz.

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
- The die is therefore 1,970 + 2 x 140 = 2,250 um, 2.25 x 2.25 mm, square.
- The pad cells take 180 um and the core ring a 35 um gap on each side, so the
  core is 2,250 - 2 x (140 + 180 + 35) = 1,540 um, 1.54 x 1.54 mm.

Without the fillers the ring would be 1.96 mm and the die 2.24 mm. The die is
pad-limited, and the outline is fixed at RTL freeze and never goes below this
size. In die coordinates the core starts at 355 um.

Utilization
~~~~~~~~~~~

Utilization is standard-cell plus macro area over the core area less the
keep-out. The partition counts with its own cells, as in the flat chip.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - item
     - area (um²)
     - derivation
   * - core
     - 2,371,600
     - 1,540 x 1,540
   * - keep-out
     - 160,000
     - 400 x 400
   * - available
     - 2,211,600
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
   * - lane cells (estimate)
     - 360,000
     - 17,000 cells at about 21 um²
   * - other cells (estimate)
     - 273,000
     - 13,000 cells at about 21 um²
   * - total
     - 1,161,244
     - 52.5% of the available area

The average of about 21 um² per cell is an estimate. About a fifth of the cells
are scan flops of 63.5 um² (sg13g2_sdfrbpq_1 is 16.8 x 3.78 um), and the rest
average about 10 um². The target is 52%. Working back from it, 1,161,000 um² at
52% needs 2,233,000 um² plus the keep-out, a core of 1,547 um, which agrees with
the pad-limited core. Counted by its outline rather than its cells, the
partition makes the top-level placer see about 60%.

Placement
~~~~~~~~~

Coordinates are from the core's south-west corner and are approximate. The
floorplan scripts find the objects by query and hold the final figures.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - block
     - place and size
     - notes
   * - keep-out
     - x 1,140 to 1,540, y 1,140 to 1,540
     - all layers, holds ``u_ptmon``, with MON_A and MON_B pads on the north side
       next to it
   * - west strip
     - x 0 to 120
     - ``ts_capture``, ``ts_fifo``, ``ingest`` next to the west pads
   * - timestamp banks
     - 2 x 2 group, about 514 x 480 um, west of the partition
     - upper pair R0, lower pair MX, so all pins face a shared horizontal
       channel of about 97 um holding the S1 registers and bank select
   * - ``u_lanes``
     - about 720 x 720 um in the centre, below y 1,020
     - ``bc_*`` pins on the west edge facing the timestamp banks, ``sc_*`` on the
       north edge, ``ph_*``, ``wt_*``, ``cfg_*`` on the south edge
   * - score banks
     - 2 x 2 group, about 874 x 480 um, north band west of the keep-out
     - pins face a channel holding the score store and ``peak_finder``
   * - south band
     - y 0 to about 300
     - ``sequencer``, ``phase_gen``, ``bg_estimator``, ``refine``, ``reg_file``,
       ``spi_slave``, and the weight SRAM in MX with pins north under the
       partition's south edge
   * - east strip
     - about 120 um wide, below the keep-out
     - ``result_port`` next to the RES pads

The group sizes come from the kit LEFs. The timestamp group is 2 x 236.8 um
plus a 40 um channel wide (514 um) and 2 x 191.34 um plus the 97 um channel
high (480 um). The score group is 2 x 416.64 + 40 = 874 um wide and 480 um
high. The score group's east edge lies about 66 um west of the keep-out and the
partition's north edge 40 um below the score group. Macros use R0 and MX only,
so their Metal4 supply pins stay upright and meet the Metal5 straps. Channels
between macros are at least 40 um, with soft blockages at their mouths.

The partition's size follows from its cells. About 3,200 of its 17,000 cells are
flops (per lane the 25-bit accumulator and score, two sets of 52 window-start
bits and the S5 and S6 registers, and 512 flops for the two weight tables), and
we estimate 360,000 um². At 70% that needs 514,000 um², a square of 717 um, so
we take 720 x 720 um.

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
the lanes. This is an estimate, and the workload's activity replaces it at
sign-off. The drops below use the planned grid: 5 um straps on TopMetal1 and
TopMetal2 at a 100 um pitch in the chip, 2.2 um straps on Metal5 and TopMetal1
at a 75.6 um pitch (20 rows) in the partition, and 0.44 um Metal1 rails.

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

Clock tree budget
-----------------

Insertion delay from each clock pad is at most 3.5 ns at slow. For CLK we plan:

- 0.4 ns in the CLK pad,
- 1.6 ns in the chip tree to the partition's ``clk`` pin,
- 1.3 ns in the partition tree.

That is 3.3 ns, or 3.47 ns with the 5% late derate, inside 3.5 ns by 0.03 ns.
The chip tree balances its own registers and the SRAM clock pins to the
partition's internal sinks. SRAM read paths may take up to 0.3 ns of planned
early clock. Their input hold (0.85 ns at slow) is then met with delay cells.

The read from a timestamp bank into S1 has about +1.1 ns at slow: 8.333 ns less
0.25 ns uncertainty, the 6.4 ns clock to output, 0.32 ns of OCV on it and about
0.25 ns for setup and wire. The S5 to S7 stages, the 25-bit add with its clear
included, fit one cycle each.

The TS_CLK tree to the capture registers is kept short (about 0.5 ns), because
every extra ns of it there moves 1 ns from the TS input hold margin to setup.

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
  the RES registers' clock to output and their short tree, about 0.5 to 0.8 ns
  of lag at slow. The data-to-clock skew at the pads must stay within 1.0 ns at
  both corners and is measured by the skew script. A half-period launch on
  RES_CLK falling was rejected. It leaves 8.333 - 7.5 = 0.83 ns, and 0.5 ns of
  uncertainty with 5% OCV across two 5 ns pads (0.55 ns) makes it about
  -0.2 ns at slow.
- **SPI_MOSI, SPI_CS_N** into registers on SCLK rising, 18 ns input delay from
  the master's falling edge. At the pins this leaves 20 - 18 = 2.0 ns, and
  0.8 ns after the 1.2 ns uncertainty. The SCLK pad's rising delay (about
  0.15 ns) and its tree (about 0.7 ns) add to the capture side. The data pad
  (up to 1.1 ns at slow, on a falling input with a 1.0 ns transition), the wire,
  the register's setup and OCV subtract. We expect about +0.3 ns at slow, the
  smallest port margin of the chip. If it falls short, the SCLK tree to the
  capture registers is lengthened, since SPI_MISO has about 14 ns to spare.
  Hold is about 20 ns, because the launch is half a period after the previous
  capture edge, so no delay cells are needed.
- **SPI_MISO** from a register on SCLK rising with 18 ns output delay to the
  master's next rising edge. It has 40 - 18 = 22 ns for the SCLK pad and tree,
  the register and a 16 mA pad into 10 pF (about 6 ns at slow together), about
  +14 ns after uncertainty and OCV. A launch on the falling edge would leave
  2 ns and cannot close.

In the test modes every port is timed against CLK at 40 ns with 40% of the
period outside.

Size estimates
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - estimate
     - measured
   * - lane array cells (``lrp_lanes``)
     - 17,000
     - not yet measured
   * - other cells (``lrp_chip`` without the partition)
     - 13,000
     - not yet measured
   * - flops, both levels
     - 5,200
     - not yet measured
   * - worst setup slack at slow, func
     - above 0 ns
     - not yet measured

The measured figures are entered with the run that produced them.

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

The SDC clock names are CLK, TS_CLK, SCLK, RES_CLK_DIV and RES_CLK at the chip,
and CLK on port ``clk`` in the partition. The mode names are func, shift and
capture at both levels.

Verification
------------

The self-checking testbench of ``lrp_chip`` compares every record with the
reference model. Its runs are these.

- The workload run sends pixels of 256 words faster than they are processed.
  It prints ``FIGURE pixel_cycles`` and gives the activity for power.
- The short run sends a stream of 16-word pixels for the short-pixel cost.
- The basic run holds isolated pixels and bursts with single and double
  targets, and targets at chosen offsets within coarse cells.
- The sizes run sends pixels of 1, 2, 20, 35, 512 and 600 words.
- The drops run covers out-of-range bins and start words, words outside a
  pixel and bank exhaustion.
- The alternate run sends long and one-word pixels in turn.
- The separation and tables runs cover SEP at its limits and every table
  index.
- The registers run reads and writes every register over SPI, writes weight
  tables during a table load, and sets and clears every IRQ bit.
- The resets run applies each reset alone and all together, in mid-traffic and
  at the minimum length, with an access in the first cycle after each.
- The spi_edge run raises SPI_CS_N right after the last SCLK edge, cuts frames
  and releases RST_N during a frame.

Project scripts cover the scan shift through every chain, a four-state
simulation in which no control output is unknown after reset, the RES
data-to-clock skew, flat timing across the partition, the floorplan and scan
targets, and the current density of the grid. The model's own tests place a
pulse at each of the 64 offsets of a coarse cell.
