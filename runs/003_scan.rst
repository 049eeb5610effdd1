Scan stitching and the shift simulation
=======================================

The stitch runs after global placement (``flow/scripts/scan_stitch.tcl``). It gives every
scan flip-flop the group of the clock gate that clocks it, moves shared core flip-flops
between group clocks until each group holds a quarter, and walks two chains a group by
placement, with a lockup latch wherever a chain passes from one clock subtree to another.

.. code-block:: text

   chain  scan in      scan out     group  length  latches  subtrees
   0      dmd_data[0]  mac_data[0]  0      731     2        dmd dmd_fall core
   1      dmd_data[1]  mac_data[1]  0      730     1        spi core
   2      dmd_data[2]  mac_data[2]  1      731     0        core
   6      dmd_data[6]  mac_data[6]  3      730     1        mac core
   group 0: 1461 scan flops (+0.02% of a quarter)
   group 3: 1460 scan flops (-0.05% of a quarter)
   check_chains: passed

The first shift simulation, with ``SCE`` on the ``scan_en`` pin, lost the last shift of group
3 on every load: 423 and 405 wrong bits in chains 6 and 7 before the capture, none in chains
0 to 5. The shift-enable register samples ``scan_en`` on the edge that is also group 3's last
shift pulse, so the tester cannot lower the pin early enough for both. ``SCE`` now comes from
the registered shift state through a buffer of its own in ``dfr_clock_reset``
(``u_scan_enable``). The floorplan's buffer removal swept that buffer in the next run, since
nothing loaded it before the stitch. It now also drives the group enables and is
``dont_touch`` from the start of the floorplan.

.. list-table::
   :header-rows: 1

   * - Shift simulation (``make shift_sim``, placed netlist, Icarus)
     - ``SCE`` on the pin
     - ``SCE`` on the shift register
   * - Bit errors before capture
     - 828 (chains 6 and 7)
     - 0
   * - Flush, load and capture compares
     - pass on chains 0 to 5
     - pass on all chains
   * - Group pulse and SRAM enable errors
     - 0
     - 0
   * - Run time
     - 67 to 78 s
     - 48 s

The capture compare masks 768 bits: the SRAM capture registers and the MISRs, which load the
macros' undriven outputs in test mode. The expected capture values are the flip-flops' ``D``
pins sampled before the capture edge, so they are not independent of the netlist. The flush
and the reset read-out are. Nothing has been simulated after the clock tree yet.

Placed timing with the chains stitched (``flow.sdc``, slow corner, ideal clocks) first read
-6.84 ns: the chain ends reach ``mac_data[7:0]`` through the scan-out muxes, and the flow's
view, with ``test_mode`` free, timed them against ``mac_clk``. The functional bus is launched by
``mac_div`` only, so the flow's view now drops ``core_clk`` to ``mac_data`` (the shift mode
times these paths against the tester strobe). Setup is then +0.44 ns, the worst paths coming
from ``test_mode`` into the SRAM enables and the credit loop of the drain arbiter.
