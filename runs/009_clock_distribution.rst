Run 13: the clock distribution built by script
===============================================

Runs 10 to 12b built one tree per scan group with the tree builder, from the root over the
whole core. The SRAM rows block Metal1 to Metal4, the builder legalized branch buffers that
fell on an SRAM to the far side of a row, and the routed tree spread the ``core_clk`` sinks
from 2.56 to 4.57 ns (run 12b, ``make clock-tree`` with sign-off's extraction). A second
attempt, band trees fed through the gaps and balanced by the builder, was stopped at the tree
stage, where balancing put every sink about 1 ns later. Run 13 is the third attempt:
``flow/scripts/clock_distribution.tcl`` builds the whole distribution (Gavdos-DFR
specification, section Clock distribution) and the flow's tree builder is left nothing to do.
The die was brought to 3,436 um at the same time, for the outline limit of 11.83 mm².

Run 13 is a development run in ``build/orfs`` at commit bb38901, taken to global routing.
Clock figures are from ``make clock-tree`` at the slow corner with derates off, on placement
estimates at the tree stage and on the global routes after global routing
(``CLOCK_TREE_ROUTE=global``). They are estimates until the routed database is extracted.

Tree stage
----------

The script placed 926 tree cells in 21 feeds (16 group feeds, four test-mux trees, one for the
ungated registers) and a trunk of five buffers::

    [INFO FLW-0921] clock distribution: trunk of 5 buffers, 21 feeds, 926 tree cells, root at 1718.16 1718.01 um

    func     core_clk,mac_div                   5607     1.654     1.926    0.272
    shift    scan_g0                            1484     1.767     1.971    0.204
    shift    scan_g1                            1467     1.781     1.817    0.035
    shift    scan_g2                            1467     1.767     1.817    0.050
    shift    scan_g3                            1467     1.794     1.838    0.043

The tree stage's repair left setup at -0.36 ns on one endpoint with the flow's constraints,
and global routing then took 16 minutes with no overflow (65 minutes in run 12, most of it in
setup repair of 411 endpoints; here 222 endpoints, repaired in 78 seconds to +0.088 ns).

Global routing
--------------

On the global routes the spread grew to 0.825 ns, over the 0.6 ns limit::

    func     core_clk,mac_div                   5607     2.016     2.841    0.825  u_core/u_clock_reset/u_reset_mac/stage1$_DFF_PN0_/CLK
    shift    scan_g3                            1467     2.614     2.771    0.157
    clock_tree: FAIL, func core_clk,mac_div: skew 0.8255 ns above 0.6 ns, earliest sink u_core/u_clock_reset/phase[1]$_DFF_PN0_/CLK

Arrivals by feed showed three causes:

* The ``mac_div`` divider hung on the group 3 gate's output and stood beside its test mux at
  the formatter, so the weak ``sg13g2_lgcp_1`` drove a long wire. Group 3's root came 0.34 ns
  after the others (1.929 against 1.59 ns), and every group 3 feed with it.
* The ``mac_div`` registers sat 0.35 ns after the channel feeds, behind the divider's clock to
  output, the mux and an L2 buffer that the mux reached over the same long wire.
* The ungated registers, whose branch is a few microns long, sat 0.2 to 0.4 ns before the
  feeds (2.016 ns).

The divider and its mux now stand beside the group 3 gate, the L2 buffers of the ``mac_div``
tree stand beside the mux and drive the long wires, and the ungated registers take a
``sg13g2_dlygate4sd2_1`` in place of the gate (commit c6cdda4). On the same placed database
routed globally again, by feed:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Global routing, first (ns)
     - Global routing, after the fix (ns)
   * - Group 3 root
     - 1.929
     - 1.654
   * - Centre feeds, groups 0 to 3
     - 2.217 to 2.661
     - 2.232 to 2.385
   * - Channel feeds, groups 0 to 3
     - 2.340 to 2.771
     - 2.349 to 2.491
   * - ``mac_div`` registers
     - 2.763 to 2.841
     - 2.380 to 2.418
   * - Ungated registers
     - 2.016
     - 2.195 (2.010 with ``sg13g2_buf_1``, 2.497 with ``sg13g2_dlygate4sd3_1``)

The ``core_clk`` and ``mac_div`` sinks then span 2.195 to 2.491 ns, a skew of about 0.30 ns
against the specification's 0.6 ns and the plan's 0.45 ns, with the latest sink 1 ns inside
the 3.5 ns insertion limit before sign-off's extraction and derates. The channel feeds stay
about 0.12 ns after the centre feeds, the cost of their longer branches over the same three
stages.
