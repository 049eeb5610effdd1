=============================
Gavdos-DFR integration notes
=============================

Gavdos-DFR is delivered as one flat die, ``gavdos_dfr``, with its pad ring, seal ring and
fill. The pins, registers and bus timing are given in the Gavdos-DFR interface
specification. These notes cover what the board and the software must do around them, and
the views that are handed over for integration.


Release
=======

Release 3.1 is a new layout of release 3.0's RTL and constraints, whose core ring meets the
kit's wide-line spacing on TopMetal2. Release 3.0 is a new mask set on release 2.0's floorplan,
pinout, clock distribution and grid. Its RTL carries release 2.1's function, FRAME takes a
lower K only while all four channels are in reset and resets to K = 1, ``spi_csn`` clears
``spi_miso`` at once, and ID reads 0xDF05 (Gavdos-DFR interface specification, section
Releases). Its constraints also time the scan enable, ``scan_en`` and ``rst_n`` in the test
modes and the falling-edge window of ``dmd_valid``. Release 3.1 has the same logic and ID.
Run 22, ``make signoff`` from a clean checkout, built and signed it off (record
``runs/016_release_3_1.rst``). Release 3.0's GDS breaks rule TM2.bR at two places along the
core ring and is replaced by release 3.1's.

Each release is built from the commit that its signed-off run was made at. A fresh clone holds
branch main and no tags, so a release is checked out by its commit, for example
``git checkout b554026``. A tag can be made on that commit where a name is wanted, for
example ``git tag 2.1 b554026``. Commits after a release's commit add its record, reports,
pictures, documents and later measurements, and none changes how a database or GDS is built.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 12 56

   * - Release
     - ID
     - Commit
     - Run
     - Content
   * - 1.0
     - 0xDF01
     - df5e635
     - 16
     - The chip
   * - 1.1
     - 0xDF02
     - bf2a4d0
     - 17
     - Functional ECO ``realign`` on release 1.0's final database
   * - 2.0
     - 0xDF03
     - 419490b
     - 18
     - New mask set with release 1.1's function, known capture behind the SRAMs, spare cells
   * - 2.1
     - 0xDF04
     - b554026
     - 19
     - Metal-only fix ``bist_end_irq`` on release 2.0's final database
   * - 3.0
     - 0xDF05
     - e6385f3
     - 21
     - New mask set with release 2.1's function, the FRAME rule and the ``spi_miso`` clear
   * - 3.1
     - 0xDF05
     - 9deec0c
     - 22
     - New layout of release 3.0's RTL with the core rings 5 um apart

At commit b554026, and up to f75f422, the flow builds release 2.0 from the same files as at
419490b, and then release 2.1, whose patches and configuration stay in ``eco/bist_end_irq/``.
From release 3.0 on the flow builds the current release alone, and release 2.1's patches no
longer apply to the RTL.


Board
=====

The pinout keeps the earlier part's sides. The demodulator bus and its forwarded
``dmd_clk`` enter on the west edge, the MAC bus and ``mac_clk`` leave on the east edge, and
SPI, reset, interrupt and the two test pins are on the south edge. ``core_clk`` enters at
the first pad from the northwest corner. The five VDD and five VSS core pads must all be
connected, since the static IR budget counts on every one of them as a source.

``test_mode`` and ``scan_en`` must be tied low on the board. Every output drives 10 pF at the
specified delay through ``sg13g2_IOPadOut16mA``.


Start-up
========

1. Hold ``rst_n`` low with ``core_clk`` running for at least four core cycles.
2. Release ``rst_n``. Each clock domain leaves reset after two edges of its own clock. The SPI
   domain needs two ``spi_sclk`` rising edges with ``spi_csn`` high before the first
   transaction is accepted.
3. Read ID to check the SPI link. Releases 3.0 and 3.1 read 0xDF05, release 2.1 0xDF04,
   release 2.0 0xDF03, release 1.1 0xDF02 and release 1.0 0xDF01.
4. Write FRAME and CHANNEL_CONFIG, then IRQ_ENABLE. On releases 3.0 and 3.1 the reset values
   give K = 1, C = 2, R = 32 and T = 0, so the write of K after reset is always taken.
   Earlier releases reset to K = 32.
5. Each channel waits for its next strobe, which becomes interval 0 of its first frame.
   ALIGN moves a channel's frame phase to its next strobe where the demodulator's frame
   start is known to software.

A configuration change takes effect at each channel's next frame. K is shared by the four
channels, because a K per channel lets a short-frame channel be starved by round robin. On
release 3.0 a lower K is taken only while all four channels are in reset: set
CHANNEL_RESET[3:0], wait until STATUS shows the four channels in reset, write FRAME and clear
CHANNEL_RESET. Frames held by the channels are lost in that reset. A higher K is taken at any
time.


Resets in operation
===================

Each of INPUT_RESET, CHANNEL_RESET[3:0] and OUTPUT_RESET resets its part alone. Software sets
the bit, waits until STATUS shows the reset as effective, and then clears it. The drain-side
resets take effect only at a mini-slot boundary, so the MAC never receives a cut mini-slot,
and the demodulator is never held: symbols for a part in reset are dropped and counted.


Memory test
===========

The BIST is started over SPI while all four channels are held in reset. BIST_LAST_ADDR sets
the last row tested (1023 for the full range, which takes about 30 core cycles per row).
When BIST_STATUS shows done, the four 64-bit signatures are read from BIST_SIGNATURE and
compared with the fault-free values, which the reference model in ``model/`` computes for any
row range. On releases 2.1 and 3.0 ``irq`` (with IRQ_ENABLE[9]) signals the end of every
run, an aborted one too. On earlier releases it signals a completed run only, so software that may
abort a run must poll BIST_STATUS.


Scan
====

The scan architecture, chain table and test protocol are given in the Gavdos-DFR scan
specification. The scan description for the tester is written from the final database by
``scripts/scan_description.tcl``.


Hand-off views
==============

The views are written from the final database and layout of the flow variant ``eco``, the
result of the repair rounds on the routed database, with the seal ring and fill that
``make gds`` adds to the streamed layout. ``make views`` writes them under ``build/views`` and
reads every one back. None of them is committed.

.. code-block:: sh

   make gds
   make views

The target runs no flow step. It stops with a message when the final database or the layout
is missing, when the layout has no seal ring and fill, or when the layout is newer than its seal
ring and fill. The last case arises because the flow's own ``gds`` step writes the unfilled
layout over the filled one. Each tool session runs with three threads, so ``make views`` is
run without ``-j``. From an empty output folder it takes about 6 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Variable
     - Use
   * - ``VIEWS_FINAL``
     - Folder of ``6_final.odb`` and ``6_final.gds``, by default
       ``build/orfs/results/ihp-sg13g2/gavdos_dfr/eco``
   * - ``VIEWS_OUT``
     - Output folder, by default ``build/views``
   * - ``VIEWS_THREADS``
     - Threads for each OpenROAD and OpenSTA session, by default 3
   * - ``VIEWS_SIGNOFF_SPEF``
     - Sign-off's parasitics folder for ``make views-spef-check``, by default
       ``build/signoff/gavdos_dfr/parasitics``


Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Written by
   * - ``gavdos_dfr.gds``
     - Layout with seal ring and fill, the file that sign-off reads
     - Copy of ``6_final.gds``
   * - ``gavdos_dfr.v``
     - Netlist without supplies and physical cells
     - ``write_verilog -remove_cells``
   * - ``gavdos_dfr.pg.v``
     - Netlist with supply ports, supply pins and every physical cell
     - ``write_verilog -include_pwr_gnd``
   * - ``gavdos_dfr.lef``
     - Abstract: outline, pins on their bond pads, obstructions
     - ``write_abstract_lef``
   * - ``gavdos_dfr_<corner>.spef``
     - Parasitics at each of the three corners
     - ``flow/scripts/eco_extract.tcl``
   * - ``gavdos_dfr_<mode>.sdc``
     - Constraints of ``func``, ``shift`` and ``capture``
     - ``write_sdc``
   * - ``gavdos_dfr_<corner>.lib``
     - Timing model in ``func`` at each of the three corners
     - ``write_timing_model``
   * - ``readback.log``
     - Summary of the readbacks
     - ``make views``

The scripts are in ``scripts/views`` and the rules in ``scripts/views.mk``. The output
folder also holds the tools' logs (``logs``) and the files that the views are made from
(``work``: the SRAM Liberty copies, the constraints of the timing models and the readback
wrappers).


Corners
-------

The corners are those of sign-off. The standard cells and the SRAM are read from the ORFS
platform, and the pads from the kit.

.. list-table::
   :header-rows: 1
   :widths: 20 22 24 22 12

   * - Corner
     - Standard cells
     - Pads
     - SRAM
     - Wire C
   * - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - 1.00
   * - ``fast_1p32V_m40C``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The SRAM views give ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a picofarad library. The
views read a copy with 0.064 pF, as the flow and sign-off do. The SRAM has a typical view of
its own, so the typical model's SRAM arcs come from characterised data and are no estimate.
Its fast view is characterised at -55 °C, the kit's only fast view of this macro.


Layout
------

``gavdos_dfr.gds`` is ``6_final.gds`` of ``VIEWS_FINAL``, copied once ``make gds`` has added
the seal ring and the fill. Both lie flat in the top cell ``gavdos_dfr``: the seal ring on
EdgeSeal (39/0) and the fill on datatype 22 of the fill layers.


Netlists
--------

``gavdos_dfr.v`` holds every cell with a timing view. The physical cells are removed by their
LEF class: bond pads (COVER), pad-ring corners and fillers (PAD SPACER), and fillers and
decaps (CORE SPACER). Antenna diodes, tie cells and the spare cells stay, because the diodes
load their nets and their pins are in the SPEF, and a later fix connects the spares. The spare
cells' outputs are unconnected, so each is a driver without parasitics.

``gavdos_dfr.pg.v`` adds the supply ports ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` and keeps
every cell. The kit's standard-cell Liberty has no ``pg_pin`` groups, so OpenSTA reports each
supply connection of this netlist as an unknown pin (warning 201) and the pad-ring cells and
bond pads as black boxes (warning 198). Timing is therefore read from ``gavdos_dfr.v``, and
``gavdos_dfr.pg.v`` serves the tools that need the supplies and the physical cells, such as LVS.

Instance names are flat and hold the hierarchy with ``/``. They are escaped in Verilog and
match the SPEF and SDC names.


Abstract
--------

``gavdos_dfr.lef`` is a CLASS BLOCK macro of the die's outline, 3,436 by 3,436 µm. Each signal port has one pin on
its bond pad, and each supply port has one PORT on each of its bond pads. The pins are the
70 µm squares of the pads' top layer, TopMetal2, and each of the 75 pin rectangles of run 18
coincides with a bond pad. The supply pins carry ``USE POWER`` or ``USE GROUND`` with
``DIRECTION INPUT``, as the database holds them. The obstructions cover the shapes on Metal1 to
TopMetal2, written without the tool's bloat options.


Parasitics
----------

The SPEF is extracted by ``flow/scripts/eco_extract.tcl``, the extraction of the repair
rounds, which matches sign-off's. It sets the cut resistances from the technology LEF
(20 to 22 ohm, 4 and 2.2 ohm on the top vias) and runs OpenRCX with the platform's rules,
which are the same file as the kit's. Its output is the typical SPEF (``C_UNIT 1 PF``). The
slow and fast files are copies in which ``C_UNIT`` is 1.12 and
0.88 PF, as sign-off scales its one extraction.

Some drivers have no parasitics: the input ports and the output pads' ``pad`` pins, whose
nets end on the bond pad with no wire. In run 12b the tree builder's dummy loads
(``clkload*``), which drive nothing, had none either; the built distribution has no such
cells.

``make views-spef-check`` compares each corner's SPEF with sign-off's, net by net, once
sign-off has run on the same database. It fails if a net is missing in either file or if the
total capacitance differs by more than 1%.


Constraints
-----------

Each mode's SDC is read in a session of its own on the final database, as sign-off reads it
after the clock tree: ``::clock_tree_built`` is set, the committed ``func.sdc``, ``shift.sdc`` or
``capture.sdc`` is sourced from the project's root, and every clock is propagated. The
result is written with six digits, because four give the core period as 9.7656 ns. The
written files source neither the sign-off command's SDC helper nor the project's SDC files. The port budgets
count from the ``core_clk`` pin edge and have no reference pins, so one file serves every
corner. The files keep the board model of the committed constraints, ``sg13g2_buf_4`` at
every input and 10 pF at every output.


Timing models
-------------

The models hold mode ``func``. Each corner's model is written in a session that loads that
corner's Liberty and SPEF alone. With several corners loaded, the fast model takes the slow
corner's clock-to-output and hides hold misses at the top. On run 12b, a fast model written
in a session with the slow corner also loaded gave ``irq`` 5.764 ns at 1 pF, against 2.581 ns
in a session of its own and 5.879 ns in the slow model.

The models are written from the ``func`` SDC view with two changes. ``set_driving_cell`` is
left out, because ``write_timing_model`` counts the clock port's driving cell into every arc.
The forwarded clock ``mac_clk`` and its output delays are also left out, because the tool
writes arcs from the ``mac_clk`` output to itself, which OpenSTA refuses (warning 1212). The
MAC bus is launched by ``mac_div``, a clock generated inside the chip, and the tool makes arcs
only from clocks defined on ports. The models therefore hold no arcs for ``mac_clk``,
``mac_data``, ``mac_valid`` and ``mac_sop``, and the MAC bus must be timed from the netlist,
SPEF and SDC views.

Each model holds 78 arc sets: 36 setup and 32 hold arcs at the inputs, the clock-to-output
arcs of ``irq`` (from ``core_clk``) and ``spi_miso`` (from ``spi_sclk``), and the minimum and
maximum insertion of the clock ports. ``rst_n`` has setup arcs against the three clocks from
its bound into the reset synchronizers. Besides their ``dmd_clk`` arcs, ``dmd_data[2]`` to
``dmd_data[5]`` and ``dmd_data[7]`` have setup and hold arcs against ``core_clk`` and
``dmd_data[1]`` a setup arc against ``spi_sclk``. These come from the chain heads' ``SCD``
pins, which ``func`` never samples and bounds by one ``dmd_clk`` period. ``test_mode`` and
``scan_en`` are held at 0 and have no arcs.

Note the following when the models are used (the figures in this list are from run 12b's
models, whose ``irq`` arc was 0.5 ns longer than run 16's):

- The arcs start at an ideal edge at the pin. At the slow corner, the sign-off driver
  ``sg13g2_buf_4`` makes the ``irq`` clock-to-output 0.31 ns later in the flat analysis.
- The clocks must be propagated. With ideal clocks OpenSTA takes the clock ports' insertion
  out of the arcs again, and ``irq`` reads 3.27 ns in place of 7.54 ns at the slow corner.
- The arcs carry no derate. A flat analysis of the model constraints at the slow corner gives
  ``irq`` at 10 pF as 7.920 ns late and 6.837 ns early with the 5% derates, and the model gives
  7.543 ns (7.920 / 1.05) and 7.204 ns. The integrator's own derates must be applied.


Readback
--------

Every view is read once into the tool an integrator would use, and ``make views`` fails if a
readback fails, if its tool reports a warning or an error, or if its log lacks the readback's
own result line.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - View
     - Tool
     - Read and judged
   * - Layout
     - KLayout
     - Top cell, cells, layers and bounding box. Fails unless ``gavdos_dfr`` is the only top
       cell and its top cell holds seal ring and fill shapes.
   * - Abstract
     - OpenROAD
     - ``read_lef`` after the platform's technology, pad and bond-pad LEFs, and lists the pins and
       obstructions. Fails on a pin shape off the bond pad's top layer or outside the outline,
       a pin without a shape, no power or no ground pin, or no obstruction.
   * - Netlists
     - OpenSTA
     - Each netlist with the corner's Liberty, SPEF and SDC: ``report_checks``,
       ``report_tns`` and ``report_parasitic_annotation``. ``gavdos_dfr.v`` is read in
       every mode at every corner, ``gavdos_dfr.pg.v`` in ``func`` at the slow corner. Fails
       on a loaded net without parasitics other than the three kinds above.
   * - Timing models
     - OpenSTA
     - Each model linked in a wrapper that instantiates ``gavdos_dfr``, with the three
       clocks propagated and asynchronous, zero input and output delays and 10 pF loads.
       Fails unless ``irq`` has its clock-to-output arc.

The figures below are the readback of run 18's final database and layout, the database of
release 2.0 (``make views`` in run 18's checkout).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Run 18
   * - Layout
     - Top cell ``gavdos_dfr`` alone, 251 cells, 57 layers, bounding box 0 to 3436 µm in x
       and y, 24 seal ring shapes, fill on nine layers
   * - Abstract
     - 3436 by 3436 µm, 51 pins on TopMetal2: 21 signal inputs, 26 outputs, ``VDD`` and
       ``VSS`` on 5 pads each, ``IOVDD`` and ``IOVSS`` on 9 pads each, and 14,928
       obstruction rectangles on Metal1 to TopMetal2
   * - ``gavdos_dfr.v``
     - 39,100 instances of 61 cells, all with Liberty. 783 drivers without parasitics: 21
       input ports, 26 output pads and the 736 open outputs of the spare cells
   * - ``gavdos_dfr.pg.v``
     - 305,153 instances of 73 cells, 342 of them without Liberty (75 bond pads, 4 corners,
       263 pad fillers). 787 drivers without parasitics, the four supply ports added
   * - SPEF
     - 38,654 nets, 673.959 pF at the slow corner, 601.749 pF typical, 529.539 pF fast. Each
       file equals sign-off's SPEF of run 18 net by net (``make views-spef-check``)
   * - Models
     - 78 arc sets each. ``irq`` at 10 pF, from ``core_clk``: 6.694 to 7.026 ns slow,
       4.015 to 4.430 ns typical, 2.717 to 3.117 ns fast

Timing of ``gavdos_dfr.v`` with the SDC and SPEF views, worst slack in ns. The max column
takes setup, recovery and path-delay checks together, the min column hold and removal.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Mode
     - Corner
     - Max
     - Max TNS
     - Min
   * - func
     - slow
     - 0.607
     - 0
     - 0.173
   * - func
     - typical
     - 3.622
     - 0
     - 0.098
   * - func
     - fast
     - 5.070
     - 0
     - 0.052
   * - shift
     - slow
     - 0.663
     - 0
     - 0.358
   * - shift
     - typical
     - 2.620
     - 0
     - 0.203
   * - shift
     - fast
     - 3.647
     - 0
     - 0.092
   * - capture
     - slow
     - 0.663
     - 0
     - 0.358
   * - capture
     - typical
     - 2.620
     - 0
     - 0.203
   * - capture
     - fast
     - 3.647
     - 0
     - 0.092

These equal sign-off's worst setup and hold of run 18 in every mode at every corner, to the
rounding of the readback. The ``gavdos_dfr.pg.v`` readback gives the same ``func`` slacks at
the slow corner.

The readback does not check everything. The layout was not run through DRC or LVS, which
sign-off does on its own files, and neither netlist was compared with sign-off's netlist or
the RTL. The abstract was read by OpenROAD alone and was not placed in a package or board
flow. The timing models were compared with the flat analysis at the ``irq`` arc only, and
hold no ``shift`` or ``capture`` mode.


Functional ECOs
===============

A functional fix can be made on a signed-off database instead of a new run of the flow.
The patched RTL is resynthesized, the fan-in cones of the registers in the changed modules
are compared with those of the start database, and only the registers whose cones differ
are mended. The new gates are then either placed as new cells in filler sites beside the
logic they serve, or made from the start database's spare cells in the metal layers alone.
Only the nets whose pins change are routed again. The tools are in ``eco/`` and the make
targets in ``eco/fix.mk``.

.. list-table::
   :header-rows: 1

   * - Tool
     - Purpose
   * - ``eco/cones.tcl``
     - Procedures shared by the other three tools, which trace cones and evaluate cell
       functions from the Liberty files.
   * - ``eco/dump_cones.tcl``
     - Writes the fan-in cones of the changed modules' registers from the resynthesized
       netlist.
   * - ``eco/compare.tcl``
     - Simulates both sets of cones on the same random register values, finds the changed
       registers and writes the patch plan with its cuts and new cells. The plan is checked
       on fresh patterns before it is written.
   * - ``eco/edit.tcl``
     - Applies the plan to the start database with new cells in filler sites and reroutes the
       touched nets.
   * - ``eco/spares.tcl``
     - Makes the plan's gates from spare cells and routes the changed nets in metal only
       (section Metal-only fixes).
   * - ``eco/wires.tcl``, ``eco/masks.tcl``
     - List every signal wire shape of two databases and give, by layer, the shapes that a fix
       removed and added (``make fix-masks``).
   * - ``eco/coupling.py``, ``eco/crosstalk.tcl``
     - Scale the coupling capacitance on a fix's changed nets and time each mode and corner
       with it (``make fix-crosstalk``).

The patterns are no proof of equivalence. Every fix must pass sign-off, whose equivalence
check compares the edited netlist with the resynthesized RTL.

Layout of a fix
---------------

A fix has a short name (for example ``realign``), which is given to make as ``FIX``. Its
inputs are in ``eco/<fix>/`` unless ``FIX_DIR`` names another folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change. It is required, and it is the only patch applied for resynthesis,
       because a change of the testbench must not move the layout.
   * - ``model.patch``, ``bench.patch``, ``scripts.patch``
     - Optional changes to the model, the testbench and the simulation benches under
       ``scripts/``, applied with the RTL patch to the copy that sign-off reads.
   * - ``modules.tcl``
     - Sets ``eco_prefixes``, the instance paths of the changed modules (for example
       ``u_core/u_regs/``). Only registers under these paths are compared.
   * - ``settings.mk``
     - Optional make settings of the fix. ``FIX_EDIT = spares`` selects the metal-only edit,
       ``FIX_SPARE_DISTANCE`` the farthest spare in micrometres from a gate's loads (250 by
       default), and ``FIX_TOP_LAYER`` the top layer of the new wires (Metal5 by default).

Each fix also has its own sign-off configuration, ``signoff/gavdos_dfr_<fix>.toml``. It
includes the locked limits and the common configuration unchanged, and it reads the design
from the patched copy (``build/fix/<fix>/src/design.json``) and the layout from the flow
variant ``<fix>``. Its ``[frozen]`` table names the start database and keeps ports, clock
tree, placement, pins, pin order and outline, and for a metal-only fix also the base layers
and every layer that the new wires do not reach. Its goals are its own. They bound the
cells added, removed, moved and resized and the nets rerouted, set from the edit's report,
and the slack in every mode and corner against the start database.

New cells are named ``<fix>_<n>`` and the fillers that refill their rows
``FILLER_<fix>_<n>``. ``FIX`` must not be ``base`` or ``eco``, because the fix writes its
own flow variant of that name.

Make targets
------------

The targets are run in this order, and ``signoff run signoff/gavdos_dfr_<fix>.toml`` follows
``fix-gds``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``fix-src``
     - The patches applied to a copy of ``rtl/``, ``model/``, ``tb/`` and ``scripts/``
       under ``build/fix/<fix>/src``, with a ``design.json`` that names the patched sources.
   * - ``fix-synth``
     - The RTL patch alone on a copy of ``rtl/``, resynthesized with the flow's settings in
       the flow variant ``<fix>``.
   * - ``fix-plan``
     - The cones and the plan, in ``build/fix/<fix>/plan.txt``, and the report for a reader
       in ``plan.rpt``.
   * - ``fix-edit``
     - The plan applied and routed, written as the variant's ``6_1_fill.odb`` with the start
       database's constraints. For a metal-only fix, ``build/fix/<fix>/spares.rpt`` gives the
       spare that makes each gate and the nets routed.
   * - ``fix-final``
     - The flow's final stage on the variant.
   * - ``fix-gds``
     - Seal ring and fill, as for the release.
   * - ``fix-views``
     - The hand-off views under ``build/views/<fix>``, each read back once.
       ``fix-views-spef-check`` compares their SPEF files with sign-off's.
   * - ``fix-masks``
     - The signal-wire layers that the fix changed, in ``build/fix/<fix>/masks.txt``.
   * - ``fix-crosstalk``
     - A static bound on crosstalk at the changed nets, one report a mode and corner in
       ``build/fix/<fix>/crosstalk`` (section Crosstalk bound).

The start database is the final database of the flow's repair variant
(``build/orfs/results/ihp-sg13g2/gavdos_dfr/eco/6_final.odb``). Another one can be given as
``FIX_START``, with its constraints beside it under the same name. The patches are applied
to the project tree unless ``FIX_TREE`` names another tree, which must hold the RTL that the
start database was built from.

Crosstalk bound
---------------

Sign-off times each coupling capacitor as a capacitor to ground, so the new wires of a fix can
change a neighbour's delay by more than its figures show. ``make fix-crosstalk`` bounds this
for the nets that the fix routed. The final database is extracted as the repair rounds extract
it, with coupling capacitors, and the wire capacitance is scaled as sign-off scales it (1.12 at
the slow corner, 0.88 at the fast one). Each coupling capacitor with an end on a changed net is
then written at twice its value, for a neighbour that switches the other way, and at zero, for
one that switches with it. Every mode is timed at both corners, one mode and corner a session,
with the unscaled extraction and with each of the two scaled ones.

The bound passes when the design's worst setup and hold slack stay at or above 0 ns under both
scalings, and so does every path through a changed net or through a neighbour with 0.5 fF or
more of coupling to one. The reports give these paths' slack, the largest change of a clock
arrival and the design's slack for each scaling. A path whose data net slows while its clock
net speeds up is not formed, and glitches on quiet nets are not judged.

Release 1.1
-----------

Release 1.1 was made in this way, as the fix ``realign`` on release 1.0's final database.
Its patches and ``modules.tcl`` are kept at commit bf2a4d0 under ``eco/realign/`` and can be
read with ``git show bf2a4d0:eco/realign/rtl.patch``. Release 2.0 carries release 1.1's change
in its RTL, so these patches no longer apply to the project tree. To rebuild the fix, they are
copied into a folder given as ``FIX_DIR``, ``realign_prefixes`` in ``modules.tcl`` is
renamed ``eco_prefixes``, and ``FIX_TREE`` names a tree of commit df5e635 (release 1.0). On
those inputs the tools give release 1.1's plan exactly, with the new cells in filler sites
(``FIX_EDIT = cells``, the default).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Registers compared, changed
     - 847, 14
   * - Changed registers
     - ``discard_pulse`` and ``discards_owed[1:0]`` in each channel's frame state,
       ``cmd_rdata[1:0]`` in the register block
   * - Cuts, cells added
     - 6, 16
   * - Nets rerouted
     - 75

Metal-only fixes
----------------

From release 2.0 the rows hold 46 clusters of spare cells (Gavdos-DFR specification,
section Spare cells). With ``FIX_EDIT = spares``, ``eco/spares.tcl`` makes each new gate of
the plan from a free spare, whose output drives nothing and whose inputs are all on a tie
net. A spare fits a gate when its function, with each input left on the tie-low net or
given one of the gate's inputs, equals the gate's truth table. An unused NAND or AND input is
therefore joined to a used input, since the clusters hold tie-low cells only. A constant 0
is taken from a cluster's tie cell with room for the load, and a constant 1 from a spare
inverter whose input stays tied. The gates are taken loads first, so that a gate driving
another new gate is placed by that gate's spare. For each gate the cluster nearest the
middle of its loads that has a fitting spare is chosen, and in it the spare with the fewest
inputs, then the fewest rewired pins. The stage fails with a message, and changes nothing,
when the nearest fitting spare is farther than ``FIX_SPARE_DISTANCE``. The spare flip-flops
are never used, because their clocks are tied low and a clocked flop would change the tree.

The edit moves pins only. A spare's inputs leave their tie net for the gate's nets, and its
output drives the gate's loads. A net that is left with its driver alone, such as the
output of a gate that the patch cut from its only load, is removed and that output is left
open. The nets whose pins changed are routed from scratch on Metal2 to ``FIX_TOP_LAYER``.
Every other signal net is held, with its wires copied as special wires, which both routers
take as fixed shapes. Its own wiring is set aside and put back unchanged after routing. A
held wire that crosses the only access of a spare pin gives a short that the router cannot
mend, because the pin had no net when the layout was routed. The stage then writes those
nets to ``crossed.txt`` and fails, and make runs it a second time with them routed as well.
The second try is a new session, because the detailed router keeps its view of the design
from one run to the next within a session. Antennas are mended by layer changes
(``repair_antennas -jumper_only``), since a diode would be a new cell, and the stage fails if
one is left.

The measurement ``make spare-cells`` reads the fix's ``spares.rpt`` through
``SPARE_FIX_MAP``. A spare in use must be named there and have every input on a net, and a
tie may hold a pin outside its cluster only when the report names it. ``make spare-map``
gives the used spares a column in the specification's table and marks them on the map.

Release 2.1 was made in this way, as the fix ``bist_end_irq`` on release 2.0's final
database. Its patches, ``modules.tcl``, ``settings.mk`` and sign-off configuration
(``signoff.toml``, which stood in ``signoff/`` as ``gavdos_dfr_bist_end_irq.toml``) stay in
``eco/bist_end_irq/``. They run at commit f75f422, where ``make signoff`` builds release 2.0
and then the fix, and CI applies the patches and runs the fix's sign-off on lock, design and
bench. Release 3.0 carries the change in its RTL, so the patches no longer apply to the
project tree.
