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
