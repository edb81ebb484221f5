chip-exceptions-1: the chip's timing exceptions by endpoint, and its clock trees
================================================================================

chip-signoff-5 reported 6,279 of 24,072 timed endpoints excepted, under 16 exceptions. We counted them
again, exception by exception, on the same database: the netlist and slow parasitics of that run, with
the partition and the SRAMs as their Liberty views, as sign-off times the chip. ``make exception-cover``
runs ``scripts/exception_cover.tcl`` once for each mode and once more for each case analysis left out.

How sign-off counts
-------------------

Sign-off takes, for every exception, the endpoints of all setup and hold paths that its ``-from``,
``-to`` and ``-through`` select, with the delay limits in place and the false paths not yet applied, in
each mode at the slow corner. The counts are added over the exceptions, so an endpoint under a
``set_max_delay`` and under its ``-hold`` false path counts twice, and an endpoint that only a setup path
reaches still counts under a ``-hold`` false path. Case analysis counts among the exceptions but adds no
endpoints. The timed endpoints are the distinct endpoints of setup paths in each mode, added over the
modes. Our count agrees with the run on every figure:

.. code-block:: text

   mode func slow: 13 path exceptions, 6279 endpoints counted once under each, 3092 distinct; 10030 timed endpoints
   mode shift slow: 0 path exceptions, 0 endpoints counted once under each, 0 distinct; 7025 timed endpoints
   mode capture slow: 0 path exceptions, 0 endpoints counted once under each, 0 distinct; 7017 timed endpoints

The 16 exceptions are the 13 path exceptions of the functional mode and the three case analyses
(TEST_MODE and SCAN_EN in every mode, RST_N in the test modes). The 24,072 timed endpoints are
10,030 + 7,025 + 7,017. With the changed SDC below, the count at fast finds the same endpoints as at
slow.

Exceptions
----------

Lines are those of ``constraints/lrp_chip.sdc`` as chip-signoff-5 read it. The endpoints are those of
the functional mode, where all path exceptions stand.

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 34 30

   * - line
     - exception
     - endpoints
     - what it covers
     - why that is right
   * - 15
     - ``set_case_analysis`` TEST_MODE, 0 in func, 1 in shift and capture
     - 0
     - Left out, 2,985 endpoints are timed from TEST_MODE in each test mode, and in func the counted
       endpoints grow from 6,279 to 9,457 (3,817 distinct), as both sides of every mux are then timed.
     - TEST_MODE is a strap that selects the mode, so each mode times one side of every mux.
   * - 17
     - ``set_case_analysis`` SCAN_EN, 1 in shift, 0 in func and capture
     - 0
     - Left out, 3,253 endpoints are timed from SCAN_EN in shift and capture, and func times 8 more
       endpoints.
     - The tester holds SCAN_EN through each mode, so each mode times only the flop inputs it uses.
   * - 21
     - ``set_case_analysis`` RST_N 1, shift and capture
     - 0
     - Left out, 3,008 endpoints are timed from RST_N in each test mode, through the test-mode bypass.
     - The tester holds RST_N released while it shifts and captures. The reset tree is timed in func.
   * - 99
     - ``set_max_delay 8.333`` from RST_N
     - 3,013
     - 4 synchronizer stages of CLK and TS_CLK; 27 SCLK registers that RST_N clears alone (the held
       request, its toggle and the acknowledge synchronizer); 46 clears of the SPI shift state through its
       reset gate; 2,892 CLK-domain clears, the partition's ``rst_n`` and the TS_CLK synchronizer of the
       CLK reset release, through the bypass gate ``_14825_``; 39 TS_CLK-domain clears through the bypass
       gate ``_23318_``; 5 pins where a path ends with no check (the bond pad, an antenna diode, three
       gate inputs held by constants).
     - The bound is right for the synchronizers and the SCLK clears. The 2,931 endpoints behind the
       bypass gates see only the assertion in func, because the gate ANDs RST_N with the synchronizer's
       last stage, which is 0 whenever RST_N rises. The old reason named only the synchronizers.
   * - 100
     - ``set_false_path -hold`` from RST_N
     - 3,013
     - No hold or removal path. RST_N has no input delay, so no hold check starts there.
     - It cuts nothing, and sign-off counts the setup endpoints of its filter.
   * - 104
     - ``set_max_delay 10.0`` to IRQ
     - 1
     - The IRQ pin, from ``u_reg_file/irq``.
     - The host reads IRQ as a level on its own clock.
   * - 105
     - ``set_false_path -hold`` to IRQ
     - 1
     - No hold path. IRQ has no output delay, so no hold check ends there.
     - It cut nothing and is removed.
   * - 110, 111
     - ``set_max_delay 8.333`` and ``-hold`` false path, TS_CLK to CLK
     - 27 each
     - 16 ``in_word`` bits and ``in_range`` in ingest, read from the FIFO storage; 5 bits of the write
       pointer synchronizer; 5 scan inputs of CLK flops after the lockup latches that end TS_CLK chain
       segments.
     - The FIFO paths are the crossing the reason named. The scan paths exist in func but are never
       selected with SCAN_EN at 0, and the old reason did not name them.
   * - 113, 114
     - the same, CLK to TS_CLK
     - 6 each
     - 5 bits of the read pointer synchronizer; the first stage of ``u_ts_fifo/u_read_reset_sync``, which
       takes the CLK domain's reset release into TS_CLK.
     - Both are two-flop synchronizers. The reset release was not named.
   * - 118, 119
     - the same, SCLK to CLK
     - 29 each
     - 24 held address, data and write bits into ``host_*`` and the request toggle's synchronizer; the
       SPI_CS_N synchronizer, where line 125 takes precedence; 3 scan inputs after SCLK lockup latches.
     - The held data is taken on the synchronized toggle. The scan paths were not named.
   * - 121, 122
     - the same, CLK to SCLK
     - 63 each
     - 16 ``miso_shift`` bits from ``read_hold`` and the acknowledge synchronizer; 46 clears of the SPI
       shift state from ``spi_lock``.
     - ``spi_lock`` is cleared only while SPI_CS_N holds the shift state in reset, so its release meets no
       SCLK edge. It was not named.
   * - 125
     - ``set_max_delay 26.333`` from SPI_CS_N to CLK
     - 1
     - The first stage of ``u_cs_n_sync``.
     - SPI_CS_N's board delay counts against SCLK, so the bound is 18 ns plus one CLK period.

No exception lies inside one clock. The false paths are ``-hold`` only, between asynchronous clocks
or at RST_N and IRQ, which have no clocked far end, and there is no multicycle path, so none needs a
proof or an assertion of the bench. The bench (``tb/lrp_chip_tb.sv``) holds two concurrent
assertions, ``res_d_idle`` and ``res_frame``, both on the RES port. The crossings rest on sign-off's
crossing check with the ``[[crossing]]`` entries of ``signoff/lrp_chip.toml``, and on the bench runs
``resets``, ``spi_edge`` and ``counters``, which exercise the FIFO, the SPI handshake and each reset
in traffic.

Changes
-------

- Every reason now names each group of endpoints that its exception covers: the lockup latches under
  both crossings into CLK, the CLK reset release into TS_CLK, ``spi_lock`` into the SPI shift state, and
  the bypass gates and SCLK clears under the RST_N bound.
- The ``-hold`` false path to IRQ is removed. It covered no hold path, and the timed endpoints are the
  same without it.

The RST_N bound is to be narrowed once the reset bypass in the RTL is a multiplexer that TEST_MODE
blocks. We propose to bound RST_N to the synchronizers and to the SCLK clears only, and to drop its
``-hold`` false path, which cuts nothing:

.. code-block:: tcl

   set_max_delay 8.333 -ignore_clock_latency -from [get_ports RST_N] \
     -to [get_pins {u_core/u_clk_reset_sync/stage*/RESET_B u_core/u_ts_reset_sync/stage*/RESET_B}]
   set_max_delay 8.333 -ignore_clock_latency -from [get_ports RST_N] -to [get_clocks SCLK]

On the present netlist these cover 4 and 73 endpoints. The paths through the bypass gates are then left
untimed, which is right even before the RTL change for the reason above, and five pins with no check
drop out of the timed endpoints. The pin names must be checked again on the netlist of the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - chip-signoff-5
     - this change
     - with the RST_N proposal
   * - exceptions
     - 16
     - 15
     - 15
   * - excepted endpoints (sign-off's sum)
     - 6,279
     - 6,278
     - 329
   * - distinct excepted endpoints, func
     - 3,092
     - 3,092
     - 157
   * - timed endpoints
     - 24,072
     - 24,072
     - 24,067

The second and third columns are our count on the same database, and sign-off gave the same figures
when it timed the changed SDC and then the proposal in place of it (``--only`` runs, with the layout of
chip-signoff-5). The changed SDC gave:

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 149 s
   PASS  exceptions   3 of 3 items passed, 149 s
   figures: timed_endpoints=24072 exceptions=15 excepted_endpoints=6278 max_delays_ns=44.666

With the proposal the slack and crossing checks pass unchanged, setup +0.279 ns and hold +0.051 ns at
fast:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 117 s
   PASS  constrained  26 of 26 items passed, 187 s
   PASS  exceptions   3 of 3 items passed, 187 s
   figures: period_ns=8.333 setup_slack_ns=0.27897 hold_slack_ns=0.051235 timed_endpoints=24067 exceptions=15 excepted_endpoints=329 max_delays_ns=44.666
   PASS  crossings    14 of 14 items passed, 13 s

Clock trees
-----------

``make clock-trees`` runs ``scripts/clock_trees.tcl`` on the flat chip, the netlist and parasitics of
chip-signoff-5 with the partition's routed netlist and parasitics from lanes-signoff-4, at slow and at
fast. It takes the sinks as the insertion check does and gives the latest arrival of the rising edge,
with the late derate, at each group. Delays below count from the clock's pad output: the pad is the
CLK port to the pad output, and the root is the run to the test-mode clock mux (SCLK's delay cells) or
to the divider's buffer (the CLK tree, the divider and the buffer for RES_CLK_DIV). The partition's
tree counts from its ``clk`` pin. The view column is the ``max_clock_tree_path`` of the partition's
Liberty at the slew that the chip gives the pin. The margin is 3.5 ns less the latest arrival from the
port.

.. list-table::
   :header-rows: 1
   :widths: 13 7 7 9 14 14 9 12 8 9 9

   * - clock
     - corner
     - pad
     - root
     - chip registers
     - chip SRAMs
     - partition pin
     - partition tree
     - view
     - latest
     - margin
   * - CLK
     - slow
     - 0.133
     -
     - 1.878 to 1.962
     - 1.209 to 1.885
     - 0.925
     - 0.988 to 1.072
     - 0.992
     - 2.129
     - 1.371
   * - CLK
     - fast
     - 0.054
     -
     - 0.846 to 0.871
     - 0.558 to 0.853
     - 0.423
     - 0.422 to 0.470
     - 0.429
     - 0.947
     - 2.553
   * - TS_CLK
     - slow
     - 0.119
     - 0.001
     - 1.374 to 1.443
     -
     -
     -
     -
     - 1.562
     - 1.938
   * - TS_CLK
     - fast
     - 0.047
     - 0.001
     - 0.604 to 0.642
     -
     -
     -
     -
     - 0.689
     - 2.811
   * - SCLK
     - slow
     - 0.111
     - 2.182
     - 3.007 to 3.025
     -
     -
     -
     -
     - 3.137
     - 0.363
   * - SCLK
     - fast
     - 0.044
     - 0.935
     - 1.284 to 1.295
     -
     -
     -
     -
     - 1.339
     - 2.161
   * - RES_CLK_DIV
     - slow
     - 0.133
     - 2.546
     - 2.667 to 2.686
     -
     -
     -
     -
     - 2.818
     - 0.682
   * - RES_CLK_DIV
     - fast
     - 0.054
     - 1.121
     - 1.177 to 1.188
     -
     -
     -
     -
     - 1.241
     - 2.259

All figures are in ns. The forwarded RES_CLK reaches its pin at 8.403 ns at slow and 3.566 ns at fast
from the CLK port (7.546 and 3.197 ns early), most of it in the 16 mA output pad into 10 pF. It is
judged against its data by the RES skew check, not against the 3.5 ns target.

For CLK the plan gave 0.4 ns to the pad, 1.6 ns to the chip's tree up to the partition's pin and 1.3 ns
to the partition's tree. The pad takes 0.13 ns, the chip's tree reaches the pin at 0.93 ns and the
partition's own tree adds 0.99 to 1.07 ns, so each share is met. The chip's tree takes about 2 ns to its
own registers because it balances them, and the SRAM clock pins, to the partition's internal sinks
(0.93 + 1.07 = 2.00 ns). That is the figure of about 2.2 ns that was read against the 1.6 ns share,
which was meant for the run to the partition's pin. The latest CLK sink is 2.13 ns from the port at slow, 1.37 ns inside the target. SCLK is
the latest clock (3.14 ns, 0.36 ns margin) because its root carries 2.18 ns of delay cells for the SPI
input budgets.

After the reset bypass change
----------------------------

With the reset bypasses behind kit multiplexers (chip-crossings-2) the RST_N
proposal above was applied, and ``make exception-cover`` was run again on the
filled chip of chip-signoff-6, which sign-off passed with 242 excepted of
24,082 timed endpoints under 15 exceptions:

.. code-block:: text

   mode func slow: 12 path exceptions, 242 endpoints counted once under each, 161 distinct; 10032 timed endpoints
   mode shift slow: 0 path exceptions, 0 endpoints counted once under each, 0 distinct; 7029 timed endpoints
   mode capture slow: 0 path exceptions, 0 endpoints counted once under each, 0 distinct; 7021 timed endpoints

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 40

   * - line
     - exception
     - endpoints
     - what it covers
   * - 104
     - max delay from RST_N to the reset synchronizers' stages
     - 4
     - the two stages of each of the CLK and TS_CLK synchronizers
   * - 105
     - max delay from RST_N to SCLK
     - 76
     - the SCLK registers that RST_N clears directly: the held request, the
       acknowledge synchronizer, and through the frame reset the shift state,
       the lock synchronizer and the frame's enable
   * - 110
     - max delay to IRQ
     - 1
     - the IRQ pad path
   * - 117, 118
     - TS_CLK to CLK, max delay and hold false path
     - 29 each
     - FIFO data, the write pointer's synchronizer and the scan lockup paths
   * - 121, 122
     - CLK to TS_CLK
     - 6 each
     - the read pointer's synchronizer and the CLK reset release into TS_CLK
   * - 128, 129
     - SCLK to CLK
     - 27 each
     - the request handshake and the scan lockup paths
   * - 132, 133
     - CLK to SCLK
     - 18 each
     - read data, the acknowledge, and the lock's release into its
       synchronizer
   * - 136
     - max delay from SPI_CS_N to CLK
     - 1
     - the SPI_CS_N synchronizer

Against chip-signoff-5 the RST_N bound falls from 3,013 endpoints to 80, its
hold false path and the IRQ hold false path are gone, and no endpoint is
covered that its reason does not name. The case analyses hide the same
endpoints as before (2,988 from TEST_MODE, 3,256 from SCAN_EN and 3,011 from
RST_N in each test mode).

Not run
-------

- The counts before the reset bypass change were made on chip-signoff-5, those after it on
  chip-signoff-6, whose whole sign-off passed.
- Exceptions were counted with the partition as its Liberty view, as sign-off does. Under the flat
  netlist the RST_N bound would also reach the partition's clears behind its ``rst_n`` pin.
