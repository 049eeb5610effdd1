========================
Gavdos-DFR design review
========================

Each row is a fault shown by working a concrete case through the plan, with its severity,
the fix now in the Gavdos-DFR specification, and the test or run that covers it. Rows DR-1
to DR-13 come from the review of the plan against the requirements, and rows SR-1 to SR-5
from the review of the changed plan. Test names are those of the testbench (Gavdos-DFR
specification, section Verification). Rows CR-1 onwards come from the review of the
revised clock distribution (Gavdos-DFR specification, section Clock distribution): CR-1 and
CR-2 from the review of the revised plan, CR-3 to CR-11 from trials of the distribution
script on the placed database of run 12b before it was built in the new floorplan, and CR-12
from the repair rounds of run 15. Figures of run 16 are from its final database and its
whole ``make signoff`` (record of runs 15 and 16 in ``runs/``). Rows EC-1 onwards come from
the review of the functional ECO realign (release 1.1, Gavdos-DFR interface specification,
section Releases), whose cases were worked through the patched RTL cycle by cycle, in a
bench of the frame state alone and at the chip's pins. Their tests are those of the patched
testbench, which keeps the released bench's twelve runs. Rows RS-1 onwards come from the
review of release 2.0's scan and spare-cell changes (Gavdos-DFR scan specification, section
SRAM capture registers, and Gavdos-DFR specification, section Spare cells), worked on the
databases of trial run 18a and on a rebuild of its clock-tree stage with 46 clusters.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 27 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - K = 32, R = 8, C = 2, T = 0. A walk that takes subframes before mini-slots sends 16
       symbols of mini-slot 0, then 16 of mini-slot 1, and comes back to mini-slot 0 only
       1,008 symbols later. One tag then covers four separate pieces.
     - Serious
     - Walk mini-slot first, then subframes, then symbols, with one tag per C·K symbols.
       The steps stay positive constants.
     - ``orderings``
   * - DR-2
     - A bank gets at most one word every 36 cycles and a fixed write slot came within one
       cycle, so the second entry of each write buffer (888 flip-flops in all) did not hold
       data and its full branch could not be covered. The three-cycle slot at depth 1
       slowed the drain for nothing.
     - Serious for sizing
     - Reads take any cycle with credit, and a full buffer whose next word is due takes
       its bank. ``WB_DEPTH`` defaults to 1, and a deeper buffer is kept only if a test
       shows its entries in use. At depth 1 the full-buffer rule cannot be reached from the
       pins and is covered by the model check only.
     - Trial synthesis at depths 1 and 2 (runs/001_trial_synthesis: 27,475 and 33,428 cells, depth 1 kept), bank pipeline model
       check, ``workload`` for the drain rate
   * - DR-3
     - CHANNEL_RESET[1] after 20 of 64 symbols of a mini-slot resets the walker. The
       arbiter then waits for 44 reads that never come and all channels overrun, or the MAC
       gets 20 symbols under a 64-symbol tag. OUTPUT_RESET lets up to three reads in flight
       land in a FIFO whose credit was just cleared.
     - Serious
     - Drain-side resets take effect at a mini-slot boundary. The arbiter grants nothing
       new, and the reset follows once the issued reads have landed (refined by SR-4 and
       SR-5).
     - ``reset_channel``, ``reset_output``
   * - DR-4
     - A packer held by CHANNEL_RESET[2] stalls the shared router. The input FIFO fills in
       390 ns, and about 19 symbols of channels 0, 1 and 3 are lost during a 1.6 us SPI
       reset. INPUT_RESET across a strobe leaves the interval count one behind for good.
     - Serious
     - The router drops and counts the symbols of a channel in reset and does not stall.
       The input FIFO drops and counts when full. After a reset a channel waits for its
       next strobe as interval 0, and ALIGN sets another phase.
     - ``reset_channel``, ``reset_input``
   * - DR-5
     - K is changed from 32 to 1 while a 32-interval frame drains. Later frames find no
       region, and one of them is written only in its last 26 symbols and then drained with
       102 stale ones. A K written while a frame arrives makes it drain as a one-interval
       frame.
     - Serious
     - Decisions are taken on whole frames, and K, C, R and T are latched at frame start
       and travel with the frame.
     - ``overrun_config``, ``framing``
   * - DR-6
     - The planned split gives groups of 1,220, 1,170, 1,320 and 1,420 flops. With chains
       kept inside groups, the chains are 585 to 710 long, 16 to 21% apart against the 5%
       target.
     - Serious
     - Shared ``core_clk`` flops are assigned to groups by count, each group within 2% of a
       quarter, and chains do not cross groups.
     - Chain-length script (``make chain_check``: groups 1,460 to 1,461, chains 730 to 731) and the shift simulation
   * - DR-7
     - Group 3 shifts last at edge 4m + 3 and capture came at 4m + 4, so its capture paths
       had 9.77 ns while capture is timed at 39 ns. ``scan_en`` also had to settle at all
       flops within that period with no mode timing it.
     - Serious
     - ``scan_en`` is registered at a shift-cycle boundary, and the gates stay closed for a
       whole shift cycle on each side of capture. The flow constraints leave ``scan_en``
       free, and the enable tree is timed as a ``core_clk`` path.
     - Shift and capture simulation (``scripts/shift_sim``, on the final netlist of run 16:
       no bit error), flow timing of the scan-enable tree
   * - DR-8
     - With the SRAM clock pins 0.5 ns early, only 0.1 ns of the 0.6 ns skew target is left
       for about 6,000 flops on four gated trees. The read path does not need the early
       clock, because 7.72 ns of derated clock to output with setup and uncertainty leaves
       about 1.4 ns.
     - Serious
     - SRAM clock pins are balanced with the flops. The SRAM input hold (about 1.05 ns) is
       met with delay cells at the macro, budgeted at 2 to 4% of the cell area.
     - Sign-off timing with hold in every mode at every corner (run 16, whole run: hold
       passes, worst +0.050 ns), insertion and skew script (``make clock-tree``, SRAM clock
       pins included: 0.327 ns in run 16) and hold-buffer area script (``make hold-buffers``,
       4.48% in run 16)
   * - DR-9
     - The drain capacity is 2.5 times the input, so the drain is busy about 40% of the
       run. SRAM reads alone add about 2.8 mW at full drain, and the peak current is at
       least 9% above the run mean, so 1.6% on the mean can be 2.18% at 1.25 times the
       peak.
     - Serious
     - The workload run has a full-drain window, in which each channel has a frame
       waiting, and prints its start and end. The power analysis uses that window.
     - ``workload`` (window figures), sign-off IR on the window (run 16, whole run: 0.30%
       VDD and 0.24% VSS against 1.6%)
   * - DR-10
     - The SRAM forbids an access in the cycle before or after ``A_BIST_EN`` changes, and
       a write retiring next to the change or an abort in mid-element breaks this. In shift,
       a scan-loaded ``A_BIST_EN`` hands the macro to random BIST inputs. The kit model
       does not check the rule.
     - Minor, serious on silicon
     - ``A_BIST_EN`` changes with idle cycles on each side, the datapath is in reset during
       BIST, and ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` are forced low in test modes.
       The bank wrapper asserts the rule.
     - ``bist`` with the wrapper assertion, shift simulation with the SRAM enables
       observed low (``make shift_sim``)
   * - DR-11
     - The library has no falling-edge flop, and the falling ``dmd_clk`` branch uses
       rising-edge flops on an inverted clock. Muxed at the root, they shift 4.88 ns after
       the rest of group 0, and a chain through them loses a bit.
     - Minor
     - The inverted branch has a separate test mux after the inverter.
     - Shift simulation through chain 0, which holds those flops behind a lockup latch
   * - DR-12
     - K = 32, R = 5. A walker that always counts R intervals reads intervals 32 to 34,
       rows that the frame did not write.
     - Minor
     - The last subframe of a frame is min(R, K - t0) intervals long.
     - ``orderings``
   * - DR-13
     - The channel flop estimate (920) was below the sum of its units (at least 1,060), the
       I/O supply pads were 18 and not 20, and a row of SRAMs with gaps and margins is
       2.72 mm against a 2.7 mm core.
     - Minor
     - The plan states about 6,000 flops, 75 pads and a core of at least 2.72 mm.
     - Trial synthesis (runs/001_trial_synthesis), floorplan script and floorplan check
   * - SR-1
     - With a K per channel, a channel at K = 1 and C = 1 fills a frame in 2,560 cycles
       and needs 128 two-word mini-slots, while each of three channels at K = 32 and
       C = 32 holds the bus for 2,050 cycles per mini-slot. Round robin gives the short
       channel one mini-slot per round of about 6,150 cycles, and it overruns.
     - Serious
     - One K for all channels (FRAME register), latched at frame start. Round robin then
       drains any mix of C within 41.3% of a frame time at K = 32 and 80% at K = 1.
     - ``minislot_mix``
   * - SR-2
     - After a framing error the plan did not say where the next frame starts, so one
       late, short or missing strobe could lose all later frames or shift the phase.
     - Serious
     - The code and interval counters keep running. Late, short and missing strobes keep
       the phase, and only the damaged frame is lost (two when the long interval is the
       last of a frame).
     - ``framing``
   * - SR-3
     - A frame whose last interval is long is found out only when the extra symbol
       arrives, after the frame was already READY and could be draining.
     - Serious
     - A completed frame becomes READY only when confirmed by the next symbol with a
       strobe or by 512 core cycles without a symbol. A next symbol without strobe
       discards it.
     - ``framing``
   * - SR-4
     - A drain-side reset that clears the FIFO while it still holds the end of a
       mini-slot cuts that mini-slot on the MAC bus.
     - Serious
     - OUTPUT_RESET waits for an empty FIFO and the formatter's last word.
       CHANNEL_RESET does not touch the FIFO, so its landed reads still leave.
     - ``reset_output``, ``reset_channel``
   * - SR-5
     - OUTPUT_RESET also reset the walkers, which lost their place in READY frames. On
       release a frame is either sent again from the start or does not finish and keeps its
       region.
     - Serious
     - OUTPUT_RESET resets only the FIFO, the credit count and the formatter. Walkers and
       frame state resume at the next mini-slot. CHANNEL_RESET resets the walker and frame
       state of its channel.
     - ``reset_output``
   * - CR-1
     - The ``mac_div`` divider register is the source of a generated clock. Balanced as
       a sink with the others, it puts its clock to output (about 0.4 ns) and the test mux
       on top of the tree, and the ``mac_div`` sinks end about 0.6 ns after the
       ``core_clk`` sinks. In the test modes the mux skips the divider, which brings the
       ``mac_div`` sinks about 0.5 ns ahead of the rest of ``scan_g3``.
     - Serious
     - The divider is clocked at its gate's output, ahead of the branches, with a target
       of its own, and is left out of the ``core_clk`` skew set. Its clock to output and
       the mux stand in for the stages of a branch. The test input of the mux is reached
       by one repeater from the group root, so that the ``mac_div`` sinks stay within the
       skew of ``scan_g3``.
     - ``make clock-tree`` (divider row, ``core_clk`` with ``mac_div``, ``scan_g3``). At
       global routing in run 13 the first build put the ``mac_div`` registers 0.35 ns late
       and group 3 0.34 ns late; after the fix (divider and mux beside the gate) they sit
       at 2.380 to 2.418 ns among feeds of 2.232 to 2.491 ns (Run 13: the clock
       distribution built by script). Run 16, routed and extracted: the divider at 1.289 ns,
       1.021 ns ahead of its sinks; the ``mac_div`` sinks inside the ``core_clk`` set of
       2.080 to 2.407 ns; ``scan_g3`` 0.223 ns in shift; sign-off hold in shift and capture
       passes at every corner.
   * - CR-2
     - One gate per band cannot cover a 2.736 mm channel from one point: its net would
       cross the channel and leave the far end some 0.5 ns late. Replicated gates, if
       used, must sit at each feed point.
     - Serious
     - The gates stay at the root, and each group's gated clock is sent by its own
       branch to each feed point of the group, so that one branch crosses a row at each
       gap for each group that has sinks beyond it. No gate is replicated.
     - ``make clock-tree`` per group in shift and capture (run 13 at the tree stage,
       0.035 to 0.204 ns; run 16 routed and extracted, 0.223 to 0.378 ns). Sign-off hold in
       shift and capture at every corner and the shift simulation pass on the final
       database of run 16.
   * - CR-3
     - ``scripts/clock_tree.tcl`` loaded the placement estimate before it propagated the
       clocks, and the estimate then gave clock nets no wire. The tree-stage judgement timed
       pin loads only: 0.174 ns of skew where the tree had 0.415 ns.
     - Serious
     - The clocks are propagated before the estimate.
     - ``make clock-tree`` on the placed database of run 13 with the distribution built:
       0.416 ns on placement estimates, 0.298 ns on global routes
   * - CR-4
     - Nothing keeps a channel branch in its gap. In run 12b's floorplan (78 um gaps) 8 of 10
       gap hops ran round a row end at global routing, at 1.12 to 2.26 mm against 0.46 mm.
     - Serious
     - Gaps of 91 um in the new floorplan. No reserve of tracks is made.
     - Global route of the placed database of run 13: all eight gap hops 460 to 482 um.
       Detailed routes of run 15 (the same routed database as run 16): all 16 branch segments
       through the gaps 460.6 to 469.1 um for 453.6 to 461.2 um between their pins.
   * - CR-5
     - Centre branches are 0.22 to 0.44 mm long and channel branches 1.35 to 1.37 mm over
       the same three stages, so channel feeds arrive up to 0.2 ns after centre feeds.
     - Costs margin
     - None yet. The difference stays inside the 0.45 ns skew budget.
     - ``make clock-tree``: 0.298 ns on global routes (run 13); 0.327 ns on the extracted
       final database of run 16
   * - CR-6
     - ``irq`` is timed against the ``core_clk`` pin through a pad that takes 4.77 ns into
       10 pF at the slow corner. Its slack falls one for one with the register's clock
       insertion and turns negative above about 3.06 ns.
     - Serious at the budget
     - The built structure clocks the register at about 2.4 ns (run 13, estimate), with no
       useful skew.
     - Sign-off output setup at the slow corner to ``irq``: +0.731 ns on run 16, the register
       clocked at 2.189 ns
   * - CR-7
     - The ``mac_clk`` repeater chain started on ``clock_mac``, and the leaf tree took its
       first buffer as a sink, which loaded one ``mac_div`` leaf with 0.152 pF and put
       ``mac_clk`` behind L2 and L1.
     - Serious for clock slew
     - The chain's first buffer stays on the mux output alone.
     - Sign-off clocks check on run 16: clock slew at most 105 ps at the typical corner
       (limit 150 ps)
   * - CR-8
     - The divider is clocked 0.9 to 1.2 ns ahead of the other group 3 flops and its scan
       successor misses shift hold by 0.106 ns at the fast corner before repair. The
       divider's own check could not fail.
     - Minor
     - Hold repair of the shift rounds. The check now asks for a lead of 0.4 to 1.4 ns
       over its sinks.
     - ``make clock-tree`` divider row (1.014 ns on global routes, run 13; 1.021 ns on run
       16), sign-off hold in shift on run 16 (passes at every corner), shift simulation on
       run 16 (no bit error)
   * - CR-9
     - The trunk's first repeater fell on the north row's first SRAM under the pad and
       was legalized 116 um away; the ``spi_sclk`` and ``mac_clk`` chains each had a
       repeater on an SRAM or outside the core.
     - Minor
     - The trunk starts in the west margin and the chains start and end on rows outside
       the SRAMs.
     - Largest legalization move of a tree cell 18.9 um (run 13 placed database)
   * - CR-10
     - The section did not match the script in four places: the delay cell of the ungated
       root, the ``mac_clk`` chain, the divider's target and the stage arithmetic.
     - Minor
     - The section describes the script as built.
     - Reading of the section against ``flow/scripts/clock_distribution.tcl``
   * - CR-11
     - Only the L2 count was guarded against the fanout limit, two message numbers were
       also used by the scan stitch, and the trunk assumes the ``core_clk`` pad at the
       northwest corner with end margins over 60 um.
     - Minor
     - Every tree net and gate output is checked against 8 loads, and messages are
       numbered FLW 960 to 965. The trunk's corner stays an assumption of the plan.
     - The script's fanout error
   * - CR-12
     - The forwarded ``mac_clk`` and a MAC data bit leave ``mac_div`` within 0.3 ns of each
       other, and the 16 mA pad rises 0.48 ns slower than it falls into 10 pF, so a falling
       bit reaches its pin before the clock edge that launched it. With the one delay cell
       of the tree stage, 12 outputs missed hold at the fast corner by up to 0.152 ns, and
       ``repair_timing`` inserted nothing for them (run 15).
     - Serious
     - The repair step ``ports`` puts a delay cell in front of the pad of each output below
       the hold margin, in round 12.
     - Sign-off output hold in func at every corner on run 16 (worst +0.050 ns at the fast
       corner)
   * - EC-1
     - ALIGN lands in the cycle of a late strobe (code 50) of the frame that channel 2 is
       filling. ALIGN masks the strobe checks in its own cycle, so with the cut simply
       taken out of the count the frame, which has a framing error, is counted 0 times,
       where release 1.0 counted it once through the cut. A missing strobe, a strobe that
       ends a short interval and the first cycle of INPUT_RESET behave the same.
     - Serious
     - A cut whose symbol is a late or missing strobe or ends a short interval under the
       old phase counts the frame once (``cut_error`` in the RTL patch).
     - ``framing``: ALIGN in the cycle of a late strobe, a missing strobe and a short
       interval (counted once), of a strobe on time and of a mid-interval symbol (not
       counted). ``reset_input``: INPUT_RESET in the cycle of a late strobe
   * - EC-2
     - The four-state reset bench and the full-range BIST bench read the ID and expect
       0xDF01, and the ECO's copy held only the RTL, model and bench, so both of the
       project's checks fail on release 1.1.
     - Minor
     - Both benches are patched for the ECO, and ``make signoff`` runs them from the
       patched copy on the ECO's database.
     - ``make signoff``, release 1.1: four-state reset and full-range BIST simulations
   * - EC-3
     - INPUT_RESET is set and cleared at once while a completed frame of channel 1 waits for
       its confirming strobe. The reset is shorter than the 512-cycle time-out, so the
       first symbol after it, which has no strobe, makes the last interval long, and the
       frame is counted in FRAMES_DISCARDED with IRQ_STATUS[2]. A reconfiguration can then
       still raise a line alarm.
     - Minor
     - None. Long last intervals stay as in release 1.0. A host that keeps the bit set
       until STATUS shows the reset holds it for about 700 core cycles at 10 MHz SCLK, past
       the time-out, and the frame is confirmed and sent.
     - ``reset_input``: the short reset (counted once) and the reset held by the CONTROL
       rule (frame sent)
   * - EC-4
     - ALIGN lands in the cycle of a strobe on time on channel 3 while its other region
       holds a READY frame that the drain cannot take. The cut region still reads FILLING
       at the claim, so the new frame overruns and is counted in FRAMES_OVERRUN with
       IRQ_STATUS[8]. After INPUT_RESET that frame is cut a cycle later anyway.
     - Minor
     - None. Overruns stay as in release 1.0. The interface specification states the
       case.
     - ``framing``: ALIGN with the drain held by OUTPUT_RESET. The INPUT_RESET form is
       reasoned from the RTL only
   * - EC-5
     - The interface specification's ID, FRAMES_DISCARDED, interrupt and INPUT_RESET and
       ALIGN rows, the specification's reset table and the integration notes' start-up
       still described release 1.0.
     - Minor
     - Each changed row names the release that it applies to, and the interface
       specification gains section Releases.
     - The changed rows, read against the RTL patch

   * - RS-1
     - The stitch used message FLW 925 both for the error on a wrong capture-register count
       and for the line that reports 768 of them, so a stitch that finds 767 registers and
       a good one leave the same message number in the placement log. The error and the
       line of FLW 923 shared a number in the same way.
     - Minor
     - Each error has a number of its own (FLW 926 for the count, FLW 927 for a missing
       scan enable buffer).
     - The placement log of run 18, ``make signoff`` (FLW-0925 and FLW-0923 are information
       lines only)
   * - RS-2
     - The specification's section Test modes and the scan specification named the phase
       counter, the scan-enable registers and the first synchronizer stages as the only
       flip-flops off the chains. The 46 spare ``sg13g2_dfrbp_1`` are on no chain either,
       so a netlist holds 67 non-scan flip-flops where 21 are named.
     - Minor
     - Both documents name the spare flip-flops as unused, held in reset and on no chain.
     - ``make spare-cells`` on run 18's final database (no spare is a scan flop)
   * - RS-3
     - The section Spare cells includes ``spare_cells.rst``, which only ``make spare-map``
       writes from a final database, so at the commit that run 18 was built from the
       specification does not render.
     - Minor
     - The table written by ``make spare-map`` from run 18's final database is committed.
     - ``make spare-map`` on run 18's final database

Cases of the release 2.0 review worked through without a fault. At the capture pulse a
capture register is one more shift stage of its chain. Chains never leave a group and every
flop of a group pulses on the same edge in shift and capture, so it takes its predecessor's
pre-capture bit whether that is a flop on the scan-enable buffer, another capture register or
a flop behind a lockup latch, whose gate is high through the pulse. A copy rewired with a
capture register at position 1 of chain 2 and another behind a lockup latch of chain 6 passes
the chain check and the shift simulation with four seeds and ``dmd_data[7:0]`` at 00 and FF
in the capture cycle. The kit's setup and hold checks on ``D`` and ``SCD`` carry no
condition, so OpenSTA times both pins of every scan flop in every mode, and nothing became
timed or untimed in capture. Case analysis carries ``test_mode`` through
``u_capture_scan_enable`` and its tree (``SCE`` 1 in shift and capture, 0 in func), so the new
enable is timed only by the flow's constraints, and repair put no delay cell on it. The shift
IR bench never captures, and in capture the 768 load random bits in every release (release
1.1 from the held output of a disabled macro), so the unmeasured capture current is as it
was. Every tree cell but the ``dmd_clk`` inverter is fixed before the spares are placed, no
spare moved a scan flop or a clock cell, and the trial's detailed route ended with no
violation and no antenna violation. Each cluster has five ties of its own with at most seven
loads, and the longest tie net spans 58.5 um. In func and in the BIST ``test_mode`` is 0, so
the 768 load ``A_DOUT`` as before, the MISR still reads ``capture_or``, and holding
``test_mode`` at 0 for equivalence also holds the new enable. The spare flip-flops' clock pins
have no clock, which the sign-off constraint check skips as constant.

Cases of the ECO review worked through without a fault: a cut in the cycle after a long
last interval met a missing strobe, while a discard is owed (``framing``, 2 counted); ALIGN
in the cycle of a long last interval's extra symbol (``framing``, 1 counted); INPUT_RESET
in the cycle of an extra symbol and in the cycle after it (``reset_input``, 1 and 2
counted); ALIGN on one channel while another
drains (``reset_input``); INPUT_RESET held past 512 idle cycles with a completed frame
waiting (``reset_input``, the frame is sent); the first access after ``rst_n``,
INPUT_RESET, CHANNEL_RESET and OUTPUT_RESET, which reads ID 0xDF02 and the counters as
specified (``reset_chip``, ``reset_input``, ``reset_channel``, ``reset_output``). A cut and
a framing error of the frame being filled in one cycle cannot occur apart from EC-1, since
a cut needs a frame being filled and a long last interval a completed frame waiting.
CHANNEL_RESET and ALIGN in one cycle (0 counted), and two discards followed by ALIGN in the
next cycle, were run only in the review's bench of the frame state.


Release 2.1 metal fix
=====================

Rows RV-1 onwards come from the review of release 2.1, the metal-only fix ``bist_end_irq`` on
release 2.0's final database (Gavdos-DFR interface specification, section Releases). The RTL
patch, the patch plan, the spare map and the edited database with its netlist, parasitics and
sealed GDS were read. The cases were worked in a directed testbench of ``dfr_regs`` and
``dfr_bist`` from the patched copy, by a SAT proof of the five changed cones against release
2.0's netlist, with OpenSTA at the fast and slow corners in all three modes, with the router's
checker and an antenna check on the edited database, by a layer XOR of the two sealed GDS
files, and against the sign-off of trial run 19a on the fix's configuration.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 27 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The edited database holds seven Metal2 spacing violations, each between a rerouted net
       and a held neighbour. The Via2 of ``bist_end_irq_2_out`` at pin A of ``_34675_`` lands
       0.125 um from ``_13743_`` on pin Y of the same cell (1605.6, 1717.6 um).
       ``_13230_`` meets ``_13347_`` twice at (1635.4, 1721.0 um), ``bist_end_irq_1_out``
       meets ``_13330_`` once and ``_13367_`` twice, and ``u_core/bist_done`` meets
       ``spare_logic_9_low_0`` inside cluster ``spare_logic_9`` (1569.6, 1796.5 um). The edit's detailed route
       ended with 0 violations while the held nets were special wires, so the edit step
       passed, but the router's checker on the restored database finds all seven.
     - Serious, blocks the release
     - Fixed. The held nets kept their wires but lost the router's patches (RECT shapes),
       which OpenROAD's wire path iterator skips, so the new wires were routed against
       patches that the router could not see. ``eco/patches.tcl`` now reads the patches back
       from a DEF of the session, and ``eco/spares.tcl`` holds them with the wires. As the
       fault proposed, ``eco/route_check.tcl`` also runs the router's checker over the routed
       nets on the restored database, in a session of its own, and sends a held net named
       with a routed net to the next try.
     - Sign-off routing, DRC and frozen checks on the fix's database (run 19).
       ``eco/route_check.tcl`` fails on trial run 19a's database with the five held nets of
       the seven markers and passes on the edited database.
   * - RV-2
     - The spare check passes on a wrong database. In a copy of the edited database, pin S
       of ``spare_logic_9_mux2_1_12`` is put back on its cluster's tie net
       ``spare_logic_9_low_4``. The MUX2 then passes ``bist_aborted`` alone, so a completed
       run would set neither ``bist_done_seen`` nor IRQ_STATUS[9]. ``make spare-cells`` with
       the fix's spare map still ends in PASS with four spares in use, because it checks
       that a used spare drives a load, has no open input and is named in the map, and not
       that each pin is on the net that the map gives it.
     - Minor
     - Fixed. ``spares.rpt`` gives the net of every pin of a used spare (for example
       ``A0 u_core/bist_aborted, A1 u_core/bist_done, S u_core/bist_done, X
       bist_end_irq_3_out``) and ``make spare-cells`` compares each pin with it. The function
       itself stays with sign-off's equivalence.
     - ``make spare-cells`` on the copy with the select pin on its tie fails
       (``spare_logic_9_mux2_1_12/S is on spare_logic_9_low_4, not u_core/bist_done``) and
       passes on the edited database (run 19)
   * - RV-3
     - The fix's list of changed masks is empty. The form of ``make fix-masks`` that wrote it
       sent the two wire lists through an awk program that the installed awk rejects, and the
       pipeline took its exit status from ``sort``, so make ended without an error.
     - Minor
     - Fixed. The target runs ``eco/masks.tcl``, which stops with an error on a missing or
       empty list, and the list was written again from the edited database.
     - ``make fix-masks`` on run 19's databases, and the XOR of the sealed GDS files
   * - RV-4
     - The memory BIST description (section Registers) still names IRQ_STATUS[9] and
       IRQ_ENABLE[9] after a completed run only, and the integration notes (sections Release
       and Start-up) give 0xDF03 as the newest ID. The interface specification and the
       specification's section BIST already describe release 2.1.
     - Minor
     - Fixed. Both documents name the end of a run, completed or aborted, from release 2.1,
       and ID 0xDF04.
     - The two documents, read against the RTL patch

The masks that release 2.1 changes were found twice, from the signal wires of the two
databases and by a layer XOR of the two sealed and filled GDS files. Both agree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Release 2.1 against release 2.0
   * - Activ, GatPoly, their fill, Cont
     - Equal
   * - Metal1
     - Via1 landings of 15 nets (19 shapes removed, 21 added). Metal1 fill equal.
   * - Via1 to Via3, Metal2 to Metal4
     - 17 nets, among them the two held nets ``_00657_`` and ``net13977``, which crossed a
       changed net and were routed again. Fill of Metal2 to Metal4 differs inside 1,513 to
       1,761 um by 1,684 to 1,864 um only.
   * - Via4, Metal5 and its fill, TopVia1, TopMetal1, TopVia2, TopMetal2
     - Equal

Cases of the release 2.1 review worked through without a fault are listed below. The
directed testbench starts a run over rows 0 and 1 (72 busy cycles) and pulses the start and
abort registers of ``dfr_regs`` in a chosen cycle, which is what a BIST_CONTROL write does one
edge after it is applied. The SPI slave passes one command at a time, so an abort and a
clearing write of IRQ_STATUS can meet at the registers only one edge apart. The testbench
places them at one edge, which covers both orders. It ends with 0 errors on the patched RTL.
On release 2.0's RTL it reports 392 errors, every one from a run that ends aborted.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Case
     - BIST_STATUS at the end
     - IRQ_STATUS[9]
   * - Abort in every cycle of OPEN, SETTLE, MARCH and CLOSE of all three banks (69 cycles)
     - 0x0004, or 0x000C with start in the same cycle
     - Set once, one edge after busy falls
   * - Abort in each drain cycle, including the cycle in which the run completes
     - 0x0002
     - Set once
   * - Abort alone in the seven cycles after the end
     - 0x0002
     - Set once, by the run
   * - Clearing write at each edge from six before to six after the event edge
     - 0x0002
     - Set once, and stays set when the write meets the event edge
   * - Abort and clearing write at one edge in each cycle of a run, the bit still set by
       the run before
     - 0x0004 or 0x0002
     - Cleared, then set once by the run's end
   * - ``rst_n`` in each cycle of a run, then a new run
     - Reset values, then 0x0002
     - Not set by the reset, set once by the new run
   * - A second run started in each of the five cycles after the first ends, with and
       without an abort in its first cycles
     - 0x0002 or 0x0004
     - One event for each run
   * - Start refused by a channel out of reset, start and abort while idle, abort while idle
     - 0x000A, 0x0002 after the run, unchanged
     - Not set, set once by the run, not set
   * - Start and abort written together during a run, start written again during a run
     - 0x000C, 0x0009
     - Set once, not set by the refused start

The five changed registers were checked on the netlists. Their fan-in cones were cut from
release 2.0's and release 2.1's final netlists at register outputs (362 and 367 cells over the
same 149 registers) and compared by a Yosys SAT proof with the kit's Liberty functions. The
D input of ``bist_done_seen`` equals done OR aborted. That of ``irq_status[9]`` equals
release 2.0's cone with done replaced by done OR aborted. Those of ``cmd_rdata[2:0]`` differ
from release 2.0's exactly when a read of address 0x00 is loaded, which flips ID 0x3 to 0x4.
The MUX2 (A0 on aborted, A1 and S on done) gives the OR, the inverter with its input on its
cluster's tie gives the 1 at ``_34777_`` pin B, and the tie cell gives the 0 at ``_34829_``
pin B1. Swapping the MUX2's data pins, a tie-high in place of the tie-low, or a signal on
the inverter's input each make the proof fail. Across all 38,642 instances no other pin
changed, so no SCD, SCE or clock pin moved and the chains keep their order. The new gates
take their inputs from scan flip-flops, directly or through existing logic, or from a tie, and
each reaches a scan flip-flop's D pin, so capture observes them and no new unknown arises in
test mode. Sign-off equivalence of
trial run 19a passes against the synthesized netlist and the patched RTL.

Each gate took the nearest cluster with a fitting spare. The constant 1 took ``inv_1`` of
``spare_regs_1`` at 120.7 um, where ``nand2_1_0`` of the same cluster at 77.2 um gives the same
1, because the ranking puts fewer inputs ahead of distance. The net never switches, so this
costs only wire. The AND2 stands 64 um from its load and from the driver of ``_13737_``, which
grows from 5.2 to 81.9 um, but no nearer cluster holds an AND2 or a MUX2. At the slow corner the
new outputs slew 0.115 to 0.165 ns into 15 to 26 fF, and ``_34152_``, whose net ``_13230_``
grew from 162 to 232 um, slews 0.43 ns. No pin outside the pads exceeds its slew or capacitance
limit, and the electrical check of trial run 19a passes.

Hold is met on the new paths at the fast corner. From ``bist_aborted`` through the MUX2 to
``bist_done_seen`` the slack is +0.324 ns in func and capture on the final SPEF (launch on the
group 1 tree at 0.915 ns, capture on group 0 at 1.019 ns) and +0.313 ns in trial run 19a. The
next smallest are ``irq_status[9]`` at +0.216 ns and ``cmd_rdata[2:0]`` at +0.245 to +0.265 ns,
on paths that the fix did not change. Trial run 19a's worst setup and hold match release 2.0's
within 3 ps in every mode and corner (hold +0.052 ns in func at the fast corner). The two held
nets that were routed again, ``_00657_`` with an SCD load and the reset net ``net13977``, moved
their slacks by 3 ps at most.

The router's antenna check finds no violation on the edited database, and the antenna check of
trial run 19a passes. The tie net ``spare_regs_1_low_4`` now holds ``_34829_`` pin B1 and six
spare inputs, seven in all, and has grown from 60.6 to 120.2 um. A tie on a functional input is
the cell's normal use, and ``eco/spares.tcl`` counts that load when a later fix takes the same
tie. ``_29654_`` keeps its input on ``u_core/bist_done`` and drives nothing, so no node floats,
and it adds 3 fF to a net that switches twice a run.

Not run in this review: a gate-level simulation of the edited netlist with the patched
testbench, the full-range BIST simulation, the shift simulation and the chain check on the
edited database, and any crosstalk analysis of the lengthened nets. Trial run 19a left out the
bench, coverage, mutants and gate-level simulation. It ended in SIGNOFF FAIL on routing and
DRC (RV-1), with LVS passing 24 of 24 items, and its goals and record errors come from the
parts that it left out (no bench figure, no row in the run table).


Release 3.0
===========

Rows R3-1 to R3-5 are faults of release 2.1 found at its pins and in its constraints, and rows
R3-6 onwards come from the review of their fixes (Gavdos-DFR interface specification, section
Releases). The review worked the cases through the RTL of release 3.0 in the testbench, in
benches of its own at the chip's pins, by hand against the drain bound, and through the
shift, capture and flow constraints.

.. list-table::
   :header-rows: 1
   :widths: 7 35 10 27 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - K = 32, C = 1, R = 1, T = 0 on all channels at the nominal load (one symbol every 20
       core cycles per channel). FRAME = K 1 is written in the middle of each channel's
       third frame. The four K = 32 frames then drain round robin for about 33,800 core
       cycles while each channel completes a K = 1 frame every 2,560, and the second to the
       fourteenth of them find both regions taken: 13 overruns per channel, 52 in all. Any
       new K below about 0.4 (K + 1) of the old one does the same.
     - Serious
     - FRAME takes a lower K only while all four channels are in reset, when no frame is
       held, and an equal or higher K at any time (Gavdos-DFR specification, section Drain
       rate).
     - ``overrun_config`` (release 2.1: 52 overruns; release 3.0: write ignored, no
       overrun, every word compared, then K 1 under reset and K raised in traffic)
   * - R3-2
     - A read of ID is cut by ``spi_csn`` 0 to 45 ns after rise 17, when ``spi_miso``
       carries bit 15 (a 1). ``spi_miso`` stays 1 while ``spi_csn`` is high, and the host
       samples 1 at rise 1 of the next transaction.
     - Medium
     - ``spi_csn`` high clears ``spi_miso`` and the read shift register with the bit
       counter, masked in test mode.
     - ``spi`` (cuts at 0 and 45 ns, with SCLK stopped and running), ``test_mode``
   * - R3-3
     - The scan-enable tree was timed only by the flow's constraints before the repair
       rounds. The sign-off modes held its buffer constant, so neither the rise into the
       ``SCE`` pins and group 0's gate within one core period nor the fall against group
       3's last shift pulse was timed on the final database.
     - Serious
     - ``capture`` leaves the scan enable free and times its tree from the scan-state
       register, setup over one core period and hold at the launching edge, against every
       group clock.
     - Sign-off slack in ``capture`` at both corners (run 21)
   * - R3-4
     - ``scan_en`` changes 0 to 4 ns after the pin edge at which the scan-state register
       samples it, whose clock arrives about 0.9 to 2.1 ns after that edge, and the
       release of ``rst_n`` starts the tester cycle count at the phase counter. Both pins
       were constants in ``shift`` and ``capture``, so no mode made the hold, recovery or
       removal check.
     - Serious
     - Both pins have the tester's input window in ``shift`` and ``capture``. ``rst_n`` is
       timed into the phase counter and the scan-state register, and its other loads are
       held at 1, because the group gates stay closed for at least three core edges after
       the release. The flow times the same paths.
     - Sign-off slack in ``shift`` and ``capture`` at both corners (run 21)
   * - R3-5
     - ``dmd_valid`` changes 0 to 8 ns after either ``dmd_clk`` edge and is captured at the
       rising edge, but had input delays against the rising edge only, so its setup was
       judged over 31 ns instead of 11.5 ns.
     - Medium
     - Falling-edge input delays as for ``dmd_data``, and the port budget with both edges.
     - Sign-off sdc and slack in ``func`` (run 21)
   * - R3-6
     - With R3-1's rule and FRAME's reset value of K = 32, no channel is in reset after
       ``rst_n``, so the start-up write of a lower K (FRAME = 0x0007) is ignored, and every
       channel builds 32-interval frames from the demodulator's 8-interval ones. No counter
       or interrupt shows it.
     - Serious
     - FRAME resets to K = 1, so that the write that sets K after ``rst_n`` is always a
       raise.
     - ``spi`` (reset value, raises and lower values case by case), ``reset_chip``, and the
       four-state reset simulation, which writes FRAME after reset
   * - R3-7
     - At K = 1, a short last interval on a channel whose other region still holds a READY
       frame ends the damaged frame and starts the next one in the same cycle. The new
       frame finds the damaged frame's region still taken and overruns, so one framing
       error costs two frames. At K of 2 or more the READY frame has drained by then.
     - Medium
     - None. The input holds a framing error, so it is not the nominal input, and the
       interface states the outcome (Requests that meet). The reference model frees the
       damaged frame's region at once and would predict the next frame as sent.
     - Not covered by a bench run
   * - R3-8
     - The benches named 0xDF05 the ID of release 2.1.
     - Minor
     - Named release 3.0.
     - Reading the code

Cases worked without a fault: release 2.1's case of R3-1 under release 3.0 (ignored, four
frames a channel sent, no overrun); the host procedure in traffic (79 frames of K = 1 a
channel after it, no overrun); raises from 1 to 2 to 32 with channel phases 40 symbols
apart, with C = 1 on all channels and with C = 1 on one and 32 on the others; the bound for
raises by hand (with K never falling, at most one frame of each other channel becomes READY
inside a frame's drain, and its K is no larger); the STATUS bits against frame starts (a
channel's clear holds while its bit is set, so no frame that latched the old K survives a
lower K); a lower K while a channel reset is requested but not yet effective, or with some
channels only in reset (ignored); a raise in the cycle of a frame start (either value, as
documented); INPUT_RESET, ALIGN and OUTPUT_RESET (no change to the rule); BIST under the same
reset signal; late and missing strobes at K = 1 (only the damaged frame lost); the
``spi_miso`` clear against recovery with ``spi_csn``'s 45 ns input delay; the capture-mode
checks of the scan enable against the shift-mode events that they stand for (one period to
group 0 and hold at group 3's last shift, so the checks are conservative); the case analysis
on the other loads of ``rst_n`` (every other load, the ``dmd_clk`` and ``mac_div`` resets and
the SPI counter clear included); and the falling-edge window of ``dmd_valid``.
