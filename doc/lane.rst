Lane
====

A lane codes one group at a time. It takes beats from the dispatcher into a
four-beat input FIFO, issues one sample a cycle in the wavefront order, runs
it through a ten-stage loop around its register file, and packs the tokens
into beats of six in its output FIFO. The predictor datapath
(``wpe_predictor``) fills stages 2 to 9. Everything else in the lane is
described here.

Pipeline
--------

A sample is issued in cycle ``t`` and reaches the output FIFO in cycle
``t + 10``. Every stage has a valid bit and a data bank whose clock is gated
by that bit. Each sample carries x, y, its issue index, the group header and
the last flag with it, so the tail of one group and the head of the next can
share the pipeline.

===== ======= ================================================================
Stage Cycle   Work
===== ======= ================================================================
1     t       Issue, register-file read, edge substitution, error sums.
              Results go to the ``loop_start_*`` registers
2     t+1     Properties, including the per-slot property 9 for property 8
3     t+2     Context tree: all seven nodes compared at once, then the path.
              Learner offer flag, ``(j + g) mod LANES = 0``
4 - 9 t+3 ... Carried alongside the predictor
10    t+9     Register-file write, NE accumulation, row-buffer store of row 9,
              tokenizer
11    t+10    Output FIFO write, learner offer on ``smp_*``
===== ======= ================================================================

Issue
-----

The scheduler steps through (round, slot) and keeps the decoded position of
the current slot in registers: x, y, the edge flags, the register-file
position and the read selects. An empty slot costs one cycle. A sample is
issued when the input FIFO holds it and the output FIFO has a credit for its
token. The last sample of a group needs three credits, because the group's
last beat holds four tokens and its two unused slots are freed only when the
beat is taken.

The output FIFO has six rows of six tokens, so 36 credits. A group that runs
without input gaps or output stalls takes 16,790 cycles at the lane, from its
first beat in to its last token beat out, which is the 16,780 slots of the
schedule plus the pipeline. At the block's ports, with one open group,
``s_px_tvalid`` high from the first beat and ``m_tok_tready`` high
throughout, the last token beat is transferred 16,792 core_clk edges after
the edge that transferred the first pixel beat, with two lanes and with five
(``tb/unit/latency_tb.sv`` in ``make units``): the dispatcher and the packer
add two cycles.

Register file
-------------

Each slot has a window of five entries, one per position, and slot 0 reads
the row above from a separate band window. Sample (x, y) of band b and slot
s is held at position ``(128 b + x) mod 5``, which equals
``(R - 2 s) mod 5`` for its round R. The position runs on across a band
change. Indexing by ``x mod 5`` fails there, because 128 is not a multiple
of 5: x = 1 of the next band lands on x = 126 of the current one while the
slot below still needs that entry as NW, and x = 2 lands on x = 127 while
the slot two rows down still needs it as NN.

With ``p = (R - 2 s) mod 5`` for the sample at stage 1, the ports read:

=========== =========================================== ==========
Port        Source                                      Position
=========== =========================================== ==========
N           window s - 1, or the band window for slot 0  p
NE          same                                        p + 1
NW          same                                        p - 1
W           window s (sample and true error)            p - 1
WW          window s (sample)                           p - 2
NN          window s - 2, the band window (slot 1) or   p
            the row-8 samples (slot 0)
=========== =========================================== ==========

Each window takes its write data through an enable term: the head data is
zero unless the stage-10 sample writes the window, and the errors data is
zero unless the window takes that sample's entry or its NE accumulation. The
band window keeps its load's priority and zeroes only the accumulation term.
The output FIFO's token word reaches each slot column the same way. A word's
data input is used only in a cycle that writes it, so no register changes,
but the shared buses no longer toggle the data pins of words whose clocks are
stopped, which is where most of the register file's power went. The saving
depends on the image: on a flat image the isolated head bits toggle twice for
each write where the shared bus held still.

Window 9 holds only samples and true errors, since row 9 reaches the next
band through the row buffer. The NE accumulation target of a sample is the
entry its NE read came from. The old sub-errors of that entry are carried
from stage 1 to stage 10 rather than read again.

The band window is also the zero row above row 0. Row 0 reads zero for its
true errors, for the NE entry and for entry 0, and its NE accumulation
writes the new sub-errors instead of adding them. Band 0 therefore needs no
clearing and no row-buffer read, and a new group never reads what the
previous group left there.

Row buffer
----------

At stage 10 a row-9 sample stores its entry and the row-8 sample at the same
x in words ``2x`` and ``2x + 1``. The two writes take the port in the two
cycles after stage 10. When slot 0 issues a sample of round R from 126 to
1,661, the lane fetches entry ``(R + 2) mod 128`` of the next row 9 into
band-window position ``(R + 2) mod 5``. Writes have the port first. A fetch
waits at most two cycles, and the entry is in the band window seven cycles
after the slot-0 issue, ahead of the next one.

Hazards
-------

================================== ==========================================
Case                               Handling
================================== ==========================================
W written at stage 10, read by     The write lands at the end of cycle
(x+1, y) at stage 1                ``t + 9`` and the read is at ``t + 10``
                                   or later. No bypass.
NE accumulation into (x+1, y-1),   Same timing as W. No bypass.
read as N by (x+1, y)
Read and write in one cycle        Reads see the state before the cycle's
                                   writes. The reader is at most nine slots
                                   behind the writer and needs nothing from
                                   it, and the replaced entry is five rounds
                                   old.
Row 9 of band b-1 still running    It reads only window 9 and stores
during the first 18 rounds of b    x + 110 while slot 0 fetches x + 2.
Two groups in the pipeline         Edge rules keep the new group off every
                                   entry of the old one. Each sample carries
                                   its header and last flag.
================================== ==========================================

Verification
------------

The testbench ``tb/unit/lane_tb.sv`` drives seven full groups and the first
700 beats of an eighth through one lane and compares every token beat and
every learner offer with the reference model. The images are noise, a
gradient, a constant, a checkerboard of 0 and 16,383, stripes and a smooth
random surface. Four trees are used: the default one and three that
together use all sixteen properties. Groups with random input gaps and
random output stalls of up to 80 cycles are mixed with groups that run at
full rate, whose cycle count is checked. Assertions in the RTL check group
alignment in the input FIFO, the predictor latency, the fetch deadline, the
band-window write ports, the one-hot write slot and the output FIFO
credits. In every cycle the testbench also checks that no register-file
window or FIFO column that is not written sees write data, and at the end it
forces one window's data for a cycle to show that the check fails then.

To run it in Verilator from the top of the repository, use ``make unit-lane``,
which CI also runs. The run ends with ``PASS``. To check the learner offers
for another lane count (2 to 5), run Verilator as that target does with
``-GLANES=3`` added.
