==================================
Gavdos-DFR interface specification
==================================

Gavdos-DFR takes symbols from the demodulator on a DDR bus, sends tagged mini-slots to the
MAC FPGA on a 21-bit SDR bus, and is configured over an SPI slave. The design behind these
pins is described in the Gavdos-DFR specification, which also holds the framing rules, the
read walk and the BIST algorithm.

This description is of releases 3.0 and 3.1, whose ID register reads 0xDF05. Releases 1.1 to 3.0
differ from release 1.0 in how a frame cut by ALIGN or INPUT_RESET is counted. Release 2.0
differs from release 1.1 at the ports and registers only in its ID, and release 2.1 differs
from release 2.0 in its ID and in IRQ_STATUS[9], which an aborted BIST run also sets.
Release 3.0 differs from release 2.1 in its ID, in when FRAME takes a lower K, and in
``spi_miso`` after a read cut short by ``spi_csn``. Each row that differs names the releases
it applies to, and section Releases lists the changes.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 62

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``core_clk``
     - in
     - 1
     - North
     - Core clock, 102.4 MHz. Tester clock in test modes.
   * - ``rst_n``
     - in
     - 1
     - South
     - Chip reset, active low, asserted asynchronously
   * - ``dmd_clk``
     - in
     - 1
     - West
     - DDR clock forwarded by the demodulator, 25.6 MHz at most
   * - ``dmd_valid``
     - in
     - 1
     - West
     - Qualifies the rising and falling phase pair, sampled at the rising edge
   * - ``dmd_data``
     - in
     - 12
     - West
     - Symbol phases. Bits 7:0 are the scan inputs in test modes.
   * - ``spi_sclk``
     - in
     - 1
     - South
     - SPI clock, 10 MHz at most
   * - ``spi_csn``
     - in
     - 1
     - South
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - South
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - South
     - SPI data out
   * - ``irq``
     - out
     - 1
     - South
     - Interrupt, active high, level
   * - ``mac_clk``
     - out
     - 1
     - East
     - MAC bus clock, 51.2 MHz (``core_clk`` / 2)
   * - ``mac_data``
     - out
     - 21
     - East
     - Tag word or symbol word. Bits 7:0 are the scan outputs in test modes.
   * - ``mac_valid``
     - out
     - 1
     - East
     - A word is on ``mac_data``
   * - ``mac_sop``
     - out
     - 1
     - East
     - The word is a tag (start of a mini-slot)
   * - ``test_mode``
     - in
     - 1
     - South
     - Test mode select. Must be low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - South
     - Scan enable. Must be low in functional operation.

All outputs are driven through ``sg13g2_IOPadOut16mA`` and are specified into 10 pF.
``core_clk``, ``dmd_clk`` and ``spi_sclk`` are asynchronous to each other.


Demodulator input
=================

A symbol is sent in one ``dmd_clk`` period as two 12-bit phases.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Phase
     - ``dmd_data`` bits
     - Field
   * - Rising (captured at rising edge r)
     - 11
     - strobe (first code of an interval)
   * -
     - 10
     - erasure
   * -
     - 9:0
     - I
   * - Falling (captured at the next falling edge)
     - 11:10
     - channel
   * -
     - 9:0
     - Q

``dmd_data`` changes between 0 and 8 ns after each edge of ``dmd_clk`` at the pins and is
captured at the following edge, 19.53 ns later. ``dmd_valid`` has the same window and is
sampled at rising edges only. When ``dmd_valid`` is high at rising edge r, the phase
captured at r and the phase captured at the falling edge after r form a symbol, which is
written into the input FIFO at the next rising edge. The bus carries at most one symbol per
``dmd_clk`` period, and any channel may use any share of it. Frames are kept at up to 5.12
Msym/s per channel, the nominal load. Above that rate a channel can overrun while other
channels drain.

The symbol sent to the MAC is {erasure, I, Q}. The strobe drives the frame phase, and the
channel field selects the channel. Symbols are dropped in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Counted in
   * - Input FIFO full (8 entries)
     - INPUT_DROPS, IRQ_STATUS[0]
   * - Channel in reset, from the write of its CHANNEL_RESET bit
     - SYMBOLS_DISCARDED[c]
   * - Channel unaligned, until its next strobe
     - SYMBOLS_DISCARDED[c]
   * - INPUT_RESET set
     - Not counted, the input is not captured
   * - Frame overrun or frame with an error
     - The frame is counted in FRAMES_OVERRUN[c] or FRAMES_DISCARDED[c]
   * - Frame cut by ALIGN or INPUT_RESET
     - Releases 1.1 to 3.0: the frame is not counted. Release 1.0: counted in
       FRAMES_DISCARDED[c]

At the rated clocks the input FIFO never fills. It can fill only while ``core_clk`` runs
below 102.4 MHz.


MAC output
==========

``mac_clk`` is ``mac_div`` forwarded through an output pad, 19.53125 ns. ``mac_data``,
``mac_valid`` and ``mac_sop`` change after the rising edge of ``mac_clk`` and are valid at
the pins no later than 10.53 ns after it. The receiver samples them at the next rising
edge with 9 ns of setup. While no word is sent, ``mac_valid`` and
``mac_sop`` are low and ``mac_data`` holds its last value. ``mac_valid`` can go low between
any two words, also inside a mini-slot.

.. list-table:: Tag word (``mac_sop`` = 1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 20:19
     - Channel
   * - 18:14
     - Frame sequence number (the channel's ready count, 0 after reset)
   * - 13:7
     - Mini-slot index m
   * - 6:2
     - C - 1
   * - 1
     - T
   * - 0
     - Even parity of bits 20:1 (the XOR of all 21 bits is 0)

.. list-table:: Symbol word (``mac_sop`` = 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 20
     - Erasure
   * - 19:10
     - I
   * - 9:0
     - Q

A mini-slot is one tag word followed by C·K symbol words in the order of the read walk
(Gavdos-DFR specification, section Read walk). The mini-slots of a frame leave in order 0 to
floor(128 / C) - 1, and the frames of a channel leave in the order in which they became
READY, with consecutive sequence numbers modulo 32. Mini-slots of different channels are
interleaved round robin, and the words of one mini-slot are not interleaved with any other.
Only ``rst_n`` can cut a mini-slot on the bus.


SPI
===

The SPI slave works in mode 0. ``spi_mosi`` is sampled at the rising edge of ``spi_sclk``,
and ``spi_miso`` changes after the rising edge and is sampled by the host at the next rising
edge. A transaction is 32 SCLK cycles with ``spi_csn`` low, most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Byte
     - SCLK rises
     - Content
   * - 0
     - 1 to 8
     - Bit 7 read (1) or write (0), bits 6:0 address
   * - 1
     - 9 to 16
     - Turnaround, MOSI ignored
   * - 2 and 3
     - 17 to 32
     - Data[15:0]. For a write on MOSI. For a read on MISO, where bit 15 is driven after
       rise 16 and bit 0 after rise 31.

.. list-table:: Timing at the pins
   :header-rows: 1
   :widths: 50 50

   * - Parameter
     - Value
   * - SCLK period
     - 100 ns at least
   * - ``spi_mosi``, ``spi_csn`` change after a rising SCLK edge
     - 0 to 45 ns
   * - ``spi_csn`` low before the first rising SCLK edge
     - 55 ns at least
   * - ``spi_miso`` valid after a rising SCLK edge
     - 50 ns at most
   * - ``spi_csn`` high between transactions
     - 200 ns at least

A read samples the register in the core domain after byte 0 and has no side effect.
``spi_miso`` is low outside the data bytes of a read. A write is applied to its register at
the third ``core_clk`` rising edge after rise 32, the first two being taken by the
synchronizer of the request. When rise 32 falls close to a core edge, the synchronizer can
miss that edge, and the write is then applied one edge later. Either way this is well inside
the minimum ``spi_csn`` high time, and the next transaction sees the write. ``spi_csn`` high
clears the bit counter at once, and a transaction cut short by ``spi_csn`` has no effect.
In release 3.0 it also clears ``spi_miso`` at once. In earlier releases ``spi_miso`` keeps the
last data bit of a cut read until the next SCLK rise.
SCLK rises after the 32nd are ignored until ``spi_csn`` goes high.


Registers
=========

Registers are 16 bits wide at 7-bit addresses. Bits not listed read 0 and ignore writes.
Unlisted addresses read 0 and ignore writes, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 13 9 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0xDF05
     - [15:0] 0xDF05 in release 3.0, 0xDF04 in release 2.1, 0xDF03 in release 2.0,
       0xDF02 in release 1.1, 0xDF01 in release 1.0
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] INPUT_RESET, [4:1] CHANNEL_RESET[3:0], [5] OUTPUT_RESET
   * - 0x02
     - FRAME
     - RW
     - 0x0000
     - [4:0] FRAME_INTERVALS = K - 1, for all channels. A lower K only while all channels
       are in reset (release 3.0)
   * - 0x03
     - ALIGN
     - WO, reads 0
     - 0x0000
     - [3:0] a 1 makes the next strobe of channel c interval 0
   * - 0x04 + c
     - CHANNEL_CONFIG[c]
     - RW
     - 0x03E1
     - [4:0] CODES = C - 1, [9:5] SUBFRAME = R - 1, [10] TRELLIS = T
   * - 0x08
     - STATUS
     - RO
     - 0x0000
     - [0] input in reset, [4:1] channel c in reset, [5] output in reset, [9:6] channel c
       has a READY frame, [10] BIST busy
   * - 0x09
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - [0] input drop, [4:1] frame discarded on channel c, [8:5] frame overrun on channel
       c, [9] BIST run ended (releases 2.1 and 3.0) or completed (releases 1.0 to 2.0)
   * - 0x0A
     - IRQ_ENABLE
     - RW
     - 0x0000
     - [9:0] enables for the IRQ_STATUS bits
   * - 0x0B
     - INPUT_DROPS
     - RO, write clears
     - 0x0000
     - [15:0] symbols dropped on a full input FIFO
   * - 0x10 + c
     - FRAMES_SENT[c]
     - RO, write clears
     - 0x0000
     - [15:0] frames fully drained
   * - 0x14 + c
     - FRAMES_DISCARDED[c]
     - RO, write clears
     - 0x0000
     - [15:0] frames with a framing error or a long last interval. Release 1.0 also
       counts frames cut by INPUT_RESET or ALIGN. A frame counted in FRAMES_OVERRUN is not
       counted here
   * - 0x18 + c
     - FRAMES_OVERRUN[c]
     - RO, write clears
     - 0x0000
     - [15:0] frames that found no free region
   * - 0x1C + c
     - SYMBOLS_DISCARDED[c]
     - RO, write clears
     - 0x0000
     - [15:0] symbols dropped while the channel was in reset or unaligned
   * - 0x20
     - BIST_CONTROL
     - WO, reads 0
     - 0x0000
     - [0] start, [1] abort
   * - 0x21
     - BIST_LAST_ADDR
     - RW
     - 0x03FF
     - [9:0] last row tested, taken at an accepted start
   * - 0x22
     - BIST_STATUS
     - RO
     - 0x0000
     - [0] busy, [1] done, [2] aborted, [3] refused
   * - 0x30 + 4c + k
     - BIST_SIGNATURE[c][k]
     - RO
     - 0xFFFF
     - [15:0] MISR bits [16k + 15 : 16k] of channel c

The reset value of CHANNEL_CONFIG gives C = 2, R = 32 and T = 0, and that of FRAME gives
K = 1 in release 3.0 and K = 32 in earlier releases. C ranges from 1 to 32 and K and R from 1 to 32. An R above K acts as R = K.

The counters are 16 bits and saturate at 0xFFFF. A write of any value clears a counter. A
counter that increments in the cycle of its clearing write reads 1 afterwards. Counters
and configuration are reset by ``rst_n`` only.

STATUS shows a reset only once it is effective. A CONTROL reset bit must stay set until
STATUS shows that reset, and the reset lasts until the bit is cleared. A configuration
write applies to the next frame that the channel starts, and a FRAME write to the next frame
of each channel. The registers read back the new value at once.

In release 3.0, FRAME takes a K equal to or higher than its current one at any time, and a
lower K only while STATUS[4:1] shows all four channels in reset. A lower K written at any other time is
ignored, and FRAME reads back its old value. To lower K, set CHANNEL_RESET[3:0], wait until
STATUS[4:1] shows all four channels in reset, write FRAME, and clear CHANNEL_RESET. Longer
frames still waiting would otherwise hold both regions of a channel while the shorter ones
arrive (Gavdos-DFR specification, section Drain rate). Earlier releases take any K at any
time.


Interrupt
=========

``irq`` is the OR of IRQ_STATUS and IRQ_ENABLE bit by bit, registered in the core domain, so
it follows a change of either register one core cycle later. It stays high until the
enabled bits are cleared or disabled. An IRQ_STATUS bit is set by its event at the end of
the core cycle of the event, and cleared by writing 1 to it at the edge at which the write is
applied (section SPI). When the event and the clearing write of its bit meet at one edge, the
event takes precedence and the bit stays set, so no event is lost.

The host samples ``irq`` as a level through its own synchronizer, so the pin has no setup or
hold relation to any host clock. Its timing budget comes from the chip alone: the register's
clock to output, the pad and the 10 pF board load must settle within the core cycle in which
the register changed, with 1 ns to spare before the next ``core_clk`` edge at the pin. The
output delay of 1 ns against ``core_clk`` in the constraints states exactly this.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Event
   * - 0
     - A symbol was dropped on a full input FIFO
   * - 1 + c
     - FRAMES_DISCARDED[c] incremented, so a frame cut by ALIGN or INPUT_RESET sets it in
       release 1.0 only
   * - 5 + c
     - FRAMES_OVERRUN[c] incremented
   * - 9
     - Releases 2.1 and 3.0: a BIST run ended, with BIST_STATUS.done set if it completed or
       BIST_STATUS.aborted set if it was aborted. The event is the cycle after busy falls.
       The bit is therefore set one core edge after busy falls, and ``irq`` rises one edge
       later. The bit is set once per run, and a refused start or an abort while idle sets
       nothing. Releases 1.0 to 2.0: set only by a completed run.


BIST control
============

A BIST run is started as follows.

1. Set CHANNEL_RESET[3:0] and wait until STATUS[4:1] shows all four channels in reset.
2. Write the last row into BIST_LAST_ADDR.
3. Write 1 to BIST_CONTROL.start.
4. Wait for IRQ_STATUS[9], or until BIST_STATUS.busy is low. BIST_STATUS then shows done
   for a completed run. A run ended by an abort shows aborted with done clear and, in release
   2.1, sets IRQ_STATUS[9] like a completed run. Releases 1.0 to 2.0 set no interrupt for an
   aborted run, so there the host must wait for busy to fall after an abort.
5. Read BIST_SIGNATURE and compare it with the signature of a fault-free run over the same
   rows (Gavdos-DFR specification, section BIST). The signatures of an aborted run cover
   only the reads made before the abort and are not compared.

A run takes about 30 core cycles per row. A start is accepted only while all four channels
are in reset and no run is active. Otherwise BIST_STATUS.refused is set and nothing else
changes, and the host reads refused from the cycle after the start reaches the controller.
An accepted start clears done, aborted and refused, sets busy and seeds the four MISRs with
all ones. At the end of a run busy falls and done is set. The channels must stay in reset
until busy is low.

A write to BIST_CONTROL reaches the controller at the fourth core edge after rise 32, one
edge after it is applied to the register. An accepted start raises busy at that edge, and an
abort acts in the cycle that ends at it. Each bank of a run takes two opening cycles, the
march and one closing cycle, and three drain cycles follow the last bank (Gavdos-DFR memory
BIST, section Run length).

An abort that acts in any cycle of a run up to the closing cycle of the last bank completes
the access of that cycle, closes the SRAM BIST ports and ends the run with aborted set. This
holds even in the closing cycle of the last bank, when every access has been made. Busy
falls two to four core cycles after the edge at which the abort acts, once the reads in
flight have entered the MISRs. An abort that acts in one of the three drain cycles, the last
of which is the cycle in which the run completes, is ignored, and the run completes with done
set. An abort while no run is active has no effect.

When start and abort are written together, a run in progress is aborted and the start is
refused, so BIST_STATUS reads aborted and refused at the end. An idle controller starts a
run, and the abort has no effect on it.


Reset and start-up
==================

``rst_n`` low resets the whole chip. During reset ``mac_valid``, ``mac_sop``, ``mac_data``,
``irq`` and ``spi_miso`` are low. After ``rst_n`` rises, each domain is released on the second
rising edge of the domain clock, and the ports accept transfers from then on.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Ready after ``rst_n`` rises, or after its CONTROL bit is cleared
   * - DDR input
     - The first symbol taken is the one whose rising phase is captured at the third
       ``dmd_clk`` rising edge. Earlier symbols are ignored and not counted. Each channel is
       unaligned and waits for a strobe.
   * - Channel c
     - The first symbol routed after the CHANNEL_RESET bit is cleared. The channel is
       unaligned and its sequence count is 0.
   * - MAC output
     - Second ``mac_div`` rising edge. The arbiter then grants the next mini-slot.
   * - SPI
     - Second SCLK rising edge with ``spi_csn`` high
   * - Registers
     - Second ``core_clk`` rising edge

Each reset is also described, with its timing, in the Gavdos-DFR specification, section
Resets.


Test pins
=========

With ``test_mode`` high the chip is in shift (``scan_en`` high) or capture (``scan_en``
low), and ``core_clk`` is the tester clock. Chains of group g shift at core edges 4n + g,
so each chain shifts at a quarter of the ``core_clk`` rate. ``dmd_data[7:0]`` are the scan
inputs and ``mac_data[7:0]`` the scan outputs. ``rst_n`` drives the internal resets directly.
The scan protocol is given in the Gavdos-DFR specification, section Test modes.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Read of a word still in a write buffer
     - Cannot occur. A frame becomes READY only when the write buffers of its channel are
       empty, and writes go only to the region that is filling.
   * - Write and read on one bank in one cycle
     - The read takes the bank and the write retires in the next cycle in which the bank is
       not read. If the write buffer is full and the packer holds the next word for that
       bank, the write takes the bank and the read is issued one cycle later. The MAC
       stream is the same in both cases.
   * - Configuration write during a frame
     - The frame keeps the configuration latched at its start up to the end of its drain.
       The new value applies from the next frame start of the channel. When the write lands
       in the cycle of a frame start, the order is free, and the frame may take either
       value.
   * - FRAME write of a lower K while a channel is out of reset
     - Ignored in release 3.0, and FRAME keeps its value. Earlier releases take it, and at
       the nominal input the channels can then overrun until the longer frames have drained.
   * - CHANNEL_RESET during a mini-slot
     - The mini-slot in progress is sent whole. The channel's symbols are dropped from the
       write of the bit. Frames held by the channel are lost and not counted, and other
       channels are not affected.
   * - OUTPUT_RESET during a mini-slot
     - The mini-slot in progress is sent whole, then the bus stays idle until the bit is
       cleared. Frames keep arriving and may overrun. After release the drain resumes at
       the next mini-slot.
   * - INPUT_RESET during a mini-slot
     - The drain goes on and READY frames are sent. Frames being filled are discarded.
       Releases 1.1 to 3.0 do not count them, release 1.0 counts them in FRAMES_DISCARDED.
   * - INPUT_RESET or ALIGN while a completed frame waits for its confirming strobe
     - The frame is not cut. It is confirmed by the next strobe, or by 512 idle core cycles
       during a long INPUT_RESET. A first symbol without a strobe after the reset or ALIGN
       makes its last interval long, and the frame is discarded and counted in
       FRAMES_DISCARDED, in every release.
   * - Short or long last interval while the channel's other region holds a READY frame
     - The damaged frame's region is still taken when the next frame starts, so that frame
       is counted in FRAMES_OVERRUN.
   * - ``rst_n`` during a mini-slot
     - All outputs stop at once, and the mini-slot is cut.
   * - SPI access during ``rst_n``
     - Ignored. After ``rst_n`` rises the slave needs two SCLK rising edges with
       ``spi_csn`` high before the first transaction. SPI works normally during the
       CONTROL resets.
   * - Symbol for a channel in reset
     - Dropped at the router and counted in SYMBOLS_DISCARDED[c]. The other channels are
       not affected.
   * - Input FIFO full
     - The new symbol is dropped and counted in INPUT_DROPS, and IRQ_STATUS[0] is set.
       Symbols already in the FIFO are kept.
   * - BIST start while a channel runs or a run is active
     - Refused, BIST_STATUS.refused is set, and the run in progress (if any) goes on. No
       interrupt is set for the refused start.
   * - BIST start and abort written together
     - A run in progress ends aborted and the start is refused. In releases 2.1 and 3.0 the end
       sets IRQ_STATUS[9] once. An idle controller starts a run, and the abort has no
       effect.
   * - BIST abort in the drain cycles of a run, including the cycle in which it completes
     - Ignored. The run completes with done set, and in every release sets IRQ_STATUS[9]
       once.
   * - BIST abort while no run is active
     - No effect. BIST_STATUS and IRQ_STATUS are unchanged.
   * - Counter increment in the cycle of its clearing write
     - The counter reads 1.
   * - IRQ event in the cycle of its clearing write
     - The bit stays set. This holds for the end of a BIST run as for every other event.
   * - ALIGN during a frame
     - The channel becomes unaligned at once. The frame being filled is discarded, and
       symbols are discarded until the next strobe. Releases 1.1 to 3.0 do not count the
       frame, release 1.0 counts it in FRAMES_DISCARDED. READY frames are still sent. A strobe
       that reaches the channel in the cycle in which the ALIGN write takes effect is taken
       as the new interval 0.
   * - ALIGN or the first cycle of INPUT_RESET with a strobe on time, while the channel's
       other region holds a READY frame
     - The cut frame's region is still taken when the strobe starts the new frame, so the
       new frame finds no free region and is counted in FRAMES_OVERRUN, in every release.
       After INPUT_RESET that frame is cut a cycle later.
   * - ALIGN or the first cycle of INPUT_RESET with a framing error on the same channel
     - A symbol that is a late or missing strobe or ends a short interval, under the old
       phase, in the cycle in which the cut takes effect discards the frame being filled
       and counts it once in FRAMES_DISCARDED in every release. A long last interval in
       that cycle counts its own frame once, in every release.
   * - Two channels with a READY frame
     - The arbiter grants whole mini-slots round robin, starting after the last channel
       granted.


Releases
========

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Release
     - ID
     - Change
   * - 1.0
     - 0xDF01
     - First release
   * - 1.1
     - 0xDF02
     - A frame cut by ALIGN or INPUT_RESET releases its region as before, but increments
       no FRAMES_DISCARDED[c] and sets no IRQ_STATUS bit. Every other counter, bit and
       timing is as in release 1.0.
   * - 2.0
     - 0xDF03
     - A new mask set with release 1.1's function in the RTL. In the test modes the
       capture registers behind the SRAMs capture known values (Gavdos-DFR scan
       specification), and the layout holds spare cells. The ports, registers and
       timing are as in release 1.1.
   * - 2.1
     - 0xDF04
     - A metal-only change of release 2.0. IRQ_STATUS[9] is set when a BIST run ends,
       whether it completes (BIST_STATUS.done) or is aborted (BIST_STATUS.aborted), once
       per run. In earlier releases only a completed run sets it, and a host that aborts a
       run and waits for the interrupt is never woken. The ports, the other registers and
       the timing are as in release 2.0.
   * - 3.0
     - 0xDF05
     - A new mask set with release 2.1's function in the RTL. FRAME takes a lower K only
       while all four channels are in reset, so that no frame is lost at the nominal input
       after K falls, and its reset value gives K = 1. ``spi_csn`` high clears ``spi_miso``
       at once. The other ports, registers and timing are as in release 2.1.
   * - 3.1
     - 0xDF05
     - A new layout of release 3.0's RTL, whose core ring meets the kit's wide-line spacing
       on TopMetal2. The ports, registers and timing are as in release 3.0, and so is the
       ID, so software cannot tell the two apart.
