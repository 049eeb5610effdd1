Release 2.0
===========

Release 2.0 is a new mask set of the chip on release 1.0's floorplan, pinout, clock
distribution, grid and constraints. Its RTL carries release 1.1's function, which release 1.1
had as an ECO (record ``runs/011_realign_eco.rst``), and the ID reads 0xDF03. Two things are
new in the layout. The 768 capture registers behind the SRAMs take ``test_mode`` as their scan
enable, so that no scan flop captures the unknown ``A_DOUT`` of the disabled macros (Gavdos-DFR
scan specification, section SRAM capture registers), and 46 clusters of spare cells stand in
the rows for later metal-only fixes (Gavdos-DFR specification, section Spare cells).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL, model, bench
     - Release 1.1's patches applied (``dfr_frame_state``, ``dfr_regs``, the model's frame
       accounting, the bench's new cases), ID 0xDF03 in the RTL, the bench and the four-state
       reset and BIST benches
   * - Scan stitch
     - ``SCE`` of the 768 capture registers from ``u_capture_scan_enable``, a buffer on the
       ``test_mode`` pad's net, instead of the registered shift state
   * - Clock repair hook
     - ``flow/scripts/spare_cells.tcl`` first, after the tree is fixed
   * - Repair rounds
     - The electrical step also buffers drivers over their Liberty capacitance, and rounds
       18 and 19 repeat it and route after the last routing round
   * - Checks
     - Chain check and scan description with both enables, shift simulation with no mask,
       ``make spare-cells``, utilization by kind of cell

Trial run 18a
-------------

Run 18a built the working tree from synthesis to a sealed GDS with 36 clusters, before the
cluster count was raised to 46. Three things came out of it.

The spare script had named each tie net after its tie cell. Written as Verilog, the netlist
then holds a wire and a cell of one name, and every check that reads it stopped::

    ERROR: Cannot add cell `\spare_formatter_0_tie_0' because a signal with the same name
    was already created

The tie nets are now ``spare_<cluster>_low_<n>``. With that name on a copy of release 1.1's
final database with spares added, sign-off's structure, crossings, equiv and gatesim
passed, and structure reported no spare as a constant output or unread input.

Sign-off's electrical check found one pin over its capacitance at the slow corner in every
mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout18920/X 304.5 fF (at most 300)

The ``sg13g2_buf_1`` drives a walker row bit of channel 3 from the centre band to the bank
registers below the south row, 500 um away. Round 11 had judged the net under its limit, and
the antenna diode that round 17 put on it took it over. The electrical step now also takes
drivers that the routed extraction shows over their Liberty capacitance, and rounds 18 and 19
repeat the step and route after round 17. Round 18 on run 18a's last database buffered that
net and four others over the slew limit.

The capture registers' enable tree came out at 150 buffers for 768 sinks, with no delay
cell, and slack, routing, clocks, antenna, DRC and LVS passed on run 18a.

Run 18
------

Run 18 is ``make signoff`` in a fresh clone at 419490b, with an empty home folder and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``NUM_CORES=8`` in the environment.
It took 109 minutes and ended with every step passing::

    SIGNOFF PASS gavdos_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    10 passed, 0 failed

The ten steps are ``signoff run --record`` and the nine own measurements: scan chains, shift
simulation, four-state reset, clock insertion and skew, hold buffers, utilization, spare
cells, shift IR and the full-range BIST simulation. Synthesis to detailed placement took 3
minutes, the clock distribution with the spares 1, global routing 6, detailed routing 15, the
19 repair rounds 39, the final stage with seal ring and fill 6, ``signoff run`` 31 and the own
measurements 7.

The stitch and the spare stage logged::

    [INFO FLW-0925] 768 SRAM capture registers take test_mode as scan enable
    [INFO FLW-0924] 5843 scan flops on 8 chains with 4 lockup latches
    [INFO FLW-0973] spare cells: 46 clusters, 690 spares of 8930 um2, 230 ties

and round 18 buffered six nets, all over the slew limit, none over capacitance alone::

    [INFO FLW-0952] _12978_: loads at 1.97 ns of slew, takes a buffer at the driver
    [INFO FLW-0953] 6 long nets buffered at their drivers

The shift simulation compared every bit with no mask::

    shift_sim: reset 5843 bits, flush 5843 bits, load 5843 bits, capture 5843 bits, 768 of them with SCE on test_mode
    shift_sim: 0 bit errors, 0 unknown bits, 0 SCE errors, 0 pulse errors, 0 SRAM enable errors, 0 reset errors
    SHIFT_SIM PASSED

The same bench on release 1.1's final database (run 17), whose chains the check reads with
``SCAN_ENABLE_RULE=release1``, fails on the 768 capture registers::

    shift_sim: 0 bit errors, 768 unknown bits, 0 SCE errors, 0 pulse errors, 0 SRAM enable errors, 0 reset errors
    SHIFT_SIM FAILED

The chain check fails on a copy with one capture register's ``SCE`` moved back to the scan
enable (``capture[17]$_DFF_PN0_ SCE is not driven from u_capture_scan_enable``), and
``make spare-cells`` fails on a copy with one spare input untied and one spare output loaded
(three findings).

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are those of run 17a, the ECO on run 16's database, which run 17
rebuilt bit for bit. Slack is the worst in each mode and corner (ns).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.1
     - Setup, 2.0
     - Hold, 1.1
     - Hold, 2.0
   * - func, slow
     - +0.264
     - +0.607
     - +0.156
     - +0.173
   * - func, typical
     - +3.611
     - +3.622
     - +0.095
     - +0.098
   * - func, fast
     - +5.074
     - +5.070
     - +0.050
     - +0.052
   * - shift, slow
     - +0.329
     - +0.663
     - +0.363
     - +0.358
   * - shift, typical
     - +2.447
     - +2.620
     - +0.206
     - +0.203
   * - shift, fast
     - +3.550
     - +3.647
     - +0.068
     - +0.092
   * - capture, slow
     - +0.329
     - +0.663
     - +0.345
     - +0.358
   * - capture, typical
     - +2.447
     - +2.620
     - +0.194
     - +0.203
   * - capture, fast
     - +3.550
     - +3.647
     - +0.068
     - +0.092

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Worst setup path, func, slow
     - ``read_bank[1]`` of channel 3 to the drain arbiter's ``credit_ok``
     - ``bist_addr[3]`` to ``bist_addr[8]``
   * - Recovery, removal
     - +2.423, +0.249 ns
     - +4.151, +0.261 ns
   * - ``core_clk`` insertion and skew (``make clock-tree``)
     - 2.080 to 2.407 ns, 0.327 ns
     - 2.090 to 2.442 ns, 0.352 ns
   * - ``mac_div`` divider, ``dmd_clk``, ``spi_sclk`` (latest)
     - 1.289, 2.096, 1.730 ns
     - 1.311, 2.181, 1.653 ns
   * - Scan groups in shift, all groups in capture
     - 0.222 to 0.383 ns, 0.383 ns
     - 0.216 to 0.362 ns, 0.363 ns
   * - Clock slew, port skew
     - 105 ps, 0.345 ns
     - 109 ps, 0.452 ns (``dmd_clk``, limit 1.172)
   * - Hold and delay cells
     - 1,851, 4.48% of the cell area
     - 1,868, 4.46%
   * - Utilization
     - 51.4%
     - 51.5%, 51.4% without the spares
   * - Cells by kind (``make utilization``)
     - 35,498 logic, 1,851 delay, 935 tree, 38,284 in all
     - 35,282 logic, 920 spare (690 spares, 230 ties), 1,868 delay, 943 tree, 39,013 in all
   * - Synthesized cells, logic cells
     - 30,270, 27,480
     - 30,322, 27,528
   * - Functional IR, VDD and VSS
     - 0.30%, 0.24%
     - 0.29%, 0.25%
   * - Power at the slow corner
     - 64.84 mW
     - 64.90 mW
   * - Shift IR at 1.25 times, VDD and VSS
     - 1.31%, 1.32% (31.8 mW in the worst period)
     - 0.95%, 0.81% (33.2 mW)
   * - Capture bits masked or unknown in the unload
     - 768
     - 0
   * - Spare cells
     - none
     - 46 clusters, 690 spares, 1.98% of the layout's 34,824 logic cells (antenna diodes aside)
   * - Wire length, vias
     - 3,520,161 um, 296,012
     - 3,536,271 um, 297,801
   * - Mutants, coverage
     - 90% and 90%, 100% and 98.7%
     - 90% and 90%, 100% and 98.7%

Setup gained 0.34 ns in func and test modes. The netlist was synthesized again and placed
afresh, and the drain credit loop, release 1.1's worst path, came out shorter. This gain was
not designed and a later placement need not keep it. Every mode and corner holds release
1.1's setup and hold but three, on different paths of a new placement. Setup in func at the
fast corner is 4 ps lower (+5.070 ns), and hold in shift at the slow and typical corners is 5
and 3 ps lower (+0.358 and +0.203 ns).

Clock insertion rose by 35 ps and skew by 25 ps, within 3.5 and 0.6 ns. The latest sink is
again a capture register of channel 3, bank 2, at the south-east end of the south channel. Its
leaf net is shorter than in release 1.1 (67 against 235 um of half-perimeter), so the 35 ps
come from the branch above it, whose repeaters and leaf buffers the distribution script
places from the new sink positions. No spare stands within 150 um of that leaf buffer. The
port skew of ``dmd_clk`` rose from 0.345 to 0.452 ns for the same reason, within its limit of
1.172 ns.

Shift power in the worst period rose by 1.4 mW, while the worst shift drop fell to 0.95% and
0.81%. The spares and the rebuilt placement moved the densest switching away from the grid's
weakest point. Capture current is not measured, as in release 1.1.

``signoff run --release`` in run 18's clone afterwards, at ten jobs, took 27 minutes and passed::

    SIGNOFF PASS gavdos_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with record among them (20 of 20 figures within 2% of ``runs/signoff.csv``).

Views, reports and pictures
---------------------------

``make views`` in run 18's clone wrote the hand-off views, and all 14 readbacks passed. Each
SPEF file equals sign-off's net by net (``make views-spef-check``), with 38,654 nets and
673.959 pF at the slow corner. The netlist's slack equals sign-off's in every mode and corner.
The readback counts 736 open outputs, the unloaded outputs of the spares (690 cells, two on
each flip-flop). ``make reports`` (``runs/reports``), ``make pictures``, ``make spare-map``
(``runs/spare_cells.png``, ``doc/spare_cells.rst``) and ``make scan_chains``
(``doc/scan_chains.rst``) were run on the same database.

Not checked
-----------

The kit's extra DRC rules were not run, as for a release above 10,000 cells. Capture current
and IR in capture mode are not measured. The spares were placed and checked, but no fix has
been made with them, and ``eco/edit.tcl`` does not use them yet.
