Design review
=============

The plan was reviewed twice against the requirements, apart from the work on
it, each review working concrete cases through it. Findings R1 to R11 come
from the first review and S1 to S5 from the second. Every fix below is in the
plan or the interface specification and in the RTL at 20 lanes. Findings L1 to
L10 were found later, in the layout, the constraints, the interface and the
bench. P1 to P7 come from a review of the release 1.1 plan (spare cells, the
revision register and the metal-only ECO), made apart from the work on it, and
P8 and P9 from the ECO stage's first runs. G1 to G8 come from a review of the
release 1.2 power plan (plan, Power recovery), made apart from the work on it
before the RTL changed, and G9 to G14 from the runs of its measures. F1 to F5
come from a review of the release 1.3 plan (the speed grades), made apart from
the work on it, and F6 to F8 from a review of two release 1.4 changes, the
chip's spare islands chosen from its placed logic and the test-mode timing of
its ports, made apart from the work on them. F9 to F20 come from a review of
metal revision 2 (release 1.5, the counter clear), made apart from the work on
it. D1 to D3 come from a review of the derivative ``lrp_chip_1k`` (plan,
Derivative with 1,024 words per pixel, and interface specification,
Derivative lrp_chip_1k), made apart from the work on it before its RTL was
frozen, and D4 from the derivative's first sign-off runs.

The cover column names the bench run, the model test, the run (by its name in
the run table) or the project check that shows the fix. Bench runs are those of
sign-off's bench check, which passes all twelve. A finding stays open while one
of its covers fails or has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 28 29 22 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - The score registers were loaded only when the next pass began, so the
       last coarse pass of a pixel with no pass after it left its candidates
       undrained, and B2 of the last pixel of a burst gave no record.
     - The score register loads on ``last`` from the same sum as the
       accumulator. The peak search starts after the last coarse drain is
       written, and the record closes after B2's drain.
     - bench basic (targets in cell 1,009 and in the last cell), sizes
       (isolated pixels) and workload (bursts); the bank requester check, no
       SRAM bank with two requesters in a cycle in any bench run
       (check-bank-requesters)
     - closed
   * - R2
     - high
     - Fine passes kept the 64-bin coarse window, so a target at bin
       ``64c + 40`` scored 0 with a pulse-shaped table and resolution was 4
       bins at best.
     - A window of 16 entries of ``2^s`` bins, ``s`` = 2, 1, 0, centred on the
       candidate, with the start ``(r - 8 * 2^s) mod P`` from ``phase_gen``.
     - model test of the 64 offsets of two coarse cells (128 of 128 within one
       bin); bench tables (64 offsets) and basic
     - closed
   * - R3
     - medium
     - ``LANES`` other than 16 wrote zero scores over real ones, left the pass
       1 step uncovered by pass 2 and exceeded the throughput allowance.
     - Surplus lanes of the last coarse pass are disabled and not written by
       the drain, the pass 1 step is ``ceil(128/LANES)`` and the target is
       restated with the rounded-up pass count. ``LANES`` moved to 20 after the
       first synthesis (52 coarse passes, step 7, bound 14,536 cycles).
     - lanes-synth-1 (13,301 cells at 16 lanes), lanes-synth-2 and
       lanes-synth-3 (16,262 and 16,007 at 20); all bench runs at 20 lanes
     - closed
   * - R4
     - medium
     - At 16 words a pixel needed about 1,400 cycles against a 1,288 allowance,
       and at 4 words or fewer no design meets the formula.
     - Drain and phase load at two lanes per cycle. The plan derives
       ``T_min`` = 15 words at 20 lanes and a cost of about 1,036 cycles
       below it.
     - bench workload (14,336 cycles at 256 words, bound 14,536) and short
       (1,035 at 16 words, bound 1,096); the short-pixel check, 1,035 at 1, 2,
       4, 8 and 14 words against 1,096 and at 15 words against 1,040
       (checks-short-pixels)
     - closed
   * - R5
     - high
     - With passes stretched only to ``LANES + 4`` cycles, A2 of a 20-word
       pixel started while its phase set was still being written and scored
       B1's candidates.
     - A pass starts only when its phase and weight shadow sets are complete.
     - bench sizes (pixels of 1, 2, 20 and 35 words)
     - closed
   * - R6
     - medium
     - A one-word pixel whose start word failed the range check opened no
       pixel or one with no ``first`` marker, shifting or merging its
       neighbours' records.
     - A start word opens its pixel even when dropped. An empty pixel gives a
       zero record and runs no pass. ``first`` and ``last`` mark every pass.
     - bench drops (out-of-range start words between normal pixels)
     - closed
   * - R7
     - medium
     - After reset with SCLK idle, the SPI synchronizer released on bit 1 of
       the first frame and two bits were lost, and a stopped TS_CLK held words
       in the capture registers.
     - The SPI shift state is in reset while SPI_CS_N is high and leaves it on
       SPI_CS_N falling. TS_CLK runs 4 cycles after reset and 3 after a burst.
     - bench resets (first access after each reset, stopped TS_CLK)
     - closed
   * - R8
     - medium
     - In shift mode a reset synchronizer on a chain cleared the CLK domain
       every other cycle, and SPI_CS_N high held the SPI flops in reset.
     - In the test modes each reset comes from RST_N through a TEST_MODE mux
       after its synchronizer, and SPI_CS_N does not reset.
     - scan shift check through all eight chains at both levels (checks-scan)
     - closed
   * - R9
     - high
     - RES_D launched on RES_CLK falling had 0.83 ns for uncertainty and OCV
       across two 5 ns pads, about -0.22 ns at slow.
     - RES registers launch on RES_CLK_DIV rising, the edge forwarded as
       RES_CLK, and the board samples on the next rising edge (9.17 ns). Data
       may lead the clock by at most 1.0 ns.
     - sign-off timing at slow and fast; RES skew check, 0.94 ns at slow and
       0.34 ns at fast against 1.0 ns (release-1, see L8)
     - closed
   * - R10
     - high
     - A 2.04 mm die left 40 um per side outside the 1.96 mm pad ring, where
       the bond pads and the seal ring need about 140 um.
     - The die allows for the bond pads, the seal ring and the fillers beside
       the supply pads (2.25 mm pad-limited). The cells need more, so the die
       is 2,340 um, area-limited, with a 1,630 um core.
     - floorplan check of the placed chip (chip-check-1, chip-place-4); DRC of
       the sealed and filled GDS, density rules included (release-1)
     - closed
   * - R11
     - high
     - SPI_MOSI and SPI_CS_N launched on SCLK falling and captured on rising
       had 2 ns for the 18 ns input delay, the pad and setup.
     - Capture moved to SCLK falling, then back to rising for finding S3. The
       SCLK root carries about 2.0 ns of delay cells, which the capture side
       gains.
     - flat timing check, +0.470 ns at slow on SPI_MOSI, and sign-off's chip
       timing, +0.241 ns (checks-flat-timing)
     - closed
   * - S1
     - high
     - A Gaussian pulse halfway between two coarse candidates scored about 5
       per cell, while about 40 candidates scored 9.2 on two background words,
       so both peaks were noise.
     - Coarse passes use a flat table holding the table's largest weight in
       all 16 entries. Fine passes keep the table as written.
     - model test of the 64 offsets with 156 background words (the pulse
       table's coarse window misses 31 of 128); bench tables (64 offsets)
     - closed
   * - S2
     - high
     - A one-word pass right after B2 of a 256-word pixel reloaded the score
       registers before B2's drain had read them, so pixel n reported a wrong
       range and score.
     - A pass starts only if its ``last`` cannot reach S7 before the previous
       pass's drain has ended, so a pass lasts at least ``MIN_PASS`` = 10
       cycles.
     - bench sizes run (64-word and one-word pixels in turn)
     - closed
   * - S3
     - high
     - SPI_CS_N raised from the last SCLK falling edge could clear the shift
       state before that edge captured the last MOSI bit, so a register write
       was lost.
     - MOSI and SPI_CS_N are sampled on SCLK rising and the write is requested
       on the 24th rising edge. The request and its data are cleared only by
       RST_N.
     - bench spi_edge (SPI_CS_N right after the last SCLK edge); flat timing
       check of the SPI inputs
     - closed
   * - S4
     - high
     - After a pixel was dropped for lack of a bank, every later record looked
       like the previous pixel's, and a host counting records assigned every
       range to the wrong pixel.
     - Each record carries a 16-bit pixel number, taken by every pixel start
       including dropped ones, reset to 0 and wrapping at 65,535.
     - bench drops (bank exhaustion leaves a gap in the numbers) and counters
       (65,800 starts, numbers wrap)
     - closed
   * - S5
     - medium
     - RST_N rising after the first SCLK bit of a frame released the shift
       state in mid-frame, which read another register and returned it as
       valid.
     - The flag ``spi_lock`` is set from RST_N low until SPI_CS_N has been
       seen high, and each frame samples it once through a synchronizer on
       SCLK, so the interrupted frame is ignored whole. A frame begun at least
       8 CLK cycles after RST_N rises is taken, and an earlier one is taken or
       ignored whole.
     - bench resets (RST_N released mid-frame) and spi_edge (frames begun in
       each CLK cycle of the lock window)
     - closed
   * - L1
     - high
     - The chip's GDS had no Activ or GatPoly fill and its metal fill did not
       reach into the partition, so sign-off's density rules failed: Activ
       31.4% and GatPoly 11.3% against 35% and 15%, and Metal1 to Metal5
       windows below 25% over the partition and round the keep-out
       (chip-signoff-5).
     - A fill stage of the GDS build at both levels: metal fill in the final
       databases, Activ and GatPoly tiles in the free area of each top cell,
       the partition filled in its own GDS, denser fill round the keep-out,
       and filler cells taken out of long empty runs of the rows.
     - chip sign-off drc, lvs and timing on the filled chip (chip-fill-1,
       release-1), and the fill timing check with the fill extracted
     - closed
   * - L2
     - medium
     - Each domain's test-mode reset bypass was built from plain gates, so
       RST_N reached every clear of its domain in the netlist and three
       crossing entries rested on written reasons.
     - Each bypass is a wrapper around one kit multiplexer cell, which
       TEST_MODE at 0 closes. RST_N is judged by the reset scheme into the
       synchronizers, and only the SCLK registers that it clears directly
       keep a reasoned entry.
     - sign-off crossings (chip-crossings-2), equivalence, scan shift and the
       unknown-output check
     - closed
   * - L3
     - medium
     - A frame begun while ``spi_lock`` cleared could be released mid-frame
       and taken with its address shifted, so it wrote another register.
     - The shift state counts from every frame's first SCLK edge, and the
       frame samples the lock's release once, through a synchronizer on SCLK,
       into an enable for its request and read data.
     - bench spi_edge (frames begun in each CLK cycle of the window and at
       several offsets within it) and the SPI unit testbench
     - closed
   * - L4
     - low
     - The chip's RST_N bound covered 2,931 endpoints behind the reset bypass
       that its reason did not name, and a hold false path on IRQ cut
       nothing.
     - The RST_N bound reaches only the synchronizers' stages and the SCLK
       registers that RST_N clears, its hold false path and IRQ's are gone,
       and every reason names the endpoints that it covers.
     - chip-exceptions-1, with the counts of the release sign-off run
     - closed
   * - L5
     - low
     - After the reset bypass change the routed chip missed hold in shift
       and capture at fast by 9 ps, on a FIFO read path that the test modes
       clock from CLK through a short tree.
     - The routed repair runs in every mode, the test modes on paths between
       registers only, so that no delay lands on the SPI or RES pins.
     - sign-off slack in every mode and corner
     - closed
   * - L6
     - low
     - The chip's mutants were caught at exactly the bar (26 of 30).
     - New bench checks (resets with the clocks stopped, both ends of every
       lane's window, host table writes racing the loader) and a bench of the
       partition at its own ports. The chip's seven survivors are masked
       before any pad or change only an order that the interface leaves free.
     - sign-off mutants at both levels (chip-mutants-1)
     - accepted
   * - L7
     - medium
     - After the RTL change the SPI registers' test-mode clock, taken from
       the first level of the CLK tree, came 1.25 ns ahead of CLK's mean
       arrival at slow, over sign-off's 1.2 ns port skew limit in shift and
       capture.
     - The shortest delay cell in front of the SPI clock multiplexer's CLK
       input. A longer one needed as much more test-mode hold delay on
       SPI_MOSI, which took its functional setup below zero. For release 1.4
       the cell became a buffer, about half its delay, which keeps the
       registers 1.098 ns ahead (1.207 ns without it).
     - sign-off clocks and slack in every mode (release-1, chip-margins-1)
     - closed
   * - L8
     - medium
     - On the same layout the RES bits spread up to 2.1 ns behind RES_CLK at
       slow: placement's repair had put small buffers in front of some pads
       before the clock tree stage held the RES paths, and weak
       multiplexers drove the pads.
     - The clock tree stage takes those buffers out, gives the multiplexers
       and pad registers strong cells, places every multiplexer beside its
       pad, matches RES_VLD, and delays RES_CLK by one short cell.
     - the RES skew check (release-1)
     - closed

   * - P1
     - high
     - Release 1.1: placement repair merged three of the chip's revision
       tie-low cells into one, so one tie cell drove the bits of four
       wrappers, and the idle tie-high cells lay 1.6 mm away. Flipping bit 0
       by metal would have taken 1.7 mm of new wire across the core.
     - The register file's tie cells are dont_touch in the constraints, and
       each idle tie cell is placed beside its partner after repair.
     - revision tie table (release-2), where each pair lies 2 to 8 um apart
     - closed
   * - P2
     - high
     - The interface specification listed no register at 0x05 and said that
       other addresses read 0, so a bench written from it expects 0x0000
       where 1.1 reads 0x0100.
     - REVISION is in the register table and has its own section.
     - bench run registers (release-2)
     - closed
   * - P3
     - medium
     - The plan's spare figures (70 islands, 118.6 um) were of an earlier
       build than the one handed off (66 islands, 119.6 um).
     - Every spare figure in the plan is taken from the release run.
     - plan, Spare cells (release-2)
     - closed
   * - P4
     - medium
     - Three quarters of the gates that synthesis makes are kinds that no
       island holds (a22oi, o21ai, xor2, nand3 and more), so a change to the
       register read mux gives cells with no spare of their kind.
     - The mapping names only spare kinds and the stage refuses any other, so
       a fix is written in those kinds, and its proof against the patched RTL
       shows that it is complete. An island holds one gate of each kind, so a
       wider fix takes several islands.
     - Metal-only ECO stage, Mapping; eco-trial-1
     - accepted
   * - P5
     - low
     - The spare reach was stated in a straight line, but an ECO's wire runs
       along x and y: 130.3 um in the partition and 169.4 um in the chip.
     - The plan and the spare check give both distances.
     - checks: spares (release-2 figures)
     - closed
   * - P6
     - low
     - The integration notes said the spare flops are free of dont_touch,
       while the flow sets it on every spare.
     - The notes now follow the flow.
     - integration notes, Spare cells
     - closed
   * - P7
     - low
     - The integration notes included two generated tables that were not in
       the repository.
     - Both tables are generated from the release DEFs and committed, and the
       hand-off fails when they differ from the final DEFs.
     - make spare-tables (release-2)
     - closed
   * - P8
     - medium
     - An idle tie cell's pin was never given a way in by the chip's route,
       and a held Metal2 wire lay over the pin of metal revision 1's tie-high
       cell, so the ECO route found no access to it.
     - The ECO's changed nets may use Metal1 as well as Metal2 to Metal5; the
       new wire leaves the pin on Metal1 to a free via site.
     - eco-metal-revision-1
     - closed
   * - P9
     - low
     - A register made from a spare flop keeps its scan pins tied low, so it
       is on no scan chain and its faults are not tested by scan.
     - Accepted for a metal fix; a fix that must be tested by scan would
       stitch the flop into a chain in its mapping, which no ECO here does.
     - eco-trial-1
     - accepted
   * - L9
     - low
     - The partition's metal revision outputs are constants, which the
       partition's structure check and the chip's crossing search reported.
     - Listed as constant outputs and as a static crossing, each with its
       reason.
     - chip-signoff-7, release-2
     - closed
   * - L10
     - low
     - The open outputs of spares and of the idle revision tie cells carry no
       parasitics, and flat timing, the timing page and the hand-off took them
       for routed nets without parasitics.
     - Those scripts pass over pins without a database net.
     - release-2
     - closed
   * - G1
     - medium
     - Measure M2 gated the partition's S3 and S4 registers on a valid word,
       markers included. A one-word pixel's pass has ``bc_valid`` only in its
       first cycle and ``bc_last`` in its tenth, so ``s3_valid`` would stay
       high and ``s3_last`` never load: every lane would add the word nine
       more times and the scores would not be taken.
     - Only the operand fields (bin, wrapped bin, period, shift) of the S4
       replicas are gated, on ``s3_valid``. Valid, first and last stay on the
       free clock.
     - bench sizes run (one-word pixels), lanes-power-1
     - closed
   * - G2
     - medium
     - Nothing showed that each gate's enable equals the release 1.1 load
       condition. A soft reset during a table load, a flat table's last word
       and a start word that closes one pixel and claims the next bank in one
       cycle each lose a load when registers with different conditions share a
       gate, and the bench reaches them rarely.
     - One gate for each distinct load condition. Release 1.1's synthesized
       netlists of both levels are proved equal to the 1.2 RTL (base revision
       set back to 1), with the gates modelled as the kit's cell.
     - equiv-1p1 (EQUIVALENT at both levels)
     - closed
   * - G3
     - medium
     - The gate cell's Liberty fan-out limit is 8 and it reaches the clock
       slew limit near 35 fF, so a gated bank of nine or more flops left
       without a tree fails sign-off's electrical and clock checks. The chip's
       tree step built trees only from its listed roots.
     - The chip's tree step builds every gated branch first and then the
       trees from the roots, which end early at each gate by the time behind
       it.
     - chip-signoff-9 and release-4 (clocks, electrical)
     - closed
   * - G4
     - medium
     - The 40 mW target was checked by nothing, so a build at 45 mW, or one
       whose gates never close, passed every check.
     - ``make check-power-target`` reads both levels' power figures and fails
       above 40 mW. Its failure tests use a 1 mW limit and a missing run.
     - check-power-target, test-checks
     - closed
   * - G5
     - low
     - The plan did not name the enables by stage. The accumulator's hit is
       one stage after the weight register's, ``ts_held`` must load on the S1
       read valid, and the window entry's enable would be the S5 window test,
       the partition's slowest path.
     - The plan names ``s5_hit``, ``s6_hit`` (a new register), ``s6_first``,
       ``p1_read`` and the peak search's registered read. The window entry
       stays on the free clock.
     - equiv-1p1, bench (all twelve runs)
     - closed
   * - G6
     - low
     - Passes read in 88% of the workload's cycles, so M2 saves about half of
       the plan's 1 mW, and the SCLK domain, which runs only in frames, saves
       nothing.
     - The plan's figure is restated and the SCLK side is left on its clock.
     - power-2
     - closed
   * - G7
     - low
     - A stuck-at-1 mutant of a gate whose bank keeps a value that the
       enable only saves power on (accumulator, operands, ``ts_held``) is
       invisible to any bench.
     - Accepted. Such mutants survive when drawn (survivor 91 of the
       partition's first run after M3).
     - lanes-power-1 (mutants 27 of 30, control 16 of 20)
     - accepted
   * - G8
     - low
     - The plan's figures could not be traced to a run, and its RES_CLK_DIV
       insertion came from two releases.
     - Run power-1 records the breakdown, and the plan names the release of
       each figure.
     - power-1
     - closed
   * - G9
     - medium
     - Sign-off's power check takes each pin's state as independent of the
       others. With an SRAM's A_REN following A_MEN (planned measure M4), it
       multiplies the chance of a read by that of A_REN a second time and
       drops the SRAMs from 3.23 to 0.62 mW, where the real saving is the
       idle read-enable energy of about 0.3 mW.
     - M4 is not taken, so that the power figure keeps the SRAMs' reads.
     - m4-trial (chip 32.59 mW against 35.26 mW)
     - closed
   * - G10
     - low
     - Each gated clock costs the simulator time. Sign-off's bench runs take
       48 s in all against the 40 s that its help advises, which slows its
       gate-level and mutant checks.
     - Accepted. The twelve runs are the handed-off bench's, and release
       1.2.1's added checks keep them at 46 to 48 s. Release 1.4's
       capture_reset run adds under 1 s, and the alternate case runs within
       the sizes run to keep twelve runs.
     - chip-signoff-9, chip-mutants-3, release-5 (bench note), chip-mutants-8
     - accepted
   * - G11
     - low
     - In a four-state run of the counters test, the host selects a weight
       table it never wrote. Its unknown weights, which the old enable
       multiplexers held back, now pass the clock gates and reach RES_D, and
       the project's bank requester check failed there.
     - The check's runs start from zeros, as sign-off's two-state bench does.
       In silicon the table holds old values and the records hold garbage,
       which that test allows.
     - check-bank-requesters (twelve runs), release-4
     - closed
   * - G12
     - medium
     - The chip's outline followed its cell area, and with the gating's
       fewer cells the die fell from 2,340 to 2,320 um, which moved every pad
       and the bond map.
     - The outline is set to release 1.0's 2,340 um.
     - chip-signoff-9, check-pads, release-4
     - closed
   * - G13
     - low
     - The new placement put four repair cells between chain 3's last chip
       flop and the partition's scan input, and the scan check's trace, which
       searched 8 cells deep, reported the chain broken.
     - The trace searches 16 cells deep, and the shift then passes on all
       eight chains.
     - check-scan, release-4
     - closed
   * - G14
     - medium
     - The gating changed the RTL text, so sign-off drew other mutants, and
       the chip's bench caught 25 of 30 against 26. Survivors 2, 14 and 28
       change no output, and the check's proof stops undecided at a 20 s
       limit that patience does not raise. Survivor 24 (the FIFO's
       synchronized write pointer without its reset) shows only after an
       RST_N pulse in capture mode with CLK stopped. Survivor 4 changes only
       an outcome that the interface leaves free.
     - The resets run pulses RST_N in capture mode with CLK stopped, and the
       interface states that a test-mode reset needs no clock edge. The test
       fails on survivor 24 in an event-driven simulator, but sign-off's
       simulator releases that reset one CLK edge late and passes it.
       Survivor 14 is proved equal at the drain and control survivor 95 at
       the weight arbiter. The proofs give no answer for 2, and stop at an
       idle SRAM's pins for 28. In release 1.3 a second bench of the chip,
       ``tb/lrp_capture_reset_tb.sv``, pulses RST_N in capture mode with CLK
       stopped low and high, and sign-off's mutants check counts it at both
       grades: 26 of 30, survivor 24 caught in sign-off's own simulator.
       A run with sign-off's release bars counts the chip's own bench alone,
       which still catches 25. Release 1.4 moves the check into the chip's
       bench as its capture_reset run, whose pulse is driven from a module
       process so that sign-off's simulator releases the reset at once. With
       the release bars the chip's bench alone catches 26 of 30 and 20 of 20
       at both grades.
     - mutant-survivors-1, mutant-survivors-2, mutant-proofs-1,
       mutant-proofs-2, chip-mutants-6, chip-mutants-7, release-6,
       chip-mutants-8, chip-mutants-8-150mhz, ``make test-bench-faults``,
       ``make test-capture-reset-run``, ``make test-capture-reset-bench``,
       ``make mutant-proofs``
     - closed
   * - F1
     - high
     - The flat timing check reads the chip's constraints without CLK_PERIOD
       and takes the newest runs named lrp_chip and lrp_lanes, so it times
       8.333 ns alone. Sign-off times the chip with the partition's Liberty,
       so a path across the partition's pins that misses only at 6.667 ns
       passes every check. Flat at 6.667 ns the reset into the partition's
       accumulators keeps +0.223 ns at slow (trial extraction chip150_a).
     - ``mk/checks.mk`` takes a grade, which sets CLK_PERIOD for the flat
       scripts and picks the runs lrp_chip-150mhz and lrp_lanes-150mhz.
       ``make checks`` runs flat timing at both grades, and a failure test
       times a run at a period that it misses.
     - check-flat-timing at 6.667 ns on the 150 MHz runs; test-checks
     - closed
   * - F2
     - medium
     - The power target, the IR split and the current density check read the
       120 MHz runs, and the short-pixel check runs at 8.333 ns. At 150 MHz
       the partition draws 8.81 mW against 7.12 mW (lrp_lanes-150mhz,
       lrp_lanes), and the chip's 24.4 mW (release-4) scales to about 30.5 mW,
       an estimate that no check holds to 40 mW. The currents behind the drop
       and the current density are 25% above those checked.
     - check-power-target, check-ir and check-current-density read the 150 MHz
       runs, whose currents are the larger, and check-short-pixels runs with
       ``+period_ns=6.667`` as well. The plan's power section gives the
       150 MHz figure.
     - check-power-target, check-power and check-short-pixels on the 150 MHz
       runs, with their existing failure tests
     - closed
   * - F3
     - medium
     - The chip's spares are 3.87% of 18,095 placed cells (70 islands) on the
       first routed chip at 6.667 ns, and were 3.74% in release-5, against
       1.5 to 3%. The farthest logic cell lies 119.4 um from an island
       (163.0 um along x and y) against about 100 um. The plan still quotes
       release-2 (3.03%), and check-spares judges neither figure.
     - With ten-cell islands on a grid the two targets conflict, since a
       100 um reach asked for about 120 islands (eight-cell islands took 113,
       over 5%). The chip's islands are chosen from its placed logic instead,
       most of them of six cells (plan, Spare cells). check-spares fails on a
       share outside 1.5 to 3% and on a distance over the level's reach to
       any of the five kinds. The plan quotes the figures of that layout
       (chip-spares-2, whose final DEF is release 1.4's).
     - check-spares on both levels' final DEFs in release-7: the chip has 82
       islands of 504 cells, 2.76% of its 18,237 placed cells, with every
       logic cell within 98.1 um of each kind, and the partition 36 islands,
       1.79%, within 99.0 um; test-spares with a share and a reach over the
       bounds
     - closed
   * - F4
     - medium
     - The interface specification gives CLK as 120 MHz and RES_CLK as 60 MHz
       only, and IDLE_CYCLES counts CLK cycles. Its reset value of 1,024
       closes a pixel after 8.53 us at 120 MHz but 6.83 us at 150 MHz, so a
       pixel whose words pause for 7.5 us gives one record at 120 MHz, while
       at 150 MHz its later words are dropped outside a pixel (CNT_RANGE,
       WORD_DROP) and the record has fewer words. REVISION reads 0x0300 at
       both grades, and the board timing sheet covers 120 MHz alone.
     - The interface specification gives CLK and RES_CLK for each grade
       (75 MHz, a record of at least 253 ns), states that IDLE_CYCLES and the
       other CLK counts follow the grade, so the host writes the time-out
       times the CLK frequency (at most 437 us at 150 MHz), and that the grade
       cannot be read from the chip. The board timing sheet gets the 150 MHz
       run's figures.
     - bench drops and counters at both grades, which close pixels by
       IDLE_CYCLES in CLK cycles; make board-timing from both runs
     - closed
   * - F5
     - low
     - The plan's CLK budget (pad 0.4 ns, chip tree 1.6 ns, partition 1.3 ns,
       3.47 ns derated) leaves out the SRAM capture delay cells. Balanced to
       the partition's sinks as planned, the score capture registers behind
       their 0.54 ns cell would be clocked at 3.47 + 0.57 = 4.04 ns, over
       3.5 ns. RES_CLK_DIV already reaches 3.147 ns on the trial extraction
       chip150_a, against 2.803 ns in release-5.
     - The budget gives the delayed gates their share and holds the tree in
       front of them to 3.5 / 1.05 - 0.4 - 0.54 = 2.39 ns at slow, and quotes
       the trees of the 1.3 layout.
     - check-clock-insertion on the 1.3 layout, which counts every register
       behind a delayed gate
     - closed
   * - F6
     - medium
     - A spare flop takes its clock and reset from nets of the routed chip,
       and many of those already drive the kit's fan-out limit of 8 pins. The
       IRQ_DISABLE trial on the layout of chip-spares-2 puts
       ``spare_013_flop/RESET_B`` on the reset net of ``irq_mask[0]``
       (``net3315``), which ``rebuffer3315`` drove into 8 pins, so the ECO'd
       chip drives 9 there (the timer's fan-out check on the trial's final
       DEF). Sign-off's electrical group holds that limit, but the ECO stage
       counts no loads and the trial's checks leave the group out. On that
       layout 199 of the chip's 644 reset nets (1,441 of its 3,277 flops) and
       76 of its 648 flop clock nets (608 flops) drive 8 pins.
     - The ECO stage fails a mapping that takes a net over its Liberty fan-out
       limit and names the net. The ECO notes tell a spare flop to take a
       clock leaf and a reset net with 7 loads or fewer near its island, or to
       move one load of a full net behind spare inverters, and
       ``make check-eco-NAME`` runs the electrical group.
     - ``make test-eco`` (eco_fanout_full_reset: the trial's mapping with
       the flop on ``irq_mask[0]``'s reset net stops the stage); the trial
       now takes ``irq_status[1]``'s nets (5 pins each), and ``make
       check-eco-NAME`` runs the electrical group
     - closed
   * - F7
     - low
     - The large islands get what the first spare pass leaves of its budget.
       On the layout of chip-spares-2 that pass spent 492 of its 492 cells on
       80 islands, 3 of them large. A placement that needs two more islands in
       that pass leaves no large island, and the chip then has no ``and_or``,
       ``buffer``, ``tie_high`` or ``inverter_b`` spare, which the island
       content and the ECO notes offer. ``check-spares`` measures the five
       reach kinds alone and would pass. With three large islands a logic cell
       already lies up to 1,301 um from an ``and_or`` or ``buffer`` on that
       layout.
     - The cover makes the islands that serve the most cells large before it
       spends the rest of the budget on small ones, and ``check-spares`` fails
       when a level holds no spare of a kind in the island content table.
       At least three islands are made large (``spare_large_least``). The
       reach of ``and_or`` and ``buffer`` stays long and is stated in the
       ECO notes.
     - ``make test-spares`` (spares_kind_missing: the chip without its
       and-or spares); the release run's check-spares
     - closed
   * - F8
     - medium
     - The interface specification lets SCAN_EN and RST_N change at any time
       while CLK is stopped, with no distance to the edges before and after
       the stop. Timed with both pins left free on the database and parasitics
       of chip-spares-2's sign-off timing run (shift and capture, slow), a
       SCAN_EN change reaches the partition's ``scan_en`` pin 8.3 ns after the
       change at its pin and must come 10.2 ns before the next CLK rising
       edge, and an RST_N release 4.9 ns before it (recovery at
       ``u_ingest/ing_address[2]``). A tester that stops CLK low after the
       last shift, lowers SCAN_EN and restarts CLK 5 ns later therefore shifts
       the flops on the slow SCAN_EN branches, the partition's among them,
       instead of capturing. After an edge SCAN_EN needs 1.21 ns and RST_N
       1.50 ns (removal at ``u_clk_reset_sync/stage2``), not the 1.14 ns that
       the specification quotes from release 1.3, so a change 1 ns after an
       edge at which CLK then stops misses hold, and the 2 ns rule keeps
       0.5 ns in hand.
     - The specification and both board timing sheets give one window whether
       or not CLK stops. A change lies at least 2 ns after the last CLK rising
       edge at the pins and at least 24 ns before the next. The release record
       times each layout with SCAN_EN and RST_N free and quotes its figures.
     - interface specification, Test modes, and both board timing sheets
       (the sheet generator fails without the rule, test-timing-records);
       figures of the release 1.4 layout, whose DEF equals that of
       chip-spares-2
     - closed
   * - F9
     - high
     - Metal revision 2 has no bench patch, and no bench run writes CTRL
       bit 1. The bench writes CTRL only for soft resets, and its register
       test leaves CTRL out of the writes of all ones. The bench, gate-level,
       coverage and mutant checks of the fix's sign-off runs passed at both
       grades with the clear untested, and the runs with ``--record`` on the
       same DEF gave SIGNOFF PASS at both grades, and ``make bench-eco-NAME`` tells
       the release's RTL apart only by REVISION (0x0400 against 0x0402). A
       copy of the patched bench with one run added, which raises the
       counters, writes CTRL = 0x0002 and reads all four, fails on the
       release's RTL (CNT_RANGE 5, CNT_PIXDROP 1 and CNT_RECORD 4 after the
       write) and passes on the patched RTL and on the ECO'd netlist.
     - A bench patch for the fix. Counters raised from 0 are cleared by
       CTRL = 0x0002 with IRQ_STATUS unchanged, CTRL = 0x0003 clears them
       beside a soft reset, a word outside a pixel is swept across the clear
       as the WORD_DROP sweep does, saturated CNT_RANGE and CNT_PIXDROP and
       CNT_RECORD past 32,768 are cleared at the end of the counters run, and
       RST_N is asserted in the clear cycle. The bench's model clears its
       counts on CTRL bit 1.
     - ``eco/metal_revision_2/bench.patch`` checks the clear from the ports in
       the registers, resets, drops, counters and capture_reset runs (each
       counter from nonzero, at saturation and at 0, CTRL = 0x0003, the read
       in the next frame, the first frames after RST_N and a soft reset, a
       write in capture mode, each counter's event swept across the clear);
       ``make bench-eco-metal_revision_2`` runs the release's RTL with its
       own REVISION and fails on a counter (CNT_CAP read 0025 in the frame
       after the clear); ``make test-eco-clear`` (three faults in the patched
       RTL); sign-off's bench, gate-level and mutant checks at both grades in
       the release run
     - closed
   * - F10
     - high
     - The first sign-off runs of the fix at both grades, made with the
       configuration of 2ccf6c2, failed frozen with ``fail clock_tree: 1
       changes: clkbuf_leaf_78__00571_ (added)``. The leaf buffer drove no
       sink in release 1.4, so the release's tree as the check traces it
       does not hold it, and the spare flop adds it. The ``[frozen]`` table
       then excepted the spare flop alone.
     - The table excepts the leaf buffer as well (f912deb, the commit under
       review).
     - frozen in the runs with ``--record`` that followed on the same DEF
       at both grades (``clock_tree: frozen.except allows 2 changes``, SIGNOFF
       PASS)
     - closed
   * - F11
     - medium
     - ``scripts/eco_timing.tcl`` on a copy of the ECO'd database with the
       parasitics of the fix's 150 MHz sign-off run passes in func at slow and
       fast (50 nets, 84 paths, none negative) but fails in shift at slow and
       in capture at fast. The spare flop's output net and the clock leaf that
       now clocks it carry no timed path and are not constant, because
       TEST_MODE holds the and-or gate behind the flop at 0 in both test
       modes. ``make eco-timing-metal_revision_2`` runs all three modes, so it
       cannot pass.
     - The script lists a changed net whose loads lead only into logic that
       the mode's case analysis holds constant as blocked in that mode, and
       still fails a net that is neither timed, constant nor blocked. A
       failure test with such a net joins ``make test-eco``.
     - ``make eco-timing-metal_revision_2`` passes in every mode at slow and
       fast at both grades, with the spare flop's output and clock leaf
       listed as held in shift and capture; ``make test-eco``
       (eco_timing_untimed_net: the monitor's analog net, neither timed,
       constant nor held, fails)
     - closed
   * - F12
     - medium
     - The stage's two proofs hold TEST_MODE and SCAN_EN at 0 and do not look
       for glitches, and ``check-scan`` and ``check-x`` read the chip's own
       netlist, so no project check simulates the ECO'd netlist in shift or
       from an unknown start, while a level is signed off only when both
       scripts pass. A wrong net on the and-or gate's TEST_MODE input would
       pass the stage and clear counters in shift whenever the unscanned spare
       flop holds 1. Synthesis of the patched RTL also gives four new warnings
       that two CLK registers meet in the reset of a counter, one for each
       counter, which no document answers. Run once in this review on
       ``build/eco/metal_revision_2/6_final.v`` with the partition's filled
       netlist, the scan shift passed on all eight chains (940 to 942 flops)
       and the four-state run passed, and ``_00946_`` was traced to the one
       inverter on the TEST_MODE pad's output.
     - ``make checks`` runs the scan shift and four-state checks on each
       signed-off metal revision's netlist as well. The ECO notes answer the
       warnings. The clear rises only after a write taken once the domain has
       left reset, so the one opposing change is RST_N asserted in the clear
       cycle, which can release a counter's reset briefly before RST_N holds
       it.
     - ``make checks`` runs ``check-eco-layout-metal_revision_2``: the scan
       shift on the ECO'd netlist watches the spare flop's 64 loads, which
       stay known in every cycle while the flop starts unknown, and the
       four-state run covers the patched RTL, its synthesis and the ECO'd
       netlist; failure tests in ``make test-eco-layout``
       (eco_scan_clear_ungated among them); the ECO notes answer the
       synthesis warnings
     - closed
   * - F13
     - low
     - The clear also reaches logic through the counters' reset-to-output
       arcs, into each counter's saturation term and clock gate enable and
       into the register read multiplexer. The timer leaves such arcs out by
       default and ``scripts/eco_timing.tcl`` does not turn them on, so these
       paths, new with the fix, are timed by no project script. With the arcs
       on (func, slow, 6.667 ns, the 150 MHz run's parasitics) the worst
       are +1.490 ns into ``u_count_range_gate`` and +1.684 ns into
       ``host_read_data[2]``. Whether sign-off's timing follows these arcs was
       not looked into.
     - ``scripts/eco_timing.tcl`` turns preset and clear arcs on, so that
       every path of a changed reset net through its flops is timed.
     - ``make eco-timing-metal_revision_2`` times the paths that the fix's
       own flop launches with the arcs on: worst +1.490 ns at 150 MHz slow
       (into ``u_count_range_gate``), +3.156 ns at 120 MHz; the reset
       synchronizer's release is left out, since it drives no such arc
     - closed
   * - F14
     - low
     - The ECO notes' draft for the fix (51bd5f1) says that in shift and
       capture only the RST_N paths are timed, and its recovery and removal
       table has a shift and capture column. The constraints hold RST_N at 1
       in both test modes, so no reset path is timed there (none to the 64
       counters in this review's runs) and the column cannot be filled from
       sign-off. Timed with RST_N free as for F8 (capture, slow, the
       150 MHz run's parasitics), the counters need a release 3.52 ns before
       the next CLK edge against 2.82 ns on release 1.4. The chip's worst
       stays 4.87 ns at ``u_ingest/ing_address[2]`` and the removal 1.50 ns at
       ``u_clk_reset_sync/stage2``, so the test window of F8 still holds.
     - The notes say that no reset path is timed in the test modes and quote
       the figures with RST_N free for the ECO'd layout in place of the
       column.
     - ECO notes, Metal revision 2 (Stage and sign-off): no reset path is
       timed in the test modes, and the figures with RST_N free are quoted
     - closed
   * - F15
     - low
     - TEST_MODE holds the clear at 0 in shift and capture, so scan neither
       sets nor observes the and-or gate, the buffer, the clear net (630 um of
       wire) or the clear inputs of the eight reset gates, beyond the spare
       flop of P9. A part whose clear net is stuck at 0, or whose pin on one
       gate is open so that 8 counter bits are never cleared, passes the scan
       test.
     - The tester program adds a functional step that raises the counters,
       writes CTRL = 0x0002 and reads them, or the gap is accepted beside P9
       and stated in the integration notes.
     - integration notes, Test mode and scan: the test program's
       functional step (words outside a pixel, CTRL = 0x0002, four reads of
       0); the step is not part of any run here
     - closed
   * - F16
     - low
     - In shift and capture the spare flop loads the decode of scan data, so
       it can hold 1 when TEST_MODE falls. The counters are then cleared until
       the next CLK edge reloads it, and for as long as CLK stays stopped. The
       interface specification gives no rule for leaving the test modes.
     - Test modes: RST_N is asserted after TEST_MODE returns to 0 and before
       operation, which the scan data left in every flop needs as well.
     - interface specification, Test modes: RST_N is asserted after the
       test and before use
     - closed
   * - F17
     - low
     - The interface draft (2c5315e) says that, seen from the pins, every
       count made before bit 24 of the write is cleared and every count made
       more than 12 CLK cycles after it is kept, but a count is not seen at
       the pins. In this review's sweep at 120 MHz, on the patched RTL and the
       ECO'd netlist alike, a word outside a pixel taken at TS_D 10.5 ns
       before bit 24 was still counted after the clear and one 14.4 ns before
       it was cleared. On the ECO'd netlist at 150 MHz the boundary lay 0.4 ns
       after bit 24. A bench written from the text cannot
       bound the window in which a word may go either way.
     - The interface gives the delay from a word's TS_CLK edge at the pins to
       its count (the ``ts_fifo`` crossing and ingest, in CLK cycles) and
       states the window in which a word may be counted or not, as the soft
       reset's row does for discarded words.
     - interface specification, Interrupt: a word within 16 CLK cycles of
       bit 24 may go either way, and outside that window the outcome is
       fixed; the drops run's sweep checks the clear against the write's
       cycle, one CLK cycle at a time, for each counter
     - closed
   * - F18
     - low
     - The interface draft says that CLEAR_COUNTERS exists from REVISION
       0x0402 on, and also that a metal revision is a number and not a set of
       changes, since metal revision 2 does not contain metal revision 1. A
       later metal revision made from release 1.4's masks without the clear
       would read 0x0403, and a host that follows the first rule would rely on
       a clear that the part lacks.
     - The register table says that the clear exists in the REVISION values
       that the revision table marks, and the revision table gains that
       column.
     - interface specification: the CTRL row and the revision table's
       CLEAR_COUNTERS column name the parts that have the clear
     - closed
   * - F19
     - low
     - ``make signoff-eco-NAME`` depends on the stage and the patched design
       files but not on the partition's sign-off runs that its configurations
       name, as ``signoff-chip`` does. The fix's first runs started while the
       partition's runs of the same build were being redone. The 150 MHz run
       gave errors in power, ir, drc, lvs and levels for want of the
       partition's 150 MHz report, and the 120 MHz run an lvs error and a
       levels failure on the partition.
     - The target depends on the partition's sign-off at both grades, as
       ``signoff-chip`` depends on ``signoff-lanes``.
     - ``signoff-eco-NAME`` depends on both grades' partition reports
       (``make -n`` lists them when they are missing)
     - closed
   * - F20
     - low
     - ``runs/eco-metal-revision-2.rst`` records the stage's run on release
       1.2 (metal revision 0 to 1, REVISION 0x0201), and the ECO notes cite
       it as such. A reader who looks up the run of metal revision 2, the
       counter clear of release 1.5, finds a run of another change.
     - The records of the fix take names that say release 1.5 or the counter
       clear, and the ECO notes cite them beside the older run.
     - the release 1.2 record is now ``runs/eco-rebase-1p2.rst``;
       metal revision 2's is ``runs/eco-metal-revision-2.rst``
     - closed

   * - D1
     - high
     - The plan requires the released levels built with the defaults to
       keep release 1.5's final DEFs and both metal revisions' ECO'd DEFs
       byte for byte, but says nothing of the ECO stage's RTL patches, which
       are applied to a copy of ``rtl/``. On the parameterized RTL of
       62f2b0a, ``make build/eco/metal_revision_1/rtl.patched`` fails (1 of 1
       hunk rejected in ``lrp_reg_file.v``) and
       ``make build/eco/metal_revision_2/rtl.patched`` fails (both hunks of
       ``lrp_core.v`` and 2 of 4 of ``lrp_reg_file.v`` rejected, the four
       ``lrp_ingest.v`` hunks placed only with fuzz 1 or 2). The ECO'd DEFs
       (73980786, 59c075a4) can then not be rebuilt at all, and
       ``make signoff``, the ECOs' sign-off and ``make test-eco-clear``
       stop at that step. A plain rebase is not enough, because metal
       revision 2's patch declares its own ``clear_counters`` wire and
       register, a name that the RTL now gives to the parameterized clear.
     - Rebase both ``rtl.patch`` files onto the parameterized RTL, with
       ``COUNTER_CLEAR`` left at 0 in the patched copy and metal revision
       2's register keeping the name that its mapping uses. The plan then
       requires, beside the DEFs, that each patched copy synthesizes to the
       same netlist as in release 1.5, and names the ECO stages in the byte
       identity check.
     - ``make eco-metal_revision_1`` and ``make eco-metal_revision_2`` from
       a clean build, with the sha256 of both ECO'd DEFs and patched netlists
       against release-8 (released-identity-1, all equal); ``make
       test-eco-clear`` and ``make bench-eco-metal_revision_1
       bench-eco-metal_revision_2``, passed at 040985f
     - closed
   * - D2
     - medium
     - The project's own checks are wired to the released levels alone.
       ``mk/checks.mk`` reads ``build/lrp_chip`` and ``build/lrp_lanes``,
       its speed grades name only the runs ``lrp_chip`` and
       ``lrp_lanes`` and their 150 MHz pair, its SRAM LEFs are the 512x16,
       512x32 and 256x16, and ``check-sram-skew`` defaults to the 150 MHz run
       at 6.667 ns. The plan gives the derivative its configurations and
       build folders but no way to run these checks on them, while a level is
       signed off only when they pass. After a derivative build,
       ``make checks`` would judge the released layout again and pass, and
       the 0.7 ns timestamp bank lead on which the plan's read slack rests
       (Timestamp read path) would be measured on no derivative layout.
     - The plan lists the checks that the derivative needs (scan shift,
       four-state, flat timing at 8.333 ns, utilization and floorplan
       targets at its own outline, SRAM skew with the 1024x16 views, clock
       insertion, RES skew, power, drop split and current density, pads,
       short pixels, bank requesters), and the checks take the level as they
       take the grade, with its build folders, sign-off runs, period and
       SRAM views.
     - ``make checks`` on the routed ``lrp_chip_1k``, and a failure test in
       which the derivative's floorplan check is given the released DEF and
       fails on its die
     - open: ``make DERIVATIVE=1k checks`` now runs its 16 checks on the
       derivative's own folders, runs and views, and 15 pass, while spares
       fails (``signoff/pending``, derivative-signoff-1); the failure test
       with the released DEF is not written
   * - D3
     - low
     - ``signoff/lrp_chip_common.toml`` and ``signoff/lrp_lanes_common.toml``
       set ``[files]`` to the released build folders, and the chip's lists
       RM_IHPSG13_1P_512x16_c2_bm_bist among its macros. Sign-off lets no
       included file override another, so a derivative configuration that
       includes them cannot point at its own build. Tried on a scratch copy
       of the checkout with ``[files]`` set to ``build/lrp_chip_1k``,
       ``signoff validate`` stops with ``files.synth is already set, to
       another value, by an included file`` (SIGNOFF ERROR). The plan does
       not say how the derivative's configurations share the released ones.
     - Move ``[files]``, the partition macro and the timestamp macro out of
       the common files into each configuration, and check that every
       released configuration still reads the same files and macros.
     - ``signoff validate`` on every configuration; the released 120 MHz
       sign-off run's item list unchanged
     - closed: the configurations set ``[files]`` and the timestamp and
       partition macros each, and all nine pass ``signoff validate``; ``make
       signoff RELEASE=1`` on a clean clone of 413aa2c gave SIGNOFF PASS for
       all seven released runs, each with its record check
       (derivative-signoff-1)
   * - D4
     - medium
     - The interface specification says that RST_N follows a test, but not
       that shift and capture write the SRAMs. The derivative's
       ``capture_reset`` run shifts 24 cycles, applies RST_N and sends a
       pixel with the weight table written before the shift. On the routed
       netlist with its chains (sign-off's gatesim, ``lrp_chip_1k``) the
       record mismatched from every start, since the shifted registers had
       enabled weight SRAM writes. The RTL has no chains and passed. The
       released chip behaves alike.
     - The Test modes section states that shift and capture write the SRAMs
       and that the host writes the weight tables again after a test, and the
       run writes its table after RST_N.
     - sign-off's gatesim on ``lrp_chip_1k`` (24 of 24 with the fix, 23 of
       24 before)
     - closed

The last two covers of the first review are now in place.

- R1: a checker bound into the engine and the weight arbiter
  (``tb/lrp_bank_requesters.sv``) asserts that no timestamp bank sees an
  ingest write and a pass read in one cycle, that no score buffer sees a drain
  write and a peak read in one cycle, and that a weight SRAM cycle granted to
  the loader is the loader's read alone, with every other cycle answering a
  waiting host request and the loader passing that request at most once.
  ``make check-bank-requesters`` runs all twelve bench runs in the simulator
  with it, and all pass. Sign-off's design check refuses a bind into the
  design, so the checker is not among the bench's files and sign-off's bench
  runs without it. ``make test-bank-requesters`` forces five second
  requesters in the short run, and the check fails on each with its message.
- R4: ``make check-short-pixels`` sends bursts of pixels of 1, 2, 4, 8, 14,
  15 and 16 words through the chip and measures 1,035 CLK cycles per pixel at
  every length. Below ``T_min`` the bound is the plan's floor of 1,036 plus
  the 60 cycles that the formula leaves above it at 16 words (1,096), and from
  ``T_min`` on it is the formula, 1,040 at 15 words.

The review of metal revision 2 read the RTL patch, the mapping, both grades'
sign-off configurations and the ECO part of the make files at f912deb, the
stage's run in the main build and its log of every connection made, and the
drafts of the interface specification (2c5315e) and the ECO notes (51bd5f1).
Its figures come from these runs, none of which is in the run table.

- The fix's first sign-off runs at both grades, made with the configuration
  of 2ccf6c2 on the ECO'd DEF of f912deb, which ended SIGNOFF FAIL. F10 and
  F19 quote them. The reports of the runs with ``--record`` that followed on
  the same DEF were read for their verdicts (SIGNOFF PASS at both grades) and
  the frozen check.
- The timing of F11, F13 and F14, on a copy of the ECO'd database with the
  parasitics of the first 150 MHz run at 6.667 ns. Func was timed at slow and
  fast, shift at slow and capture at fast. The recovery and removal of the
  new reset nets all passed, the worst being +2.378 ns recovery at
  ``count_cap[3]`` at slow and +0.480 ns removal at ``count_record[2]`` at
  fast, and the spare flop's inputs kept +0.348 ns of hold at fast. The
  clear net drives 0.139 pF at a slew of 0.24 ns at slow.
- A copy of the patched bench with the run of F9, on the release's RTL, the
  patched RTL and the ECO'd netlist without delays, at 8.333 ns and, for the
  ECO'd netlist, at 6.667 ns. CNT_CAP was 0 before its clear in that run, so
  its clear was not seen.
- The scan shift and four-state checks of F12 on the ECO'd netlist.

This review did not run ``make bench-eco-metal_revision_2``, ``make
eco-timing-metal_revision_2`` or the fix's sign-off, and timed neither the
typical corner nor the 120 MHz grade. No run of the clear had cell delays.
The glitch of F12 was reasoned from the gates and not measured.

The review of the derivative worked from the requirements, the plan's section
on the derivative with the released plan around it, the interface
specification's section on ``lrp_chip_1k`` with the released sections it
changes, the kit's LEF and Liberty of RM_IHPSG13_1P_1024x16_c2_bm_bist and
RM_IHPSG13_1P_512x16_c2_bm_bist (slow, typical and fast), and the records
release-7 and release-8. Only after that did it read the RTL change on main
(62f2b0a against 80a8e1a), the ECO and check make files and the sign-off
configurations. D1 rests on that RTL, and D2 and D3 on the make files and
configurations. Its figures come from these runs, none of which is in the run
table:

- Synthesis of ``lrp_lanes`` and ``lrp_chip`` at 80a8e1a and at 62f2b0a, each
  with the project's make targets in a copy of the checkout outside the
  repository. Both levels' netlists are equal byte for byte between the two
  commits (sha256 26714ebe for the partition, 6290e0d9 for the chip).
- The patch step of both metal revisions on a copy of each commit (D1), and
  ``signoff validate`` on a trial configuration in a copy of the checkout
  (D3).
- The plan's budgets, recomputed by hand from the figures above.

These cases were worked and held:

- Bank read. The 1024x16 bank gives its read data 7.01 to 7.42 ns after the
  clock at slow over its whole table, rising and falling, 0.86 to 0.88 ns
  after the 512x16 at every point, which is about 0.91 ns with the 5% derate. Release-7's +2.321 ns at
  8.333 ns and +0.655 ns at 6.667 ns are the worst of all SRAM reads, so the
  timestamp reads had at least that. The derivative keeps about +1.41 ns at
  8.333 ns with release-7's lead of 1.397 to 1.464 ns, +0.68 ns at the skew
  target of 0.7 ns and about 0 with no lead, and -0.25 ns at 6.667 ns. The
  two views' input setup and hold tables agree within 1 ps and neither gives
  a minimum period. At fast the 1024x16 is 0.33 ns slower, which only adds to
  hold.
- Far pins. The kit's LEF places every signal pin of the 1024x16 on its lower
  edge at the 512x16's x positions (A_CLK at 112.69 um, read data from 10.75
  to 226.05 um), with the new A_ADDR[9] at 127.48 um. The pins face the same
  97 um channel, so the run from the farthest bank pin through S1 and S2 to
  the ``bc_*`` pins stays about 514 + 40 um as in the released layout.
- Accumulator and compares. With 1,024 words the largest score is
  67,107,840, below 2^26. The accumulator keeps its carry select, so the
  ripple stays 16 bits and only the parallel increment grows to 10 bits. The
  peak finder and refine compare 26 bits. The refine compare was a 3.2 ns
  ripple on the netlist mapped for 8.333 ns, where the register paths kept
  +0.800 ns (release-5), and one more bit adds about one carry stage.
- Drain, banks and record. ``sc_even`` and ``sc_odd`` are 26 bits, each score
  is written with 6 zero bits into its 32-bit word and read back from bits
  25:0, and the record stays 18 bytes (132 stored bits and two 6-bit pads).
- Flags word. 1 + 4 + 11 bits fill it. ``empty`` equals a word count of 0, so
  no information is lost, and a pixel that drops word 1,025 reads
  ``cap_overflow`` 1 with a count of 1,024.
- Background. 1,024 words at ``K`` = 255 give a weighted count of 261,120,
  below 2^18, and ``B`` = 1,020, while 1,023 words give 1,019. The compare
  zero-extends ``B`` to 16 bits, so a threshold of 510 is passed at
  ``B`` = 511, 1,019 at 1,020, and 1,020 never.
- Clear. Each counter's gate enable is its event, when not saturated, or the
  pulse, and the pulse loads 0. A counter at 0xFFFF with no event is cleared,
  shift moves the counters and the pulse register through their chains, a
  capture with the pulse register at 1 loads 0, RST_N clears the pulse and a
  soft reset does not, and a CTRL write of 0x0003 gives both pulses in the
  same cycle.
- Outline and floorplan. 1,286,378 + 137,458 um² needs a 1,702.4 um core and a
  2,412.4 um die, so 2,420 um, and a 2,420 um die serves 1,419,600 to
  1,437,332 um². The worked places fit: 100 um between the timestamp group
  and the score banks, 40 um to the partition and to the keep-out, 116 um east
  of the west strip. The partition keeps 800 um up to about 399,571 um² of
  cells after the scan swap.
- Pads. The pad-limited die stays 2,250 um. The gaps grow, the order and
  sides stay, and the CLK pad moves from about x 1,235 to 1,277 um. The bond
  wires keep their order, so none cross.
- Clocks and power. The trunk from the CLK pad to the partition pin grows
  from about 575 to 692 um, and RES_CLK_DIV's 3.332 ns (release-7) then
  leaves about 0.07 to 0.17 ns. A bank read takes 26.49 pJ against
  19.57 pJ at typical, about 0.73 mW more at 88% reads.
- Throughput. 56 x 1,024 + 200 = 57,544 and 56 x 256 + 200 = 14,536 CLK
  cycles, and a record can wait 52 x 1,024 = 53,248 more.

This review built no derivative level and ran no floorplan, timing, bench or
sign-off of it, so every derivative figure above is an estimate. The released
levels were rebuilt to their synthesized netlists only, and not through
layout to their DEFs. Sign-off's mutant and coverage checks were not run on
the released levels with the new RTL text, in which the clear's branches of
the counters are constant and which draws other mutants (G14). Neither the
bond wires' length against a package drawing nor the placement density of the
narrower middle band was checked.
