=============================
Gavdos-DFR integration notes
=============================

Gavdos-DFR is delivered as one flat die, ``gavdos_dfr``, with its pad ring, seal ring and
fill. The pins, registers and bus timing are given in the Gavdos-DFR interface
specification. These notes cover what the board and the software must do around them.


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
3. Read ID (0xDF01) to check the SPI link.
4. Write FRAME and CHANNEL_CONFIG, then IRQ_ENABLE. The reset values give K = 32, C = 2,
   R = 32 and T = 0, so an unconfigured part already drains the peak workload.
5. Each channel waits for its next strobe, which becomes interval 0 of its first frame.
   ALIGN moves a channel's frame phase to its next strobe where the demodulator's frame
   start is known to software.

A configuration change takes effect at each channel's next frame. K is shared by the four
channels, because a K per channel lets a short-frame channel be starved by round robin.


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
row range.


Scan
====

The scan architecture, chain table and test protocol are given in the Gavdos-DFR scan
specification. The scan description for the tester is written from the final database by
``scripts/scan_description.tcl``.


Hand-off views
==============

``make signoff`` rebuilds the chip from the committed sources and runs the sign-off command
and the project's own measurements. The views for integration are written under
``build/orfs/results/ihp-sg13g2/gavdos_dfr/eco``, the flow variant of the last repair rounds: the GDS (``6_final.gds``), the netlist,
SPEF, SDC by mode (``flow/sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``) and the scan
description.
