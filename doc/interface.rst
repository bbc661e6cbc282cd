Interface
=========

This page defines what you see at the ports and registers of ``wpe``. A
testbench written from it alone must be able to predict every token beat,
every register read and every dropped beat. Where two requests can meet on
one address or resource, the outcome is stated, or it is stated that the
order is free.

Parameters
----------

========== ======= ======= ===================================================
Name       Default Range   Meaning
========== ======= ======= ===================================================
``LANES``  2       2 to 5  Number of lanes, each with its own register file,
                           predictor and row buffer. Readable in ``CONFIG``.
                           The hardened block uses the default.
========== ======= ======= ===================================================

Ports
-----

================ === ===== ========= ==== =====================================
Port             Dir Width Clock     Edge Use
================ === ===== ========= ==== =====================================
``core_clk``     in  1               S    Core clock, 155 MHz
``core_rst_n``   in  1     async     S    Core reset, active low
``cfg_clk``      in  1               S    Control clock, 50 MHz
``cfg_rst_n``    in  1     async     S    Control reset, active low
``s_px_tdata``   in  128   core_clk  W    Eight samples
``s_px_tvalid``  in  1     core_clk  W    Beat valid
``s_px_tready``  out 1     core_clk  W    Beat accepted, from a flip-flop
``s_px_tid``     in  3     core_clk  W    Group stream of the beat
``s_px_tuser``   in  16    core_clk  W    Group header, read on a first beat
``s_px_tlast``   in  1     core_clk  W    Last beat of a group
``m_tok_tdata``  out 256   core_clk  E    Up to six tokens and a count
``m_tok_tvalid`` out 1     core_clk  E    Beat valid, from a flip-flop
``m_tok_tready`` in  1     core_clk  E    Beat accepted
``m_tok_tid``    out 3     core_clk  E    Lane that produced the beat
``m_tok_tuser``  out 16    core_clk  E    Header of the beat's group
``m_tok_tlast``  out 1     core_clk  E    Last beat of a group
``cfg_req``      in  1     cfg_clk   S    Four-phase request
``cfg_we``       in  1     cfg_clk   S    Write when high
``cfg_addr``     in  12    cfg_clk   S    Byte address, held while ``cfg_req``
``cfg_wdata``    in  32    cfg_clk   S    Write data, held while ``cfg_req``
``cfg_ack``      out 1     cfg_clk   S    Acknowledge, from a flip-flop
``cfg_rdata``    out 32    cfg_clk   S    Read data, valid while ``cfg_ack``
``scan_en``      in  1               S    Scan shift enable
``test_mode``    in  1               S    Test mode (reset bypass)
``scan_in``      in  17              S    Chains 0 to 15 on core_clk, 16 on
                                          cfg_clk
``scan_out``     out 17              S    Chain outputs
================ === ===== ========= ==== =====================================

Both streams follow AXI4-Stream. A beat is transferred in a cycle where
``tvalid`` and ``tready`` are both high. No combinational path runs from an
input port to an output port. In functional use, hold ``scan_en`` and
``test_mode`` low. ``scan_out`` is driven low in the RTL and becomes the
chain outputs after scan insertion.

Pixel stream
------------

Groups and frames
~~~~~~~~~~~~~~~~~

An image channel is cut into groups of 128 x 128 samples of 14 bits. A frame
is a sequence of groups that is coded with one context tree. Every group is
sent on one stream id (``s_px_tid``) as exactly 2,048 beats. The first beat
has ``s_px_tuser[0]`` set and the last has ``s_px_tlast`` set.

Group header
~~~~~~~~~~~~

``s_px_tuser`` is read only on a first beat. Its value is copied to
``m_tok_tuser`` on every token beat of the group, with bit 0 changed as
stated below.

======= ============== ==================================================
Bits    Field          Meaning
======= ============== ==================================================
0       ``first``      First beat of a group
1       ``frame_last`` The group is the last one opened in its frame
3:2     ``channel``    Channel index, property 0
15:4    ``group``      Group index, property 1
======= ============== ==================================================

Wavefront order
~~~~~~~~~~~~~~~

The samples of a group are sent in the order in which a lane issues them.
Ten rows are in flight. Row ``y`` uses slot ``s = y mod 10`` of band
``b = floor(y / 10)``. Sample ``x`` of row ``y`` is issued in round

    ``R(x, y) = 128 b + 2 s + x``

and a round has ten issue slots, slot ``s`` being the ``s``-th. The issue
order is therefore by round, then by slot, over the samples that exist
(``0 <= x < 128``, ``0 <= y < 128``). Empty slots are skipped in the stream.
A group has 1,678 rounds (0 to 1,677). The last sample, row 127 sample 127,
is issued in round 1,677, slot 7.

The issue index ``j`` of a sample is its position in this order, from 0 to
16,383. Beat ``k`` of a group carries the samples of issue indices
``8k`` to ``8k+7``, the sample of index ``8k+i`` in bits ``16i+13:16i``.
Bits ``16i+15:16i+14`` are ignored.

Upstream order
~~~~~~~~~~~~~~

Full rate needs this order, which the workload of the testbench follows:

1. Open up to ``LANES`` groups as a set, on distinct stream ids.
2. Send one beat of each open group in turn, in increasing order of their
   stream ids, without gaps.
3. Open the next set once every group of the current set has sent its last
   beat. Within a frame a new group may be opened as soon as any group has
   sent its last beat.
4. Open the first group of a new frame only after every group of the
   previous frame has sent its last beat. The group with ``frame_last`` set
   must be the last group opened in its frame.

Any other order that keeps rules 1 and 4 is served correctly and more
slowly. A single open group runs at the rate of one lane.

Dispatcher rules
~~~~~~~~~~~~~~~~

The dispatcher takes beats in stream order and never reorders them. A lane
is free when it holds no group, or when it has taken the last beat of its
current group. A stream id is bound while its group is open. A group is
open from its first beat until its ``tlast`` beat, a draining group included.

====================================== ============================================ ==============
Beat                                   Action                                       Counter
====================================== ============================================ ==============
First, frame closing, unbound id,      Dropped, id stays unbound                    ``DROP_EARLY``
a group open
First, frame closing, unbound id,      Held (``s_px_tready`` low) until the frame
no group open                          boundary ends, then taken as a first beat
First, bound id                        Dropped. A draining id (below) stays bound   ``DROP_REBIND``
First, unbound id, a lane free         Binds the id to the lowest free lane         none
First, unbound id, no lane free        Dropped. The id stays unbound, so the        ``DROP_NOLANE``
                                       group's later beats are dropped as unbound
Not first, unbound id                  Dropped                                      ``DROP_UNBOUND``
Bound id, 2,048th beat, no ``tlast``   Ends the group in its lane. The id drains:   ``BEAT_LONG``
                                       its later beats up to ``tlast`` are dropped  per dropped
                                       and counted, and the lane stays bound        beat
                                       until then
Bound id, ``tlast`` before beat 2,048  The group is padded with zero samples to     ``BEAT_SHORT``
                                       2,048 beats                                  per group
====================================== ============================================ ==============

Rows are tried from the top. A frame is closing from the cycle in which the
first beat of a group with ``frame_last`` set binds to a lane, until the frame
boundary ends. A dropped beat is accepted (``s_px_tready`` high) and has no
other effect, so a dropped first beat never starts the closing. While pad
beats are inserted or a first beat is held, ``s_px_tready`` is low from the
next cycle, so one more beat may be accepted into the input skid buffer
behind it.

The lane that takes a group is a function of the beat order alone, never of
timing. A stream id is free for reuse in the beat after its last beat.

After a core reset, ``s_px_tready`` stays low until the histograms are
cleared, at most 270 core_clk cycles after ``core_rst_n`` rises.

Token stream
------------

Each sample gives one token. Tokens of one group leave in issue order.
A lane's tokens are sent in beats of exactly six, except the last beat of a
group, which holds the rest (a group of 16,384 tokens gives 2,730 beats of
six and one of four). A beat holds tokens of one group only. The packer
serves lanes round robin, and a lane is served once it holds six tokens or
the last token of its group, so beats of different lanes interleave in an
order that depends on timing.

================ =========== ===========================================
Bits             Field       Meaning
================ =========== ===========================================
40i+7:40i        token       Token ``i`` (0 to 5), hybrid-uint symbol
40i+10:40i+8     context     Leaf of the context tree, 0 to 7
40i+15:40i+11    nbits       Number of raw bits, 0 to 31
40i+39:40i+16    bits        Raw bits, low ``nbits`` used, rest zero
242:240          count       Tokens in the beat, 1 to 6
255:243          reserved    Zero
================ =========== ===========================================

Token slots at and above ``count`` are zero. ``m_tok_tid`` is the lane,
``m_tok_tuser`` is the group header with bit 0 set on the group's first
beat only, and ``m_tok_tlast`` marks the group's last beat. ``m_tok_tlast``
is low whenever ``m_tok_tvalid`` is low, from reset on. The token
content is defined in the specification (predictor, context tree and
tokenizer sections).

Control port
------------

The port is a four-phase handshake on cfg_clk. You raise ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and hold them until
``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid and stable while
``cfg_ack`` is high. You then lower ``cfg_req``, and the block lowers
``cfg_ack``. Raise the next request only after ``cfg_ack`` has fallen. An
access takes about 6 cfg_clk cycles. Every register lives in the core
clock domain, so every access needs a running core_clk and a core out of
reset. Either clock may run at any rate up to its rated one, and cfg_clk may
stop between accesses.

Addresses are byte addresses of 32-bit words, and ``cfg_addr[1:0]`` is
ignored. A read of an unmapped address returns zero, and a write to it or to
a read-only register has no effect. Both are acknowledged.

Register map
~~~~~~~~~~~~

=========== ================ ====== ========== ===============================================
Address     Name             Access Reset      Content
=========== ================ ====== ========== ===============================================
0x000       ``ID``           RO     0x57504531 Block identifier
0x004       ``CONFIG``       RO     LANES      ``[2:0]`` number of lanes
0x008       ``CTRL``         RW     0          ``[0]`` learn enable, ``[1]`` commit (write 1
                                               to request, reads the pending flag)
0x00C       ``STATUS``       RO/W1C 0          See below
0x010       ``FRAME``        RO     0          Frame counter, the tag of the active tree
0x014       ``DROP_UNBOUND`` WC     0          Beats dropped on an unbound id
0x018       ``DROP_REBIND``  WC     0          First beats dropped on a bound id
0x01C       ``DROP_NOLANE``  WC     0          First beats dropped with no free lane
0x020       ``DROP_EARLY``   WC     0          First beats dropped while the frame is closing
0x024       ``BEAT_LONG``    WC     0          Beats dropped after a group's 2,048th
0x028       ``BEAT_SHORT``   WC     0          Groups padded to 2,048 beats
0x030       ``TOKEN_BEATS``  WC     0          Token beats transferred on the token stream:
                                               core cycles with ``m_tok_tvalid`` and
                                               ``m_tok_tready`` both high. Present from
                                               Release 1.4 (ECO 1); earlier releases read
                                               zero here
0x100+4n    ``STAGED[n]``    RW     default    Staged tree node ``n``, 0 to 6
0x200+4n    ``ACTIVE[n]``    RO     default    Active tree node ``n``, 0 to 6
=========== ================ ====== ========== ===============================================

Bits that the map does not name read zero, and writes to them are ignored.

WC counters are 32-bit and saturate. A read leaves them unchanged, and any write clears them. If an
increment and the clearing write fall in the same core cycle, the write wins.

A read while a counter counts returns its value in some core cycle between
``cfg_req`` rising and ``cfg_ack`` rising. The port's synchronisers decide
which cycle, so the value lies between the count at ``cfg_req`` rising and the
count at ``cfg_ack`` rising. A clearing write while the counter counts acts in
some core cycle of the same window: events counted before that cycle are
gone, and an event that reaches the counter in that cycle is lost. Read an
exact count with the counted events stopped, for ``TOKEN_BEATS`` with the
token stream idle. A core reset clears every counter.

``TOKEN_BEATS`` counts a beat one core cycle after it: a beat transferred on
core_clk edge n (``m_tok_tvalid`` and ``m_tok_tready`` high before it) is
registered in the packer on edge n and enters the counter on edge n + 1. The
core serves an access on the third core_clk edge that samples the request
register, which the cfg side sets on the first cfg_clk edge that sees
``cfg_req`` high with the port idle (two synchroniser stages, then the access
edge m); a request still up when a core reset ends is served on the second
edge after the release. A read
served on edge m returns the beats transferred up to edge m - 2. A clear on
edge m loses the beat of edge m - 1 and counts the beats from edge m on.

``STATUS`` bits:

===== =============== ======================================================
Bit   Name            Meaning
===== =============== ======================================================
0     ``ready``       Histogram clear after reset has ended
1     ``closing``     The frame is closing
2     ``learning``    The learner's passes are running
3     ``commit``      A commit is pending (same as ``CTRL[1]``)
4     ``rejected``    A staged write was ignored while a commit was pending.
                      Sticky, cleared by writing 1
===== =============== ======================================================

Tree node registers (``STAGED`` and ``ACTIVE``):

======= ============ ======================================================
Bits    Field        Meaning
======= ============ ======================================================
23:0    threshold    Signed, two's complement
27:24   property     Property index, 0 to 15
31:28   reserved     Reads zero
======= ============ ======================================================

Both trees reset to the default tree:

===== ======== ========= 
Node  Property Threshold
===== ======== =========
0     15       0
1     6        8191
2     6        8191
3     10       0
4     10       0
5     10       0
6     10       0
===== ======== =========

Trees, commit and frame boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes code with the active tree only, and it changes only at a frame
boundary, so every group is coded with one tree. The frame boundary starts
when the frame is closing, no group is open, every lane is empty and the
learner's queues are empty. The learner then runs its two passes over every
histogram, which also clear them, and the boundary ends with one update, in
one core cycle, of the active tree and ``FRAME``:

1. If a commit is pending, the active tree takes the staged tree and the
   pending flag clears.
2. Otherwise, if learn enable is set, each active node keeps its property and
   takes the learner's threshold for it.
3. Otherwise the active tree is unchanged.

``FRAME`` increments at every boundary. The held first beat of the next
frame is taken in the cycle after the update.

Writes to ``STAGED`` while a commit is pending are ignored and set
``STATUS.rejected``. Write all seven nodes, then write ``CTRL`` with bit 1
set. Writing 0 to bit 1 does not cancel a pending commit, and every
``CTRL`` write sets learn enable from bit 0. The commit then applies at the next boundary as a whole. A commit that
meets the boundary's update cycle applies at this boundary or at the next
one, and the order is free. ``FRAME`` tells you which. Reads of
``ACTIVE`` and ``FRAME`` in any cycle give one consistent tree.

A write to ``CTRL`` that clears bit 0 during a boundary applies to that
boundary if it reaches the core before the update cycle. The order is free.

Resets
------

Each reset asserts asynchronously and is released through a two-stage
synchroniser of its own clock. In test mode (``test_mode`` high) both
synchronisers are bypassed and the reset pins act directly.

============== ============================== ===========================================
Reset          Minimum length                 Clears
============== ============================== ===========================================
``core_rst_n`` 4 core_clk cycles, with both   Lanes, FIFOs, packer, learner, both trees
               clocks running                 (to the default tree), counters, ``CTRL``,
                                              ``FRAME``. Starts the histogram clear
``cfg_rst_n``  4 cfg_clk cycles and 3         The control port's cfg_clk side
               core_clk cycles, with both
               clocks running
============== ============================== ===========================================

A shorter pulse has no defined effect. The resets may overlap in any way.

During a core reset and until ``STATUS.ready`` rises, ``s_px_tready`` is low.
``m_tok_tvalid`` falls at the start of the reset, so the token stream can end
in the middle of a group. The next token beat after the reset is the first
beat of a group sent after the reset.

Control access across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block registers the command (``cfg_we``, ``cfg_addr``, ``cfg_wdata``) on
the cfg_clk side in flip-flops without reset, only when no access is in
progress between the two sides, and the core registers read data in
flip-flops without reset. Neither changes until the other side has finished
with it.

=========================== ================================================================
Event                       Outcome
=========================== ================================================================
Request while the core is   The request waits. It is carried out after the core reset ends
in reset                    and acknowledged then. No ``cfg_ack`` rises while
                            ``core_rst_n`` is low
Core reset during an access The access is carried out again after the reset ends and then
before ``cfg_ack`` rises    acknowledged. A read returns the value after the reset. A write
                            takes effect once, after the reset
Core reset after an         The access has finished and is not repeated. The reset clears
acknowledge                 what a write wrote
``cfg_rst_n`` during an     ``cfg_ack`` falls, and the access is abandoned at the port. The
access                      core may have carried it out completely with the registered
                            command, or not at all, never in part
Request in the first cycle  Accepted and carried out normally
after either reset ends
=========================== ================================================================

A request is registered only when the cfg side is out of reset, the core is
out of reset (as seen through the synchroniser) and no earlier access is
still in progress. ``cfg_ack`` never rises while either reset is asserted.
The cfg side's view of the core reset falls at any instant, so in each state
one register reads it: the request register while the port is idle, and
``cfg_ack`` while an access is pending. The request to the core falls on the
edge on which ``cfg_ack`` rises. A core reset that asserts at a cfg_clk edge
therefore gives one row of the table above, never a mix of two. Neither
reset's assertion raises the request or a load of the command or of the read
data on either side.
