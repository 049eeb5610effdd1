================================
Gavdos-DFR scan specification
================================

Gavdos-DFR has full scan with mux-D scan flops (``sg13g2_sdfrbpq_1``, sized up to
``sg13g2_sdfrbpq_2`` where repair needs it). Every flip-flop is a scan flop except the
two-bit phase counter, the scan-state register and the first stages of the synchronizers
(``stage1``), which makes 21 flops in the final database of run 18. The flip-flops of the spare
cell clusters (``spare_*``, Gavdos-DFR specification, section Spare cells) are unused, held in
reset, and on no chain. The scan flops form eight
chains, two in each of the four scan groups, and a group is the set of flops clocked by one
group clock gate (``u_core/u_clock_reset/u_gate_<g>/u_cell``), directly or through one of the
test clock muxes. The flops are swapped for scan flops after the floorplan, and the chains are
stitched by placement after global placement. Repair runs after the stitch, so the two
scan-enable nets and the chain nets are buffered like any other net.


Groups
======

A flop belongs to the group whose gate it reaches when its clock pin is traced back through
buffers and test clock muxes. Channel g and its MISR are in group g, the ``dmd_clk`` and
``spi_sclk`` flops are in group 0, and the ``mac_div`` flops and the divider register are in
group 3. The shared ``core_clk`` logic starts in the groups given by the Gavdos-DFR
specification (input side, SPI and registers in group 0, BIST controller in group 1, drain
arbiter and output FIFO in group 2).

The stitch then moves shared flops from each group that holds more than a quarter of the scan
flops to the groups that hold less, until every group holds a quarter. A moved flop has its
clock pin reconnected to the gated clock net of its new group. All four gates are open in
functional mode and pulse together in capture, so the move changes no function. The flops
moved are those nearest to the centre of the receiving group relative to their own, which
keeps each tree compact. Channel logic, the test-mux subtrees and ``u_clock_reset`` are not
moved.

A group holds up to four subtrees with different clock insertion.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Subtree
     - Group
     - Clock in test modes
   * - ``core``
     - any
     - The gated clock of the group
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
``mac_data[c]``. A chain never passes from one group into another. The flops of a subtree are
kept together, and the test-mux subtrees come first because their logic sits at the input
side. The ``core`` flops of a group are split at their median x position between its two
chains, and each part is ordered by a nearest-neighbour walk that ends at the output pad of
the chain. The two chains of a group differ in length by one flop at most. The
specification's limits are a quarter of the scan flops within 2% in every group, and at most
5% between the longest and the shortest chain.

Where a chain passes from one subtree to another, the data goes through a lockup latch
(``sg13g2_dllrq_1``, instance ``u_scan_lockup_<chain>_<position>``, where position is that of
the flop in front of it). Its ``GATE_N`` is on the clock tree of the last flop of the source
subtree, so it is open while that clock is low and holds the shifted bit through the high
phase. Its ``RESET_B`` is tied high by its own ``sg13g2_tiehi``
(``u_scan_lockup_tie_<chain>_<position>``). The receiving flop therefore samples the old bit
however late the source clock arrives.

Each scan output passes a mux in front of its output pad (``u_scan_out_<c>``,
``sg13g2_mux2_1``). ``A0`` carries the functional ``mac_data[c]``, ``A1`` the last flop of chain
c, and ``S`` is ``test_mode``. The scan inputs are the ``p2c`` nets of the ``dmd_data[7:0]``
input pads, which also feed the DDR capture registers. The ``SCE`` pin of every scan flop
other than the SRAM capture registers (see SRAM capture registers) is driven from the
registered shift state of ``dfr_clock_reset`` through the buffer
``u_core/u_clock_reset/u_scan_enable/u_cell`` and the tree that repair builds behind it.
``SCE`` does not follow the ``scan_en`` pin, because the pin is sampled at edge 4 of the tester
cycle (see Protocol), which is also the last shift of group 3 in a load. Driven from the pin,
group 3 would capture in place of that shift.

.. include:: scan_chains.rst

The chain list above is written by ``make scan_chains`` from the final database
(``DOCS_ODB``, by default ``eco/6_final.odb`` under the flow's results). The same target
writes the full shift order of every chain, one line per flop or latch with its position,
instance, cell, subtree and scan enable, to ``build/docs/scan_order.csv``, and the scan
description for the tester to ``build/docs/gavdos_dfr.scan.json``.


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
     - Selects the group clocks at the test muxes and the chains at the scan-out muxes,
       bypasses the reset synchronizers, forces the SRAM enables low, and is the scan enable
       of the SRAM capture registers
   * - ``scan_en``
     - 1 shift, 0 capture
     - Sampled by the scan-state register at edge 4 of every tester cycle
   * - ``rst_n``
     - 0, then 1
     - Low before the protocol to reset every scan flop to 0, the phase counter and the
       scan-state register. Held high from before the first shift to after the last unload.
   * - ``core_clk``
     - free running
     - Tester clock, 9.765625 ns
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

``rst_n`` acts on the scan flops directly in test mode, through the bypass mux of each reset
synchronizer, and it also resets the phase counter that sets the tester cycle. A pulse during
the protocol would therefore clear the chains and shift the cycle boundary. The shift and
capture constraints time its release into the phase counter and the scan-state register
(see Protocol) and hold its other loads at 1. The group gates stay closed from the release
until the scan-state register enters shift, at least three core edges later, so no group
clock edge meets the release behind the bypass muxes.

In test modes the bank wrappers force three SRAM pins low, so that random shift data neither
writes the macros nor draws their access current.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - SRAM pin
     - Test modes
     - Gate in ``dfr_sram_bank``
   * - ``A_MEN``
     - 0
     - ``men_q && !test_mode``
   * - ``A_BIST_EN``
     - 0
     - ``bist_en_q && !test_mode``
   * - ``A_BIST_MEN``
     - 0
     - ``bist_men_q && !test_mode``


Protocol
========

A tester cycle is four core periods (39.0625 ns). The first starts at the rising ``core_clk``
edge that sets the phase counter to 3, which is the third edge after ``rst_n`` rises with
``test_mode`` high, and a new cycle starts at every fourth edge after it. The four edges of a
cycle are numbered 1 to 4, and edge 4 also starts the next cycle.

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

Each input changes once a tester cycle, 0 to 4 ns after the ``core_clk`` edge that starts the
cycle at the pin (2 ns in the shift simulation). A group clock reaches its flops about 2.1 to
2.5 ns after the ``core_clk`` pin edge at the slow corner (``make clock-tree``), later than
an input that changes right after that edge. The scan inputs and the functional inputs that
capture samples therefore carry hold delay in front of their first flops, which the repair
rounds insert against the shift and capture constraints. The same holds for ``scan_en`` at
the scan-state register and for the release of ``rst_n`` at that register and the phase
counter. Both registers are on the ungated ``core_clk`` and change at the edge that starts a
cycle, so the shift and capture constraints give both pins this window, with hold and
removal at that edge and setup and recovery at the next.

A value that a group launches holds until the next pulse of that group, four core periods
later. The tester strobes ``mac_data[c]`` in the last 4 ns before the pulse of group c / 2
(edge c / 2 + 1) at the pin, so each strobe of a cycle sees the chain before that cycle's
shift. The shift and capture constraints time the outputs for this window. The scan
description gives the strobe of the shift simulation instead (7 ns into the cycle for all
outputs), which the constraints do not cover and which applies to the zero-delay simulation
only.

The scan-state register samples ``scan_en`` at edge 4 of every cycle and sets the state of the
next cycle. One pattern takes N + 3 tester cycles, N being the longest chain (731 in run 18).

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Cycle
     - ``scan_en`` at edge 4
     - State
     - Strobe of ``mac_data[c]``
   * - k
     - 1
     - hold
     - Not used
   * - k + j, j = 1 to N
     - 1, and 0 in cycle k + N
     - shift j
     - Position L + 1 - j of the previous pattern
   * - k + N + 1
     - ignored
     - idle
     - Not used
   * - k + N + 2
     - ignored
     - capture
     - Not used
   * - k + N + 3
     - 1
     - hold
     - Not used

Cycle k + N + 3 is cycle k of the next pattern, whose load unloads the captured values. After
the N shifts of a load, position p of a chain (counted from the scan input) holds the bit
applied in shift N + 1 - p. In the unload, the strobe of shift j shows position L + 1 - j of a
chain of length L, and for a chain shorter than N the last N - L strobes show bits of the new
load. Each group has at least a whole tester cycle (39 ns) between its last shift and the
capture and between the capture and its first shift. A pattern of run 18 takes 734 tester
cycles, or 28.7 us.

The scan-enable buffer rises after the edge 4 at which the scan-state register enters shift,
and ``SCE`` and the enable of group 0's gate must follow within one core period, before group
0's first shift at the next edge. It falls after the edge 4 at which the register leaves
shift, which is also group 3's last shift pulse, and must not reach group 3's ``SCE`` pins
before that pulse has passed. The capture constraints leave the enable free and time both
edges as paths from the scan-state register, setup over one core period and hold at the
launching edge, against every group clock, since all groups pulse at the same edge there.

At the capture pulse a flop on the scan-enable buffer loads its ``D``. The 768 SRAM capture
registers shift once more instead, so every scan flop captures a known value and the unload is
compared with no mask.


SRAM capture registers
======================

Each of the 12 banks (``u_core/u_channel_<c>/u_bank_<b>``, ``dfr_sram_bank``) loads the
macro's ``A_DOUT`` into its 64-bit ``capture`` register at every clock, with no enable. In the
test modes the macros are disabled and ``A_DOUT`` is unknown. The ``SCE`` pins of these 768
registers are therefore driven from ``test_mode`` and not from the scan-enable buffer, through
``u_capture_scan_enable`` (``sg13g2_buf_8``, whose input is on the ``p2c`` net of
``u_pad_test_mode``) and the tree that repair builds behind it. ``SCE`` is high for the whole
protocol, so the capture pulse shifts these registers once more. In functional mode
``test_mode`` is low and they load ``A_DOUT`` as before.

.. list-table:: Value after the capture pulse
   :header-rows: 1
   :widths: 30 70

   * - Scan enable
     - Value
   * - Scan-enable buffer (every other scan flop)
     - ``D`` before the pulse
   * - ``test_mode`` (the 768 capture registers)
     - At position p > 1, the value of position p - 1 before the pulse, which is the bit
       applied in load shift N + 2 - p. At position 1, the scan input in the capture cycle.

In the sign-off modes the case analysis on ``test_mode`` reaches these ``SCE`` pins through
``u_capture_scan_enable`` and its buffers, 0 in ``func`` and 1 in ``shift`` and ``capture``, so
the mode constraints need no statement of their own for the new enable, and the crossing check
sees a constant. ``func`` therefore times the path from ``A_DOUT`` into ``D`` as before, and
``capture`` times the ``SCD`` path from the chain neighbour as ``shift`` does. The flow's
constraints leave ``test_mode`` free with its input delay against ``core_clk``, so the enable
tree is timed as a one-period path like the scan-enable tree. Repair put no delay cell on it
in run 18.

A lockup latch between the two positions holds the earlier flop's value through the pulse, so
it does not change the rule. Where a capture register is at position 1, the scan input of its
chain must be held at a defined value through the capture cycle.

The read path from ``A_DOUT`` to the capture register is the tightest path of the chip. The
macro's clock-to-output leaves about 2.4 ns of the period at the slow corner (Gavdos-DFR
specification, Read pipeline), so nothing may be added to it. The scan flop's own mux is on
that path in any case, and taking ``SCE`` from ``test_mode`` changes only the source of its
select. A data mux on ``A_DOUT`` that forced a known value in test mode was not used for this
reason. A clock gate that held the registers through the capture would have been a second gate
in each bank and a new clock structure beside the four group gates.

Scan cannot observe the following in and around the SRAMs:

* the ``A_DOUT`` pins, the read data path from the macro and the functional ``D`` input of
  every capture register
* the arrays and the address decode of the macros
* the paths from the bank's input registers (``men_q``, ``wen_q``, ``ren_q``, ``addr_q``,
  ``din_q`` and the ``bist_*_q`` registers) into the macro pins, because the disabled macro
  does nothing with them

A fault that holds the ``SCE`` of a capture register high is not observed by scan either,
because ``SCE`` is high in every test mode.

The march BIST (Gavdos-DFR memory BIST) covers the arrays, the address decode over the rows
it tests, the paths from the ``bist_*_q`` registers into the ``A_BIST_*`` pins, and the read
path into the capture registers. Each word it reads passes ``A_DOUT`` and the ``D`` inputs of a
capture register. The MISR of channel c takes that channel's ``capture_or``, the OR of its three
capture registers with each gated by its ``capture_valid``, at the end of the cycle after the
capture register loads. Only the bank under test reads, so the MISR compacts all 64 bits of
that bank's capture register. Every word that the BIST writes is all zeros or all ones, so a
bridge between two bits of one word is not detected. The paths from ``men_q``, ``wen_q``,
``ren_q``, ``addr_q`` and ``din_q`` into the functional macro pins are covered by neither scan
nor the BIST, since the BIST uses the BIST ports.


Checks
======

``scripts/check_chains.tcl`` reads a placed or final database (``SCAN_ODB``, by default the
flow's ``3_place.odb``). It traces each chain from its scan input pad through ``SCD`` and
``Q``, buffers and lockup latches to a scan-out mux and its pad, and prints the chain table
and the group counts, with the number of flops in each chain whose ``SCE`` comes from
``test_mode``. It fails on a chain that crosses groups or leaves on another pad, a change of
subtree without a lockup latch, a latch that is not gated by the clock tree of its source flop
or not tied, a chain that ends on a synchronizer's first stage, a scan flop that is on no
chain, chain lengths more than 5% apart, and a group more than 2% from a quarter. ``SCE`` is
traced back through buffers and delay cells, and the check also fails on any of the following:

* a capture register whose ``SCE`` does not come from ``u_capture_scan_enable``
* any other scan flop whose ``SCE`` does not come from the scan-enable buffer
* ``u_capture_scan_enable`` missing, or its input not on the ``p2c`` net of ``u_pad_test_mode``
* a number of capture registers other than 768

With ``SCAN_ENABLE_RULE=release1`` every ``SCE`` must come from the scan-enable buffer, as in
releases 1.0 and 1.1, so that their databases can still be described and simulated.

``scripts/scan_description.tcl`` runs the same check and writes nothing unless it passes. It
then writes the scan description (``SCAN_DESCRIPTION``, by default
``scan/gavdos_dfr.scan.json`` under the flow's work folder) with the test pins, the protocol,
and for each chain its pins, group, clock, length, latches and cells in shift order. Each flop
has its scan enable (``scan_enable`` or ``test_mode``), taken from the traced source of its
``SCE``. With ``SCAN_CHAINS`` and ``SCAN_ORDER`` set, as ``make scan_chains`` sets them, it
also writes the chain list and the full shift order. A failed check stops it before any of
these is written.

``scripts/shift_sim/run.sh`` writes a netlist from the same database, builds a bench from the
description and simulates it in Icarus with the kit's cell, pad and SRAM models. The bench
resets the chip in test mode and loads a random pattern while it unloads and checks the reset
state, then flushes a second pattern through all eight chains while it checks the first.
A nanosecond before the capture edge it checks that every flop holds the second pattern and
that ``SCE`` is 1 at every flop with scan enable ``test_mode`` and 0 at every other flop, and it
records the value that each flop must capture. For a flop on the scan-enable buffer that is its
``D``. For a capture register it is computed from the chain description and the applied pattern,
as given in SRAM capture registers, and the netlist's ``SCD`` is shown only in the error
message. After the capture it unloads and compares every bit with no mask. A read or expected
bit that is unknown (X or Z) is counted as unknown, apart from the bit errors, and the
simulation passes only with no error and no unknown bit. It also checks the group pulses
of every cycle against the table above, that the SRAM enables stay low at every ``core_clk``
edge while ``rst_n`` is high, and that ``rst_n`` is high at the pin and at its pad output at
every rising ``core_clk`` edge of the protocol. The kit's models have zero delay, so the
script gives the flop and latch outputs 0.1 ns in a copy of the models. Without that, a flop
behind a deeper clock branch would sample the new value of its neighbour.

Release 2.1 rewires spare gates between scan flops in the metal layers. No ``SCD``, ``SCE`` or
clock pin changes, so the chains and their order are release 2.0's, and the new gates are
observed through capture like any other logic.

.. list-table:: Results on the final databases of runs 21 (release 3.0), 19 (release 2.1), 18 (release 2.0) and 17 (release 1.1)
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - Chain check and shift simulation, run 21, release 3.0
     - Passed. 8 chains of 730 and 731 flops, groups within 0.02% of a quarter, 768 capture
       registers with ``SCE`` from ``test_mode``. 2,198 tester cycles (85.8 us), reset,
       flush, load and capture of 5,843 bits each, with no error and no unknown bit.
   * - Chain check, run 18
     - Passed. 8 chains of 730 and 731 flops, groups within 0.05% of a quarter, 768 capture
       registers with ``SCE`` from ``test_mode``.
   * - Shift simulation, run 18
     - Passed. 2,198 tester cycles (85.8 us), reset, flush, load and capture of 5,843 bits
       each, 768 of the captured bits from capture registers, with no bit, ``SCE``, pulse,
       SRAM-enable or ``rst_n`` error and no unknown bit.
   * - Chain check and shift simulation, run 19, release 2.1
     - Passed, with the same counts as run 18 and no error or unknown bit.
   * - Shift simulation, run 17, with ``SCAN_ENABLE_RULE=release1``
     - Failed, as it must. The same counts with no bit error, and 768 unknown bits, one for
       each capture register, which release 1.1 leaves on the scan-enable buffer.
