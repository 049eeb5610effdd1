First clock tree, route and layout sign-off
===========================================

The first runs past placement were made without the scan stitch, to find the back end's own
faults first. Nine runs led to a routed and filled database with a GDS.

Clock tree. The tree builder moved the buffers behind the group gates to its own H-tree root,
470 um from the gates, so each ``sg13g2_lgcp_1`` drove 0.087 pF and added 0.455 ns. Fixing
those buffers beside the gates took the mean ``core_clk`` insertion from 3.67 to 3.42 ns at
placement parasitics. Trunk trials gave 1.0 to 1.1 ns from the pad to the root. A buffer
distance of 300 um then gave the best insertion and skew of 200, 300 and 400 um:

.. code-block:: text

   core_clk, func, slow, every sink (placement parasitics)
   distance 200: max 3.68 skew 0.62
   distance 300: max 3.45 skew 0.58
   distance 400: max 3.48 skew 0.71

Global route. With Metal4 and Metal5 kept at 0.3 reserve for the clocks, global routing ended
after 30 extra iterations with 44 overflows (Metal3 12, Metal4 2, Metal5 30), at the capture
registers of channels 0 and 1 in the north logic channel. At 0.15 on Metal4 and Metal5 it
converged to no overflow in 19 iterations, at 11.2% usage.

Hold repair with both corners loaded padded the MAC port and ``mac_div`` paths against
misses of -7.08 and -3.03 ns that one corner at a time does not show (the divided clock takes
the slow corner's latency up to its divider). The flow's view excludes hold to those ports and
to ``mac_div``, and delay cells ahead of the MAC output pads and formatter inputs stand in.

Detailed routing took 20.4 minutes at 8 threads: 13,232 violations after the first pass, 0
after the sixth. Antenna repair cleared 293 nets before routing and 14 after it.

``signoff run --only`` on the layout and timing checks of that database (scan not stitched)
passed placement, macros, grid, antenna, corners, parasitics and exceptions, and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
     - Cause and next step
   * - routing
     - 47 nets above Metal5
     - the bond-pad pins of the signal pads are on TopMetal2
   * - slack, func setup
     - -0.29 ns, walker ``active`` to ``credit_ok`` (2 endpoints)
     - the credit loop spans the centre band and the channels
   * - slack, func hold
     - -1.53 ns slow, -0.63 ns fast, ``u_output_fifo/head_data`` to ``u_formatter``
     - ``mac_div`` arrives 1.5 ns after ``core_clk`` (4.61 against 3.10 ns mean)
   * - slack, shift and capture
     - ``mac_clk`` output -4.58 ns, ``spi_csn`` -0.80 ns, hold -0.09 and -0.14 ns
     - ``mac_clk`` is the group 3 clock at the pin in test modes; tester budgets at far pads
   * - clocks
     - 615 ps slew at 15 sinks of one leaf (limit 150 ps)
     - a leaf net routed round the N2 SRAM row (0.40 pF)
   * - electrical
     - output pads at the 10 pF board load
     - listed under ``[[timing.macro_pin]]`` since
   * - sdc
     - ``rst_n``, ``irq`` and tester pins against the mean arrival
     - now against the ``core_clk`` pin edge
   * - constrained
     - 11,686 scan pins
     - the stitch was left out of this run

Not run on it: drc, lvs, power, ir, gatesim, equiv, rtl, structure, crossings.
