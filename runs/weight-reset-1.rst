weight-reset-1: the reset crossing into the weight SRAM, and the test-mode uncertainty of RES_CLK_DIV
======================================================================================================

Cause
-----

RST_N asserts the CLK domain's reset at once, through ``lrp_reset_sync``. That reset cleared the
weight arbiter's request registers, whose outputs drive the weight macro's A_MEN, A_WEN, A_ADDR and
A_DIN through gates, and the table loader's control, index and read counter, whose request and
address reach the same pins. The clear lands at any time in the cycle and no timing check covers it,
so a granted host write could meet an edge with its enable still set and its address and data partly
cleared, and store a mixed word at an entry the host never addressed. The weight SRAM's tables are
the one memory content that the host relies on after RST_N.

We wrote ``scripts/check_reset_crossing.py`` (``make check-reset-crossing``) before the mend. It
traces every input of every SRAM back through gates to its registers, with TEST_MODE and SCAN_EN held
at 0, then traces each register's clear to its source, and fails when a register that drives the
weight SRAM can be cleared by a reset whose own register clears asynchronously, or by a port. The
eight timestamp and score SRAMs are listed and not judged, since each is written before it is read
after a reset.

.. code-block:: text

   release 1.4 base, build/lrp_chip/1_synth.v (release-8's netlist, byte for byte)
   reset crossing: u_core/u_engine/u_weight/u_sram (retained): 38 registers drive its inputs, 38 of them cleared by a reset that asserts asynchronously
     u_core/u_engine/u_weight_arbiter/pending$_DFFE_PN0P_/RESET_B from register u_core/u_clk_reset_sync/stage2$_DFF_PN0_
     ...
   FAIL reset crossing: the asynchronous assertion of a reset can change an input of a retained macro

The 38 registers are the arbiter's pending, waited, pending_write, pending_address[7:0] and
pending_data[15:0], and the loader's state[1:0], issued[4:0] and shadow_index[3:0]. Each timestamp
and score bank has 51 (54 in ``lrp_chip_1k``) registers at its inputs, all under the same clear.

Fix
---

``lrp_reset_sync_clocked`` takes RST_N into two flops with no asynchronous clear, so its output both
asserts and releases just after a CLK edge. With CLOCKED_WEIGHT_RESET it clears those registers, the
rest of the loader's control block and the register file's WT_DATA request, data and WT_ADDR, one
edge ahead of the arbiter. A request that the CLK domain's clear disturbs upstream then needs two more
edges to reach the macro, and the clocked clear comes first (the plan, Resets). In the test modes a
kit multiplexer gives these registers the CLK domain's reset, as before.

The argument rests on RST_N reaching the synchronizer's first flop before the CLK domain's clear can
change a request register's input. On ``lrp_chip_1k``'s routed layout with sign-off's parasitics
(derivative-signoff-2), timed in the functional mode with the reset arcs enabled:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path from RST_N falling
     - slow
     - fast
   * - to the first flop's D, longest
     - 2.01 ns
     - 1.24 ns
   * - through ``u_clk_reset_sync`` and a clear to a request register's D, shortest
     - 4.40 ns (into host_wt_write)
     - 2.15 ns

The parameter is 0 by default, so the released base synthesizes to the same netlist (compared byte
for byte) and its final DEF stays release-8's (6e2d4f78). ``lrp_chip_1k`` sets it, and metal revision
3 sets it in its RTL patch (eco-metal-revision-3).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - netlist
     - registers cleared asynchronously
     - check
   * - release 1.4 base (and metal revision 2, whose patch does not touch them)
     - 38 of 38
     - FAIL
   * - ``lrp_chip_1k``, synthesized at d267233
     - 0 of 38
     - PASS
   * - ``lrp_chip_1k``, final netlist at 74aa8ee
     - 0 of 38
     - PASS (``make DERIVATIVE=1k check-reset-crossing``)
   * - metal revision 3, ECO'd netlist (eco-metal-revision-3)
     - 0 of 38
     - PASS

Test-mode uncertainty
---------------------

The specification's limits of ``lrp_chip`` and ``lrp_chip_1k`` now give RES_CLK_DIV and RES_CLK
2.4 ns of setup uncertainty in shift and capture (3% of 80 ns). The constraints had 1.2 ns on every
clock in the test modes. With the new limits and the old constraints, sign-off's sdc check on
``lrp_chip_1k`` fails (a scratch clone with the constraints of a8e7300):

.. code-block:: text

   FAIL  sdc          29 of 31 items passed, 143 s
           fail uncertainty/shift: RES_CLK_DIV setup: 1.2 ns (above 0 and at least 2.4)
           fail uncertainty/capture: RES_CLK_DIV setup: 1.2 ns (above 0 and at least 2.4)

The constraints now set 2.4 ns on RES_CLK_DIV and RES_CLK and 1.2 ns on CLK in the test modes, and
the same check passes (31 of 31, derivative-signoff-2). Test-mode setup slack stays above 16 ns,
since the paths have 40 or 80 ns.

Not checked
-----------

- No simulation with the macro's timing checks was run; the check reads the netlist's structure
  alone, and the relative delays above are read from one layout, not bounded by a constraint.
- The eight timestamp and score SRAMs keep the same crossing. The interface specification now says
  that RST_N keeps the weight SRAM's contents only.
