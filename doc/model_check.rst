Bank-sharing model check
========================

The three single-port banks of a channel are shared between the writes of the
filling frame and the reads of the draining frame. This sharing is checked in
two Murphi models before the scheduler RTL is trusted, both run by Rumur. The
message model (``murphi/bank_messages.m``) treats every unit as a state machine
that exchanges messages. The pipeline model (``murphi/bank_pipeline.m``) steps
the scheduler and the read pipeline one core cycle at a time.

Running
-------

``make model`` (the recipe is in ``murphi/Makefile``) generates, compiles and
runs both models at ``WB_DEPTH`` 1 and 2, one after the other. The depth is
set by rewriting the constant in a copy of the model, because Rumur has no
command-line defines. The generated C is compiled with ``cc -O2 -mcx16`` and
every verifier runs on two threads with a limit of 300 s. A run fails when
Rumur or the compiler is missing, when the verifier reports an error, a cover
that is not hit or a violated liveness property, or when it times out. The
outputs are written to ``build/murphi`` (``BUILD=`` moves them).

Model size
----------

Both models hold one channel at the smallest size at which reads and writes
of both regions meet in the banks.

============================  ==========  ==============  ===============
Quantity                      Chip        Message model   Pipeline model
============================  ==========  ==============  ===============
Channels                      4           1               1
Banks, regions                3, 2        3, 2            3, 2
Codes per interval            128         6               6
Intervals K                   1 to 32     2               2
Words per frame               1366        4               4
Codes per mini-slot C         1 to 32     2               3
Subframe R, trellis T         any         2, on           2, off
Output FIFO and credits       16          3               4
Cycles between words          12 or more  untimed         1 or more
Frame sequence numbers        32          4               4
============================  ==========  ==============  ===============

Data are modelled as a frame tag and a word index. A frame takes the lowest
tag that no region, buffer entry, packer word or bank register still holds
(in the pipeline model also no stale word of the claimed region), so four
tags are enough and a stale word can never pass for a current one. Fields
that hold nothing are undefined, and reading one is an error.

Message model
-------------

The units are the frame state of each region, the packer, the three write
buffers, the scheduler, the walker, the drain arbiter and the output FIFO.
The messages are word written, write retired, frame complete, frame ready,
grant, read issued, read landed, region freed, and channel reset request and
effective. Each receiver checks its own state and treats an unexpected
message as an error. Messages between units take effect at once, while the
packer output, the write buffers, the read pipe and the FIFO are queues that
drain in any order the rules allow, so every interleaving of writes, reads
and pops is covered.

The input side starts frames on a strobe, on a missing strobe (the new frame
is discarded at once) or into an overrun. A frame can take a framing error
while it fills. A completed frame is confirmed by the next strobe or by the
idle time-out, or discarded for a long last interval. A channel reset can be
requested at most once in a run, in any state. This keeps a stuck drain from
being hidden by a later reset, and the run with no reset is a start state of
its own.

Left out are the other three channels, the round robin between them,
``OUTPUT_RESET``, ``INPUT_RESET``, ``ALIGN`` and the configuration registers.
Symbols and lanes are not modelled, since the packer hands over whole words.

Pipeline model
--------------

The model steps one core cycle per rule. Its tables are the packer output,
the write buffers, the bank input registers, the SRAM output, the capture
registers, the channel register, the tag delay pipe, the transport register,
the FIFO count, the credits and the ``mac_div`` phase. A read issued in cycle
n is in the bank input register at the end of n, is read by the SRAM at the
end of n+1, and reaches the capture register, the channel register and the
transport register at the ends of n+2, n+3 and n+4. It is written into the
FIFO at the end of n+5. A tag takes four delay stages to the transport
register. The FIFO is popped on every second cycle while it holds a word.

The scheduler has only the rules of the specification. A read for bank b is
granted when there is credit, unless the buffer of b is full and the packer
holds a word for b. A write retires in any cycle in which its bank is not
read. Words may arrive on every cycle, faster than the DDR limit of one word
in twelve cycles, so that the model reaches full buffers. Frames start on the
word after the last word of the previous frame, which also confirms that
frame, or are confirmed by the idle time-out.

Left out are framing errors, discards and channel reset (they are in the
message model), the other channels, lane select and parity.

Properties
----------

==================  ==========================================  ==========================================
Property            Message model                               Pipeline model
==================  ==========================================  ==========================================
Ownership           A write retires only into a region that     A write reaches the SRAM only for the
                    its own frame holds and that is filling,    frame that holds the region. No write is
                    complete or discarding. A read issues       buffered for a region that is ready or
                    only from a draining region. No word of     draining.
                    a ready or draining region is in a buffer
                    or in the packer.
Data                Every read returns the tag and index of     The word read by the SRAM carries the
                    its own frame and word. A frame is ready    tag of the issuing frame and the index
                    only with every word written once.          the walk asked for. No word is written
                                                                twice or missing when its frame is ready.
Order               Slots land in walk order and frames in      The same, checked at the FIFO write.
                    the order they became ready, tag first.
Bank use            Not checked. The read priority is a rule    No bank takes a read and a write in one
                    of the model, and the packer waits for      cycle. A full buffer with its word due
                    room.                                       takes the bank. No packer word is lost.
Pipeline            Credits plus slots in flight plus FIFO      Every slot reaches the FIFO exactly six
                    words equal the FIFO depth.                 cycles after issue. Credits stay between
                                                                0 and the FIFO depth. No two capture
                                                                registers, and never a tag and a symbol,
                                                                are valid at once.
Progress            From every state the ready frames can       From every state the ready frames can
                    drain, the write buffers can empty and a    drain and the write buffers can empty.
                    requested reset can take effect.
Reach               Words of both regions in flight; a reset    A read meets a buffered write on its
                    request waits for a mini-slot.              bank; a full buffer; words of both
                                                                regions in flight.
==================  ==========================================  ==========================================

The reach properties are covers, so a model that never reaches a collision
fails.

Each check was seen to fail on a model with one rule broken: a discarded
region released before its buffers are empty, a frame made ready with words
still buffered, the newest ready frame drained first, a grant during a
mini-slot, a channel reset that does not wait for the mini-slot, an arbiter
that needs both regions ready (the drain liveness fails), a discarded frame
whose packer word is still written, issue without credit, a write granted in
the cycle of a read, a tag pipe of three stages, a region freed after its
first mini-slot and a buffer that retires only when a new word is due (the
buffer liveness fails). With the read priority removed, the pipeline model
reports a full buffer that did not take the bank. The two liveness cases were
run with the covers taken out, because a cover that is not hit ends the run
before liveness is checked.

Results
-------

Both models report no error at both depths, and every cover is hit. The
times are the wall time of each make target on two threads, generation,
compilation and the liveness proof included.

=================  ========  ==========  ===========
Model              Depth     States      Time (s)
=================  ========  ==========  ===========
Message model      1         829,377     33
Message model      2         1,138,297   42
Pipeline model     1         179,674     40
Pipeline model     2         178,402     42
=================  ========  ==========  ===========

No counterexample was found against the rules of the specification.

At depth 2 the pipeline model fills the second entry of a buffer, but a full
buffer never meets a read, even at one word a cycle. At the chip's input rate
the branch is not reached at depth 1 either. Runs of the pipeline model with
twelve cycles between words and a FIFO of 16 (68,400 states at each depth)
never had a full buffer with its next word due, and at depth 2 never a word
in a second entry, although reads did meet buffered words. The same holds for
full frames. Over every walk with K and C up to 32, any R and both orders, a
bank is read on at most six consecutive cycles (the lanes of one word and of
the word after an interval step), while its next word comes 36 cycles later.
The full-buffer branch and the deeper entries can therefore not be reached
from the chip ports at the DDR limit, and the directed test that holds a bank
busy with reads while its words arrive needs a unit bench of the scheduler.

Decisions for the specification
-------------------------------

The following points are left open by the specification and were decided in
the models.

1. A region stops being owned by its drain when the last read is issued, and
   the next frame may claim it in the same cycle while that read is still in
   the bank input register. This is safe because a bank serves its requests
   in order and the first word of the new frame reaches the bank at least two
   cycles later. The specification should state that ownership ends at issue
   and that nothing may reorder accesses behind the bank input register.
2. When a frame is discarded, a word of that frame still held at the packer
   output is dropped. Otherwise it can be written into the discarded region,
   even after the region has been released. The release then waits only for the write buffers of the
   channel, as specified.
3. A frame whose first symbol lacks its strobe is started (it claims a region
   or overruns) and is discarded at once. It holds the region only until the
   write buffers are empty.
4. The second condition of READY (all write buffers of the channel empty; Specification,
   Frame life, item 4) counts the write buffers but not a write that
   has moved into a bank input register. This is safe because the first read
   of the frame follows the tag slot and reaches the SRAM after that write.
5. Frame ready, the grant and the credit count are registers. The grant is
   given in a cycle with no active mini-slot and the tag issues in the next
   cycle, so a channel issues nothing for one cycle between its mini-slots.
   A slot issues when the credit register is above zero, and a pop returns
   its credit for the following cycle.
6. A channel reset request stops the input of the channel and any new grant
   at once. The reset takes effect once the walker is between mini-slots and
   no read of the channel is in flight. It clears the packer word, the write
   buffers and every region, and the frame sequence restarts at 0.
7. Between mini-slots of one frame the frame stays draining and keeps the
   grant of its channel until its last mini-slot, so a frame that becomes
   ready later never overtakes it.

Open points
-----------

A write that is in a bank input register when a channel reset takes effect
is not modelled. It completes in the SRAM one cycle later, in a region that
has been freed, and is harmless because the channel stays in reset for as
long as the register bit is set. The round robin over four channels, the
drain-side resets and the framing rules are left to the bench runs. The model
frames are far smaller than the chip's, so the walk patterns of the models
are not those of 128-code frames.

Bench coverage
--------------

=============================================  ==============================
Case from the models                           Bench run
=============================================  ==============================
Region claimed while its last reads are in     ``+test=workload``
flight (decision 1)
Discard while the packer holds a word          ``+test=framing``
(decision 2)
Missing strobe at a frame start (decision 3)   ``+test=framing``
Channel reset in mid-mini-slot (decision 6)    ``+test=reset_channel``
Frames drained in ready order                  ``+test=workload``,
                                               ``+test=overrun_config``
Full buffer takes the bank                     none, not reachable from the
                                               ports at the DDR limit
=============================================  ==============================
