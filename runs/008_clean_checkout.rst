Runs 12 and 12b: make signoff from a clean checkout
====================================================

Run 12 is ``make signoff`` in a fresh clone of the repository, with an empty home folder and
the tools as installed: synthesis, floorplan, placement with the scan chains, the clock tree,
routing, the repair rounds, the final stage, the GDS with seal ring and fill, the whole
``signoff run`` and the project's own measurements, all by ``make`` at eight threads. The
clone was made at commit 4964017, brought to 5913998 before its repair rounds began and to
f9dbabc before its own measurements; the commits in between change only the repair rounds'
scripts, the clock-tree measurement, the chain check, the pending list and
``scripts/signoff.sh``, none of which the flow's stages up to routing read.
The flow took 110 minutes to the routed database (global routing 65 of them, detailed
routing 37), the ten repair rounds 39, the final stage and fill about 20.

Before run 12, ``signoff run --only lvs,drc`` read the run 11 layout refilled by the current
fill script, which keeps Activ and GatPoly off every cell (build/signoff/prelvs, 64 and 62
minutes at 5 jobs): LVS passed all 25 items and DRC found nothing in the kit's main rules, so
their pending rows went.

Run 12 does not repeat run 11 exactly: at global routing it found 411 setup endpoints to
repair where run 11 found 139, and it had antenna repair in the flow.

Extraction in the rounds
------------------------

The rounds now extract as sign-off does. The platform's wire model gives each via 2 ohms,
and the routed database keeps that value; the technology LEF gives the cuts 20 to 22 ohms.
Sign-off also reads the one extraction with the wire capacitance 12% higher at the slow
corner and 12% lower at the fast one. With both, a round on run 11 read the drain credit
loop at -0.318 ns, as sign-off had, where the rounds had read +0.03 ns, and repaired it to
+0.23 ns. The clock-tree measurement extracts the same way (``make clock-tree``); on run 11
it reads 3.77 ns of insertion and 1.24 ns of skew, where the flow's own SPEF gave 3.63 and
1.16 ns.

Repair rounds of run 12
-----------------------

Figures are each round's own, before it, with the rounds' extraction.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Changes
   * - 1 func, slow
     - -0.981
     - -0.598
     - irq register one tree level up, 4 clock-slew buffers, 45 buffers and 65 resized for
       slew and capacitance, 6 resized for setup, 46 hold buffers
   * - 2 func, fast
     - +4.777
     - -0.512
     - 169 hold buffers
   * - 3 shift, slow
     - -0.884
     - -2.081
     - 7 resized, 7 hold buffers
   * - 4 shift, fast
     - +3.803
     - -0.131
     - 10 hold buffers
   * - 5 capture, slow
     - +0.623
     - +0.095
     - none
   * - 6 capture, fast
     - +3.803
     - -0.285
     - 92 hold buffers
   * - 7 routing
     - -2.721
     - -0.121
     - 913 nets routed, one antenna round
   * - 8 func, slow
     - -3.694
     - +0.033
     - 20 resized and 9 pin swaps for setup, 7 buffers for slew
   * - 9 func, fast
     - +4.717
     - -0.116
     - 5 hold buffers
   * - 10 routing
     - -0.013
     - +0.056
     - 82 nets routed

The hold cells of the fast rounds cost setup at the slow corner: after round 6 the path from
``u_regs/cmd_ack`` to the ``frames_discarded`` counters held eleven delay cells and missed by
2.7 ns, and round 8 won it back by sizing. Recovery in the test modes took a worse toll: the
two delay cells that round 2 had put at the root of the core reset tree, for removal at the
fast corner, also lie on the path from ``rst_n`` through the test bypass, and with the delay
cells that the flow and the fast test rounds had put on the ``rst_n`` input, that path missed
recovery by 1.54 ns in shift and capture.

Whole sign-off of run 12
------------------------

``signoff run --record`` on run 12 (build/signoff/gavdos_dfr of that clone, 72 minutes at 8
jobs, LVS and DRC the longest at 62 and 73 minutes):

.. code-block:: text

   PASS  lock design size structure crossings antenna bench placement parasitics coverage
         corners grid macros exceptions constrained clocks sdc gatesim power ir mutants equiv
         rtl lvs drc goals
   OPEN  electrical   slew/slow: 55 pins over, worst _42696_/B1 4.761 ns (at most 2.507)
                      capacitance/slow: 18 pins over, worst _29382_/Y 363.4 fF (at most 300)
                      slew/typ and fast: u_channel_3/u_bank_2/u_sram/A_BIST_ADDR[0] 0.899 ns
                      (at most 0.476) and 0.763 ns (at most 0.38)
   OPEN  slack        setup/func/slow: -0.59163 ns, u_regs/cmd_ack to
                      u_regs/frames_discarded[51]; 9 of 13549 endpoints
                      output_setup/func/slow: -0.019213 ns, irq
                      recovery/shift and capture/slow: -1.5359 ns, rst_n to
                      u_bist/u_misr_1/signature[9]/RESET_B; 1917 of 5864 endpoints
   OPEN  routing      top_layer (the pads' bond pins)
   SIGNOFF OPEN gavdos_dfr (not signed off): 26 passed; open: routing, slack, electrical

The project's own measurements that ``scripts/signoff.sh`` runs after sign-off passed the chain
check and the shift simulation on run 12; the run was then stopped with the run 12b attempt
described below, so the other measurements were taken on run 12b only.

LVS passes on all 24 items and DRC on the kit's main rules with the fill kept off every cell
(the 1,028 Pad.fR markers where a bond pad meets its I/O cell are noted and not counted by the
check). The extra rules were not run (``[decks] extra_rules = false``, as a release runs them
above 10,000 cells): on run 11 they had not ended after more than an hour. Functional IR is
within its limit (ir passes).

Rounds 11 to 17 (run 12b)
-------------------------

Run 12b takes the run 12 database after round 10 through seven more rounds
(``ECO_FROM=11 scripts/eco.sh``, as committed in 3f360de), then ``make signoff`` as above.
Round 11 clocks the core reset synchronizer's last stage late, at the 90th percentile of the
core sinks' insertion (0.69 ns later, through seven buffers on its own clock pin), takes the
two delay cells off the reset tree, moves the irq register one more level up its tree, and
buffers at the driver every net whose cell loads see over 1.8 ns of slew or whose SRAM loads
see over 0.45 ns (109 nets, among them the nets of the SRAM test enables). Rounds 12 to 16
go through the fast func round and every test mode again, and round 17 routes.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Changes
   * - 11 func, slow
     - -0.592
     - +0.051
     - reset release 0.69 ns later, 2 delay cells off the reset tree, irq register up one more
       level, 109 long nets buffered, 6 resized and 8 pin swaps for setup, 2 hold buffers
   * - 12 func, fast
     - +4.842
     - -0.229
     - 19 hold buffers
   * - 13 shift, slow
     - -0.030
     - +0.276
     - 1 resized
   * - 14 shift, fast
     - +3.805
     - -0.301
     - 2 hold buffers
   * - 15 capture, slow
     - +0.839
     - +0.198
     - none
   * - 16 capture, fast
     - +3.805
     - -0.088
     - 2 hold buffers
   * - 17 routing
     - +0.008
     - +0.056
     - 310 nets routed, two antenna rounds, no router violation

Round 13 read the test-mode recovery at -0.03 ns once the two delay cells were off the reset
tree, but rounds 14 and 16 padded the ``rst_n`` input again for removal at the fast corner,
against group clocks that the routed tree spreads over 2 ns.

The first whole run on run 12b found every slew and capacitance limit met and so failed only
on the pending row that still listed them, and its clock check found the port skew of the
reset synchronizer's last stage, which round 11 clocks late. Both rows were brought up to date
(fe14dd7, 255f909) and ``signoff run --record`` ran again, whole (build/signoff/gavdos_dfr of
that clone, 70 minutes at 11 jobs):

.. code-block:: text

   PASS  lock design size structure bench crossings parasitics placement electrical corners
         coverage antenna macros exceptions grid constrained sdc gatesim power
         mutants ir equiv rtl lvs drc goals
   OPEN  slack        recovery/func/slow: -1.3827 ns, rst_n to u_reset_spi/stage1/RESET_B;
                      4 of 5864 endpoints
                      recovery/shift and capture/slow: -1.6383 ns, rst_n to
                      u_channel_0/u_bank_2/men_q/RESET_B; 3429 of 5864 endpoints
   OPEN  clocks       port_skew/func/slow/core_clk: 0.596 ns (at most 0.5) at
                      u_reset_core/stage2, 3.61 ns against a mean of 3.01 ns
   OPEN  routing      top_layer (the pads' bond pins)
   SIGNOFF OPEN gavdos_dfr (not signed off): 26 passed; open: routing, slack, clocks

Every setup, hold, removal and output check passes in every mode and corner, and so does
every slew and capacitance limit. LVS passes on all 24 items and DRC on the kit's main rules,
and functional IR is 0.39% on VDD and 0.37% on VSS. What is left of timing is recovery from ``rst_n``: the fast
rounds pad its input for removal against group clocks that the routed tree spreads over 2 ns,
and the delay costs recovery at the slow corner.

.. list-table:: The project's own measurements on run 12b, with the commands of ``scripts/signoff.sh`` run by hand on its final database while sign-off ran (the chain check and shift simulation again after f9dbabc)
   :header-rows: 1

   * - Measurement
     - Result
   * - Scan chains
     - 8 chains of 730 and 731 flops, groups within 0.05% of a quarter
   * - Shift simulation
     - reset, flush, load and capture of 5,843 bits with no bit, pulse or SRAM-enable error
       (768 capture bits behind the SRAMs masked as unknown)
   * - Four-state reset
     - passes
   * - Clock insertion and skew (slow corner)
     - misses, below
   * - Hold cells
     - 6.69% of the cell area
   * - Utilization
     - 51.6% (0.730 mm2 of cells and 3.167 mm2 of SRAM in a 7.556 mm2 core)
   * - Static IR in shift, 1.25 times
     - 1.43% on VDD and 1.18% on VSS over the worst core period (38.2 mW)
   * - Full-range BIST
     - four signatures equal to the model after all 1,024 rows of the 12 SRAMs (30,738 core
       cycles)

Clock tree
----------

``make clock-tree`` on run 12b, at the slow corner with sign-off's extraction:

.. code-block:: text

   mode     clocks                            sinks    min_ns    max_ns  skew_ns
   func     core_clk                           5582     2.561     4.573    2.012
   func     mac_div                              26     4.839     4.851    0.012
   shift    scan_g0                            1484     2.375     3.632    1.257
   shift    scan_g1                            1467     2.561     3.645    1.084
   shift    scan_g2                            1467     2.589     3.409    0.820
   shift    scan_g3                            1468     2.693     4.573    1.879

Run 12 reads the same within 15 ps. The tree builder's own estimate after the tree was 2.27 ns
of insertion and 0.13 to 0.32 ns of skew in each group; routing adds the rest. The SRAM rows
block Metal1 to Metal4, so a tree net crosses a row only through the 78 um gaps between the
SRAMs or round the row's ends. Where a branch buffer of the tree falls on an SRAM, the
legalizer moves it to one side of the row, and its net then crosses the row twice. In run 11,
``clknet_5_8_0_clock_group_3_regs`` ran from below the row at x = 1536 um round the row's
west end to sinks above it, and carried 0.51 pF against the 0.11 pF that the tree builder had
estimated; its leaf buffer then took 0.70 ns.

A second attempt split each group's sinks by band between the SRAM rows, fed each band from
the group's gate by repeaters through the gap nearest the root, built one tree per band and
balanced the bands with buffers at the root. At the tree stage the bands across a row arrived
0.9 to 1.0 ns after the centre band (five repeaters over 1.7 mm and a deeper tree in the thin
band), so balancing put every sink about 1 ns later, and hold repair then read -2.2 ns on the
demodulator crossing. It was stopped there and is not in the flow. The next attempt is to keep
one tree per group and place its branch buffers in the band of their sinks, or to widen the
gaps that the tree crosses.

Mutant survivors
----------------

Both mutant sets pass their bars (all: 27 of 30 caught against 26, control: 17 and one hung of
20 against 14). Five survivors were studied for a better test. None changes the behaviour at
the chip's ports under the specification: the packer's hold of a word for a full write buffer
and the scheduler's grant for a due write (survivors 8 and 103) need two words for one bank
within the buffer's drain time, which the input rate never allows (words for one bank arrive at
least 12 core cycles apart, and the walker reads one bank for at most 6); a write buffer entry
left valid through reset (9) is written out at the first clock edge or held off by the test
enables; the falling ``dmd_clk`` test mux select (11) matters only with ``dmd_valid`` high in
test mode, which the scan protocol holds low; and a channel clear never reaches a bank-read
pipe that still holds a read (100). They stay as listed survivors with no test added.
