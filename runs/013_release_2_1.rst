Release 2.1
===========

Release 2.1 is the chip's first metal-only change. Release 2.0's final database keeps its base
layers, and the fix ``bist_end_irq`` is made by rewiring spare cells in the metal and via layers.
The end of every BIST run, completed or aborted, now sets IRQ_STATUS[9], and ID reads 0xDF04
(Gavdos-DFR interface specification, section Releases). Release 2.0's RTL freeze stays. The RTL,
model, bench and simulation-bench changes are patches under ``eco/bist_end_irq/``.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL patch
     - ``bist_done_seen`` samples done OR aborted, and the event is that OR's rising edge, so
       the fix reuses release 2.0's flop. ID 0xDF04.
   * - Model, bench, simulation benches
     - Aborted-run signatures and the run schedule in the model. The ``bist`` run checks the
       interrupt after aborts in each state, completion, refused starts, idle aborts, start
       and abort together and the clearing write around the run's end, and ID 0xDF04.
   * - ``eco/compare.tcl``
     - A D-pin mend with one routed net, or with a net that the patch already makes, and a
       D-pin mend that fails the check patterns is dropped. Filler places are skipped for a
       spare fix.
   * - ``eco/spares.tcl``, ``eco/route_check.tcl``, ``eco/patches.tcl``
     - New edit stage that makes the plan's gates from spares and routes the changed nets with
       every other net held (Gavdos-DFR integration notes, section Metal-only fixes)
   * - Checks
     - ``make spare-cells`` tells used from unused spares and checks every pin of a used spare
       against the fix's report. ``make fix-masks`` lists the changed signal-wire layers, and
       ``eco/fill_diff.py`` the changed fill.

The plan
--------

The cone comparison found five changed registers in ``u_core/u_regs``. Four are mended at cuts
and one at its D pin, with five new gates::

    compare: 387 registers compared, 5 changed
    compare: patch 1 fails 0 registers on the check patterns
    compare: 5 new gates, 5 pins moved, 11 nets to route

Its first form failed on the check patterns in all eight tries. For ``bist_done_seen`` it had
taken a product of two routed nets that covered the new term on the first 2,048 patterns by
chance, and a failed check only set cuts aside, so every try chose the same product. The tool
now tries one routed net before a product, takes a net that the patch already makes (here the
OR that the interrupt's cut needs), and drops a D-pin mend that fails.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 16 10 18

   * - Gate
     - Function
     - Spare
     - Cluster
     - Distance to loads (um)
     - Pins
   * - ``bist_end_irq_0``
     - constant 0
     - ``spare_regs_1_tie_4`` (tie cell)
     - ``spare_regs_1``
     - 49.2
     - ``_34829_`` pin B1 on its net
   * - ``bist_end_irq_1``
     - constant 1
     - ``spare_regs_1_inv_1_4``
     - ``spare_regs_1``
     - 120.7
     - A stays tied low
   * - ``bist_end_irq_2``
     - AND2
     - ``spare_regs_0_and2_1_6``
     - ``spare_regs_0``
     - 75.4
     - A ``_13737_``, B ``_13230_``
   * - ``bist_end_irq_3``
     - OR2 (done, aborted)
     - ``spare_logic_9_mux2_1_12``
     - ``spare_logic_9``
     - 52.4
     - A0 aborted, A1 and S done
   * - ``bist_end_irq_4``
     - inverter
     - ``spare_logic_9_inv_1_4``
     - ``spare_logic_9``
     - 75.7
     - A from the OR

The constant 1 took an ``inv_1`` 120.7 um from its load where a ``nand2_1`` of the same cluster
stood at 77.2 um, because the choice ranks fewer inputs ahead of distance. The net never
switches. The cut left ``_29654_`` (an inverter on ``u_core/bist_done``) without a load. Its
output net is removed and the output left open, as a spare's is.

Trial run 19a
-------------

Run 19a built the edit stage on run 18's final database step by step. Five faults came out of
it, each found in a tool's own lines.

The start database keeps the last routing's guides, and the router stopped on a held net's
guide above the new top layer::

    [ERROR DRT-0155] Guide in net _00044_ uses layer Metal5 (10) that is outside the allowed
    routing range [Metal2 (4), Metal4 (8)] with via access on [Metal1 (2)].

Every held and routed net now loses its guides. The inverter's output net, left with its driver
alone, stopped the router next (``[ERROR DRT-0222] Pin _29654_/Y is not visited by any guide``),
and such a net is now removed. The router then routed the 14 nets and crashed while it wrote
its access points back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The start database's access points are dropped before routing, and the router makes new ones.
The route then ended with four shorts that no iteration mended, each where a held Metal2 wire
crosses the only access of a spare's output, which had no net when the layout was routed::

    violation type: Short
        srcs: net:net13977 net:bist_end_irq_2_out
        bbox = (1541.6600, 1705.8950) - (1541.8600, 1706.1850) on Layer Metal2

Those held nets are routed again with the changed nets. A second route in the same session
stopped on them (``[ERROR DRT-0218] Guide is not connected to design for net _00657_``),
because the router keeps its design from the first run, so each try is now a session of its
own. With ``_00657_`` and ``net13977`` released, the second try ended with no violation.

Sign-off of that database found seven Metal2 spacing violations between new and held wires,
in the routing check and in the kit's deck alike::

    fail rules/Metal_Spacing/Metal2: 7 ... _13230_ and _13347_ at 1635.360 1720.947 um, ...
    fail rule/M2.b: 7 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1605.60, 1717.59) ...

The held nets had been copied without the router's patches (71,378 RECT shapes on 26,276
nets), which OpenROAD's wire path iterator skips, so the router could not see them. They are
now read back from a DEF of the session and held with the wires. ``eco/route_check.tcl`` also
runs the router's checker over the routed nets on the restored database and sends any held net
that it names to the next try. On the faulty database it names the five held nets of the seven
markers, and on the corrected edit it finds none::

    [INFO FLW-0985] route_check: no marker on the 16 routed nets

The corrected edit passed every check of a whole sign-off run, record aside, as run 19 then
did from a clean checkout.

Run 19
------

Run 19 is ``make signoff`` in a fresh clone at b554026, with an empty home folder and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``NUM_CORES=8`` in the environment.
It rebuilt release 2.0, made the fix on its final database and signed off both.

It took 144 minutes and ended with every step passing::

    SIGNOFF PASS gavdos_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gavdos_dfr_bist_end_irq: 30 passed; not applicable: rebuilt, levels, faults, record
    20 passed, 0 failed

Release 2.0's final DEF and netlist are bit for bit run 18's. Synthesis to detailed placement
took 3 minutes, the clock distribution with the spares 1, global routing 6, detailed routing
15, the repair rounds 41 and the final stage with seal ring and fill 6. The fix took 10
minutes to its sealed GDS: resynthesis and the plan 1, the edit 3 in two tries, and the final
stage with seal ring and fill 6. ``signoff run`` took 24 minutes for release 2.0 and 31 for
release 2.1, and the own measurements 6 for each. The edit logged::

    [INFO FLW-0980] spares: 644 free spares, 230 tie cells
    [INFO FLW-0981] spares: 5 gates made, 15 nets to route
    [INFO FLW-0982] spares: 14 nets to route, 38643 held
    Error: spares.tcl, 632 spares: held nets _00657_, net13977 cross changed nets, written to build/fix/bist_end_irq/crossed.txt
    [INFO FLW-0984] spares: held net _00657_ crossed a changed net and is routed again
    [INFO FLW-0984] spares: held net net13977 crossed a changed net and is routed again
    [INFO FLW-0982] spares: 16 nets to route, 38641 held
    [INFO FLW-0985] route_check: no marker on the 16 routed nets

Release 2.1's final DEF and netlist are bit for bit those of the working tree's edit, whose
trial sign-off gave the same figures. Only the order of the net lines in ``spares.rpt``
differs between the two, since the stage lists the nets in the order of their database
handles. The fix's frozen check found no change in ports, clock tree, placement, base layers,
pins, pin order, outline or the six held layers, and its goals held: no cell added, removed,
moved or resized, 17 nets rerouted (at most 17), and every slack within 20 ps of run 18's.

The own measurements on release 2.1's database::

    5843 scan flops, chains 730 to 731 long, 768 SRAM capture registers, 768 flops with SCE from test_mode
    shift_sim: 0 bit errors, 0 unknown bits, 0 SCE errors, 0 pulse errors, 0 SRAM enable errors, 0 reset errors
    bist_sim: 30738 core cycles from the start write to irq, 85 status polls, 392.9 us simulated
    VDD     10.24 mV  0.948% of 1.08 V over 305095 nodes
    spare cells: 46 clusters, 686 unused spares, 4 in use and 230 ties, 10600 um2, 1.97% of the 34828 placed logic cells unused

The four-state reset simulation read ID 0xDF04. ``make spare-cells`` fails on release 2.1's
database without the fix's report (six findings), on release 2.0's with it (five), and on a
copy of release 2.1's with the MUX2's select put back on its tie (one). The views of release
2.1 (``make fix-views``) were read back, 14 of 14, and their SPEF equals sign-off's at every
corner (733 open outputs, three fewer than release 2.0's).

``signoff run --release`` on the fix's configuration, in run 19's clone afterwards, passed in
about 25 minutes at ten jobs::

    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS gavdos_dfr_bist_end_irq: 31 passed; not applicable: rebuilt, levels, faults

Changed masks
-------------

``make fix-masks`` compares every signal wire shape and router patch of the two final
databases, and ``eco/fill_diff.py`` the fill of the two sealed layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Layer
     - Signal wires, release 2.1 against 2.0
     - Fill
   * - Activ, GatPoly, Cont
     - Base layers, unchanged (``[frozen]`` base_layers)
     - Unchanged
   * - Metal1, Via1
     - 19 shapes removed and 21 added on 15 nets, the via landings at the rewired pins
     - Metal1 fill unchanged
   * - Metal2, Via2
     - 180 and 56 removed, 245 and 91 added, on 17 and 16 nets
     - 190 pieces removed, 161 added
   * - Metal3, Via3
     - 111 and 2 removed, 201 and 20 added, on 16 and 7 nets
     - 313 removed, 230 added
   * - Metal4
     - 3 removed, 33 added, on 7 nets
     - 64 removed, 79 added
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - Unchanged (``[frozen]`` layers)
     - Unchanged

Seven metal masks (Metal1 to Metal4) and three via masks (Via1 to Via3) change. Every change
lies within about 250 by 180 um around the register block.

Release 2.1 against release 2.0
-------------------------------

Both columns are run 19's. Slack is the worst in each mode and corner (ns).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 2.0
     - Setup, 2.1
     - Hold, 2.0
     - Hold, 2.1
   * - func, slow
     - +0.607
     - +0.607
     - +0.173
     - +0.173
   * - func, typical
     - +3.622
     - +3.622
     - +0.098
     - +0.098
   * - func, fast
     - +5.070
     - +5.070
     - +0.052
     - +0.052
   * - shift, slow
     - +0.663
     - +0.665
     - +0.358
     - +0.358
   * - shift, typical
     - +2.620
     - +2.621
     - +0.203
     - +0.203
   * - shift, fast
     - +3.647
     - +3.647
     - +0.092
     - +0.091
   * - capture, slow
     - +0.663
     - +0.665
     - +0.358
     - +0.358
   * - capture, typical
     - +2.620
     - +2.621
     - +0.203
     - +0.203
   * - capture, fast
     - +3.647
     - +3.647
     - +0.092
     - +0.091

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``core_clk`` insertion and skew (``make clock-tree``)
     - 2.090 to 2.442 ns, 0.352 ns
     - 2.090 to 2.443 ns, 0.353 ns
   * - ``mac_div`` divider, ``dmd_clk``, ``spi_sclk`` (latest)
     - 1.311, 2.181, 1.653 ns
     - 1.312, 2.181, 1.653 ns
   * - Scan groups in shift, all groups in capture
     - 0.216 to 0.362 ns, 0.363 ns
     - 0.216 to 0.362 ns, 0.365 ns
   * - Clock slew, port skew
     - 108.7 ps, 0.452 ns
     - 108.9 ps, 0.452 ns
   * - Functional IR, VDD and VSS
     - 0.29%, 0.25%
     - 0.29%, 0.25%
   * - Shift IR at 1.25 times, VDD and VSS
     - 0.95%, 0.81%
     - 0.95%, 0.81%
   * - Power on the workload, slow corner
     - 64.899 mW
     - 64.900 mW
   * - Wire length, vias
     - 3,536,271 um, 297,801
     - 3,537,047 um, 297,856
   * - Nets rerouted, cells added, removed, moved, resized
     - n/a
     - 17, 0, 0, 0, 0
   * - Spares unused, in use
     - 690, 0
     - 686, 4 (and one tie holding a logic input)
   * - Placed cells: logic, spare, delay, tree
     - 35,282, 920, 1,868, 943
     - 35,286, 916, 1,868, 943

The fix's own goals held with room: slack fell by at most 0.9 ps (shift and capture hold at
the fast corner) against a bound of 20 ps, and rose by up to 2.5 ps elsewhere, where the
rerouted reset net ``net13977`` and the lengthened ``u_core/bist_done`` changed coupling. The
clock arrivals moved by at most 3.7 ps (``mac_div`` sinks at the slow corner), through the
coupling of the new wires to the tree's leaf nets, since no tree net was rerouted.

Failed or unchecked
-------------------

Run 19a's first edit failed sign-off's routing and DRC checks (seven Metal2 spacing
violations), as told above, and is not a release. Not run for release 2.1: the kit's extra DRC
rules, as for every release above 10,000 cells, crosstalk on the nets that the fix lengthened
(``_13230_`` from 162 to 232 um, ``_13737_`` from 5 to 82 um), and capture-mode current.
Run 20 later bounded that crosstalk (``runs/014_crosstalk_bound.rst``). An
aborted run that ends in the cycle of its clearing write cannot be reached over SPI, so the
bench does not cover it (Gavdos-DFR design review, section Release 2.1 metal fix). The spare
flip-flops stay unusable for a metal-only fix, because their clocks are tied low.
