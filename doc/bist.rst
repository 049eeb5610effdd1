========================
Gavdos-DFR memory BIST
========================

``dfr_bist`` tests the twelve ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros through their BIST
ports (``A_BIST_*``) with March C-. The four channels are tested together, with the same
address and data at all four, and the three banks of each channel in turn (bank 0, 1, 2), one
access a cycle. Each channel has its own 64-bit MISR, which compacts each word read from its
banks. The chip compares nothing itself. Software reads the four signatures over SPI and
compares them with the signature of a fault-free run over the same rows.

The controller runs on the group 1 clock and the MISR of channel c on the group c clock. In
functional mode all four gates are open, so both are ``core_clk``. ``A_BIST_CLK`` is the bank
clock. In test modes ``A_BIST_EN`` and ``A_BIST_MEN`` are forced low at each macro, so the
BIST cannot run there, and its flops are scan flops like any other.


March elements
==============

The test covers rows 0 to L of each bank, where L is BIST_LAST_ADDR (1023 for the full
range). Up means rows 0 to L, down means rows L to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Element
     - Order
     - Accesses per row
     - Data written
   * - 0
     - up
     - w0
     - All zeros
   * - 1
     - up
     - r0, w1
     - All ones
   * - 2
     - up
     - r1, w0
     - All zeros
   * - 3
     - down
     - r0, w1
     - All ones
   * - 4
     - down
     - r1, w0
     - All zeros
   * - 5
     - down
     - r0
     - None

The read and the write of a row in one element take two consecutive cycles. The write data
drives all 64 bits of ``A_BIST_DIN`` from one bit (bit 0 of the element number), and
``A_BIST_BM`` is tied to ones, so a write always stores a whole word. A bank sees 5 (L + 1)
reads and 5 (L + 1) writes, which is 5,120 of each for the full range.

A bank is opened and closed with cycles without access. ``A_BIST_EN`` is raised in the first of
two opening cycles and dropped in the cycle after one closing cycle, which is the first
opening cycle of the next bank or the first drain cycle. ``A_BIST_MEN`` is therefore low in the
cycle before, the cycle of and the cycle after each ``A_BIST_EN`` change, one cycle more than
the macro's rule asks. ``A_MEN`` stays low throughout because the channels are held in reset.
The bank wrapper asserts the rule in simulation.


Signature
=========

A read issued in cycle n reaches the macro pins through the wrapper's input registers in cycle
n + 1, is read at the end of that cycle, and loaded into the capture register at the end of
cycle n + 2. The channel's OR over its three capture registers (``capture_or``) carries the
word in cycle n + 3, and the MISR takes it at the end of that cycle. Only the bank under test
reads, so the OR passes its word unchanged. The MISR is updated as follows::

    misr' = {misr[62:0], 1'b0} ^ (misr[63] ? 64'h000000000000001B : 64'h0) ^ data

This is the polynomial x^64 + x^4 + x^3 + x + 1. The seed is all ones
(64'hFFFF_FFFF_FFFF_FFFF), loaded by ``rst_n`` and by every accepted start. A run feeds each
MISR 15 (L + 1) words in access order, 15,360 for the full range.

In a fault-free run each read of an element returns the same word, so the signature depends
on L only and is the same for all four channels. The reference model (``bist_signature`` in
``model/dfr_model_pkg.sv``) computes it for any L.

.. list-table:: Fault-free signatures
   :header-rows: 1
   :widths: 20 30 50

   * - Rows
     - Signature
     - Used by
   * - 0 to 1023
     - 0xC59FA41588346652
     - Full-range simulation of the final netlist (``make bist-sim``)
   * - 0 to 15
     - 0xA8EC569F05165005
     - Bench test ``bist``


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 10 42

   * - Address
     - Name
     - Access
     - Reset
     - Bits used by the BIST
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [4:1] CHANNEL_RESET[3:0]
   * - 0x08
     - STATUS
     - RO
     - 0x0000
     - [4:1] channel c in reset, [10] BIST busy
   * - 0x09
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - [9] BIST run ended (release 2.1), BIST done (releases 1.0 to 2.0)
   * - 0x0A
     - IRQ_ENABLE
     - RW
     - 0x0000
     - [9] enable of bit 9
   * - 0x20
     - BIST_CONTROL
     - WO, reads 0
     - 0x0000
     - [0] start, [1] abort
   * - 0x21
     - BIST_LAST_ADDR
     - RW
     - 0x03FF
     - [9:0] last row L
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

A start is accepted only while all four channels are in reset and no run is active. An accepted
start clears done, aborted and refused, sets busy and seeds the MISRs. A refused start sets
refused and changes nothing else, so BIST_STATUS reads 0x0009 after a start written during a
run. An abort while busy lets the access of that cycle complete, closes the bank and ends the
run with aborted set, and the signatures then cover only part of the test. An abort while idle
has no effect.

From release 2.1 IRQ_STATUS[9] is set once at the end of every accepted run, one core cycle
after done or aborted is set, so ``irq`` also signals an aborted run. In releases 1.0 to 2.0
only a completed run sets it, and after an abort the host must read BIST_STATUS until busy is
low. A refused start and an abort while idle set nothing in any release.


Procedure
=========

1. Write 0x001E to CONTROL and read STATUS until bits 4:1 are all set.
2. Write 0x0200 to IRQ_ENABLE if ``irq`` is to signal the end of the run.
3. Write L to BIST_LAST_ADDR (0x03FF for the full range).
4. Write 0x0001 to BIST_CONTROL.
5. Wait for ``irq``, or read BIST_STATUS until busy is low. A completed run reads 0x0002 and
   an aborted one 0x0004. On release 2.0 and earlier an aborted run raises no ``irq``.
6. Read the sixteen BIST_SIGNATURE registers (0x30 to 0x3F) and compare each channel's 64 bits
   with the fault-free signature for L.
7. Write 0x0200 to IRQ_STATUS and 0x0000 to CONTROL to release the channels.

The channels must stay in reset until busy is low. For the full range the words expected in
step 6 are as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 28

   * - Register
     - Channel 0
     - Channel 1
     - Channel 2
     - Channel 3
     - Fault-free value
   * - BIST_SIGNATURE[c][0]
     - 0x30
     - 0x34
     - 0x38
     - 0x3C
     - 0x6652
   * - BIST_SIGNATURE[c][1]
     - 0x31
     - 0x35
     - 0x39
     - 0x3D
     - 0x8834
   * - BIST_SIGNATURE[c][2]
     - 0x32
     - 0x36
     - 0x3A
     - 0x3E
     - 0xA415
   * - BIST_SIGNATURE[c][3]
     - 0x33
     - 0x37
     - 0x3B
     - 0x3F
     - 0xC59F


Run length
==========

The controller is busy for 30 (L + 1) + 12 core cycles, which the RTL gives as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Core cycles
     - Full range
   * - Opening, two cycles per bank
     - 6
     - 6
   * - March, 10 accesses per row and bank
     - 30 (L + 1)
     - 30,720
   * - Closing, one cycle per bank
     - 3
     - 3
   * - Drain of the read pipeline
     - 3
     - 3
   * - Busy
     - 30 (L + 1) + 12
     - 30,732 (300.1 us)

Busy rises at the fourth core edge after the 32nd SCLK rise of the start write (two
synchronizer stages, the start register and the sequencer), or at the fifth when the request
toggle misses the first edge. ``irq`` rises two core cycles after done is set. From the start
write to ``irq`` a full-range run therefore takes 30,738 core cycles, which is the figure that
the full-range simulation of run 16 reports.


Failures
========

A failing memory does not stop the run. BIST_STATUS still reads 0x0002 at the end, and the
failing channel's signature differs from the fault-free value while the other channels keep
it, because each channel has its own banks, capture registers and MISR. A fault on the read
path behind the macro (capture register, bank OR or MISR) shows in the same way.

The signature does not tell the bank, row or bit. Runs with a smaller L narrow down the row.
The smallest L whose signature differs from the fault-free value for that L is the lowest
failing row of the channel, in any of its three banks, and a binary search over L finds it in
about ten runs. A coupling fault between two rows shows only once both rows are in range.


Verification
============

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Design
     - Result
   * - Bench test ``bist``
     - RTL
     - Rows 0 to 15, twice, with a start refused while the channels run, a full-range start
       aborted, and a restart. Signatures compared with the reference model. From release 2.1
       also IRQ_STATUS[9] and ``irq`` once per run, completed or aborted, with aborts timed
       into the opening, march and closing cycles of each bank and the drain, refused starts
       and idle aborts that set nothing, start and abort written together, and the run's end
       one cycle before, in and after the clearing write. The aborted runs' signatures are
       compared with the model's for the reads made.
   * - ``make bist-sim``
     - Final netlist of run 16
     - Rows 0 to 1023. All four signatures 0xC59FA41588346652, equal to the reference model.
       Each of the 12 macros saw 5,120 reads and 5,120 writes, no functional access and no
       ``A_BIST_EN`` change next to an access. 30,738 core cycles from the start write to
       ``irq``.

The full-range simulation runs the netlist in Icarus with the kit's zero-delay cell and SRAM
models, so it checks function and access order, not timing. It is run by hand and by
``scripts/signoff.sh``, not by CI.
