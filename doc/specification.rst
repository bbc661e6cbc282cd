Jalandhar-WPE specification
===========================

Jalandhar-WPE is the lossless encoder of the imager SoC. It takes 14-bit
samples of 128 x 128 groups on a 128-bit stream, predicts each sample with the
JPEG XL modular-mode weighted predictor, picks a context from a depth-3 tree,
and sends one token a sample to the downlink entropy coder on a 256-bit
stream. The block ``wpe`` is hardened flat in IHP SG13G2 and closed at
155 MHz (6.45 ns) at the slow corner (1.08 V, 125 C).

The predictor follows ISO/IEC 18181-1, JPEG XL image coding system, Part 1,
section on the self-correcting (weighted) predictor, with the default header
(all parameters fixed). The block is bit-exact against the reference model in
``model/``, which implements that definition in 64-bit integer arithmetic.
Ports, stream formats, registers and resets are in :doc:`interface`.

Block structure
---------------

================ ===============================================================
Unit             Function
================ ===============================================================
Dispatcher       Input skid buffer, binds stream ids to lanes, drops, pads
Lane (x LANES)   Input FIFO, issue scheduler, register file, row buffer,
                 weighted predictor, properties, context tree, tokenizer,
                 output FIFO
Token packer     Six tokens a beat, lanes round robin, output skid buffer
Tree learner     Sample queues, seven node histograms with their increment
                 pipelines, one threshold engine for the frame boundary
Control          cfg_clk handshake, synchronisers, register file, trees
================ ===============================================================

Lanes
-----

Issue schedule
~~~~~~~~~~~~~~

A lane runs the wavefront order of :doc:`interface` with a round counter
(0 to 1,677) and a slot counter (0 to 9). In each cycle the scheduler looks
at the current (round, slot). If no sample exists there, it advances without
issuing. If a sample exists, it issues one when the input FIFO holds one and
the output FIFO has room for every token in flight, and only then advances.
Otherwise it waits, so a missing sample or a full output FIFO only delays the
lane and never changes its result. The next group starts at round 0 after
round 1,677 of the current one.

Each issued sample carries its position (x, y), its issue index ``j``, the
group header and a last flag down the whole pipeline, so two groups can share
the pipeline without mixing.

Neighbours
~~~~~~~~~~

Sample ``(x, y)`` reads these neighbours. ``W`` was issued ten issue slots
earlier, ``NE`` eleven. Edges follow JPEG XL:

======== ============================================ ===========================
Name     Position                                     Substitute at an edge
======== ============================================ ===========================
W        (x-1, y)                                     x = 0: N if y > 0, else 0
N        (x, y-1)                                     y = 0: W
NW       (x-1, y-1)                                   x = 0 or y = 0: W
NE       (x+1, y-1)                                   x = 127 or y = 0: N
NN       (x, y-2)                                     y < 2: N
WW       (x-2, y)                                     x < 2: W
======== ============================================ ===========================

Register file
~~~~~~~~~~~~~

An entry holds the state of one sample:

=============== ===== ==========================================================
Field           Bits  Content
=============== ===== ==========================================================
sample          14    The sample
true error      22    ``pred - 8 * sample``, signed (scaled by 8)
sub-errors      4x17  Error of each sub-predictor, plus the error of the sample
                      to its south-west added by the NE accumulation, unsigned
=============== ===== ==========================================================

An entry is 104 bits. Each slot keeps a circular window of the last five
entries of its row. The window position of sample (x, y) is
``(128 b + x) mod 5``, which equals ``(round - 2 s) mod 5``. Indexing by
``x mod 5`` alone would fail at a band change, since 128 is not a multiple
of 5, and would show only when the lane stalls. A band window of five entries
holds the previous band's row 9 for slot 0, and slot 1 takes its NN sample
(row 9 of the previous band) from the same window before that entry is
replaced. One further buffer holds the previous band's row-8 samples for the
NN reads of slot 0. That is about 5,900 bits a lane.

Five read ports serve N, NE, NW, NN and the pair W and WW. Two write ports
serve the new entry and the NE accumulation. The NE accumulation adds the
new sub-errors of ``(x, y)`` to the sub-errors of entry ``(x+1, y-1)``. The
old sub-errors of that entry are the ones read at stage 1 and carried down
the pipeline. The accumulation is suppressed at ``x = 127``, where the entry
does not exist. Above row 0 the previous row is an all-zero row that still
receives the NE accumulation, as in JPEG XL. Row 0 reads zero true errors
from it, and the sub-errors that its own samples accumulated there (zero at
entry 0 and at its NE entry). Row 0's accumulation writes instead of adding,
so nothing needs clearing at the start of a group. Stage 10 also reads the row-8 sample of slot 8 for the row-buffer
store.

Row buffer
~~~~~~~~~~

Each lane has one ``RM_IHPSG13_1P_256x64_c2_bm_bist``. Row 9 of a band
writes, for each x, its 104-bit entry and the row-8 sample at x, 118 bits
split over words ``2x`` and ``2x+1``. Row 0 of the next band reads them ahead
of use into the band window, which then takes the NE accumulation of row 0.
At most four accesses fall in a round of ten cycles, so the single port
suffices. Band 0 reads no word and uses the zero row. The SRAM read data goes
straight into a flip-flop at its pins.

Predictor pipeline
~~~~~~~~~~~~~~~~~~

From register-file read to register-file write the pipeline has ten stages,
with no multicycle path, so the entry written at stage 10 by ``(x, y)`` is
read at stage 1 by ``(x+1, y)`` in the next cycle.

========= ==========================================================================
Stage     Work
========= ==========================================================================
1         Register-file read, edge substitution, error sums, true-error sums
2         FloorLog2 of each error sum, sub-predictor products with p1C, p2C, p3Ca-c
3         Reciprocal lookup, weight products and shifts, sub-predictor sums
4         Weight sum and its FloorLog2, weight shift
5         Four products of sub-prediction and weight
6         Sum with the rounding term, reciprocal of the weight sum
7, 8      Sum x reciprocal in two stages, shift by 24
9         Sign test and clamp, rounding, residual, true error, sub-errors
10        Register-file write of the new entry and of the NE accumulation
========= ==========================================================================

Arithmetic
~~~~~~~~~~

All values are scaled by 8 (``AddBits``) before prediction. With
``teW``, ``teN``, ``teNW`` and ``teNE`` the true errors of the neighbour
entries (``teW = 0`` at ``x = 0``, and the zero row above row 0), the
default header gives:

.. code-block:: text

   p0 = W + NE - N
   p1 = N - (((teW + teN + teNE) * 16) >>> 5)
   p2 = W - (((teW + teN + teNW) * 10) >>> 5)
   p3 = N - ((teNW * 7 + teN * 7 + teNE * 7) >>> 5)

``>>>`` is an arithmetic shift. For each sub-predictor ``i`` the error sum
``e_i`` is the sum of the sub-errors of the N, NE and NW entries (the NE and
NW positions clamped to the row as in the table above). Its weight is

.. code-block:: text

   shift = max(FloorLog2(e_i + 1) - 5, 0)
   w_i   = 4 + ((maxweight_i * divlookup[e_i >> shift]) >> shift)

with ``maxweight = {13, 12, 12, 12}`` and ``divlookup[k] = floor(2^24 / (k+1))``
for ``k`` from 0 to 63. The weighted average is

.. code-block:: text

   L    = FloorLog2(w_0 + w_1 + w_2 + w_3)
   v_i  = w_i >> (L - 4)
   V    = v_0 + v_1 + v_2 + v_3
   sum  = (V >> 1) - 1 + p0*v_0 + p1*v_1 + p2*v_2 + p3*v_3
   pred = (sum * divlookup[V - 1]) >>> 24

If ``((teN ^ teW) | (teN ^ teNW)) > 0``, the three true errors share a sign
and differ, and ``pred`` stands. Otherwise ``pred`` is clamped to the range
of ``W``, ``NE`` and ``N``. The prediction is ``(pred + 3) >>> 3``, the
residual is ``sample - prediction``, the new true error is
``pred - 8 * sample`` (after the clamp) and each new sub-error is
``(|p_i - 8 * sample| + 3) >> 3``.

Widths
~~~~~~

The true error is held in 22 bits and the sub-errors in 17. JPEG XL itself
stores these in 32 bits. The reference model computes every value in 64 bits
and fails a run if a true error, a sub-error or a residual leaves the
hardware's range, so any image that would need wider fields is reported, not
coded wrongly in silence. The bound on these values rests on the clamp: a
sample whose true errors differ in sign is clamped into the range of its
neighbours. It is observed, not proven. A search over 24,595 adversarial
groups (checkerboards, stripes, noise, impulses, ramps and a hill-climbing
search on the largest values) reached a true error of 262,128 (limit
2,097,151), a stored sub-error of 75,683 (limit 131,071), an error sum of
188,422 (limit 524,287) and a residual of 32,766. The sub-error field has the
least margin. The class totals of the learner reach at most 36 bits for one
class and 40 bits over all classes.

The clamp does not keep the packed residual below 65,536. A prediction that
stands unclamped is a weighted mean of ``p0`` to ``p3``. ``p0`` alone keeps
the residual within 32,766, but ``p1`` to ``p3`` carry the neighbours' true
errors and can take the prediction further outside the sample range. A
search that drove the unclamped prediction of one sample downward found a
group of zeros with 36 other samples in rows 0 to 8, columns 120 to 127. At
(127, 8) the true errors of N, W and NW are 128,232, 22,919 and 107, so the
prediction stands. NE is N at the right edge, so ``p1`` is
``8 N - (teW + 2 teN) / 2``, which is -139,691 with ``N = 0``, and only
``p1`` has weight. The prediction is -17,461 against the sample 16,383,
which gives a residual of 33,844 and a true error of 270,755, both within
their fields. The packed residual 67,688 has its leading one at bit 16, so
the tokenizer must find leading ones past bit 15. The large-residual test of
the top (``residual_tb``) codes this group in every lane and compares each
token with the reference model.

Properties
~~~~~~~~~~

Each sample gets the sixteen JPEG XL properties. They depend only on the
stage-1 reads, so they are computed at stage 2 and the context at stage 3,
outside the loop, and carried beside the predictor:

====== ================================ ======================================
Index  Property                         Note
====== ================================ ======================================
0      channel                          From the group header
1      group index                      From the group header
2      y
3      x
4      abs(N)
5      abs(W)
6      N
7      W
8      W - (property 9 of (x-1, y))     Property 9 taken as 0 at x = 0
9      W + N - NW
10     W - NW
11     NW - N
12     N - NE
13     N - NN
14     W - WW
15     Maximum error                    Of teW, teN, teNW, teNE in that order,
                                        the first of largest magnitude, signed
====== ================================ ======================================

Properties 4 to 14 use the unscaled neighbour samples after edge
substitution. Properties are 24-bit signed.

Context tree
~~~~~~~~~~~~

The active tree has seven nodes, each a property index and a signed 24-bit
threshold. The decision at a node is ``d = (property > threshold)``. The root
is node 0, the second level node ``1 + d0``, the third node
``3 + 2 d0 + d1``. The context is ``4 d0 + 2 d1 + d2``, from 0 to 7.

Tokenizer
~~~~~~~~~

The residual ``r`` is packed as ``u = 2r`` for ``r >= 0`` and ``u = -2r - 1``
otherwise. The hybrid-uint configuration (4, 2, 0) then gives:

.. code-block:: text

   if u < 16:   token = u, nbits = 0, bits = 0
   else:        n = FloorLog2(u), m = u - 2^n
                token = 16 + ((n - 4) << 2) + (m >> (n - 2))
                nbits = n - 2
                bits  = u & (2^nbits - 1)

The learner's class of the sample is 0 for ``u = 0`` and otherwise
``min(FloorLog2(u) + 1, 15)``.

Output FIFO
~~~~~~~~~~~

The output FIFO holds 36 tokens as six rows of six, so a row is one token
beat. A row is offered to the packer when it is full or holds the group's
last token. The scheduler issues only while the free places, less the
tokens in flight, cover the new sample. The group's last sample reserves
three places, which relies on every group having exactly 16,384 tokens.

Tree learner
------------

Sampling
~~~~~~~~

A lane offers its sample of issue index ``j`` in a group of index ``g`` to the
learner when ``(j + g) mod LANES = 0``. The choice depends on position and
group index only, so the learned tree does not depend on timing. Each lane
puts its offered samples (class, context and the three properties of the
nodes on the sample's path) into a queue of two entries. The learner takes
one queued sample a cycle, lanes round robin. A lane offers at most one
sample every ``LANES`` cycles and the round robin serves each queue within
``LANES`` cycles, so no queue overflows.

Histograms
~~~~~~~~~~

Each node has one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` of 32-bit counts,
addressed ``16 * bin + class``. A sample increments the count of the three
nodes on its path, each at the bin of that node's property. An increment
reads on port A and writes on port B two cycles later, with forwarding when
the same address repeats. Counts saturate at ``2^32 - 1``. After a core reset
every histogram is cleared before the first beat is taken.

Bins
~~~~

The bin of a value ``v`` under property ``p`` is the number of bounds
``B_p[k]`` (``k`` from 0 to 14) with ``v > B_p[k]``:

=================== =========================================================
Properties          Bounds ``B_p[k]``
=================== =========================================================
0                   ``k``
1                   ``256 k + 255``
2, 3                ``8 k + 7``
4, 5, 6, 7          ``1024 k + 1023``
8 to 14             -1023, -255, -63, -15, -7, -3, -1, 0, 1, 3, 7, 15, 63,
                    255, 1023
15                  8 times the row above
=================== =========================================================

Threshold choice
~~~~~~~~~~~~~~~~

At the frame boundary one threshold engine takes the nodes in turn, from
node 0 to node 6, and reads each histogram twice. The first pass sums the
counts of each class over all bins, ``T[c]``. The second pass walks the bins
in order, accumulates ``Lk[c]``, the counts of bins 0 to k, and clears each
word. For each split ``k`` from 0 to 14, with ``Rk[c] = T[c] - Lk[c]``:

.. code-block:: text

   lg(0) = 0
   lg(n) = 32 e + LOGT[((n << 5) >> e) - 32],   e = FloorLog2(n)
   f(n)  = n * lg(n)
   F(c)  = f(sum of c) - sum over classes of f(c[class])
   cost(k) = F(Lk) + F(Rk)

``LOGT[m] = round(32 * log2(1 + m/32))`` for ``m`` from 0 to 31. The node
takes threshold ``B_p[k]`` for the ``k`` of lowest cost, the smallest ``k``
on a tie. A node that counted no sample keeps its threshold. Costs are
computed in 48-bit signed arithmetic.

The engine holds one set of class totals and left counts and has one
multiplier. A node takes 1,067 cycles: 256 reads for the first pass, 16 reads
for each bin of the second, and after each of bins 0 to 14 three cycles for
the bin's last word to arrive and 34 cycles of cost terms (the sum term and
the 16 class terms of each side). The learner raises ``done`` 7,471 cycles
after ``start``, seven nodes and two closing cycles, and every frame boundary
lasts at least that long.

Clocks and resets
-----------------

Every register of the block is on core_clk, except the control port's
cfg_clk side. The only crossings are the four-phase request and acknowledge,
each through a two-stage synchroniser, the command and read-data words that
they qualify, and the core's reset state, synchronised into cfg_clk.

Clock gates are ``sg13g2_slgcp_1`` behind one wrapper, with the test enable
on ``scan_en``. They gate each register-file entry, each pipeline bank by its
valid bit, the learner and the packer.

Size and outline
----------------

``LANES`` is 2. The first synthesis at four lanes gave 232,119 cells, about
41,000 a lane, and two lanes with the shared threshold engine come nearest the
planned 112,000 cells at 102,675. The outline is frozen with the RTL:

============== ==================== ==========================================
Quantity       Value                Derivation
============== ==================== ==========================================
Die            2,979.36 x 1,863.54  62% starting utilisation of 2.52 mm2 of
               um                   cells at scan size and 0.86 mm2 of macros,
                                    at 1.6:1, whole rows and sites
Area           5.552 mm2            Within the 7 mm2 allotment
============== ==================== ==========================================

Change record
-------------

The RTL is frozen at commit b51936c, which folds ECO 1 into it for Release
2.0, since a re-spin carries its ECOs in the RTL. The power cut that follows
is an RTL change after that freeze, made from the power breakdown in
``runs/power.rst``, and the control port repair of Release 2.1 is another. Release 1.3's RTL was frozen at
commit 55d84d4, and ECO 1 was made on that release's layout as a patch that
make applied to a copy of the sources. Each change is listed here with the
release that first carries it.

===== ============= ==============================================================
Item  From release  Change
===== ============= ==============================================================
ECO 1 1.4           ``TOKEN_BEATS`` (0x030, WC, reset 0): the token beats
                    transferred on the token stream, core cycles with
                    ``m_tok_tvalid`` and ``m_tok_tready`` both high. The packer
                    registers each beat and the register file counts the
                    registered strobe behind a clock gate of its own, so a beat
                    enters the count one core cycle after its edge. The counter
                    is 32 bits and saturates, a read leaves it, any write clears
                    it and wins over a beat in the same core cycle, and a core
                    reset clears it. 0x02C stays unmapped. Releases up to 1.3
                    read zero at 0x030 (:doc:`interface`, Register map)
Fold  2.0           ECO 1 is part of the RTL, testbench, model and control unit
                    test. The folded sources equal the patched copy that
                    Release 1.4 was built and signed off from, byte for byte,
                    and the block is laid out again from them
Power 2.0           Each register-file window and each output FIFO slot column
                    takes its write data through an enable term, so the data
                    of a window or column that is not written is zero
                    (:doc:`lane`, Register file). No register holds another
                    value in any cycle, and the ports and registers behave as
                    before
Port  2.1           In each state of the control port one register reads the
                    core's reset state: the pending register while the port
                    is idle, ``cfg_ack`` while an access is pending. The
                    request to the core is pending and not ``cfg_ack``.
                    Neither reset's assertion raises the request or a load;
                    a request still up when a core reset ends is carried out
                    on the second core_clk edge after the release, one edge
                    later than before. Cycle timing at the ports is otherwise
                    unchanged (:doc:`interface`, Control access across
                    resets)
Reset 2.2           ``cfg_rst_n``'s minimum length is 4 cfg_clk cycles and 3
                    core_clk cycles, with both clocks running, in place of 4
                    cfg_clk cycles (:doc:`interface`, Resets). No RTL change
===== ============= ==============================================================
