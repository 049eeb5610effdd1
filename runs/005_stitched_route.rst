Second routed run, with the scan chains
=======================================

``make gds`` from the committed sources: synthesis, floorplan, placement with the stitch,
the clock trunk and trees, global route, repair, antenna repair, detailed route, fill cells
and the final stage, at 8 threads, in 66 minutes. Global routing converged to no overflow
(11.4% usage) in 5.4 minutes, hold repair after it stopped at -0.105 ns on one endpoint
(RSZ-0064), antenna repair cleared 267 violations in three rounds, and detailed routing ended
with no violation. The routed chip has 33,443 standard cells and fill, 5,872 flip-flops,
0.72 mm2 of cells (51.4% with the SRAMs), 3.85 m of signal wire on Metal2 to Metal5 and
304,936 vias.

``signoff run --only`` on the layout, timing and structure checks (build/signoff/layout10)
passed placement, macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions and
structure. The stitched chains are constrained in every mode. It failed:

.. code-block:: text

   routing      top_layer: 47 nets above Metal5: core_clk on TopMetal2 at 569.000 3345.000 um ...
   slack        setup/func/slow: -7.4164 ns, dmd_data[1] to u_reset_spi/stage2/SCD
                hold/func/slow: -3.7454 ns, dmd_data[6] to u_formatter/mac_data[17]/SCD
                removal/func/slow: -0.65021 ns, rst_n to u_reset_mac/stage2/RESET_B
                output_setup/func/slow: -0.013415 ns, irq
                output_setup/shift/slow: -7.2846 ns, u_gate_3/u_cell/GCLK to mac_clk
                setup/shift/slow: -0.44387 ns, u_channel_1/u_walker/read_bank[1] to credit_ok
   clocks       slew/func/typ: 782.54 ps at 13 sinks; port_skew/shift/scan_g2: 1.3912 ns
   electrical   slew/func/slow: 157 pins over at repair buffers; capacitance: 81 pins over

Causes and the next fixes:

- The worst func paths are scan inputs: ``dmd_data[k]`` reaches the ``SCD`` pin of the first
  flop of chain k, which for chains 1 and 6 is an SPI or formatter flop. Case analysis on the
  scan enable does not remove the ``SCD`` setup and hold checks of the library's flops, so the
  functional modes need an exception from ``dmd_data`` to the ``spi_sclk`` and ``mac_div``
  flops, which only the scan inputs reach.
- ``mac_clk`` is the group 3 clock at its pin in the test modes, and the tester budget treats
  it as data. The test modes need a generated clock on that port.
- The drain credit loop misses by 0.44 ns in shift, where the group clocks of the channels
  and the arbiter are apart.
- The clock slew and skew come from leaf nets that run round SRAM rows. A repeater in the
  row gaps, or a sub-trunk a channel, is the next step for the tree.
- The output pads now pass at the 10 pF board load under ``[[timing.macro_pin]]``.

``make gds`` itself stopped at its last step, the seal ring and fill of
``flow/scripts/seal_fill.py``, because the recipe did not pass the DEF that the script reads
the die from (fixed in ``flow/Makefile.inc``). Run by hand, the step took 11 minutes and
wrote the GDS with seal ring and fill, which no DRC has read yet. DRC,
LVS, power, IR, gate simulation, equivalence and crossings have not been run on this database
yet.
