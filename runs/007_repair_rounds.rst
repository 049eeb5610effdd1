Run 11: repair rounds after routing
===================================

Run 11 is the flow from synthesis to detailed routing with the revised constraints
(``flow.sdc`` now times the tester inputs against ``core_clk`` for hold), followed by the
repair rounds of ``scripts/eco.sh`` on the routed database, the final stage of the flow
variant ``eco``, and the GDS with seal ring and fill. Placement and routing took 70 minutes at
8 threads, global routing 31 of them. The rounds took 5 minutes and their routing round
about 25. The flow ran by ``make final`` with the constraints of commit cca3955 less the SPI
bound; the rounds, the final stage and the fill ran by hand with the scripts as committed
in e4b3a27 to 391ae87, since a clean ``make`` would have redone the flow for the later SPI
bound. A whole ``make signoff`` from a clean checkout has not been run.

Repair rounds
-------------

The flow repairs with ``flow.sdc`` alone, with estimated wires and both corners in one
session. The rounds read the routed wires (extracted in a session of their own), one
sign-off mode and one corner at a time, and leave the changed nets to a last routing round.
Figures are the rounds' own, before each round, with the flow's nominal extraction.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Changes
   * - func, slow
     - -0.276
     - -0.579
     - 4 clock-slew buffers, 35 buffers and 40 resized for slew and capacitance, 52 hold
       buffers
   * - func, fast
     - +4.719
     - -0.304
     - 73 hold buffers
   * - shift, slow
     - +0.970
     - -1.977
     - 7 hold buffers (scan inputs)
   * - shift, fast
     - +3.703
     - -0.113
     - 6 hold buffers
   * - capture, slow
     - +0.969
     - +0.307
     - none
   * - capture, fast
     - +3.703
     - 0.000
     - 30 nets
   * - routing
     - +0.182
     - +0.099
     - 482 nets routed, one antenna round

Two things went wrong on the way and are now handled in the scripts. Extraction reorders
every net's wires, and the router then stops on them (DRT-1010, non-orthogonal wire, on 74
nets at SRAM pins), so each round extracts in a session of its own. A first try read both
corners in one session, where the scan group clocks take the slow corner's latency at the
fast one, and found 3,636 false hold misses in capture.

First whole sign-off
--------------------

``signoff run`` on this layout (build/signoff/gavdos_dfr, stopped before DRC and LVS had
finished):

.. code-block:: text

   PASS  lock design size structure bench placement antenna corners coverage macros grid
         exceptions constrained sdc gatesim power; clocks and crossings with no miss
   OPEN  slack        setup/func/slow: -0.30484 ns, u_channel_3/u_walker/read_bank[1] to
                      u_drain_arbiter/credit_ok; 2 of 13549 endpoints
   OPEN  electrical   slew/slow: 67 pins over (ANTENNA_66/A 3.934 ns, limit 2.507)
                      capacitance/slow: 41 pins over (u_bist/read_pipe[0]/Q 680.3 fF, limit 600)
                      capacitance/typ: 9 pins over (place12413/X 321.2 fF, limit 300)
   FAIL  parasitics   2 of 39522 loaded nets have no or partial parasitics:
                      clock_trunk_net_3, clock_trunk_net_5
   OPEN  routing      opens: clock_trunk_net_3, clock_trunk_net_5; Min_Area on Metal5 at their
                      ends; top_layer (the pads' bond pins)

Every hold miss of run 10 is gone in every mode, and so is the clock slew (783 ps) and the
port skew of ``scan_g2``: the sinks over 180 ps at the slow corner took a buffer of their
own. The drain credit loop still misses by 0.30 ns: its path runs from the channel 3 walker
through two long nets at over 1 ns of slew each, and setup repair in the round could not
buffer them (RSZ-0075).

The routing round had rerouted the two trunk nets with double width in place, and kept
only their pin stubs. The last round now destroys the wires of every net with a
non-default rule, so that they are routed from their guides as in the flow.

Whole sign-off after the trunk fix
----------------------------------

The last round was run again on the same repaired database with the trunk nets routed
afresh (antenna repair took one round, the router ended with no violation), and the final
stage, GDS, seal ring and fill were written again. ``signoff run --record``
(build/signoff/gavdos_dfr) read this layout with the constraints of commit 5f56965. Its
DRC extra rules (``extra0`` and ``extra4``) had run for an hour without an end when the
figures were taken, so the run wrote no verdict and no ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock design size structure antenna placement bench crossings grid coverage macros
         parasitics corners clocks constrained exceptions sdc power gatesim mutants ir equiv rtl
   OPEN  slack        setup/func/slow: -0.3179 ns, read_bank[1] to credit_ok, 2 endpoints
                      output_setup/func/slow: -0.015026 ns, irq
   OPEN  electrical   slew/slow: 67 pins over; capacitance/slow: 41; capacitance/typ: 9
   OPEN  routing      top_layer (the pads' bond pins)
   FAIL  lvs          shorts: 21251 (VDD with VSS, and inside row fillers)
                      devices: 89613 diffusion or poly over a cell
   drc   density, wells, extra1 to extra3, extra5 (top-metal fill): no marker
         front: AFil.c 775,876, GFil.d 182,160, AFil.c1 38,918, AFil.d 38,854, GFil.e 14,463
         back, extra0, extra4: unfinished

Functional IR on the workload is 0.40% on VDD and 0.36% on VSS. The trunk nets now carry
their wires (parasitics pass, no open), and the irq output misses by 15 ps once the trunk's
real wire sits in the clock path.

LVS and the front-end markers come from the fill. To bring Activ over its 35% over the die,
the fill script had laid Activ and GatPoly tiles over the row filler cells, which hold no
device. Magic extracts devices from them, shorts the rails through them, and the fill then
sits closer to the cells' own Activ and poly than the filler rules allow. The fill script
keeps both layers off every instance again, as on run 10 whose GDS passed LVS and the
front-end rules, and gives Activ three squares of its checkerboard in four with tiles packed
to the filler spacing. On the run 11 layout refilled this way, a KLayout area count reads
Activ 36.1%, GatPoly 18.1% and Metal2 39.0% over the die, against the deck's minimums of 35,
15 and 35%, and the kit's density deck finds nothing in it (32 minutes). That GDS has not
been through LVS or the other decks in this run.

.. list-table:: The project's own measurements on the same database
   :header-rows: 1

   * - Measurement
     - Result
   * - Scan chains
     - 8 chains of 730 and 731 flops, groups within 0.05% of a quarter
   * - Shift simulation
     - flush, load and capture of 5,843 bits with no bit, pulse or SRAM-enable error (768
       capture bits behind the SRAMs masked as unknown)
   * - Four-state reset
     - passes
   * - Clock insertion and skew (slow corner)
     - ``core_clk`` 2.47 to 3.63 ns (skew 1.16 ns), ``mac_div`` 4.73 ns, group skews 0.72 to
       1.04 ns in shift: misses the 3.5 ns and 0.6 ns limits
   * - Hold cells
     - 2,702 cells, 6.14% of the cell area
   * - Utilization
     - 51.4% (0.718 mm2 of cells and 3.167 mm2 of SRAM in a 7.556 mm2 core)
   * - Static IR in shift, 1.25 times
     - 1.52% on VDD and 1.93% on VSS over the worst core period (38.2 mW)
   * - Full-range BIST
     - four signatures equal to the model after all 1,024 rows of the 12 SRAMs

What stays open is timing on two long nets of the drain credit loop, the irq budget by
15 ps, slew and capacitance on long nets, and the clock tree's insertion and skew against
the specification's limits. All four stand in ``signoff/pending`` with their figures. The
next step for the first three is a repair that buffers the nets through the SRAM row gaps
(the tree's slew step did that for clock sinks); for the last, balancing the test-mux
subtrees and the divider against the group trees, and a shorter ``mac_div`` branch.
