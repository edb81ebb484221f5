Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it, each working concrete cases through it. Findings R1 to R11 come
from the first review and S1 to S5 from the second. Every fix below is in the
plan or the interface specification. The last column names the run that covers
the finding and says "open" until that run has passed on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 19 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - The score registers were loaded only when the next pass began, so the
       last coarse pass of a pixel with no pass after it left candidates 1,008
       to 1,023 undrained, and B2 of the last pixel of a burst gave no record.
     - The score register loads on ``last`` from the same sum as the
       accumulator. The peak search starts after the last coarse drain is
       written, and the record closes after B2's drain.
     - bench basic (isolated pixel, burst of two, target at candidate 1,009);
       assertion that no bank sees two requests in a cycle
     - open
   * - R2
     - high
     - Fine passes kept the 64-bin coarse window, so a target at bin
       ``64c + 40`` scored 0 with a pulse-shaped table and resolution was 4
       bins at best.
     - A window of 16 entries of ``2^s`` bins, ``s`` = 2, 1, 0, centred on the
       candidate, with the start ``(r - 8 * 2^s) mod P`` from ``phase_gen``.
     - model tests (pulse at each of the 64 offsets of a coarse cell); bench
       offsets case in basic
     - open
   * - R3
     - medium
     - ``LANES`` other than 16 wrote zero scores over real ones, left the pass
       1 step uncovered by pass 2 and exceeded the throughput allowance.
     - 16 lanes planned. Other values disable surplus lanes, skip them in the
       drain, use a pass 1 step of ``ceil(128/LANES)`` and restate the target.
     - synthesis count at the first netlist; a bench run at the new value if
       ``LANES`` moves
     - open
   * - R4
     - medium
     - At 16 words a pixel needed about 1,400 cycles against a 1,288 allowance,
       and at 4 words or fewer no design meets the formula.
     - Drain and phase load at two lanes per cycle. The plan derives
       ``T_min`` = 13 words and a cost of about 1,032 cycles below it.
     - bench workload and short
     - open
   * - R5
     - high
     - With passes stretched only to ``LANES + 4`` cycles, A2 of a 20-word
       pixel started while its phase set was still being written and scored
       B1's candidates.
     - A pass starts only when its phase and weight shadow sets are complete.
     - bench sizes (pixels of 1, 2, 20 and 35 words)
     - open
   * - R6
     - medium
     - A one-word pixel whose start word failed the range check opened no
       pixel or one with no ``first`` marker, shifting or merging its
       neighbours' records.
     - A start word opens its pixel even when dropped. An empty pixel gives a
       zero record and runs no pass. ``first`` and ``last`` mark every pass.
     - bench drops (out-of-range start word between normal pixels)
     - open
   * - R7
     - medium
     - After reset with SCLK idle, the SPI synchronizer released on bit 1 of
       the first frame and two bits were lost; a stopped TS_CLK held words in
       the capture registers.
     - The SPI shift state is in reset while SPI_CS_N is high and leaves it on
       SPI_CS_N falling. TS_CLK runs 4 cycles after reset and 3 after a burst.
     - bench resets (SPI write in the first frame after reset, burst right
       after reset)
     - open
   * - R8
     - medium
     - In shift mode a reset synchronizer on a chain cleared the CLK domain
       every other cycle, and SPI_CS_N high held the SPI flops in reset.
     - In the test modes each reset comes from RST_N through a TEST_MODE mux
       after its synchronizer, and SPI_CS_N does not reset.
     - scan shift simulation through every chain
     - open
   * - R9
     - high
     - RES_D launched on RES_CLK falling had 0.83 ns for uncertainty and OCV
       across two 5 ns pads, about -0.22 ns at slow.
     - RES registers launch on RES_CLK_DIV rising, the edge forwarded as
       RES_CLK, and the board samples on the next rising edge (9.17 ns). Data
       may lead the clock by at most 1.0 ns.
     - signoff timing at slow and fast; skew script at both corners
     - open
   * - R10
     - high
     - A 2.04 mm die left 40 um per side outside the 1.96 mm pad ring, where
       the bond pads and the seal ring need about 140 um.
     - Die 2.25 mm, with the bond pads, the seal ring and the fillers beside
       the supply pads. Core 1.54 mm.
     - floorplan script; DRC of the sealed and filled GDS
     - open
   * - R11
     - high
     - SPI_MOSI and SPI_CS_N launched on SCLK falling and captured on rising
       had 2 ns for the 18 ns input delay, the pad and setup.
     - Capture moved to SCLK falling, then back to rising by S3. The rising
       capture keeps 2.0 ns at the pins and relies on the SCLK pad and tree
       delay, about +0.3 ns at slow, with the SCLK tree lengthened if needed.
     - signoff timing, func mode, slow and fast
     - open
   * - S1
     - high
     - A Gaussian pulse halfway between two coarse candidates scored about 5
       per cell, while about 40 candidates scored 9.2 on two background words,
       so both peaks were noise.
     - Coarse passes use a flat table holding the table's largest weight in
       all 16 entries. Fine passes keep the table as written.
     - model tests with realistic background; bench offsets case in basic
     - open
   * - S2
     - high
     - A one-word pass right after B2 of a 256-word pixel reloaded the score
       registers before B2's drain had read them, so pixel n reported a wrong
       range and score.
     - A pass starts only if its ``last`` cannot reach S7 before the previous
       pass's drain has ended.
     - bench alternate (64-word and one-word pixels in turn)
     - open
   * - S3
     - high
     - SPI_CS_N raised from the last SCLK falling edge could clear the shift
       state before that edge captured the last MOSI bit, so a register write
       was lost.
     - MOSI and SPI_CS_N are sampled on SCLK rising and the write is requested
       on the 24th rising edge. The request and its data are cleared only by
       RST_N.
     - bench spi_edge (SPI_CS_N at 0 ns after the last falling edge); signoff
       timing
     - open
   * - S4
     - high
     - After a pixel was dropped for lack of a bank, every later record looked
       like the previous pixel's, and a host counting records assigned every
       range to the wrong pixel.
     - Each record carries a 16-bit pixel number, taken by every pixel start
       including dropped ones, reset to 0 and wrapping at 65,535.
     - bench drops (bank exhaustion, gaps in pixel numbers)
     - open
   * - S5
     - medium
     - RST_N rising after the first SCLK bit of a frame released the shift
       state in mid-frame, which read another register and returned it as
       valid.
     - The flag ``spi_lock`` holds the SPI state in reset from RST_N low until
       SPI_CS_N has been seen high, so the interrupted frame is ignored.
     - bench resets and spi_edge (RST_N released during a frame)
     - open
