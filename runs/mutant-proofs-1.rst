mutant-proofs-1: proofs of the chip's surviving mutants
=======================================================

Sign-off's mutants check of ``lrp_chip`` in release-4 (release 1.2) caught
25 of 30 mutants in the draw of all modules, against a bar of 26, and 19 of 20
in the control draw. The check's own proof left survivors 2, 4, 14, 28 and 95
undecided, and found survivor 24 not equal under its model, in which clock
edges come in any order and a reset may have any length. We wrote each of the
six survivors as a patch of the RTL and proved the chip with the patch against
the chip without it, from reset in functional mode. None of the five that we
expected to change no output was proved: four ended with no answer, also with
twice the budget, and survivor 28 ended not equal at the data pins of an idle
score bank. Survivor 4 ended not equal, as expected, and is the failure test.

The proofs were run at commit 0bc8276 on a 15-core machine with 48 GB, each
at 4 threads, up to four at a time. Times are of these runs only.

The proof
---------

``make mutant-proofs`` (``make mutant-proofs-chip`` from 328aa2c on) runs ``tools/equiv_mutant.sh`` on each patch in
``tests/cases/mutants`` named in ``MUTANT_EQUAL``, and ``make
test-mutant-proofs`` runs it on survivor 4. For each patch the script:

- copies ``rtl/`` and applies the patch to the copy;
- writes the RTL and the patched RTL as word-level references of the whole
  chip, with ``lrp_lanes`` built in from its RTL, the monitor and the analog
  pads as black boxes, the digital pads as wires, and the nine SRAMs as macros
  compared at their pins in every cycle;
- synthesizes the patched RTL, because the equivalence checker takes such a
  reference only as the first design and refuses it as the second, and proves
  that netlist equal to the patched RTL first, with the synthesis stages as
  hints;
- proves the netlist of the patched RTL against the unpatched RTL.

Both proofs start from RST_N low for four ticks of every clock, hold SCAN_EN
and TEST_MODE at 0, list CLK, TS_CLK and SCLK as clocks and run with the
control rule off, a wall budget of 1,800 s and 4 threads. The registers are
free, not paired. After the reset RST_N is a free input, so the check also
takes later resets of any length, including a pulse with no clock edge, which
the interface specification (Setebos-LRP interface, Resets) does not allow.
The checker offers no way to hold RST_N high once the reset has ended (it
refuses RST_N among both the constants and the reset).

The netlists of the patched RTL have 63,376 cells, 7,400 of them registers,
and each was proved equal to its own RTL in 6 to 9 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 26 36 18 12

   * - survivor
     - place
     - change in the patch
     - verdict
     - proof time
   * - 2
     - ``lrp_sequencer.v`` line 493, under the ``take_coarse`` branch of
       line 489
     - bit 4 of ``job_base + 64 * LANES`` set, so every coarse pass after the
       first has its base 16 bins high
     - INCONCLUSIVE (exit 2)
     - 1,362 s
   * - 4
     - ``lrp_weight_arbiter.v`` line 35
     - ``host_grant`` is ``pending`` alone, so the host wins every meeting
       with the table loader
     - NOT-EQUIVALENT (exit 1)
     - 103 s
   * - 14
     - ``lrp_drain.v`` line 59
     - ``pass_load`` is ``trigger`` alone, so the drain's pass registers also
       load in a clear cycle
     - INCONCLUSIVE (exit 2)
     - 1,357 s
   * - 24
     - ``lrp_sync.v`` line 14, instance ``u_ts_fifo.u_write_gray_sync``
     - that instance takes ``lrp_sync_unreset``, a copy whose second stage is
       a plain flop without reset
     - INCONCLUSIVE (exit 2)
     - 1,336 s
   * - 28
     - ``lrp_lane.v`` line 27, lane 4
     - ``lrp_lane`` gets a parameter ``ENABLE_STUCK``, set for lane 4 only,
       which loads 1 into ``active_enable`` in place of ``shadow_enable``
     - NOT-EQUIVALENT (exit 1)
     - 166 s
   * - 95
     - ``lrp_weight_arbiter.v`` line 44
     - ``waited`` moved to a process of its own without reset
     - INCONCLUSIVE (exit 2)
     - 1,341 s

The proof time is the wall time of the proof against the unpatched RTL. Each
``make`` call took 15 to 18 s more for the references, the synthesis and the
first proof. Survivor 4's time is that of ``make test-mutant-proofs``. The
four undecided proofs each held 2.1 to 2.3 GB.

.. code-block:: text

   02: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1362 s;
       no-proof no relation between the registers was found; the reset leaves registers unset,
       so it may hold with unset_registers: chosen_after_reset
   04: Verdict: NOT-EQUIVALENT (exit 1)
   14: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1356 s;
       no-proof no relation between the registers was found; the reset leaves registers unset,
       so it may hold with unset_registers: chosen_after_reset
   24: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1335 s;
       no-proof no relation between the registers was found; the reset leaves registers unset,
       so it may hold with unset_registers: chosen_after_reset
   28: Verdict: NOT-EQUIVALENT (exit 1)
   95: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1340 s;
       no-proof no relation between the registers was found; the reset leaves registers unset,
       so it may hold with unset_registers: chosen_after_reset

Each undecided verdict suggests letting the registers that the reset leaves
unset take their values after it. Those are the 256 bits of the ``ts_fifo``
storage, alike in both designs. The same job on the unpatched RTL against its
own netlist, run by hand before the patches, passed in 24 s without that
option, so we did not take it.

Survivor 4
----------

The checker found a difference after 55 frames (a clock takes two frames
for one period) at
``u_core.u_engine.u_weight.u_sram.A_ADDR``, the address pins of the weight
SRAM. Its inputs were:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - frames
     - inputs
   * - 0 to 7
     - RST_N low. CLK, TS_CLK and SCLK rise together four times. SPI_CS_N
       is low (a frame begun in reset), and TS_VLD is high with arbitrary
       words.
   * - 8
     - RST_N rises.
   * - 9 to 21
     - SCLK rises with almost every CLK edge. TS_VLD is high on the first
       TS_CLK edges after RST_N rises, with ``pixel_start`` set in some words.
   * - 22 to 25
     - SPI_CS_N high, across one rising edge of each clock.
   * - 26 to 55
     - A second frame: its bits 1 to 8 are 1, 0, 1, 1, 0, 0, 0, 1, a read of
       0x31 (WT_DATA), and it runs to bit 14 with SCLK at the rate of CLK.
   * - 54
     - The outputs part, at the 21st CLK rising edge after RST_N rises. The
       read is pending at the arbiter in the cycle of the table loader's
       second read. The design grants the loader (A_ADDR 0x01), the mutant
       grants the host read of WT_ADDR 0 (A_ADDR 0x00).

We replayed these inputs in the simulator on both RTLs, with the kit's SRAM
models, in a scratch testbench that is not kept. Each frame's clocks were
applied first and its other inputs just after, which reproduced the
checker's difference. The weight SRAM showed A_MEN
high in frames 52 to 55 in both, A_ADDR 0x01 against 0x00 from frame 54, and
RES_VLD, RES_D, IRQ, SPI_MISO and RES_CLK were equal in every frame. The
checker's run ends at the first difference, so it shows no chip output
changed.

The trace lies outside the interface specification in three ways. SCLK runs
at the rate of CLK, where the specification allows at most 25 MHz and an SCLK
period of at least 3.5 CLK periods (SPI port). SPI_CS_N is high for one CLK
cycle between frames, not 40 ns. Words are sent from the first TS_CLK edge
after RST_N rises, not the fifth (Resets). The meeting itself is inside it. A
WT_DATA access at 25 MHz can reach the arbiter in the cycle of a loader read,
and the specification gives that outcome (Requests that meet): the loader wins
once and the SPI access goes next. The mutant reverses that order. What a read
returns may come from any cycle between bits 8 and 14, and a write that meets
a table load may reach the passes or not, so the ports show no difference that
the specification forbids. The order itself is seen only at the SRAM.

Survivor 28
-----------

The checker found a difference after 1,856 frames at
``u_core.u_engine.score_bank[0].u_bank.u_sram.A_DIN[15]`` and named lane 4's
``active_enable`` as the cause. The run reaches the last coarse pass of a
pixel, in which lane 4 serves candidate 1,024. The design disables the lane,
the mutant lets it score. The drain captures ``score_even`` in every active
cycle, also for the pair past candidate 1,023, whose write it skips, and
``score_even`` drives the data pins of the even score banks in every cycle.
A replay of the inputs in the simulator shows bank 0 with A_MEN low in frames
1,855 and 1,856, after the drain has captured the skipped pair, and no chip
output different. The data pins of an SRAM that is not enabled are not read,
so this difference does not change what the bank holds. The proof compares
the macros at their pins, so it cannot settle survivor 28 either way.

Larger budget
-------------

We ran each undecided proof once more with a wall budget of 3,600 s
(``EQUIV_BUDGET=3600``, into ``build/checks/retry``), four at a time. Each
search for a relation again used up its share of the budget (2,472 to
2,507 s) and ended with no relation between the registers. The retries held
2.4 to 6.4 GB.

.. list-table::
   :header-rows: 1

   * - survivor
     - 1,800 s budget
     - 3,600 s budget
   * - 2
     - INCONCLUSIVE, 1,362 s
     - INCONCLUSIVE, 2,508 s
   * - 14
     - INCONCLUSIVE, 1,357 s
     - INCONCLUSIVE, 2,477 s
   * - 24
     - INCONCLUSIVE, 1,336 s
     - INCONCLUSIVE, 2,474 s
   * - 95
     - INCONCLUSIVE, 1,341 s
     - INCONCLUSIVE, 2,473 s

An undecided proof is not a pass, so survivors 2, 14, 24 and 95 are not
proved equal. Each of them needs a relation between the registers that holds
only under a condition, and the checker found no relation at all.

- Survivor 14: the drain's pass registers may differ after a trigger in a clear
  cycle, and matter only while a pass drains, which the next trigger reloads.
- Survivor 2: the base of each coarse pass after the first is 16 bins high. As
  we read the RTL, the phase generator moves the windows of those passes from
  its own anchor, so the base matters only to the lanes' range test, whose
  result the 16 bins do not change.
- Survivors 24 and 95: the flop without reset keeps its value while RST_N is low
  with no clock edge, and is reloaded from a cleared register before the domain
  behind it leaves reset.

Times
-----

The five proofs of ``make mutant-proofs`` (now ``mutant-proofs-chip``) took about 94 min together at 4
threads (the undecided ones about 23 min each, with up to four running at
once), and the four retries about 42 min each. That is far above the five
minutes that would let the target join ``make checks``, so it stays out of
it. ``make test-mutant-proofs`` takes about 2 min and is part of ``make
test-checks``. It passed: the proof on survivor 4
ended NOT-EQUIVALENT (exit 1) and the test checks that the proof against the
unpatched RTL ran.

Not run
-------

- No proof was run with the SRAMs modelled, or with their data and address
  pins compared only while enabled, which is what survivor 28 would need.
- The proofs cover functional mode only. Survivor 24's difference in test mode,
  which sign-off's proof found, was not looked for.
- No longer reset was tried, since RST_N is free after the reset in any case.
- The replays of survivors 4 and 28 took the kit's SRAM models, whose read data
  differ from the free SRAM outputs of the checker, so they show the control
  signals of the traces and not their data.
- Sign-off's mutants check was not rerun. The patches change no file of the
  design, so the counts stay 25 of 30 and 19 of 20.
