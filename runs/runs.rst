Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Skeleton floorplan, routability-driven placement
     - global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 002_placement
   * - Trial synthesis, ``WB_DEPTH`` 1 and 2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 471,388 / 554,178
     - 001_trial_synthesis
   * - Full chip, first placement
     - detailed placement
     - +0.53
     - 0
     - -0.70 (before the tree)
     - not routed
     - not routed
     - 604,000
     - 002_placement
   * - Full chip, scan stitched, ``SCE`` on the shift register
     - detailed placement, shift simulation
     - +0.44
     - 0
     - -0.65 (before the tree)
     - not routed
     - not routed
     - 604,000
     - 003_scan
   * - Run 8, tree, route and fill, no scan stitch
     - GDS, layout sign-off
     - -0.29 (func, slow)
     - -0.50
     - -1.53 (func, slow)
     - 0
     - 0 (router)
     - 3,872,667 with SRAMs (51% of the core)
     - 004_first_route
   * - Run 10, stitched, tree, route, fill, seal ring
     - GDS, layout and timing sign-off
     - -7.42 (func, slow, scan inputs)
     - -37.44
     - -3.75 (func, slow, scan inputs)
     - 0
     - 0 (router)
     - 719,656 (51.4% with SRAMs)
     - 005_stitched_route
   * - Run 11, tester-input hold in the flow, repair rounds after routing (trunk nets rerouted in place)
     - GDS, sign-off stopped before DRC and LVS
     - -0.305 (func, slow)
     - -0.447
     - every hold check passes
     - 0
     - opens on two trunk nets
     - 718,283 (51.4% with SRAMs)
     - 007_repair_rounds
   * - Run 11, the same with the trunk nets routed afresh in the last round
     - GDS, whole sign-off
     - -0.318 (func, slow)
     - -0.473
     - every hold check passes
     - 0
     - LVS and front-end DRC fail on fill over the row fillers
     - 718,283 (51.4% with SRAMs)
     - 007_repair_rounds
   * - Run 11 refilled with the fill off every cell
     - LVS and DRC only
     - n/a
     - n/a
     - n/a
     - 0
     - LVS and DRC (main rules) pass
     - 718,283 (51.4% with SRAMs)
     - 008_clean_checkout
   * - Run 12, ``make signoff`` from a clean checkout, repair rounds 1 to 10
     - GDS, whole sign-off (OPEN)
     - -1.536 (recovery, test modes, slow); -0.592 (func setup)
     - n/a
     - every hold check passes
     - 0
     - LVS and DRC pass
     - 726,861 (51.5% with SRAMs)
     - 008_clean_checkout
   * - Run 12b, run 12 with repair rounds 11 to 17
     - GDS, whole sign-off (OPEN)
     - -1.638 (recovery from rst_n, test modes, slow); setup met
     - n/a
     - every hold check passes
     - 0
     - LVS and DRC pass
     - 730,229 (51.6% with SRAMs)
     - 008_clean_checkout
   * - Run 13, the clock distribution built by script, 3,436 um die (development, bb38901 and c6cdda4)
     - global routing
     - +0.088 (flow constraints, after the global-route repair)
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - 009_clock_distribution
   * - Run 15, ``make signoff`` from a clean checkout at 4b2b004
     - repair round 17 (stopped)
     - +0.157 (func, slow, before round 11)
     - n/a
     - -0.152 (MAC bus outputs, func, fast)
     - 0
     - 0 router violations after detailed routing
     - n/a
     - 010_closure_run
   * - Run 15b, run 15's round 11 database through rounds 12 to 17 of df5e635
     - GDS, sign-off's timing, layout, logic and deck checks
     - +0.264 (func, slow)
     - 0
     - +0.050 (MAC bus output, func, fast)
     - 0
     - LVS and DRC pass
     - 675,196 (51.4% with SRAMs)
     - 010_closure_run
   * - Run 16, ``make signoff`` from a clean checkout at df5e635
     - GDS, whole sign-off (PASS), every own measurement passes
     - +0.264 (func, slow)
     - 0
     - +0.050 (MAC bus output, func, fast)
     - 0
     - LVS and DRC pass
     - 675,196 (51.4% with SRAMs)
     - 010_closure_run
   * - Run 17a, the ECO realign (release 1.1) on run 16's final database, working tree
     - GDS, whole sign-off of the ECO (30 passed, record had no row yet), every own
       measurement passes
     - +0.264 (func, slow)
     - 0
     - +0.050 (MAC bus output, func, fast)
     - 0
     - LVS and DRC pass
     - 675,351 (51.4% with SRAMs)
     - 011_realign_eco
   * - Run 17, ``make signoff`` from a clean checkout at bf2a4d0: release 1.0 and the ECO
       realign (release 1.1)
     - GDS of both, whole sign-off of both (PASS and PASS), every own measurement passes
     - +0.264 (func, slow)
     - 0
     - +0.050 (MAC bus output, func, fast)
     - 0
     - LVS and DRC pass
     - 675,351 (51.4% with SRAMs)
     - 011_realign_eco
   * - Run 18a, release 2.0 trial with 36 spare clusters, working tree
     - GDS; sign-off's layout and timing checks only (netlist checks stopped on the tie-net
       names)
     - +0.366 (func, slow)
     - 0
     - +0.052 (func, fast)
     - 0
     - DRC and LVS pass; one pin over capacitance (304.5 fF of 300)
     - 682,196 (51.5% with SRAMs)
     - 012_release_2_0
   * - Run 18, ``make signoff`` from a clean checkout at 419490b: release 2.0
     - GDS, whole sign-off (PASS), every own measurement passes
     - +0.607 (func, slow)
     - 0
     - +0.052 (SRAM ``A_DIN``, func, fast)
     - 0
     - LVS and DRC pass
     - 684,384 (51.5% with SRAMs)
     - 012_release_2_0
   * - Run 19a, release 2.1's metal fix on run 18's final database, working tree (first edit)
     - GDS; sign-off without the bench checks
     - +0.607 (func, slow)
     - 0
     - +0.052 (func, fast)
     - 0
     - routing and DRC fail, 7 Metal2 spacing violations next to held nets' patches; LVS
       passes
     - 684,384 (51.5% with SRAMs)
     - 013_release_2_1
   * - Run 19, ``make signoff`` from a clean checkout at b554026: release 2.0 and the metal
       fix bist_end_irq (release 2.1)
     - GDS of both, whole sign-off of both (PASS and PASS), every own measurement passes
     - +0.607 (func, slow)
     - 0
     - +0.052 (SRAM ``A_DIN``, func, fast)
     - 0
     - LVS and DRC pass
     - 684,384 (51.5% with SRAMs)
     - 013_release_2_1
   * - Run 20, ``make signoff`` from a clean checkout at 3c0fd6f on a replaced machine: release
       2.0 and release 2.1; then ``make fix-crosstalk`` (f8dce46) on its release 2.1 database
     - GDS of both, whole sign-off of both (PASS and PASS), every own measurement passes,
       ``runs/signoff.csv`` unchanged; crosstalk bound passes in every mode and corner
     - +0.607 (func, slow); +0.607 with the coupling bound
     - 0
     - +0.052 (SRAM ``A_DIN``, func, fast); +0.052 with the coupling bound
     - 0
     - LVS and DRC pass
     - 684,384 (51.5% with SRAMs)
     - 014_crosstalk_bound
   * - Release 2.1 rebuilt with ``make release-fix`` at f75f422 (DEF and netlist equal to run
       20's), judged with the lock's limits and release 3.0's constraints
     - GDS of both; sign-off ``sdc`` and ``slack`` only
     - +0.607 (func, slow)
     - 0
     - -0.735 (``rst_n`` removal at the phase counter, shift and capture, slow)
     - 0
     - not run
     - 684,384 (51.5% with SRAMs)
     - 015_release_3_0
   * - Run 21a, ``make gds`` from a clean checkout at abc3209 (release 3.0, first RTL)
     - stopped at the repair rounds for the change of FRAME's reset value
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 015_release_3_0
   * - Run 21, ``make gds`` from a clean checkout at 1a2b32d, then ``make signoff`` at e6385f3
       (release 3.0)
     - GDS, whole sign-off (PASS), every own measurement passes
     - +0.345 (func, slow)
     - 0
     - +0.051 (``mac_data[3]`` output, func, fast)
     - 0
     - LVS and DRC pass
     - 688,405 (51.6% with SRAMs)
     - 015_release_3_0
   * - Release 3.0 rebuilt with ``make gds`` at 7ef4841 (DEF and netlist equal to run 21's),
       judged by ``make wide-space``
     - GDS; sign-off drc passes, the kit's TopMetal2 table passes, ``make wide-space`` fails
     - +0.345 (func, slow)
     - 0
     - +0.051 (func, fast)
     - 0
     - 2 TM2.bR markers (core ring)
     - 688,405 (51.6% with SRAMs)
     - 016_release_3_1
   * - Run 22a, ``make gds`` with the rings 5 um apart and the core offset kept
     - stopped once its floorplan was read: pdngen had trimmed the outer ring from its east
       corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 016_release_3_1
   * - Run 22, ``make gds`` from a clean checkout at 7ff8188, then ``make signoff`` at 9deec0c
       (release 3.1)
     - GDS, whole sign-off (PASS), every own measurement passes (``make wide-space`` at 9b0c675)
     - +0.713 (func, slow)
     - 0
     - +0.050 (``mac_clk`` output ports, func, fast)
     - 0
     - LVS and DRC pass, no TM2.bR marker
     - 688,402 (51.6% with SRAMs)
     - 016_release_3_1
