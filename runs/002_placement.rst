First placement of the full chip
================================

The first flow runs took the full RTL (four channels, twelve SRAMs, 75 pads) through
synthesis, pad ring, floorplan, SRAM rows, power grid, scan replacement and global and
detailed placement, with the slow and fast corners loaded and 8 threads.

Routability-driven global placement on a skeleton of the same floorplan (pads and SRAMs
only) took 25 minutes, most of it in repeated routability passes over the empty SRAM rows.
It was turned off (``GPL_ROUTABILITY_DRIVEN = 0``), and the real chip then placed in 2
minutes 48 seconds. Routability comes back under review at global routing.

The SRAM Liberty views give ``A_DOUT`` a ``max_capacitance`` of ``6.4e-14`` in a library
whose unit is the picofarad, which stopped ``repair_design`` with RSZ-0169. The flow reads a
run-time copy with 0.064 pF, and sign-off reads the kit's views unchanged.

Placed timing at the slow corner with scan flops, clock gates, 5% derates and 0.3 ns of
setup uncertainty, ideal clocks, parasitics estimated from placement
(``make place_timing``):

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 0.53
   worst slack min -0.70
   u_core/u_drain_arbiter/credit_ok/Q -> u_core/u_drain_arbiter/credit_ok/D                0.53
   u_core/u_drain_arbiter/credit_ok/Q -> u_core/u_channel_0/u_frame_state/region_state[5]/D 0.84
   u_core/u_drain_arbiter/credit_ok/Q -> u_core/u_drain_arbiter/outstanding[4]/D            0.88
   u_core/u_drain_arbiter/credit_ok/Q -> u_core/u_channel_0/u_walker/last_minislot/D        0.96

The worst paths all start at the credit register of the drain arbiter, whose output gates
the issue of every walker and then feeds the frame state, the walker's pointer and the
credit count back. They span the centre band and one logic channel. The walker's own
pointer loop is not among them. A hold slack of -0.70 ns before the clock tree is expected
and is left to repair after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis (ABC buffers removed)
     - 27,475
   * - Scan flip-flops / plain flip-flops
     - 5,832 / 44 (phase counter, scan-enable registers, synchronizer first stages)
   * - Utilization, cells and SRAMs over the core
     - 49.9% (604,000 um2 of cells, 3,167,000 um2 of SRAM, core 2,750 um square)
   * - Setup WNS / TNS at placement, slow corner
     - +0.53 ns / 0
   * - Synthesis to detailed placement
     - 5 min 29 s at 8 threads

The core is set by the 2.72 mm width of an SRAM row with its gaps and margins, so
utilization stays just under the plan's 52%. ``signoff run --early`` on the globally
placed database passes lock, exceptions, constrained and sdc in all three modes.
