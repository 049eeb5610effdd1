Run 17: functional ECO realign (release 1.1) on release 1.0's final database
=============================================================================

Release 1.1 changes one thing that software sees. A frame cut by ALIGN or INPUT_RESET
releases its region as before but is no longer counted in FRAMES_DISCARDED[c] and sets no
IRQ_STATUS bit, unless the symbol in the cycle of the cut is a framing error under the old
phase, which the cut masks and which then counts the frame once (design review row EC-1).
The ID register reads 0xDF02. The change is made as an ECO on release 1.0's routed and
filled database, and release 1.0's RTL, bench and flow stay as they are.

The ECO's RTL, model and bench are patches in ``eco/realign``, which ``make realign-src``
applies to a copy in ``build/realign/src``. ``make signoff`` rebuilds release 1.0 and then
runs these stages, each a make target:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Stage
   * - ``realign-synth``
     - The RTL patch on a copy of ``rtl/``, synthesized with release 1.0's settings as the
       flow variant ``realign``
   * - ``realign-plan``
     - ``eco/realign/dump_cones.tcl`` writes the fan-in cones of the 847 registers of the
       patched modules (the four frame states and the register block) from the
       resynthesized netlist. ``eco/realign/compare.tcl`` simulates them and release 1.0's
       routed cones on the same random register values and writes the patch.
   * - ``realign``
     - ``eco/realign/edit.tcl`` applies the patch to release 1.0's final database and routes
       what changed, incrementally
   * - ``realign-final``, ``realign-gds``
     - The flow's final stage and GDS in the variant ``realign``, then seal ring and fill
   * - ``signoff``
     - ``signoff run`` with ``signoff/gavdos_dfr_realign.toml`` and the eight own
       measurements on the ECO's final database (``scripts/signoff.sh``)

The patch
---------

Of the 847 registers compared, 14 have a changed cone: ``discard_pulse`` and
``discards_owed[1:0]`` of each channel's frame state, and ``cmd_rdata[1:0]`` of the
register block. Every other register's D pin has the same function in both netlists over
2,048 patterns, which also checks the comparison itself. ``compare.tcl`` mends the 14 at
cuts, inputs of gates that feed only changed registers and that the patch gives a new
value::

    cut _35042_:A takes routed _13156_, mends 1 registers with 0 new cells
    cut _34954_:B1 takes product {_13167_ _13919_}, mends 1 registers with 1 new cells
    cut _25118_:A2 takes new _05423_ 1, _25114_:A takes new _05423_ 0, mends 3 registers with 3 new cells
    cut _26324_:A _26330_:A2 takes new _06550_ 0, mends 3 registers with 3 new cells
    cut _25719_:A _25727_:A2 takes new _06006_ 1, mends 3 registers with 4 new cells
    cut _26926_:A _26930_:A takes new _07105_ 0, mends 3 registers with 5 new cells

ID bit 0 needs only a pin moved to another routed net. ID bit 1 takes one AND of two nets
of the read mux. Each channel's cut takes the resynthesized cone of ``cut_error`` (an
XNOR of the strobe with the code-0 decode and a NAND4 or NOR4 with the fill state, the
symbol's valid and the align command), three to five cells. The patch adds 16 cells and
moves 10 pins. It leaves no cell without a load and removes no logic cell. Before it is
written it is simulated on 65,536 other patterns against the resynthesized cones: with an
earlier seeding of the random values the first patch gave ID bit 1 a routed net that
matched on the 2,048 patterns but not on these, and the check set that choice aside.

The ECO is not metal-only. No routed net carries any of the new cut values, the layout has
no spare cells, and the patch leaves no gate free. An earlier RTL patch, which dropped the
cut from the count altogether, could be mended by ties alone (12 of 14 registers), but the
layout's only tie cells are tiehi cells holding lockup-latch resets 110 to 310 um away, and
the review showed that patch to be wrong (EC-1).

New cells take filler sites beside their cones, at most 6.8 um from the middle of the cells
that they connect. The 25 fillers under them are removed, the rest of each span is filled
again with 29 smaller fillers, and no other cell moves. Only the nets whose pins change are
routed again, with the 61 clock nets of the trunk's wide-wire rule: read back by the
router in place, 46 of them were left in pieces and extraction found them open (a first
trial), so they are routed afresh, as the last repair round of release 1.0 does.

The edit in run 17a, from its log::

    [INFO FLW-0950] realign: 105 nets to route
    [INFO DRT-0199]   Number of violations = 301.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Goals set from the patch before the run, in ``signoff/gavdos_dfr_realign.toml``:

.. list-table::
   :header-rows: 1

   * - Goal
     - Set from the patch
     - Run 17a
   * - ``cells_added``
     - at most 45 (16 cells, 29 fillers)
     - 45
   * - ``cells_removed``
     - at most 25 (fillers)
     - 25
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 105 (28 with changed pins, 16 new, 61 wide-wire clock nets)
     - 76
   * - Slack in every mode and corner
     - no worse than run 16 by more than 20 ps
     - see below

Runs 17a and 17
---------------

Run 17a is the ECO stages and ``signoff run`` with ``signoff/gavdos_dfr_realign.toml``,
from the committed scripts at 7e6fea7, on run 16's final database (release 1.0), in a
working tree, with six router threads. Run 17 is one ``make signoff`` from a clean checkout
at bf2a4d0 with eight threads, which rebuilds release 1.0 and the ECO and signs off both.

Run 17a gave SIGNOFF FAIL with 30 checks passed and only ``record`` failing, since
``runs/signoff.csv`` had no row for ``gavdos_dfr_realign`` until a run with ``--record``
wrote one. Among the 30: bench, gatesim (every run from four starts on the resynthesized
and the final netlist), coverage, mutants, equiv (the final netlist against the
resynthesized patched RTL), rtl (against the patched RTL), frozen, slack, electrical, ir,
drc and lvs. All eight own measurements pass on its final database.

``frozen`` keeps ports, clock tree, placement, pins, pin order and outline with no change.
Its figures count no fillers: 16 cells added, none removed, resized or moved, and 75 nets
rerouted, within the goals (45, 25, 0 and 105), which were set from the patch with the
fillers in.

Slack before and after, worst per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 16
     - Setup, run 17a
     - Hold, run 16
     - Hold, run 17a
   * - func, slow
     - +0.264274
     - +0.264265
     - +0.155884
     - +0.155884
   * - func, typical
     - +3.610621
     - +3.610602
     - +0.094609
     - +0.094609
   * - func, fast
     - +5.074416
     - +5.074404
     - +0.050166
     - +0.050169
   * - shift, slow
     - +0.324997
     - +0.328862
     - +0.362729
     - +0.362729
   * - shift, typical
     - +2.442951
     - +2.447456
     - +0.206023
     - +0.206023
   * - shift, fast
     - +3.545246
     - +3.549578
     - +0.072646
     - +0.067860
   * - capture, slow
     - +0.324997
     - +0.328862
     - +0.343611
     - +0.344515
   * - capture, typical
     - +2.442951
     - +2.447456
     - +0.192676
     - +0.193927
   * - capture, fast
     - +3.545246
     - +3.549578
     - +0.072646
     - +0.067860

The largest loss is 4.8 ps of hold in shift and capture at the fast corner, on the
shift-phase register's path to itself (``u_core/u_clock_reset/phase[0]``), whose clock
arrives over the wide-wire nets that were routed again. It is the worst path in both runs.

Other figures, run 16 and run 17a:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17a
   * - Functional IR drop, VDD and VSS
     - 0.30%, 0.24%
     - 0.30%, 0.24%
   * - Power at the slow corner
     - 64.84 mW
     - 64.84 mW
   * - Placed cells, cell area
     - 38,268, 675,196 um2
     - 38,284, 675,351 um2
   * - Wire length, vias
     - 3,518,435 um, 295,884
     - 3,520,161 um, 296,012
   * - Clock slew, port skew
     - 105 ps, 0.345 ns
     - 105 ps, 0.345 ns
   * - ``core_clk`` insertion and skew (``make clock-tree``)
     - 2.080 to 2.407 ns, 0.327 ns
     - 2.080 to 2.407 ns, 0.327 ns
   * - Scan groups in shift and capture
     - 0.223 to 0.378 ns
     - 0.222 to 0.383 ns
   * - Hold cells, utilization
     - 4.48%, 51.4%
     - 4.48%, 51.4%
   * - Shift IR at 1.25 times, VDD and VSS
     - 1.31%, 1.32%
     - 1.31%, 1.32%
   * - Chains, shift simulation, four-state reset, full-range BIST
     - pass
     - pass (ID 0xDF02 in the patched benches)
   * - Mutants, coverage
     - 90% and 90%, 100% and 98.7%
     - 90% and 90%, 100% and 98.7% (patched RTL and bench)

Run time of the ECO alone in run 17a: resynthesis 0.8 minutes, cones and patch 0.9, edit
with routing 3.6 at six threads, final stage 0.6, GDS with seal ring and fill 6.3, about
12 minutes, then its ``signoff run`` 28 minutes at seven jobs and the own measurements 7.

``make realign-views`` on run 17a's final database wrote release 1.1's views under
``build/views/realign``, and all 14 readbacks passed. Each SPEF file equals sign-off's net by
net (``make realign-views-spef-check``), the netlist's slack at the slow corner equals
sign-off's (+0.264 ns setup, +0.156 ns hold in func), the SDC files equal release 1.0's,
and the LEF and Liberty models differ from release 1.0's only in obstruction shapes and in
the fifth digit of some arcs.

Run 17
------

Run 17 is ``make signoff`` in a fresh clone at bf2a4d0 (tag 1.1), with an empty home folder
and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``NUM_CORES=8`` in the
environment. It took 140 minutes and ended with every step passing::

    SIGNOFF PASS gavdos_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gavdos_dfr_realign: 30 passed; not applicable: rebuilt, levels, faults, record
    18 passed, 0 failed

The 18 steps are, for each release, ``signoff run --record`` and the eight own
measurements: scan chains, shift simulation, four-state reset, clock insertion and skew,
hold buffers, utilization, shift IR and the full-range BIST simulation. Record is not applicable in a run that writes ``runs/signoff.csv``; the file
committed after the run holds run 17's figures of both configurations.

Release 1.0's final database of run 17 is bit-identical to run 16's (SHA-1 16e16d29), and
the patch that ``compare.tcl`` wrote equals run 17a's. Every figure of the ECO's sign-off
equals run 17a's: 16 cells added, none removed, resized or moved, 75 nets rerouted, setup
+0.264265 ns and hold +0.050169 ns worst, 0.30% and 0.24% of functional IR drop, 64.84 mW,
3,520,161 um of wire. Its own measurements: ``core_clk`` 2.080 to 2.407 ns with 0.327 ns of
skew, scan groups 0.222 to 0.383 ns, hold cells 4.48%, utilization 51.4%, shift IR 1.31% and
1.32%, chains 730 to 731, and the shift, four-state and BIST simulations pass.

.. list-table::
   :header-rows: 1

   * - Stage of run 17
     - Minutes
   * - Release 1.0: synthesis to routing, repair rounds, final stage, GDS with seal ring and fill
     - 64
   * - ECO: resynthesis, cones and patch, edit and routing, final stage, GDS with seal ring and fill
     - 13 (1, 1, 3, 0.1, 8)
   * - Release 1.0: ``signoff run``, own measurements
     - 25, 6
   * - Release 1.1: ``signoff run``, own measurements
     - 26, 6

``signoff run signoff/gavdos_dfr_realign.toml --release`` in the same clone afterwards, at
14 jobs, took 28 minutes::

    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS gavdos_dfr_realign: 31 passed; not applicable: rebuilt, levels, faults

Not run for release 1.1: ``make reports`` and ``make pictures`` (``runs/reports`` and the
pictures are release 1.0's, run 16), and the kit's extra DRC rules, which a release leaves
out above 10,000 cells. The INPUT_RESET form of review row EC-4 rests on the RTL only.
