========================
Gavdos-DFR specification
========================

Gavdos-DFR is a four-channel S-CDMA upstream deframer in IHP SG13G2. It receives
despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in SRAM, and sends each frame to the MAC FPGA on the east edge as a series
of tagged mini-slots. The core clock is 102.4 MHz, twenty times the chip rate.
Configuration, status and the memory BIST are reached over SPI. The chip is implemented
flat as one level, ``gavdos_dfr``, which holds the 75 pads and one instance of
``dfr_core``. The pins, registers and word formats are given in the Gavdos-DFR interface
specification.


Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 6 22 14 58

   * - Stage
     - Unit
     - Clock
     - Function
   * - 1
     - ``dfr_ddr_capture``
     - ``dmd_clk`` rise and fall
     - Captures the two 12-bit phases of a symbol and writes them as one 24-bit entry
   * - 2
     - ``dfr_async_fifo``
     - ``dmd_clk`` to ``core_clk``
     - Eight entries with Gray pointers. Drops and counts an entry when full
   * - 3
     - ``dfr_input_router``
     - ``core_clk``
     - Passes each symbol to its channel and drops the symbols of a channel in reset
   * - 4
     - ``dfr_frame_state``
     - ``core_clk``
     - Counts codes and intervals from the strobe, checks framing, owns the two regions
   * - 5
     - ``dfr_packer``
     - ``core_clk``
     - Packs three 21-bit symbols and a parity bit into a 64-bit word
   * - 6
     - ``dfr_write_buffer`` (3 a channel)
     - ``core_clk``
     - ``WB_DEPTH`` entries of word and row for one bank
   * - 7
     - ``dfr_bank_scheduler``
     - ``core_clk``
     - Gives each bank of the channel to one read or one write a cycle, reads first
   * - 8
     - ``dfr_sram_bank`` (3 a channel)
     - ``core_clk``
     - Wrapper of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` with input and capture registers
       at the macro
   * - 9
     - ``dfr_read_walker``
     - ``core_clk``
     - Read-address generator for the draining frame
   * - 10
     - ``dfr_bank_read`` (3 a channel)
     - ``core_clk``
     - Lane select of the captured word, OR-combined over the channel
   * - 11
     - ``dfr_drain_arbiter``
     - ``core_clk``
     - Grants whole mini-slots round robin and keeps the output credit count
   * - 12
     - ``dfr_output_fifo``
     - ``core_clk``
     - Sixteen entries of {sop, data[20:0]}
   * - 13
     - ``dfr_formatter``
     - ``mac_div``
     - Sends one word per ``mac_div`` cycle on the MAC bus
   * -
     - ``dfr_spi_slave``, ``dfr_regs``
     - ``spi_sclk``, ``core_clk``
     - Configuration, status, counters and BIST control
   * -
     - ``dfr_bist``, ``dfr_misr``
     - ``core_clk``
     - March C- through the SRAM BIST ports with one MISR per channel
   * -
     - ``dfr_clock_reset``
     - all
     - Group clock gates, test clock muxes, the ``mac_div`` divider and the reset
       synchronizers

Units 4 to 10 are held in ``dfr_channel``, which is instantiated once per channel.

Symbols arrive at 20.48 Msym/s in all and 5.12 Msym/s per channel, which is one symbol
every 20 core cycles per channel at the nominal rate. The DDR bus carries at most 25.6 Msym/s,
one symbol per ``dmd_clk`` period or four core cycles, which is the highest rate that any
single channel can see. The MAC bus sends one word per ``mac_div`` period of two core
cycles, 51.2 Mword/s, or 2.5 times the input rate. A symbol is stored as 21 bits
{erasure, I[9:0], Q[9:0]}. The strobe and the channel number are used by the router and
the frame state and are not stored.


Input side
----------

The DDR capture writes one entry into the input FIFO per valid ``dmd_clk`` period, and the
core side pops an entry in each cycle in which the FIFO is not empty. The writer sees an
entry as used for about four ``dmd_clk`` periods (write-pointer synchronizer, one core pop,
read-pointer synchronizer), so at the DDR limit about five of the eight entries look used,
which leaves a margin of three. If the FIFO is full, a new entry is dropped and counted in
INPUT_DROPS, because the demodulator cannot be stalled. The router does not stall
either. Symbols of a channel whose reset is requested are dropped at the router and counted
in SYMBOLS_DISCARDED of that channel.


Memory organisation
===================

Each channel has three banks of 1024 words of 64 bits. A frame is 128 codes by K
intervals, K from 1 to 32. Symbol (t, c), with interval t and code c, has the linear index
s = 128t + c and is kept as follows:

* word w = s div 3 and lane s mod 3,
* bank w mod 3 and row w div 3,
* plus 512 rows for frame region 1 (address bit 9).

Lane 0 occupies bits [20:0], lane 1 bits [41:21] and lane 2 bits [62:42]. Bit 63 holds the
even parity of bits [62:0]. Lanes that the last word of a frame does not use are written as
zero. The bit masks (``A_BM``) are tied to ones, and a write always stores a whole word.

.. list-table:: Sizes at K = 32
   :header-rows: 1
   :widths: 34 36 30

   * - Quantity
     - Derivation
     - Value
   * - Symbols per frame
     - 128 × 32
     - 4,096
   * - Words per frame
     - ceil(4,096 / 3)
     - 1,366 (the last holds one lane)
   * - Rows per frame and bank
     - ceil(1,366 / 3)
     - 456 in bank 0, 455 in banks 1 and 2
   * - Rows per region
     - 1,024 / 2
     - 512, of which 56 are spare
   * - Word width
     - 3 × 21 + 1
     - 64 bits

Pointers are held in mixed radix (row, bank, lane) with s = 9 row + 3 bank + lane, not as a
binary s. Each step of the read walk adds a constant k that the walker decomposes once
per frame into (k div 9, (k div 3) mod 3, k mod 3), for example 128 = (14, 0, 2). An
address step is then a two-digit base-3 add with carry into a 9-bit row add. This is the
loop that must close in one cycle at the slow corner.


Read walk
=========

The walker of a channel reads its oldest READY frame in mini-slot order, using the C, R, T
and K that the frame latched at its start. With C codes per mini-slot a frame has
M = floor(128 / C) mini-slots, and codes MC to 127 are not sent. Mini-slot m holds codes
mC to mC + C - 1 over all K intervals, which is C·K symbols, and is sent after one tag
word.

Within a mini-slot the walk takes the subframes in order. Subframe j covers intervals
t0 = jR to t0 + min(R, K - t0) - 1. The last subframe is therefore shorter when R does not
divide K (K = 32 and R = 5 give six subframes of 5 intervals and one of 2). An R above K acts as
R = K. Within a subframe the order follows T:

* T = 0 (code first): for each interval t of the subframe, codes mC to mC + C - 1.
* T = 1 (interval first): for each code c of the mini-slot, the intervals of the subframe.

For K = 4, R = 2 and C = 2, mini-slot 0 is read as (t, c) = (0,0) (0,1) (1,0) (1,1)
(2,0) (2,1) (3,0) (3,1) with T = 0, and as (0,0) (1,0) (0,1) (1,1) (2,0) (3,0) (2,1) (3,1)
with T = 1.

With base pointers for the mini-slot, the subframe and the interval, each step of the
walker is one of four positive constants: +1 for the next code, +128 for the next interval,
+128R for the next subframe and +C for the next mini-slot.


Bank scheduling
===============

A bank does one access a cycle. The scheduler of a channel gives each bank to a read of the
walker when one is due, and otherwise to the oldest word in that bank's write buffer. The
only exception is a full write buffer while the packer holds the next word for the same
bank. The buffered write then takes the bank and the read is issued one cycle later.

Reads and writes do not meet on one word. Writes go only to the region that is filling,
and a frame becomes READY only when all write buffers of its channel are empty, so no read
needs data that is still in a write buffer and there is no bypass path.


Read pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action at the end of the cycle
   * - n
     - The walker issues the slot. The bank input registers (``A_ADDR``, ``A_MEN``,
       ``A_REN``, ``A_WEN``, ``A_DIN``) load.
   * - n+1
     - The SRAM reads on its clock edge.
   * - n+2
     - The capture register at the macro pins loads ``A_DOUT``.
   * - n+3
     - Lane select and the OR over the three banks load the channel register.
   * - n+4
     - The transport register loads the OR over the four channels and the tag pipe.
   * - n+5
     - The output FIFO entry is written. It is visible at the FIFO head in n+6.

Issue to a visible FIFO entry therefore takes six cycles. The credit count and the
scheduler rely on this bound. A tag slot travels a delay pipe of the same length, and tags
and symbols enter the FIFO in issue order.

The read path from ``A_DOUT`` goes straight into the capture register placed at the macro
pins, because the SRAM clock to output is about 7.35 ns at the slow corner. With 5% late
derating this becomes 7.72 ns. Taking 0.3 ns of uncertainty and about 0.35 ns for the
register setup and the short wire from the 9.77 ns period leaves about 1.4 ns of slack
(estimate from the kit's Liberty model of the SRAM).


Write-buffer depth
------------------

``WB_DEPTH`` (1 to 4, default 1) sets the entries of each write buffer, and one entry is
enough. The walker reads one bank a cycle, and over all configurations the longest run of
consecutive reads on one bank is six cycles (K = 2, C = 5, R = 1, T = 0). A buffered word
therefore waits at most six cycles. The next word for the same bank comes at least 12 cycles
later. That case is a frame whose partial last word goes to bank 0, followed at the DDR
limit by the next frame, whose first word (three symbols later) also goes to bank 0. Inside a
frame the words of one bank are nine symbols apart, 36 cycles at the DDR limit.

At depth 1 the full-buffer rule is therefore a guard that traffic within the input rates
does not reach, and the testbench cannot cover it from the ports. A depth above 1 is kept
only if a test shows its deeper entries holding data. Each step of ``WB_DEPTH`` moves about
900 flip-flops and their muxes (estimate).


Drain
=====

The drain arbiter grants whole mini-slots, round robin over the channels with a READY frame,
starting with the channel after the last one granted (order 0, 1, 2, 3). A grant is given
only when no mini-slot is active. The granted channel's walker issues the tag slot and then
one read slot per symbol of the mini-slot. A channel drains its frames in the order in
which they became READY, and a region is free again when its drain has issued its last
read.

The output FIFO holds 16 entries, and the credit count is 16 minus the slots issued and not
yet popped. The FIFO cannot overflow because a slot (tag or read) issues only with credit. A
slot returns its credit about eight cycles after issue (six to the FIFO head, up to one to
the next ``mac_div`` edge and one to update the count). At one pop every two cycles, four
credits keep the MAC bus busy. The remaining twelve entries hold 24 core cycles of bus
time, which hides the gap between the last slot of one mini-slot and the tag of the next.

The formatter runs on ``mac_div`` and sends one word per cycle while the FIFO is not
empty. The bus is full at 500 words per 1,000 core cycles.


Drain rate
----------

A frame is sent as M (C·K + 1) words, which is at most 128K + 128 (C = 1). At two core
cycles a word, the frames of all four channels take at most 1,024 (K + 1) core cycles. A
frame takes 2,560 K core cycles to arrive (128K symbols, 20 cycles each). The drain of four
frames therefore needs 0.4 (K + 1) / K of a frame time:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Drain of four frames (core cycles)
     - Share of a frame time
   * - K = 32, C = 2 (workload)
     - 4 × 4,160 × 2 = 33,280
     - 40.6% of 81,920
   * - K = 32, C = 1
     - 4 × 4,224 × 2 = 33,792
     - 41.3% of 81,920
   * - K = 1, C = 1
     - 4 × 256 × 2 = 2,048
     - 80% of 2,560

A READY frame has one frame time to drain before the next frame but one needs its region,
so two regions per channel are enough with a margin of at least 20%. The bound holds for
any mix of C over the channels because K is one value for all of them (FRAME register). With
a K per channel, a channel with short frames would wait a whole round of long mini-slots for
each of its mini-slots and overrun (Gavdos-DFR design review, SR-1).

The bound also needs every frame that arrives to be at least as long as the frames still
waiting. After K falls from 32 to 1 in traffic, the four READY frames of K = 32 drain for
about 33,800 core cycles while each channel completes a frame every 2,560, so the second to
the fourteenth new frame of each channel find both regions taken. Any new K below about
0.4 (K + 1) of the old one overruns in the same way. FRAME therefore takes a lower K only
while every channel is in reset, when no frame is held, and an equal or higher K at any
time. Frames in flight then never have a larger K than a frame that starts after them.


Frame decisions
===============

Decisions are taken on whole frames. Each channel counts code (0 to 127) and interval
(0 to K - 1) with ``dfr_frame_state``, and K is latched at frame start.


Frame phase
-----------

A channel is unaligned after ``rst_n``, after its channel reset ends, after INPUT_RESET
ends and after an ALIGN command. An unaligned channel discards its symbols and counts them
in SYMBOLS_DISCARDED until a symbol with the strobe arrives. That symbol becomes interval
0, code 0 of a new frame. ALIGN is used when software needs another phase than the next
strobe after a reset.

An aligned channel handles each symbol as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Strobe
     - Expected code
     - Result
   * - yes
     - 0
     - First code of the current interval
   * - yes
     - 1 to 63
     - Late strobe (the previous interval was long). The code restarts at 0 in the same
       interval, and the frame has an error.
   * - yes
     - 64 to 127
     - Short interval. The interval advances by one (a new frame starts after K - 1) and
       the code is 0. The frame that held the short interval has an error.
   * - no
     - 0, not the first symbol after alignment
     - Missing strobe. The symbol counts as code 0, and the frame has an error.
   * - no
     - any other
     - Next code

After code 127 the code wraps to 0 and the interval advances, and after interval K - 1 a
new frame starts. The counters keep running through errors, so single lost, extra or late
symbols and strobes keep the frame phase, and only the damaged frame is lost. When the long
interval is the last of a frame, two frames are lost.


Frame life
----------

1. A frame starts at interval 0, code 0 and claims a free region (region 0 if it is free,
   otherwise region 1). It latches C, R and T of its channel and the global K, which travel
   with it to the end of its drain. A register write during a frame therefore applies to
   the channel's next frame.
2. A frame that finds no free region is an overrun. It is counted in FRAMES_OVERRUN, and
   its symbols are not written until the next frame start.
3. A frame with a framing error is discarded whole. Its writes stop and FRAMES_DISCARDED
   counts it once, when the symbol that shows the error arrives. Its region is released after the channel's write buffers are empty,
   either at once or when the frame's nominal end is reached. A frame cut by ALIGN or
   INPUT_RESET is discarded and released the same way. Release 1.1 does not count it, so
   that a realignment raises no line alarm, unless the symbol in the cycle of the cut is a
   framing error under the old phase, which ALIGN masks and which then counts the frame
   once. Release 1.0 counts every cut frame.
4. A frame completes after interval K - 1, code 127. It becomes READY when its last word,
   partial or not, has left the packer, all write buffers of the channel are empty, and the
   frame is confirmed. The frame is confirmed when the channel's next symbol arrives with
   the strobe at code 0, or when 512 core cycles pass with no symbol for the channel. If the
   next symbol arrives without the strobe, the last interval was long and the completed
   frame is discarded (FRAMES_DISCARDED).
5. A READY frame takes the channel's 5-bit ready count as its sequence number, and the
   count advances. The count is 0 after ``rst_n`` and after a channel reset.
6. The region is free again when the frame's drain has issued its last read. FRAMES_SENT
   counts the frame when its drain is complete.

In steady traffic the confirmation delays READY by one symbol, 20 core cycles. The
512-cycle limit is about 25 nominal symbol periods, long enough to tell a stopped channel
from normal spacing.


Resets
======

``rst_n`` resets all domains. It is asserted asynchronously and released through a
two-flop synchronizer in each domain (``u_reset_core``, ``u_reset_dmd``, ``u_reset_mac``,
``u_reset_spi``). Bits of the CONTROL register reset one domain or unit alone. While a part
is in reset, the port in front of it accepts nothing, and STATUS shows each reset once it is
effective.

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 24

   * - Reset
     - Logic held
     - Takes effect
     - On release
   * - ``rst_n``
     - All domains
     - At once
     - All channels unaligned. The SPI side needs two SCLK rising edges with ``spi_csn``
       high
   * - INPUT_RESET
     - DDR capture and FIFO write side (``dmd_clk`` domain), FIFO read side
     - At once. All channels become unaligned, and a frame being filled is discarded (not
       counted in release 1.1, counted in release 1.0).
     - Channels wait for their next strobe
   * - CHANNEL_RESET[c]
     - Frame state, packer, write buffers, scheduler and walker of channel c
     - The router drops the channel's symbols at once. The arbiter grants the channel no
       new mini-slot, and the rest of the channel enters reset once its current mini-slot
       has issued and its reads have landed in the FIFO. Its regions are freed.
     - Channel unaligned, sequence count 0
   * - OUTPUT_RESET
     - Output FIFO and credit count. The formatter is idle by then and keeps ``mac_data``
     - The arbiter grants no new mini-slot. Reset follows once the current mini-slot has
       issued, its reads have landed, the FIFO is empty and the formatter has sent the last
       word.
     - Walkers and frame state keep their place and resume at the next mini-slot

The drain-side resets wait for a mini-slot boundary so that the MAC does not see a cut
mini-slot. CHANNEL_RESET leaves the FIFO alone, and the reads of the channel that have
already landed still leave, and OUTPUT_RESET leaves the walkers and frames alone. In test
modes ``rst_n`` drives the reset nets directly through the bypass mux of each synchronizer.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 16 24

   * - SDC clock
     - Source
     - Period (ns)
     - Modes
     - Relation
   * - ``core_clk``
     - Port ``core_clk``
     - 9.765625
     - func, shift, capture
     - Tester clock in test modes
   * - ``dmd_clk``
     - Port ``dmd_clk``
     - 39.0625
     - func
     - Asynchronous, both edges used
   * - ``spi_sclk``
     - Port ``spi_sclk``
     - 100
     - func
     - Asynchronous, 10 MHz at most
   * - ``mac_div``
     - Divider register ``mac_div_q`` through ``u_mux_mac``
     - 19.53125
     - func
     - ``core_clk`` / 2, synchronous
   * - ``mac_clk``
     - Port ``mac_clk``
     - 19.53125
     - func
     - Forwarded copy of ``mac_div``
   * - ``scan_g0`` to ``scan_g3``
     - Output of group clock gate g
     - 39.0625
     - shift, capture
     - Pulses of ``core_clk`` (see Test modes)

Falling-edge capture uses rising-edge flops on the inverted ``dmd_clk`` (``clk_dmd_fall``)
because the library has no falling-edge flop. The MAC output registers run on ``mac_div``,
and ``mac_clk`` is driven from the same net through an output pad. The MAC port is thus
timed against ``mac_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Signal
     - From
     - To
     - Scheme
   * - Input FIFO entries (24 bits)
     - ``dmd_clk``
     - ``core_clk``
     - Eight-entry FIFO, Gray pointers through ``dfr_sync2`` in both directions
   * - Input drop event
     - ``dmd_clk``
     - ``core_clk``
     - Toggle through ``dfr_sync2``, edge detected in the core domain
   * - INPUT_RESET
     - ``core_clk``
     - ``dmd_clk``
     - Asynchronous assert, synchronous release through ``u_reset_dmd``
   * - ``rst_n``
     - Pad
     - All domains
     - Asynchronous assert, synchronous release per domain
   * - SPI write (address, data)
     - ``spi_sclk``
     - ``core_clk``
     - Held stable after the 32nd SCLK rise while a request toggle crosses through
       ``dfr_sync2``
   * - SPI read request and read data
     - ``spi_sclk``, ``core_clk``
     - ``core_clk``, ``spi_sclk``
     - Request toggle after byte 0 and acknowledge toggle back, both through
       ``dfr_sync2``. The sampled register is held stable and loaded into the shift
       register at SCLK rise 16, 800 ns after the request at 10 MHz.
   * - Output FIFO head
     - ``core_clk``
     - ``mac_div``
     - Synchronous. The FIFO head moves on the core edges at which ``mac_div`` falls and
       is steady over the next ``mac_div`` rise, at which the formatter samples it.

The first stages of the synchronizers are named ``stage1`` so that the scan and
crossing checks can find them.


Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - func
     - 0
     - 0
     - Group gates open, functional clocks
   * - shift
     - 1
     - 1
     - Group g pulses at core edge 4n + g. Each group shifts at 25.6 MHz, and the groups
       are one core period apart.
   * - capture
     - 1
     - 0
     - All four groups pulse at core edge 4n, once

Four clock gates (``u_gate_0`` to ``u_gate_3``) at the clock root drive the four groups. The
stagger spreads the shift current over four core periods. A 2-bit phase counter and the
scan-enable state registers run on the ungated root and are not scan flops. ``scan_en`` is
registered at the shift-cycle boundary. The shift cycle (four core periods) after it falls
has no pulse, all groups pulse once in the second, and the third again has no pulse.
Shifting resumes in the next shift cycle in which the registered ``scan_en`` is high. Each
group therefore has at least
39 ns from its last shift to capture and from capture to its next shift, which is the
period at which capture is timed. The flow's constraints leave ``test_mode`` and
``scan_en`` free so that the scan-enable tree is timed as a one-period ``core_clk`` path
and shift paths get hold repair. The sign-off modes fix ``test_mode`` by case analysis.
``shift`` and ``capture`` time ``scan_en`` and the release of ``rst_n`` at the scan-state
register and the phase counter in the tester's input window, and ``capture`` leaves the
scan enable free, so that its tree is timed from the scan-state register on the final
database: the rise over one core period and the fall as hold at the launching edge
(Gavdos-DFR scan specification, section Protocol).

In test modes the ``dmd_clk``, inverted ``dmd_clk``, ``spi_sclk`` and ``mac_div`` trees take
the clock of group 0, 0, 0 and 3 through the kit muxes ``u_mux_dmd``, ``u_mux_dmd_fall``,
``u_mux_spi`` and ``u_mux_mac``. The inverted branch has a separate mux after the inverter, so
that all scan flops shift on the rising edge of their group clock. The ``mac_div`` divider
is a toggle register on the group 3 clock. With these muxes the tester clock reaches all
flops in test modes (Digital Systems Testing: Techniques and Examples, section 9.2.4).

.. list-table:: Group assignment
   :header-rows: 1
   :widths: 12 88

   * - Group
     - Logic
   * - 0
     - Channel 0, input side (``dmd_clk`` flops included), SPI and registers
   * - 1
     - Channel 1, BIST controller
   * - 2
     - Channel 2, drain arbiter and output FIFO
   * - 3
     - Channel 3, formatter and ``mac_div`` divider

The MISR of channel c belongs to group c. Shared ``core_clk`` flops are moved between
groups by count until each group holds a quarter of the flops within 2%. All flip-flops are
scan flops (mux-D scan cells) except the phase counter, the scan-enable registers and the
first stages of the synchronizers (Digital Systems Testing: Techniques and Examples,
section 9.5). The unused flip-flops of the spare cells are on no chain
(section Spare cells).

Eight chains, two per group, are stitched by placement within their group, and their
lengths agree within 5%. A chain does not pass from one group into another. Where a chain
passes between two subtrees of one group with different insertion delay (behind a test
clock mux), it goes through a lockup latch (``sg13g2_dllrq_1``, open while the source clock
is low). The scan inputs are ``dmd_data[7:0]`` and the scan outputs ``mac_data[7:0]``.
Chain structure and shift timing are discussed in Design for Testability of an MMC Host
Controller, chapter 3. At the default ``WB_DEPTH`` the chains were estimated at about 640 flops
before stitching; the stitched chains hold 730 and 731 flops (run 12b, the chain check), and
one load takes about 28.7 us at the shift rate (Scan description, shift protocol). The assignment of chains to
pins is fixed when the chains are stitched.

In test modes ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` are forced low at each SRAM, so
that random shift data neither writes the macros nor draws their access current.

With the macros disabled, ``A_DOUT`` is unknown in the test modes. From release 2.0 the 768
capture registers behind the SRAMs therefore take ``test_mode`` as their scan enable
(``u_capture_scan_enable`` and its buffer tree), not the registered shift state that every
other scan flop takes. The capture pulse shifts them once more, so they capture their chain
neighbour's bit and every unloaded bit is known. Nothing is added to the read path from
``A_DOUT``, which is the tightest path of the chip. Releases 1.0 and 1.1 capture ``A_DOUT``
there, and their unloads mask those 768 bits. The Gavdos-DFR scan specification gives the
reasons and what the BIST covers instead.


BIST
====

``dfr_bist`` runs March C- through the SRAM BIST ports (``A_BIST_*``, with ``A_BIST_CLK`` on
the bank clock) on rows 0 to BIST_LAST_ADDR of each bank::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0)

Data 0 is all zeros and data 1 all ones over the 64 bits. The three banks of a channel are
tested in turn, and the four channels together, one access a cycle. A full-range run is
10 × 1,024 × 3 = 30,720 accesses, about 0.3 ms. A start is accepted only while all four
channels are in reset and no run is active, which keeps the datapath idle during the run.

``A_BIST_EN`` changes only with ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the
cycle after the change, as the SRAM datasheet requires, and the bank wrapper asserts this
rule in simulation. An abort completes the current access and then drops ``A_BIST_EN`` with
the same idle cycles.

A run ends when its last read has left the read pipeline. BIST_STATUS then shows done for a
completed run or aborted for an aborted one, and the flag stays until the next accepted
start. From release 2.1 the end of every run sets IRQ_STATUS[9] once, completed or
aborted. Releases 1.0 to 2.0 set it on completion only, so a host that aborts a run must
poll BIST_STATUS there. A refused start and an abort while no run is active set nothing.

Each read's 64-bit data enters the MISR of its channel in access order, five reads per row
and bank. A BIST read given to the bank wrapper in cycle n is in ``capture_or`` in cycle
n+3. The MISR (Digital Systems Testing: Techniques and Examples, section 10.6) is updated
as::

    misr' = {misr[62:0], 1'b0} ^ (misr[63] ? 64'h000000000000001B : 64'h0) ^ data

which is the polynomial x^64 + x^4 + x^3 + x + 1, seeded with 64'hFFFF_FFFF_FFFF_FFFF at
start. The signature is read over SPI and compared with the reference model. The testbench
runs a short row range, and the final netlist is simulated over the full range.


Floorplan
=========

The die is square and holds 75 pads. The core is sized for 52% utilization, counting
standard cells and SRAMs over the core area.

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - Quantity
     - Derivation
     - Value
   * - SRAM area
     - 12 × 784.48 um × 336.46 um
     - 3.17 mm²
   * - Standard-cell area
     - routed cells of run 12b, fill and pads aside
     - 0.730 mm²
   * - Core area
     - (3.167 + 0.730) mm² / 0.52
     - 7.49 mm²
   * - Core side
     - sqrt(7.49 mm²), rounded to 2,736 um
     - 2.736 mm
   * - Row of three SRAMs
     - 3 × 784.48 um + 2 gaps + 2 end margins of 100 um
     - gaps of 91.3 um at a core of 2.736 mm
   * - Centre band
     - 2.736 mm - 4 × 336.46 um - 2 × 220 um
     - 0.950 mm
   * - Die side
     - 2.736 mm + 2 × (0.03 core to pad + 0.18 pad + 0.14 bond pad and seal ring) mm
     - 3.436 mm
   * - Die area
     - 3.436 mm × 3.436 mm
     - 11.81 mm², within the specification's 11.83 mm²
   * - Pad slots per side
     - (3.436 - 2 × 0.14 - 2 × 0.18) mm at an 80 um pitch
     - 34, with 32 used on the east side

The SRAMs stand in four rows of three with their pins on the long edge, facing a logic
channel.

.. list-table::
   :header-rows: 1
   :widths: 10 36 24 30

   * - Row
     - Place
     - Orientation
     - Contents
   * - N1
     - Along the north core edge
     - R0, pins south
     - Channel 0, banks 0 to 2 from west to east
   * - N2
     - Below the north logic channel
     - MX, pins north
     - Channel 1
   * - S2
     - Above the south logic channel
     - R0, pins south
     - Channel 2
   * - S1
     - Along the south core edge
     - MX, pins north
     - Channel 3

The north logic channel (about 220 um) holds channels 0 and 1, and the south one channels
2 and 3. Each bank's write buffer, input registers, capture register and lane select are
placed under its pin edge, and each channel's scheduler and walker under its middle bank.
The centre band between N2 and S2 holds the input side at its west end, the drain arbiter,
output FIFO and formatter at its east end, and the clock root, resets and BIST in the
middle. The SPI logic is placed in the south logic channel. Gaps of 91 um between the macros
of a row and margins of 100 um at the row ends carry the north-south wiring, the clock trunk
and the clock branches, and hold no registers. Rows narrower than 14 um next to a macro get no cells.


Pads
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Side
     - Signals
     - Supplies
   * - North
     - ``core_clk`` (first pad from the northwest corner)
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
   * - West
     - ``dmd_clk`` (middle), ``dmd_valid``, ``dmd_data[11:0]``
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
   * - East
     - ``mac_clk`` (middle), ``mac_data[20:0]``, ``mac_valid``, ``mac_sop``
     - 1 VDD, 1 VSS, 3 IOVDD, 3 IOVSS
   * - South
     - ``rst_n``, ``spi_sclk``, ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``test_mode``, ``scan_en``
     - 2 IOVDD, 2 IOVSS

This is 47 signal pads, five VDD and five VSS core pads, and 18 I/O supply pads. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Pad instances are named
``u_pad_<port>`` (``u_pad_dmd_data_3`` for a bus bit) and ``u_pad_vdd_<side>_<n>`` for
supplies. The supply pads are kept through synthesis. I/O fillers fill the gaps between
pads, and a seal ring and metal and active fill are added to the GDS.


Clock distribution
==================

The SRAM rows block Metal1 to Metal4, so a clock net crosses a row only through a gap
between two SRAMs or round a row end. A tree built by the tree builder from the root over
the whole core routes its nets round the rows and spreads the ``core_clk`` sinks from 2.56
to 4.57 ns (run 12b). The distribution below the root is therefore a fixed structure that
``flow/scripts/clock_distribution.tcl`` builds before the flow's tree step, which then has
nothing left to build. The script finds the rows, gaps, bands and sinks in the database, so
a change of floorplan moves the structure with it.

The ``core_clk`` pad drives a trunk of ``sg13g2_buf_16`` repeaters, evenly spaced at 900 um
at most, 20 um inside the north core edge to the west margin, down the margin and east along
the centre band to the root at the core centre. The four group gates (``sg13g2_lgcp_1``) stand
at the root, each followed by a strong buffer, the group root. The registers on the ungated
clock (phase counter and scan state) have a root of their own behind a
``sg13g2_dlygate4sd2_1``, which stands in for a gate and for the branch wire that their
branch of a few microns lacks.

Every clock sink, SRAM clock pins included, lies in one of three bands: the south channel,
the centre band and the north channel. Soft placement blockages across the four SRAM rows
keep registers out of the gaps and end margins. The sinks of a group are split by band and
by the half of the core, west or east of the root, that they lie in. Each part is a feed,
split again if it holds more than 512 sinks. From its group root, a feed is reached by a
branch of three ``sg13g2_buf_16`` stages on an L-shaped route, the last stage being the
feed buffer:

* A channel feed stands in the middle of its channel, above or below the gap of its half in
  the row between the channel and the centre band, so the branch climbs through that gap.
  No channel sink lies more than about 0.95 mm along the channel from its feed.
* A centre feed stands at the centre of its sinks.

Below each feed, a leaf tree of two levels is built by recursive bisection of its sinks
into clusters of equal size: ``sg13g2_buf_8`` drivers of at most eight sinks (L1), and
``sg13g2_buf_16`` drivers of at most eight L1 buffers (L2) at their centres. Every sink
therefore sees the same stages from the pad: pad, trunk, gate, group root, two repeaters,
feed, L2 and L1. A leaf tree never leaves its band. The bands are balanced by this equal
stage count and by the drivers, not by delay cells; the delay cell of the ungated root stands
in for a gate and a branch that those registers do not have. The trunk, the group roots and the
branches are routed with a rule of double width and double spacing.

The test clock muxes take the place of a feed. In the test modes their clock input comes
from a branch of one repeater from the group root of group 0 (``dmd_clk``, inverted
``dmd_clk``, ``spi_sclk``) or group 3 (``mac_div``), and the mux output drives a leaf tree of
the same two levels. In func the ``dmd_clk`` and ``spi_sclk`` pads reach their muxes by
repeater chains of their own.

The ``mac_div`` divider register is the source of a generated clock. It is clocked at the
output of the group 3 gate, ahead of the group root and the branches, and stands with its
test mux beside the gate, so that its clock to output and the mux stand in for the group root
and the first branch stages. The L2 buffers of the ``mac_div`` tree stand beside the mux and
drive the wires to the formatter, and the ``mac_div`` sinks are balanced with the
``core_clk`` sinks. It is clocked early by design, so it is left out of the
``core_clk`` skew set and judged against its own target, the insertion of its clock pin
within the branch delay of the other sinks. The forwarded ``mac_clk`` leaves the mux by a
repeater chain of its own to the east pad.

Tree cells are legalized once and then fixed, so no later placement moves one across a
row.

.. list-table:: Insertion budget at the slow corner, after routing, with sign-off's extraction
   :header-rows: 1
   :widths: 24 36 14 13 13

   * - Segment
     - Stages
     - Budget (ns)
     - Run 12b (ns)
     - Run 16 (ns)
   * - Pad
     - Board driver into the ``core_clk`` pad, pad input
     - 0.45
     - 0.44
     - 0.43
   * - Trunk
     - Four or five ``sg13g2_buf_16``, about 2.8 mm
     - 0.85
     - 0.87 (six stages)
     - 0.63
   * - Gate
     - ``sg13g2_lgcp_1`` and the group root
     - 0.45
     - 0.41
     - 0.43
   * - Band branch
     - Two repeaters and the feed, up to 1.4 mm
     - 0.75
     - (no such stage)
     - 0.50
   * - Leaf tree
     - L2 and L1, wire to the sinks
     - 0.65
     - 1.40 (nine tree levels)
     - 0.41
   * - Total
     -
     - 3.15 of the specification's 3.5
     - 4.57 (latest sink)
     - 2.41 (latest sink)

The run 12b column is read from a slow-corner path to a channel 0 register of that run, where
a ``sg13g2_buf_16`` stage takes 0.13 to 0.17 ns. The run 16 column is read from the slow-corner
clock path, without derates, to the latest ``core_clk`` sink of the final database
(``u_core/u_channel_3/u_bank_2/capture[22]``, south channel, east feed of group 3), with the
routed wires extracted as ``make clock-tree`` extracts them. The structure has eleven cells from the pad
to a sink (pad, four trunk buffers, gate, group root, two repeaters, feed, L2, L1). Placed and
routed globally, without derates, it reaches its sinks at 2.1 to 2.5 ns (run 13, estimate);
routed and extracted, the ``core_clk`` sinks lie at 2.080 to 2.407 ns, a skew of 0.327 ns
(run 16, ``make clock-tree``). In run 21 (release 3.0) they lie at 2.067 to 2.600 ns, a skew
of 0.533 ns, which is inside the specification's 0.6 ns but over the budget below. Its
latest sinks are the bank registers of channels 0 and 1 behind the north band's east feed of
groups 0 and 1, where each group's feed buffer drives six L2 buffers and 258 to 266 fF in
0.40 to 0.43 ns at the slow corner with derates, so that the band branch takes the whole
0.75 ns of its budget. The skew budget is 0.45 ns of the specification's 0.6 ns: 0.15 ns between branches, whose routes range from 0.3 to 1.4 mm
over the same three stages, 0.2 ns within the leaf trees, whose clusters and SRAM pin loads
differ, and 0.1 ns for the stand-in buffer at the ungated root and the test muxes. Each
scan group is held to the same 0.6 ns in shift and capture. The ``dmd_clk`` and
``spi_sclk`` insertion from their own pads is held to 3.5 ns as well.

The structure is judged at the tree stage with placement estimates (``make clock-tree`` on
the tree-stage database) and again after global routing, and detailed routing starts only
when both are inside the budget. The SRAM clock pins are balanced with the flip-flops, and
skew is measured over all sinks of a clock, SRAM pins included, against the 0.6 ns limit.

The SRAM inputs need about 1.05 ns of hold at the slow corner (``A_DIN``), which is met with
delay cells at the macro. This costs about 900 to 1,800 cells, 2 to 4% of the cell area
(estimate), inside the 10% allowed for hold buffers.


Power grid and IR drop
======================

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 stripes, and a mesh
on TopMetal1 and TopMetal2, with a core ring on the two top metals fed from the VDD and VSS
pads. The VDD and VSS rings are 10 um wide, 5 um apart and 2 um from the core, because
TopMetal2 lines over 5 um wide need 5 um of space along a run of more than 50 um (the kit's
rule TM2.bR). The kit's deck, as sign-off runs it, reports no break of that rule, so
``make wide-space`` measures it on the final GDS. Metal5 straps across the SRAMs connect
their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and the remaining Metal5 tracks
over the SRAMs carry east-west signals.

The specification allows 2% static drop per rail at 1.25 times the peak functional workload
and at 1.25 times random-fill shift. Drop is linear in current, so the limit on the
workload itself is 2% / 1.25 = 1.6% per rail. The chip is one level and takes the
whole limit. The functional figure is taken over the full-drain window of the workload
run, in which each channel has a frame waiting and the drain reads at the bus rate while
input continues at 20.48 Msym/s. The run prints the window's start and end, because the
average over the whole run is about 10% lower (estimate). The shift figure comes from a
gate-level random-fill shift on the final netlist over the worst single core period.


Size
====

The plan is about 31,000 standard-cell instances at ``WB_DEPTH`` = 2, pads and SRAMs aside,
with about 6,000 flip-flops (estimate).

.. list-table:: Flip-flop estimate at WB_DEPTH = 2
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Flip-flops
   * - Write buffers, per channel
     - 444
   * - SRAM input registers, per channel
     - 231
   * - Capture registers, per channel
     - 192
   * - Packer, walker, scheduler, frame state, lane select, per channel
     - about 190
   * - Four channels
     - about 4,240
   * - Input side
     - 300
   * - Output FIFO and formatter
     - 500
   * - SPI and registers
     - 250
   * - BIST
     - 400
   * - Status
     - 200
   * - Total
     - about 5,900

At the default depth of 1 the write buffers lose 888 flip-flops. The trial synthesis counts
at depths 1 and 2 are recorded in runs/ (27,475 cells at depth 1 and 33,428 at depth 2).


Spare cells
===========

From release 2.0 the standard-cell rows hold clusters of unused kit cells, so that a later
fix can be made in the metal layers alone. A cluster holds the gates that fixes in this
design have needed (release 1.1's ECO used XNOR, NAND4, NOR4 and AND2 gates), and its own
``sg13g2_tielo`` cells hold every input low, seven inputs a tie at most. The outputs are
left unconnected, and the flip-flop (``sg13g2_dfrbp_1``) is held in reset with its clock
low, so every spare has a known, static state.

.. list-table:: Cluster contents
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Per cluster
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Two-input functions, gating
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 1 each
     - Inversion, and a stronger driver
   * - ``sg13g2_and2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - Compares and enables
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_a21oi_1``
     - 1 each
     - Decodes and wide terms
   * - ``sg13g2_mux2_1``
     - 1
     - Select
   * - ``sg13g2_buf_2``
     - 1
     - Repeater, or a delay on a hold fix
   * - ``sg13g2_dfrbp_1``
     - 1
     - State bit with reset
   * - ``sg13g2_tielo``
     - 5
     - Holds the 34 inputs

The spares are placed by ``flow/scripts/spare_cells.tcl`` at the start of the repair that
follows the clock tree. The tree cells are fixed by then, so no spare takes one of their
sites. Two clusters stand beside each frame state, each bank scheduler, the register block
and the output formatter, one in each half of its registers' placement. A bank scheduler is
combinational, so it is found by the SRAM input registers that its outputs load. The other
26 clusters are spread with the logic, one to each of 26 parts of equal cell count. Each
cluster starts at the placed cell of its group nearest the group's centroid, and
legalization puts it in free sites around it. The 46 clusters hold 690 spares, about 2% of
the logic cells of the layout.

Spares are dont_touch, so no repair sizes, buffers or removes them. They are on no scan
chain, in no clock tree and outside the logic count, and ``make utilization`` lists them
apart. They are the only cells of the final netlist with every input tied and no output
read, which ``make spare-cells`` checks. ``make spare-map`` writes the table below and the
map ``runs/spare_cells.png`` from the final database.

Release 2.1 is the first fix made from spares, in the metal and via layers alone
(Gavdos-DFR integration notes, section Metal-only fixes). It uses four spares in three
clusters beside the register block (an AND2, a MUX2 as a two-input OR, and two inverters,
one with its input left tied as a constant 1) and one tie cell as a constant 0. A spare in
use drives a load and counts as logic, and the table below, from release 2.1's final
database, gives each cluster's unused and used spares apart.

.. include:: spare_cells.rst


Hierarchy
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Instances
   * - ``gavdos_dfr``
     - ``u_core`` and the pads ``u_pad_*``
   * - ``dfr_core``
     - ``u_clock_reset``, ``u_channel_0`` to ``u_channel_3``, ``u_ddr_capture``,
       ``u_input_fifo``, ``u_input_router``, ``u_drain_arbiter``, ``u_output_fifo``,
       ``u_formatter``, ``u_spi_slave``, ``u_regs``, ``u_bist``
   * - ``dfr_channel``
     - ``u_frame_state``, ``u_packer``, ``u_write_buffer_0`` to ``u_write_buffer_2``,
       ``u_scheduler``, ``u_bank_0`` to ``u_bank_2`` (macro ``u_sram`` inside),
       ``u_walker``, ``u_bank_read_0`` to ``u_bank_read_2``
   * - ``dfr_clock_reset``
     - ``u_gate_0`` to ``u_gate_3``, ``u_inv_dmd``, ``u_mux_dmd``, ``u_mux_dmd_fall``,
       ``u_mux_spi``, ``u_mux_mac``, ``u_reset_core``, ``u_reset_dmd``, ``u_reset_mac``,
       ``u_reset_spi``, divider register ``mac_div_q``

Kit cells are used only inside the wrappers ``dfr_sync2``, ``dfr_reset_sync``,
``dfr_clock_gate`` (``sg13g2_lgcp_1``), ``dfr_clock_mux`` (``sg13g2_mux2_2``),
``dfr_clock_inv`` (``sg13g2_inv_2``) and ``dfr_sram_bank``. The kit cell inside each
wrapper is named ``u_cell``.


Verification
============

The self-checking testbench ``gavdos_dfr_tb`` drives and samples the chip pins only and
compares the MAC stream and the counters with the reference model ``dfr_model_pkg``. It is
run once per test, selected with ``+test=<name>``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Content
   * - ``workload``
     - Four channels at 5.12 Msym/s each (one symbol every 20 core cycles per channel,
       interleaved), K = 32, C = 2, R = 32, T = 0, frames aligned so that each channel has
       a frame waiting. Prints ``drain_words_per_kcycle`` (goal at least 500),
       ``full_drain_start_ns`` and ``full_drain_end_ns``.
   * - ``orderings``
     - T on and off, R below K, R not dividing K (K = 32, R = 5), C not dividing 128,
       checked symbol by symbol and tag by tag
   * - ``minislot_mix``
     - One channel at C = 1 and the others at C = 32, all at full rate, K = 32. No
       overrun, and all frames drained.
   * - ``framing``
     - Missing strobe, late strobe, short interval, long interval, long last interval,
       with the phase checked after each. From release 1.1 also ALIGN in the cycle of each
       kind of symbol, of a long last interval and of an owed discard, and with the drain
       held
   * - ``overrun_config``
     - Frame overrun (drain held by OUTPUT_RESET), configuration change in mid-frame. From
       release 3.0 also K lowered from 32 to 1 in traffic at the nominal load (ignored, no
       overrun, every word compared), a lower K written while a channel reset is requested
       but not yet effective, K 1 taken under the channel-reset procedure, 24 frames of K 1
       at the nominal load, and K raised in traffic, with no overrun
   * - ``reset_chip``
     - ``rst_n`` in mid-traffic, access in the first cycle after
   * - ``reset_input``
     - INPUT_RESET in mid-traffic and across a strobe, then ALIGN, with the other channels
       checked. From release 1.1 also INPUT_RESET while a completed frame waits, short and
       held by the CONTROL rule, INPUT_RESET in the cycle of a symbol and of an owed
       discard, and ALIGN on each channel while another drains, each with the counters,
       IRQ_STATUS and ``irq`` checked
   * - ``reset_channel``
     - Each CHANNEL_RESET in mid-mini-slot, the other channels loss-free, first access
       after release
   * - ``reset_output``
     - OUTPUT_RESET in mid-mini-slot, no cut mini-slot
   * - ``spi``
     - All registers, write and read, RW1C, every counter nonzero and cleared alone with
       the others read back, saturation, ``spi_csn`` high in mid-transaction, unlisted
       addresses. From release 3.0 also the FRAME rule for raises, equal and lower values
       with each channel in or out of reset, a write with 64 extra SCLK rises, and reads of
       ID cut 0 and 45 ns after rise 17 with ``spi_miso`` checked low until and through the
       next transaction
   * - ``bist``
     - Short-range BIST with start refused while channels run, start, abort and restart,
       and signatures compared with the model. From release 2.1 also the end-of-run
       interrupt after aborts in each state of the run, after completion, refused starts,
       idle aborts, start and abort together, and around the clearing write
   * - ``test_mode``
     - Test-mode clocking seen on ``mac_clk`` (group 3): shift pulses at core edges 4n + 3,
       one idle shift cycle, a single capture pulse and another idle cycle after
       ``scan_en`` falls, and ``rst_n`` acting directly on the outputs. From release 3.0
       also ``spi_csn`` high leaving ``spi_miso`` alone in test mode

The bank sharing is also checked with two Murphi models, one of the messages between the
channel units and one of the bank pipeline cycle by cycle. At depth 1 they are the only
cover of the full-buffer rule.
