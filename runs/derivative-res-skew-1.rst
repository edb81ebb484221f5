derivative-res-skew-1: the RES pad skew of lrp_chip_1k
=====================================================

The project's RES skew check holds every RES data pad within 1.0 ns of RES_CLK at slow and fast. On
the derivative's first signed-off layout (the chip run of ``make DERIVATIVE=1k signoff`` at 413aa2c) it
failed at slow, while sign-off itself passed:

.. code-block:: text

   RES_D_5  data minus clock +0.767 to +1.206 ns
   RES_D_6  data minus clock +0.753 to +1.187 ns
   RES_VLD  data minus clock +0.661 to +1.130 ns
   FAIL res_skew 120mhz slow 1.206 ns at RES_D_5 (limit 1.00)
   PASS res_skew 120mhz fast 0.431 ns at RES_D_5 (limit 1.00)

Cause
-----

The released chip's placement put each RES pad register near its pad. The derivative's put all nine
at the south end of the east pads, about y 700 um, while the pads run from y 650 to 1,760 um. The
clock tree script places the pad multiplexers and RES_CLK's delay cell and multiplexer beside the
pads, so each bit's wire from its register ran up to 1.1 mm and the clock's did not.

Fix
---

A setting, ``res_registers_at_pads``, which is 1 for the derivative alone, makes the clock tree
script move each pad register, and every cell between it and its pad, beside the pad before the
RES_CLK_DIV leaves are placed. The leaves follow the registers. Two further steps were needed, found
on the paths of RES_D_7:

- Each register's other loads, its hold multiplexer among them, stayed in the core, and their wire
  loaded the register (0.27 pF, 0.84 ns from clock to output). They now hang behind a buffer beside
  the register.
- A buffer that placement's repair had put between RES_D_7's register and its multiplexer stayed in
  the core, so the bit still ran there and back. Every cell between pad and register now moves with
  the register.

The released setting is 0, so the released layout does not move (released-identity-2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run (the flow's own extraction)
     - slow worst
     - fast worst
     - result
   * - registers where placement put them
     - +1.206 ns (sign-off parasitics)
     - +0.431 ns
     - fail
   * - registers moved beside their pads
     - +1.687 ns at RES_D_7
     - +0.846 ns
     - fail
   * - other loads behind a buffer
     - +1.099 ns at RES_D_7
     - +0.644 ns
     - fail
   * - cells on the pad path moved too
     - +0.234 ns at RES_D_7
     - -0.319 ns at RES_D_1
     - pass

The last three rows come from ``make DERIVATIVE=1k check-res-skew`` right after each layout, with
the flow's nominal extraction, since sign-off had not run on them. The figure on sign-off's
parasitics is in derivative-signoff-1.
