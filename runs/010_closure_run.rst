Runs 15 and 16: make signoff from a clean checkout with the designed clock distribution
=========================================================================================

Runs 15 and 16 are ``make signoff`` in a fresh clone of the repository, with an empty home
folder and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``NUM_CORES=8`` in
the environment. They are the first whole runs with the clock distribution built by
``flow/scripts/clock_distribution.tcl`` (Gavdos-DFR specification, section Clock
distribution), the 3,436 um die, ``rst_n`` timed in func only as the crossing into the reset
synchronizers and held constant in the test modes, and none of the reset and ``irq``
workarounds of run 12b.

* Run 15, at commit 4b2b004, was stopped in its last repair round, once the rounds had shown
  a hold miss at the MAC bus outputs that they could not mend (below).
* Run 16, at commit df5e635, adds the repair step for it and is one uninterrupted
  ``make signoff``.
* Run 15b replayed run 15's round 11 database through rounds 12 to 17 of df5e635, and
  sign-off's timing and layout checks and the project's clock, hold-buffer, utilization,
  chain and shift measurements read its final database while run 16 was still routing. Run
  15's and run 16's round 11 databases are the same file (SHA-1 ea4ee03d), since nothing
  that the stages up to round 11 read differs between the two commits.

Tree stage and global routing
-----------------------------

Run 15 and run 16 give the same figures up to round 11 of the repair rounds. The distribution script built a trunk of four buffers, 21 feeds and 926 tree cells::

    [INFO FLW-0961] clock distribution: trunk of 4 buffers, 21 feeds, 926 tree cells, root at 1718.16 1718.01 um

``make clock-tree`` at the slow corner with derates off, on the tree-stage database (placement
estimates) and on the globally routed database (``CLOCK_TREE_ROUTE=global``), both estimates
until the routed database is extracted:

.. list-table::
   :header-rows: 1

   * - Clock or group
     - Tree stage, min to max (ns)
     - Skew
     - Global routing, min to max (ns)
     - Skew
   * - ``core_clk`` with ``mac_div``, func
     - 2.403 to 2.867
     - 0.464
     - 2.143 to 2.499
     - 0.355
   * - ``dmd_clk``, func
     - 1.926 to 2.260
     - 0.334
     - 1.754 to 2.145
     - 0.391
   * - ``spi_sclk``, func
     - 1.918 to 1.929
     - 0.011
     - 1.785 to 1.794
     - 0.009
   * - ``mac_div`` divider, lead over its sinks
     - 1.155
     - 
     - 1.060
     - 
   * - ``scan_g0``, shift
     - 2.443 to 2.942
     - 0.499
     - 2.176 to 2.553
     - 0.377
   * - ``scan_g1``, shift
     - 2.461 to 2.724
     - 0.263
     - 2.174 to 2.323
     - 0.149
   * - ``scan_g2``, shift
     - 2.435 to 2.726
     - 0.291
     - 2.155 to 2.324
     - 0.168
   * - ``scan_g3``, shift
     - 2.533 to 2.798
     - 0.266
     - 2.252 to 2.415
     - 0.163
   * - All groups, capture
     - 2.435 to 2.942
     - 0.507
     - 2.155 to 2.553
     - 0.398

At the tree stage the ``core_clk`` skew (0.464 ns) and the capture skew (0.507 ns) were over
the plan's 0.45 ns and inside the specification's 0.6 ns; at global routing every figure is
inside the plan's budget, the latest sink at 2.553 ns against 3.2 ns. The latest sinks in
``scan_g0`` are input FIFO registers on the ``dmd_clk`` test mux tree, whose branch of one
repeater from the group root and whose mux stand about 0.1 ns after the feeds. Global routing
took 14.5 minutes with no overflow; its setup repair reached +0.232 ns against a margin of
0.2 ns. Detailed routing took 22 minutes and ended with no violation and no antenna
violation.

On the detailed routes (run 15, ``base/5_route.odb``), every channel branch segment that
climbs through a gap (stages 1 to 2 and 2 to 3 of the eight channel branches) is routed
straight: 460.6 to 469.1 um of wire for 453.6 to 461.2 um between its pins, read with
``report_wire_length -detailed_route`` on each net.

Repair rounds
-------------

``scripts/eco.sh`` states each round's mode and corner; the figures are the rounds' own
timing of sign-off's constraints with the routed wires extracted, before the round's repair
(``FLW-0940``):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Result
   * - 1, func slow
     - -0.480
     - 0.037
     - setup repaired to +0.065 with a 0.2 ns margin, 379 nets to route again
   * - 2, func fast
     - 5.091
     - -0.151
     - 22 hold buffers elsewhere; the MAC bus outputs stay at -0.151 (RSZ-0064)
   * - 3, shift slow
     - 0.673
     - -1.621
     - 5 hold buffers, from ``u_reset_mac/stage2/SCD`` to +0.152
   * - 4 to 6, shift fast, capture slow and fast
     - 0.709 to 3.677
     - -0.055 to 0.280
     - 4 hold buffers
   * - 8 to 12, func
     - 0.157 slow
     - 0.156 slow, -0.152 fast
     - rounds 9 and 12 leave 17 MAC bus outputs below the 0.05 ns margin, with no cell
       inserted for them (RSZ-0064)
   * - 13 to 16, test modes
     - 0.327 to 3.546
     - 0.048 to 0.363
     - 2 nets changed

The fast-corner hold miss in func was the MAC bus. On round 12's database, read with
``flow/sdc/func.sdc`` at the fast corner, 12 outputs missed, ``mac_data[9]`` worst::

    mac_data[9] (output)                    3.10    2.95   -0.15 (VIOLATED)

    0.52 ^ u_core/u_clock_reset/mac_div_q$_DFF_PN0_/CLK        (both paths)
    0.94 ^ u_core/u_formatter/mac_data[9]$_DFFE_PN0P_/CLK      data: mac_div L2, L1
    1.52 v mac_hold_mac_data_9/X (sg13g2_dlygate4sd3_1)
    2.95 v mac_data[9] (out)                                   pad fall 1.43 ns into 10 pF
    1.25 ^ u_pad_mac_clk/c2p                                   clock: mux, five repeaters
    3.15 ^ mac_clk (out)                                       pad rise 1.91 ns into 10 pF

The forwarded ``mac_clk`` and a data bit leave ``mac_div`` within 0.3 ns of each other, and
the 16 mA pad rises 0.48 ns slower than it falls into the 10 pF board load, so a falling data
bit reaches its pin before the clock edge that launched it; the one delay cell that the tree
stage puts in front of each MAC pad (``flow/scripts/clock_repair.tcl``) covers about 0.34 ns
of that. ``repair_timing`` could not mend it: the endpoint's net runs from the pad's bond-pad
pin to the port, which takes no buffer, so it inserted nothing and reported RSZ-0064.

Fix (commit df5e635): the repair step ``ports`` (``flow/scripts/eco.tcl``), run in round 12,
puts a ``sg13g2_dlygate4sd3_1`` in front of the pad's ``c2p`` pin of each output whose hold
slack at the loaded corner is below the margin, up to three a port, while its setup slack
stays above 3 ns. On run 15's round 11 database it placed one cell at each of 17 outputs:

.. list-table::
   :header-rows: 1

   * - Output
     - Hold before (ns)
     - Hold after (ns)
   * - ``mac_data[9]``
     - -0.152
     - 0.078
   * - ``mac_data[13]``
     - -0.131
     - 0.099
   * - ``mac_data[8]``, ``[10]`` to ``[12]``
     - -0.128 to -0.118
     - 0.102 to 0.112
   * - ``mac_data[14]``, ``[15]``, ``[5]`` to ``[7]``, ``[18]``
     - -0.090 to -0.003
     - 0.140 to 0.227
   * - ``mac_data[1]``, ``[4]``, ``[16]``, ``[17]``, ``mac_valid``
     - 0.002 to 0.037
     - 0.232 to 0.267

Run 15b (rounds 12 to 17 of df5e635 on run 15's round 11 database, then the final stage, GDS,
seal ring and fill) then passed sign-off's timing and layout checks on its final database
(``signoff run --only timing,placement,routing,antenna,macros,grid,structure``): 14 of 14,
worst setup +0.264 ns and worst hold +0.050 ns over all modes and corners. On the same
database ``make clock-tree`` (slow corner, routed wires extracted, derates off):

.. code-block:: text

    func     core_clk,mac_div                   5607     2.080     2.407    0.327
    func     dmd_clk                             237     1.720     2.096    0.376
    func     spi_sclk                             47     1.720     1.729    0.009
    func     mac_div divider                       1     1.289     1.289        -  ahead of the mac_div sinks by 1.021 ns
    shift    scan_g0                            1484     2.106     2.484    0.378
    shift    scan_g1                            1467     2.133     2.377    0.244
    shift    scan_g2                            1467     2.109     2.352    0.242
    shift    scan_g3                            1467     2.184     2.407    0.223
    capture  scan_g0,scan_g1,scan_g2,scan_g3    5885     2.106     2.484    0.378
    clock_tree: PASS

The latest sinks of ``scan_g0`` and the capture set are input FIFO registers on the
``dmd_clk`` test mux tree (CR-5 and the tree-stage note above). The hold and delay cells are
1,851, 4.48% of the cell area, utilization is 51.4%, and the chain check and the shift
simulation passed (2,198 tester cycles, no bit, pulse, SRAM-enable or reset error).

Run 16: the whole run
---------------------

Run 16 is ``make signoff`` from a clean checkout at df5e635, uninterrupted, 133 minutes at
eight threads (``NUM_CORES=8``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis to detailed placement
     - 3
   * - Clock distribution
     - 1
   * - Global routing, with its repair
     - 15
   * - Detailed routing
     - 21
   * - Repair rounds 1 to 17
     - 40
   * - Final stage, GDS, seal ring and fill
     - 10
   * - ``signoff run --record``
     - 33
   * - The project's own measurements
     - 7

Its round 11 database, final database (SHA-1 16e16d29), netlist and DEF are the same files as
run 15b's. ``signoff run`` (build/signoff/gavdos_dfr of that clone):

.. code-block:: text

   PASS  design size structure crossings antenna bench grid macros placement parasitics
         electrical slack corners constrained clocks exceptions sdc gatesim power routing
         coverage ir equiv mutants rtl drc lvs goals
   N/A   frozen rebuilt lock levels faults record
   SIGNOFF PASS gavdos_dfr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable because that clone had no copy of the locked limits beside it;
``record`` wrote ``runs/signoff.csv`` and compared nothing. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
   * - Setup, worst
     - +0.264 ns, func, slow (``u_walker/read_bank[1]`` to ``u_drain_arbiter/credit_ok``)
   * - Hold, worst
     - +0.050 ns, func, fast, at the ``mac_data[3]`` output
   * - Recovery and removal, worst
     - +2.438 ns (func, slow) and +0.249 ns (func, fast)
   * - ``irq`` output setup
     - +0.731 ns at the slow corner, the register clocked at 2.189 ns
   * - Clock slew, port skew
     - 105 ps at the typical corner; port skew 0.050 ns at ``core_clk``, 0.345 ns at
       ``dmd_clk``, at most 0.181 ns at a scan group
   * - Functional IR
     - 0.30% VDD (3.25 mV), 0.24% VSS (2.61 mV); 64.8 mW at the slow corner over the
       full-drain window
   * - Cells, area, wire
     - 38,268 placed cells, 0.675 mm² of cells, 51.4% with the SRAMs; 3.52 m of wire, none
       on TopMetal1 or TopMetal2
   * - Bench
     - drain 500 words per 1,000 core cycles, 100% of lines and 98.7% of branches, 90% of
       mutants in all and in control

The project's own measurements, by ``scripts/signoff.sh`` on the same database, all passed:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Run 16
   * - Scan chains
     - 8 chains of 730 and 731 flops, groups within 0.05% of a quarter
   * - Shift simulation
     - 2,198 tester cycles, 5,843 bits reset, flushed, loaded and captured with no bit,
       pulse, SRAM-enable or ``rst_n`` error
   * - Four-state reset
     - passes
   * - Clock insertion and skew
     - ``core_clk`` 2.080 to 2.407 ns, skew 0.327 ns; groups 0.223 to 0.378 ns
   * - Hold buffers
     - 1,851 delay cells, 4.48% of the cell area
   * - Utilization
     - 51.4%
   * - Shift IR
     - 1.31% VDD, 1.32% VSS at 1.25 times the worst core period of a random-fill shift
   * - Full-range BIST
     - all four signatures 0xC59FA41588346652, 30,738 core cycles

After the run, ``make views``, ``make reports``, ``make pictures`` and ``make scan_chains``
read its final database (``doc/integration.rst``, ``runs/reports/``, ``runs/layout.png``,
``runs/clock_tree.png``, ``doc/scan_chains.rst``). A CI run of the same commit series
(``.ci/run`` in a clean clone at 30870da, four threads) passed its seven steps in 12 minutes.

Release run
-----------

``signoff run --release`` then ran in the same clone, with a copy of the locked limits beside
it, after ``make signoff`` had renewed ``runs/signoff.csv`` (build/signoff/release of that
clone, 32 minutes at 14 jobs):

.. code-block:: text

   PASS  lock design size structure bench crossings antenna grid macros placement parasitics
         electrical slack corners constrained clocks exceptions sdc gatesim power routing
         coverage ir equiv mutants rtl drc lvs goals record
   N/A   frozen rebuilt levels faults
   SIGNOFF PASS gavdos_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run 16's. Commit df5e635 is release 1.0.
