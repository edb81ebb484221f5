chip-mutants-10: a bench case that catches survivor 5
=====================================================

CI failed on d73c9d7 in the chip's function group: its mutants check counted 25 of 30 in the draw of all
modules (83.3%, bar 85%). Survivor 16's proof stopped undecided on CI's loaded machine, as
chip-mutants-9 found it does beside other work. With survivors 2, 5, 8 and 14 left, the draw could only
pass when that proof finished. Survivor 5 (``'!loader_request || waited'`` stuck at 1 in
``lrp_weight_arbiter``, so that a host request always goes before the table loader) changes a behaviour
that the interface specification states (Shared resources: the loader wins a request in the same cycle,
once), so it was given a test.

The test (411cfbd)
------------------

The registers run of ``tb/lrp_chip_tb.sv`` gains a weight tie case (``test_weight_tie``):

- Table 0 is written as the race case writes it, and the pixel is two clusters in coarse step 469, 33
  bins apart, of 24 and 22 photons. The bench's model finds the first entry whose clearing changes peak
  A's record when only fine pass A1 keeps the old entry: entry 8. With A1 old and the later passes new,
  peak A gives range 29,997 and score 4,776; with every pass new, 30,030 and 4,378.
- A WT_DATA frame that clears entry 8 is started so that the arbiter takes its request in the cycle of
  the loader's read of entry 8 in the load before A1. The loader wins that cycle, so A1 keeps the old
  entry, and the write then discards the copy, so B1, A2 and B2 load the new table: the record must
  be 29,997 / 4,776. The same frame one CLK cycle earlier reaches the SRAM first: 30,030 / 4,378.
- The frame is counted in CLK cycles from an anchor, a CLK edge 1.0 to 2.5 ns after a TS_CLK edge, and
  starts 4.0 ns after a CLK edge, with the SPI master's start jitter held at 0 for that frame.

The counts come from a probe in the arbiter (``LRP_TIE_PROBE``, on in ``make check-bank-requesters``
only), run with the simulator on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - from the anchor
     - CLK 8.333 ns
     - CLK 6.667 ns
   * - the load before A1 reads entry 0
     - edge 4,565
     - edge 4,580
   * - frame start to the request waiting in the arbiter
     - 120 edges
     - 148 edges
   * - frame start for entry 0 (``TIE_CYCLES_*``)
     - 4,445
     - 4,432

The derivative (``+words=1024``) gives the same counts as the released chip at 8.333 ns. Anchors from
0.2 to 6.2 ns after the TS_CLK edge keep the pixel's count at 8.333 ns, and from 0.2 to 3.2 ns at
6.667 ns; frame starts 2.0 to 8.0 ns and 0.3 to 6.3 ns after the CLK edge keep the request's. The two
frames of the case pin the count to the read: one cycle later, the earlier frame would give the old
entry, and one cycle earlier, the tied frame would give the new one, so either error fails the case on
the design as it is.

Runs with the simulator, all on the RTL of 411cfbd:

- the registers run at 8.333 and 6.667 ns and with ``+words=1024``: BENCH PASS;
- the same with survivor 5's patch (``tests/cases/mutants/04_host_grant.patch``) at 8.333 ns:
  ``BENCH FAIL weight tie: write of entry 8 in the cycle of the loader's read gave the wrong record``
  (got 30,030 / 4,378);
- the registers run of the patched RTL and bench of metal revisions 2 and 3 and of the trial ECO, at
  both periods: BENCH PASS (their bench patches were rebased on the new bench);
- ``make check-bank-requesters``, for the released chip and with ``DERIVATIVE=1k``: 12 of 12 runs pass,
  and the registers run logs the two requests meeting loader reads 7 and 8;
- ``make test-bank-requesters``: the no-fault run passes, and the eight failure tests fail with their
  messages, among them the three new ones: a fault that forces the arbiter's host grant to its pending
  request (``host requester on the weight SRAM went ahead of a loader request in the same cycle``),
  the short run judged as the registers run (``0 weight tie requests logged, not 2``), and the case
  with ``+tie_cycles=4444`` (``the request met loader read 6, not the read of entry 7``).

Sign-off's function groups
--------------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/s13_*`` on the
main checkout with the files of 411cfbd, several at a time on the machine:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - configuration
     - mutants
     - notes
   * - ``lrp_chip``
     - PASS
     - all 27 of 30 (90.0%), control 20 of 20; survivor 5 caught by ``test=registers``, 16 proved
       equivalent; survivors 2, 8 and 14; bench runs 43 s in all
   * - ``lrp_chip-150mhz``
     - PASS
     - the same counts; survivor 5 caught by ``test=registers`` at 6.667 ns; bench runs 46 s
   * - ``lrp_lanes``, ``lrp_lanes_1k``
     - PASS
     - 26 of 30 and 16 of 20 by the chip's bench alone (86.7%, 80.0%), as before
   * - ``lrp_chip_1k``
     - OPEN
     - the ``tool:`` row: with no mutant on, ``test=resets`` fails on sign-off's instrumented model
   * - ``lrp_chip_metal_revision_3``
     - OPEN
     - the same ``tool:`` row, tried again

With survivor 5 caught, the chip's draw counts 26 of 30 (86.7%) even when survivor 16's proof stops
undecided, and 27 of 30 when it finishes. Survivors 2, 8 and 14 stay: chip-mutants-9 and
``make mutant-proofs`` give the reasons why no output changes.

CI
--

``.ci/run`` on a clean clone of 411cfbd, with HOME unset, while the layout and sign-off runs of this
session shared the machine: exit 0 after 1,076 s. The chip's mutants check there counted 26 of 30
(86.7%): survivor 16's proof stopped undecided, and survivor 5 was caught.
