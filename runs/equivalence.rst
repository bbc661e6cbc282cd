Direct equivalence of the final netlist
=======================================

The direct check compares the final netlist of the layout of commit 1921853
(``build/flow/final/wpe.v``) with the RTL of commit 55d84d4, with scan_en
held at 0 and the scan outputs taken off both sides. Until these runs it
stayed undecided, and the two-step proof (final netlist equal to the
synthesized one register by register, and that one equal to the RTL) stood
in for it. The runs were made on 2026-12-25 on that layout, from job files
that follow the make target's logic, in a folder of their own under
``build/``. Each ran on 4 threads, and no more than 6 threads ran at once.
Wall time, peak memory and compare points come from the equivalence
checker's own report. Its lines are put in plain words below.

Why the direct job stayed undecided
-----------------------------------

The last run of the old ``equiv-final`` target, in ``make checks`` on the
same layout, ended after 1,191 s at 5.4 GB with exit 2 (no answer). Its
report read::

    registers without partner: 8,728, among them clock gate copies such as
      g_lane[0].u_lane.g_carry[0].u_bank.u_data.u_gate.u_cell_copy1
    points that rest on registers without partner, not compared in full: 42
    not decided within the budget: 36 points, from bit 12 of
      u_learner.u_engine.e3_term up (bit 12: 1,582 gates over 30 inputs and
      registers, bit 15: 2,178 gates)
    with the synthesis stages as hints: 36,882 points not decided

The clock tree stage turns the 429 clock gates of the synthesized netlist
into 8,865, which makes 8,436 copies. The old job compares the netlist with a
flat reference of the RTL whose registers are matched freely after the
reset, and the checker takes copies of a clock gate as copies only where
registers are paired one to one. Each copy was therefore a state of its own
with no partner. Of the 8,728 registers without partner, 8,436 are these
copies and the rest are register bits of the reference that synthesis
dropped as unread. The open points that the report lists are bits of
``e3_term``, the 48-bit product of ``e2_value`` and ``e2_log`` in the
learner's threshold engine. They are clocked by ``pass_clk``, whose gate has
67 copies in the final netlist. The hints of synthesis lead from the RTL to
the synthesized netlist, not to the scan flops and copied gates of the final
one, and did not serve either.

Attempts
--------

Every attempt held scan_en at 0, took the scan outputs off both sides,
allowed copies of clock gates, left glitches on clocks and resets unchecked
(as the old job does) and had a budget of 1,200 s.

========= ========================================= ==================== ==========
Attempt   Reference                                 Registers            Verdict
========= ========================================= ==================== ==========
1         RTL in word cells with the netlist's      paired one to one    equivalent
          flip-flops by name, stages as hints
2         the old job's flat reference              paired by name       undecided
3         as 1, unread bits set to x, no hints      paired one to one    equivalent
4         as 1                                      free after the reset undecided
========= ========================================= ==================== ==========

**1. Register names from synthesis.** A second synthesis run with the flow's
script, which also writes a reference of the RTL in word cells with every
flip-flop of the netlist under its own name, took 15 s and gave the flow's
synthesized netlist and stages byte for byte. Against that reference the
checker paired 28,962 registers (28,533 flip-flops and 429 clock gates) with
the final netlist and took the 8,436 copies as copies. It passed on all
89,917 compare points in 17.2 s at 2.4 GB, with exit 0. The hints were not
proved before the end and played no part, and without them the same job took
5.6 s at 0.86 GB. That reference, however, holds the 294 register bits that
synthesis drops as unread (in the bank data chain, the input FIFO words, the
dispatcher's slot data and a few valid flags) as constant 0, on the word of
the register record of synthesis. This pass alone does not show that nothing
reads them.

**2. The flat reference, paired by name.** The old job's reference with
registers paired one to one ended after 113 s at 0.8 GB with exit 2, with
19,979 points undecided and 9,586 registers without partner. That reference
names many registers by cell number (such as ``_14251_[14]``), so they do not
pair with the flip-flops of the netlist. Letting registers that nothing reads
stay unpaired needs free registers, and the checker refused that setting
here.

**3. Unread bits set to x.** Attempt 1 was repeated with the 294 constant
bits of the reference set to x and without hints. An x of the reference must
then agree with every value, so the pass proves that the final netlist reads
none of these bits. It passed on all 89,917 points in 6.1 s at 0.82 GB, with
exit 0. A probe with one bit that is read set to x (the data input of
``u_cfg_port.cfg_rdata[16]``) ended with exit 2 at that point, because a
difference there rests on an open bit of the reference, which shows that an
x is not passed by itself.

**4. Names without pairing.** The reference of attempt 1 with free registers
after four reset cycles, as in the old job, ended after 1,192 s at 3.9 GB
with exit 2. 16,620 of the 89,917 points were undecided (the first listed is
the data input of ``u_learner.learned_thr[155]``), and the 8,436 copies had
no partner. The names alone do not decide the proof, and the pairing does.

A longer budget, a split of the compare by lane or by output group, and
another solver for the cones with wide sums were not tried. The open points
of the old job rest on registers without partner, which no budget gives a
partner, and once registers were paired the checker decided the product bits
of ``e3_term`` with all the others in seconds.

The new job
-----------

``make equiv-final`` now runs attempt 3. It repeats synthesis with the
reference written beside the netlist, fails unless the netlist is the flow's
byte for byte, sets the unread bits of the reference to x, and compares with
registers paired one to one. Run through make on the same layout with the
flow's files held as built, it printed that 294 register bits were set to x
and passed in 30.7 s in all, of which the checker took 6.9 s at 0.85 GB, on
89,917 points with 28,962 registers paired and 8,436 copies. The budget stays
at 1,200 s.

``make equiv-final-bad`` swaps the data inputs of
``u_cfg_core.read_word[16]`` and ``u_cfg_core.read_word[17]`` in a copy of the
final netlist and passes only if the job ends with exit 1 or 2 and its report
names both data inputs among the points that differ. It ended with exit 2
after 250 s in all (checker 229 s, 1.1 GB), naming both. The failed pairing
leaves the copies without partner, as in the bad case of the two-step proof,
which is why the job gives no answer rather than exit 1.

================= ========= ======= ================ ==== ============
Job               Wall (s)  Peak    Points undecided Exit Verdict
================= ========= ======= ================ ==== ============
Old job           1,191     5.4 GB  36 of 4,318      2    undecided
Attempt 1         17.2      2.4 GB  0 of 89,917      0    equivalent
Attempt 2         113       0.8 GB  19,979           2    undecided
Attempt 3         6.1       0.82 GB 0 of 89,917      0    equivalent
Attempt 4         1,192     3.9 GB  16,620 of 89,917 2    undecided
New job, make     30.7      0.85 GB 0 of 89,917      0    equivalent
Bad case, make    250       1.1 GB  7,170            2    refused
================= ========= ======= ================ ==== ============

Wall time is the checker's alone, but for the two make rows, which include
synthesis and the preparation of the files. The flat reference of the old
job and attempt 2 has 4,318 compare points, because each of its word
registers is one point, and attempt 2 counts its undecided points by bit.
An undecided job reports no count of points compared in full. In the bad
case the report names the two swapped data inputs as points that differ.

What was not checked
--------------------

- The reference of the new job is the reading of the RTL by synthesis, as is
  the flat reference of the old job. No job compares the two readings,
  because the checker takes word cells only on the reference side and
  refused the word-level file as the netlist side.
- The pass assumes, as the two-step proof does, that copies of a clock gate
  power up alike, and it leaves glitches on clocks and resets unchecked.
- The bad case is not yet among the bad inputs that ``make checks`` runs,
  and neither ``make checks`` nor the sign-off run has been run with the new
  job.
