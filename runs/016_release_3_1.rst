Release 3.1
===========

Release 3.1 is a new layout of release 3.0's RTL and constraints. Release 3.0's core ring
broke the kit's wide-line spacing on TopMetal2 at two places, which neither the kit's deck nor
sign-off's drc reported.

Cause
-----

The core ring has a VDD and a VSS ring, each 10 um wide on TopMetal1 (east and west sides)
and TopMetal2 (north and south sides). They stood 3 um apart. Rule TM2.bR asks for 5 um of
space beside a TopMetal2 line over 5 um wide along a parallel run of more than 50 um, so the
whole north and south sides broke it, along 2,764 um of run each. The kit's deck measures the
rule as a separation between TopMetal2 and its own wide part. KLayout's separation between
two layers whose shapes overlap reports nothing here, so the kit's table (``run_drc.py
--table=topmetal2``, flat) and sign-off's drc (which runs the recommended rules in tiles, and
reported only the noted Pad.fR markers) both passed release 3.0's GDS. A space check on the
whole layer, kept where a wide line takes part, finds both sides::

    6945 TopMetal2 shapes, 209 wider than 5 um
    FAIL TM2.bR at (1718.16, 336.04)
    FAIL TM2.bR at (1718.16, 3099.98)

That is ``make wide-space`` (``scripts/wide_space.drc``) on release 3.0's GDS, rebuilt from a
clean clone at 7ef4841 with run 21's DEF and netlist checksums. TopMetal1 has no such rule.

Fix
---

``flow/scripts/power_grid.tcl`` sets the rings 5 um apart and moves the inner ring 2 um
toward the core (core offset 4 to 2 um), so that the outer ring and every pad strap keep
their places. A first try at 5 um with the offset kept moved the outer ring outward, and
pdngen then trimmed it back from its east corners to the last stripe (the south and north
sides ended at x = 3047.4 um and the east side ran from y = 404.5 to 3085.1 um) and dropped
the strap nearest the south-east corner, without a message. That build (run 22a) was stopped
once its floorplan had been read.
With the offset at 2 um the VDD shapes on the top metals are the same as release 3.0's, and
the VSS shapes have moved by 2 um.

``make wide-space`` is a step of ``make signoff``. It fails on a missing layout, on a log
without the count of shapes, and on a report whose markers differ from the log's count.

Run 22
------

Run 22 built the layout with ``make gds`` in a fresh clone at 7ff8188, with an empty home
folder and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``NUM_CORES=8`` in
the environment, in 90 minutes (synthesis taken from the stopped first try). ``make signoff``
at 9deec0c found every stage up to date and ran sign-off and the own measurements in 38
minutes::

    SIGNOFF PASS gavdos_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    10 passed, 1 failed

The failed step was the new wide-line check, whose report KLayout could not write: it took
the relative report path from the layout's folder. 9b0c675 gives it absolute paths and fails
when KLayout stops. Run alone at 9b0c675 (``make wide-space``), it passes on run 22's layout
and still fails with the two markers on release 3.0's::

    6943 TopMetal2 shapes, 209 wider than 5 um
    TopMetal2 wide-line spacing: clean

The ring change also changed the placement, so release 3.1 is a new layout throughout and
its figures differ from release 3.0's. The cause of the placement change was not traced.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (run 21)
     - Release 3.1 (run 22)
   * - TM2.bR markers (``make wide-space``)
     - 2
     - 0
   * - Setup, worst (func, slow)
     - +0.345 ns
     - +0.713 ns (``u_channel_0/u_walker/read_bank[1]`` to ``u_drain_arbiter/outstanding[4]``)
   * - Setup, shift and capture (slow)
     - +0.345 ns, +0.816 ns
     - +0.815 ns, +0.815 ns (``dmd_valid``)
   * - Hold, worst
     - +0.051 ns (``mac_data[3]`` output, func, fast)
     - +0.050 ns (``mac_clk`` output ports, func, fast), +0.053 ns at SRAM ``A_DIN``
   * - Hold, shift and capture (fast)
     - +0.073 ns
     - +0.098 ns
   * - Removal, recovery
     - +0.094 ns, +3.824 ns
     - +0.135 ns (``rst_n`` at the phase counter, shift and capture, fast), +3.871 ns
   * - ``core_clk`` insertion, skew (slow, ``make clock-tree``)
     - 2.067 to 2.600 ns, 0.533 ns
     - 2.072 to 2.627 ns, 0.554 ns
   * - Scan groups (shift)
     - 0.238 to 0.477 ns
     - 0.238 to 0.523 ns
   * - Clock slew, ``dmd_clk`` port skew
     - 114.5 ps, 0.330 ns
     - 108.9 ps, 0.329 ns
   * - Hold cells
     - 4.47% (1,884)
     - 4.50% (1,897)
   * - Utilization
     - 51.6%, 51.4% without the spares
     - 51.6%, 51.4% without the spares
   * - Placed cells
     - 39,256
     - 39,327 (35,574 logic, 1,897 delay, 936 tree, 920 spare)
   * - Spares
     - 690 in 46 clusters, 1.97%
     - 690 in 46 clusters, 1.97%
   * - IR, functional and shift (at 1.25 times)
     - 0.29% / 0.25%, 0.88% / 0.85%
     - 0.29% / 0.25%, 0.90% / 0.86%
   * - Power (workload, slow)
     - 64.99 mW
     - 64.99 mW

The ``core_clk`` skew of 0.554 ns is inside the specification's 0.6 ns and over the plan's
budget of 0.45 ns, as in release 3.0. Its latest sink is now a capture register of channel 0's
bank 2 (2.627 ns), behind the north band. The distribution script was not changed, and the
skew's growth over release 3.0 was not traced further.

Chains (730 and 731 flops), shift simulation (5,843 bits, no error), the four-state reset
simulation (ID 0xDF05) and the full-range BIST simulation (four signatures equal to the
model's, 30,738 core cycles) pass. ``signoff run --release`` in the same clone afterwards,
with an ``--out`` of its own, passed in 35 minutes at six jobs::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gavdos_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` on the final database read back all 14 views. The final files:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``eco/6_final.def``
     - 7738b1c55b4ea05ea91c5786d79cd175
   * - ``eco/6_final.v``
     - 40ad1461a7a8756139ade1e1e76aa1f7

A CI run (``.ci/run`` in a fresh clone with an empty home folder, ``NUM_CORES=4``) passed 7 of
7 steps in 15 minutes at 9deec0c, and in 17 minutes at d8b3e2a.

Not run: the kit's extra DRC rules (left out above 10,000 cells, as for every release),
capture-mode current and IR, and any check of the other rules that the kit's deck measures as
a separation between a layer and a part of itself. Only TM2.bR was measured anew.
