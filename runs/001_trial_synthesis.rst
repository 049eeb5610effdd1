Trial synthesis and write-buffer depth
======================================

The RTL was synthesized whole at ``WB_DEPTH`` 1 and 2 to settle the write-buffer depth.
Counts are standard cells of the synthesized netlist, pads and SRAMs aside.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``WB_DEPTH``
     - Standard cells
     - Flip-flops
     - Cell area (um2)
   * - ORFS (``make synth``, ABC area script, ABC buffers removed)
     - 1
     - 27,475
     - 5,876
     - 471,388
   * - ORFS (``make synth``, ABC area script, ABC buffers removed)
     - 2
     - 33,428
     - 6,776
     - 554,178
   * - Yosys ``synth -flatten``, default ABC script, slow library
     - 1
     - 22,500
     - 5,864
     - 459,377
   * - Yosys ``synth -flatten``, default ABC script, slow library
     - 2
     - 24,975
     - 6,764
     - 531,870

Each step of depth adds 900 flip-flops (75 a bank) and 2,500 to 6,000 cells, as the
architecture estimated for the flip-flops. The deeper entry never holds data. The Murphi pipeline model at the
DDR input limit reached no full buffer with its next word due, and an enumeration of every
read walk (K and C up to 32, every R, both orderings) reads one bank on at most six cycles in
a row, while the next word for that bank arrives no sooner than 12 cycles after the last
(36 cycles inside a frame). The chip-level bench has no way to fill a buffer either.
``WB_DEPTH`` therefore stays at 1.

At depth 1 the chip has 27,475 cells against the plan's estimate of about 31,000, which
assumed depth 2 (33,428 cells here). The difference of 3,500 cells (11%) is the second buffer
entry of every bank with its multiplexers, less some growth in the registers and counters of
the SPI block (436 flip-flops against about 250). Scan replacement, the clock tree and timing repair come on
top of this figure.
