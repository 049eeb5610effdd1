Second routed run: the remaining sign-off checks and the mode constraints
=========================================================================

The checks that run 10 had not reached were run on its database and GDS with ``signoff run
--only`` (build/signoff/r10rest, build/signoff/r10drc), and the mode SDCs were then revised
and timed again on the same layout (build/signoff/r10sdc). No layout changed in between.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - gatesim
     - every bench run passes on the synthesized and the final netlist, from three random
       starts and from all ones
     - 19 min
   * - equiv, rtl
     - pass, compared with ``test_mode`` and ``scan_en`` at 0
     - 25, 28 min
   * - power
     - 75.4 mW on the workload's full-drain window at the slow corner (clock 21.9, pads 32.7)
     - 22 min
   * - ir
     - 0.49% on VDD and 0.39% on VSS (limit 1.6%), fed at the supply pads
     - 28 min
   * - lvs
     - pass, 308,339 instances and 39,897 nets
     - 51 min
   * - routing
     - ``top_layer`` still counts the pads' bond pins on TopMetal2 (47 nets), with signoff
       1.6d as with 1.6a
     - 13 min
   * - crossings
     - 3,460 crossings unlisted in func
     - 1 min

The crossings are now listed under ``[[crossing]]``: the input FIFO pointers, the drop
toggle and the SPI request and acknowledge as synchronizers, ``rst_n`` and INPUT_RESET as
resets, and the FIFO words, the SPI command and the read word as qualified data. In capture
the reset bypass takes ``rst_n`` to every register, which its own entry states.

Constraints
-----------

Four changes to the SDCs. The first three were timed by ``signoff`` on the same layout:

- In func, ``dmd_data[7:0]`` reach the chain heads' ``SCD`` pins, which the library times
  whatever ``SCE`` is. These wires now keep a bound of one ``dmd_clk`` period and no hold
  check in func (``func.sdc``). The worst func setup went from -7.42 to -1.31 ns.
- In the test modes every output is judged four core periods after the group pulse that
  launches it, which is when the tester strobes it (``tester.sdc``, scan description). The
  26 output misses of shift and capture (-7.28 ns at ``mac_clk``) are gone.
- Removal from ``rst_n`` at the reset synchronizers is no requirement, since stage 2 samples
  stage 1. The -0.65 ns at ``u_reset_mac`` is gone.
- The SPI command words keep two core periods instead of one. Their paths carry the hold
  delay that capture mode needs, where the SPI flops are clocked through their test mux, and
  missed the one-period bound by 1.31 ns. This change came after that run and was not timed
  on this layout by ``signoff``.

``sdc``, ``constrained`` and ``exceptions`` pass, on this layout and early on the placed
database. What then fails is real: the func setup misses on the drain credit loop (-0.44 ns)
and at ``irq`` (-0.01 ns), hold at the fast corner on inputs and at the formatter, and hold
of up to -2.1 ns in shift and capture from the scan inputs, which the flow never timed against
the group clocks. These are for the repair rounds after routing.
