=====================
Gavdos-DFR scan test
=====================

Every flip-flop of Gavdos-DFR is a scan flop (``sg13g2_sdfrbpq_1``) except the two-bit shift
phase counter, the scan-enable state register and the first stages of the synchronizers
(``stage1``). The scan flops form eight chains, two in each of the four scan groups. A group is
the set of flops clocked by one group clock gate (``u_core/u_clock_reset/u_gate_<g>/u_cell``),
directly or through one of the test clock muxes. The flops are swapped for scan flops after the
floorplan, and the chains are stitched by placement after global placement, before the flow
repairs the design, so that the scan-enable and chain nets are buffered like any other net.


Groups
======

A flop belongs to the group whose gate it reaches when its clock pin is followed back through
buffers and the test clock muxes. Channel g and its MISR are in group g, the ``dmd_clk`` and
``spi_sclk`` flops are in group 0, and the ``mac_div`` flops and the divider register are in
group 3. The shared ``core_clk`` logic starts in the groups of the Gavdos-DFR specification
(input side, SPI and registers in group 0, BIST controller in group 1, drain arbiter and output
FIFO in group 2). The stitch then moves shared flops out of each group that holds more than a
quarter into the groups that hold less, until every group holds a quarter. A moved flop has its
clock pin reconnected to the gated clock net of its new group. All four gates are open in
functional mode and pulse together in capture, so the move changes no function. The flops that
move are those closest to the receiving group's centre relative to their own, which keeps each
tree compact. Channel logic, the test-mux subtrees and ``u_clock_reset`` never move.

A group holds up to four subtrees with different clock insertion:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Subtree
     - Group
     - Clock in test modes
   * - ``core``
     - any
     - The group's gated clock directly
   * - ``dmd``
     - 0
     - ``u_mux_dmd``, which selects the group 0 clock in place of ``dmd_clk``
   * - ``dmd_fall``
     - 0
     - ``u_mux_dmd_fall``, in place of the inverted ``dmd_clk``
   * - ``spi``
     - 0
     - ``u_mux_spi``, in place of ``spi_sclk``
   * - ``mac``
     - 3
     - ``u_mux_mac``, in place of the divider output ``mac_div_q``


Chains
======

Chain c belongs to group c / 2 (integer division), enters at ``dmd_data[c]`` and leaves at
``mac_data[c]``. A chain never passes from one group into another. Each subtree's flops are
kept together, and the test-mux subtrees come first, because their logic sits at the input
side. The group's ``core`` flops are split at their median x position between its two chains,
and each part is ordered by a nearest-neighbour walk that ends at the chain's output pad. The
two chains of a group differ in length by one flop at most.

Where a chain passes from one subtree to another, the data passes a lockup latch
(``sg13g2_dllrq_1``, instance ``u_scan_lockup_<chain>_<position>``). Its ``GATE_N`` is on the
clock net of the last flop of the source subtree, so it is open while that clock is low and
holds the shifted bit through the high phase. Its ``RESET_B`` is tied high by its own
``sg13g2_tiehi`` (``u_scan_lockup_tie_<chain>_<position>``). The receiving flop therefore
samples the old bit however late the source clock arrives.

Each scan output passes a mux in front of its output pad (``u_scan_out_<c>``,
``sg13g2_mux2_1``). Its ``A0`` carries the functional ``mac_data[c]``, ``A1`` the last flop of
chain c, and ``S`` is ``test_mode``. The scan inputs are the ``p2c`` nets of the
``dmd_data[7:0]`` input pads, which also feed the DDR capture registers. The ``SCE`` pin of
every scan flop is driven from the registered shift state of ``dfr_clock_reset`` through its
buffer ``u_core/u_clock_reset/u_scan_enable/u_cell`` and the tree that repair builds, not from
the ``scan_en`` pad.

In the current netlist the chains are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 10 12 26

   * - Chain
     - Group
     - Scan in
     - Scan out
     - Flops
     - Latches
     - Subtrees in order
   * - 0
     - 0
     - ``dmd_data[0]``
     - ``mac_data[0]``
     - 731
     - 2
     - dmd, dmd_fall, core
   * - 1
     - 0
     - ``dmd_data[1]``
     - ``mac_data[1]``
     - 730
     - 1
     - spi, core
   * - 2
     - 1
     - ``dmd_data[2]``
     - ``mac_data[2]``
     - 731
     - 0
     - core
   * - 3
     - 1
     - ``dmd_data[3]``
     - ``mac_data[3]``
     - 730
     - 0
     - core
   * - 4
     - 2
     - ``dmd_data[4]``
     - ``mac_data[4]``
     - 731
     - 0
     - core
   * - 5
     - 2
     - ``dmd_data[5]``
     - ``mac_data[5]``
     - 730
     - 0
     - core
   * - 6
     - 3
     - ``dmd_data[6]``
     - ``mac_data[6]``
     - 730
     - 1
     - mac, core
   * - 7
     - 3
     - ``dmd_data[7]``
     - ``mac_data[7]``
     - 730
     - 0
     - core

The 5,843 scan flops give 1,461, 1,461, 1,461 and 1,460 flops to groups 0 to 3. To pass, every
group must hold a quarter of the scan flops within 2%, and the longest chain must be at most 5%
longer than the shortest.


Test pins
=========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Pin
     - Value
     - Use
   * - ``test_mode``
     - 1
     - Selects the group clocks at the test muxes and the chains at the ``mac_data[7:0]``
       scan-out muxes, bypasses the reset synchronizers, and forces ``A_MEN``, ``A_BIST_EN`` and
       ``A_BIST_MEN`` low at every SRAM
   * - ``scan_en``
     - 1 shift, 0 capture
     - Sampled by the scan-enable register once per tester cycle, and drives ``SCE``
   * - ``core_clk``
     - free running
     - Tester clock, 9.765625 ns
   * - ``rst_n``
     - 1
     - Resets every scan flop to 0, the phase counter and the scan-enable register when low
   * - ``dmd_data[7:0]``
     - data
     - Scan inputs
   * - ``mac_data[7:0]``
     - data
     - Scan outputs
   * - ``dmd_clk``, ``dmd_valid``, ``dmd_data[11:8]``, ``spi_sclk``, ``spi_mosi``
     - 0
     - Held
   * - ``spi_csn``
     - 1
     - Held


Protocol
========

A tester cycle is four core periods. It starts at the rising ``core_clk`` edge that sets the
phase counter to 3, which is the third edge after ``rst_n`` rises with ``test_mode`` high, and
then every fourth edge. Its four edges are numbered 1 to 4, and edge 4 also starts the next
cycle. Inputs change between 0 and 4 ns after a ``core_clk`` edge at the pin (2 ns after the
start of the cycle). Each output is strobed in the core period before the next pulse of the
group that drives it, at least 4 ns ahead of that pulse at the pin, so scan-out bit
``mac_data[c]`` is strobed before edge ``c / 2 + 1`` of the next cycle. A value that a group
launches therefore has four core periods to reach its pad, which ``shift.sdc`` and
``capture.sdc`` state as a multicycle path from the group clocks to the outputs.

The group clocks reach their flops 3 to 4.5 ns after the ``core_clk`` pin edge at the slow
corner, later than an input that changes right after that edge. The scan inputs and the
functional inputs that capture mode samples therefore carry hold delay in front of their
first flops, which the repair rounds after routing insert against ``shift.sdc`` and
``capture.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cycle state
     - Group clock pulses
   * - shift
     - Group g pulses at edge g + 1, so each group shifts at 25.6 MHz and the groups are one
       core period apart
   * - capture
     - All four groups pulse at edge 1
   * - idle, hold
     - None

The scan-enable register samples ``scan_en`` at edge 4 of every cycle and sets the state of
the next one. A load starts with ``scan_en`` high in cycle k, and shift j then takes place in
cycle k + j. After N shifts, N being the longest chain, position p (counted from the scan
input) holds the bit applied in shift N + 1 - p. With ``scan_en`` falling after edge 3 of
cycle k + N, cycle k + N + 1 is idle, cycle k + N + 2 is the capture, and cycle k + N + 3 is idle
again. ``scan_en`` may rise in cycle k + N + 3, so that the unload starts in cycle k + N + 4.
The strobe of cycle k + N + 3 + j shows position L + 1 - j of a chain of length L. Every group
therefore has a whole tester cycle (39 ns) between its last shift and the capture, and between
the capture and its first shift.

The ``scan_en`` pin is sampled at edge 4, which is also the last shift of group 3 in a load.
``SCE`` therefore follows the registered shift state, which changes at that edge only after
group 3 has shifted on its old value. Driven from the pin, group 3 would capture in place of its
last shift, as the shift simulation showed on chains 6 and 7 before the change.

The capture registers behind the SRAMs load ``A_DOUT``, which is undriven in test mode, so
those registers and the MISRs capture an unknown value and must be masked.


Checks
======

``scripts/check_chains.tcl`` reads a placed or final database (``SCAN_ODB``, by default the
flow's ``3_place.odb``). It traces every chain from its scan-input pad through ``SCD`` and
``Q``, buffers and lockup latches to a scan-out mux and its pad, and prints the chain table and
the group counts. It fails on a chain that crosses groups or leaves on another pad, a change of
subtree without a lockup latch, a latch not gated by its source clock or not tied, a chain
ending on a synchronizer's first stage, a scan flop on no chain or with ``SCE`` not from
``scan_en``, chain lengths more than 5% apart, and a group more than 2% from a quarter.

``scripts/scan_description.tcl`` runs the same check and then writes the scan description
(``scan/gavdos_dfr.scan.json`` under the flow's work folder). It holds the test pins, the
protocol above, and for each chain its pins, group, clock, length, latches and cells in shift
order.

``scripts/shift_sim/run.sh`` writes a netlist from the same database, builds a bench from the
description and simulates it in Icarus with the kit's cell, pad and SRAM models. The bench
resets the chip in test mode and loads a random pattern while it unloads and checks the reset
state, then flushes a second pattern through all eight chains while it checks the first. Before
the capture it checks that every flop holds the second pattern and records every flop's ``D``,
and after the capture it unloads and compares. It also checks the group pulses of every cycle
against the table above and that the SRAM enables stay low. The kit's models have zero delay,
so the script gives the flop and latch outputs 0.1 ns in a copy of the models. Without that, a
flop behind a deeper clock branch samples the new value of its neighbour.
