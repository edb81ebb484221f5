lanes-early-1: early sign-off of the placed partition
=====================================================

``make early-lanes`` on ``build/lrp_lanes/3_place.def`` passed lock, constrained (26 items) and
exceptions, and failed sdc on entries that the sign-off configuration does not yet hold:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns
   fail driver/func: bc_bin[0], bc_bin[10], bc_bin[11] and 214 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
   fail load/func: sc_even[0], sc_even[10], sc_even[11] and 55 more: no [[timing.port]] gives load_ff (the SDC has 20)

The constraints give every input the driver ``sg13g2_buf_4`` and every output 20 fF, and budget the scan
ports in func mode at 40% of the period, because their flops are timed in every mode. The
configuration needs matching ``[[timing.port]]`` entries: a driver and load for all ports, and
``input_pct`` and ``output_pct`` of 40 for ``scan_*`` in func. The first run before that, on the kit's
own LEF, could not read the DEF at all (``viaTop1Array`` is not a generated via there), so the flow
now reads the platform's views, as sign-off does.
