Release 2.2 layout: the SRAM reads' setup margin and the ECO's time
=================================================================

Release 2.1's layout (run 14, commit 5c5e534) was signed off with a worst
setup of +0.194 ns at slow func on the sign-off cells (0.1.3) and +0.164 ns on
the kit's 0.1.4 cells, both at the read of learner node 5's histogram SRAM,
against the +0.293 ns and +0.258 ns that Release 1.3 set. Its CI took 58.0
minutes. This record gives what was measured to find the causes, the trial
layouts, and what each showed. The RTL and constraints are those of Release
2.1; only the flow changed. The final figures are those of the release run
(run 15), recorded in ``runs/signoff_run15.txt`` and ``runs/checks_run15.txt``.

Every trial started from run 14's placed layout (``6_placed.odb``, the same
file the current flow makes from the same netlist) or, for trial D, from
trial C's detailed route, in folders of their own, on a machine that the
other trials shared. Latencies below are the slow corner's, midway between
early and late arrival as the clock report takes them, from sessions that
load the slow corner alone; slacks are the project checks' figures.

Run 14: where the read margin went
----------------------------------

A session of the slow corner on run 14's final wires listed, for each SRAM,
its clock pin's latency, the read slack and its capture registers' latencies:

============== ========== ============ =================== ==========================
SRAM           Clock pin  Read slack   Capture registers   Slack of paths they start
============== ========== ============ =================== ==========================
Lane 0 row     1.890      +0.539       2.034 to 2.198      +3.559
Lane 1 row     1.939      +0.380       1.957 to 2.115      +3.709
Node 0         1.944      +0.436       2.051 to 2.108      +1.056
Node 1         1.909      +0.332       1.925 to 1.960      +1.398
Node 2         1.856      +0.336       1.921 to 1.956      +1.573
Node 3         1.826      +0.333       1.870 to 1.918      +2.013
Node 4         1.888      +0.405       1.970 to 2.044      +1.412
Node 5         1.946      +0.194       1.896 to 2.090      +1.198
Node 6         1.825      +0.345       1.884 to 1.917      +1.589
============== ========== ============ =================== ==========================

Registers spread from 1.825 to 2.397 ns. The tree stage tapped each SRAM at
the arrival of its earliest capture register, so each read kept the margin
of a balanced clock and no more; node 5's capture registers even arrived
before its macro. The paths that the capture registers start had over 1 ns to
spare, and the writes into the macros (not shown) over 0.8 ns, so the capture
registers could run up to the latest register's latency and the macros down
to the skew bound's floor: about 0.5 ns more for every read, inside the bound.

The routed ECO stage, timed command by command on run 14's routed database
(a copy of ``flow/eco.tcl`` with each command's wall time printed), spent
about 5 of its 14.5 minutes choosing and inserting the 2,733 clock-gate
buffers: each insertion was followed by a timing query for the next gate,
which timed the changed netlist again. Its last round's OpenRCX run (153 s)
and the one after the round (about 150 s) served the stage's reports; the
touch-up stage ends with another OpenRCX run for its report alone.

Trial A: capture clocks aimed at the latest register
----------------------------------------------------

The tree stage moved every capture register more than 0.1 ns ahead of the
latest onto a ``sg13g2_buf_4`` of its own per cluster of eight (352 registers,
44 buffers, 101 empty leaves removed), each hung where its estimated arrival
(tree net plus 0.15 ns) came nearest the latest register less 0.05 ns. Each
SRAM was tapped 0.25 ns ahead of its earliest capture register.

- Setup at slow func +0.3275 ns (0.1.3), +0.2886 ns (0.1.4).
- Skew 0.619 ns at the slow corner: failed. The capture registers came out
  at 2.10 to 2.52 ns and set the latest latency. Most of their buffers hung
  on leaves that the tree builder had given ``sg13g2_buf_2``, which took 0.19
  to 0.47 ns to drive four or five capture buffers; the buffers themselves
  took 0.23 to 0.33 ns against the 0.15 ns estimated.
- The routed ECO then slowed the SRAMs to a floor set by those late capture
  registers before retapping them: node 5's macro ended at 2.233 ns.
- The paths that the capture registers start kept at least +0.755 ns (node
  0), and the writes into the macros at least +1.024 ns.
- ECO stage 839 s (the gate buffers as before).

Trial B: capture buffers off the weakest drivers, SRAMs 0.3 ns ahead
--------------------------------------------------------------------

Capture buffers no longer hang on nets driven by ``sg13g2_buf_1`` or
``sg13g2_buf_2``, with 0.25 ns estimated for the buffer and the latest
register less 0.15 ns as the aim; SRAMs aimed 0.3 ns ahead of their capture
registers. The clock-gate buffers were chosen before any went in: the ECO's
first round ended under 2 minutes after the stage's first report, against 6
minutes on run 14's database.

- 222 capture registers moved (31 buffers); on strong leaf nets their routed
  latencies were 2.04 to 2.29 ns, so the tree stage's estimate of net arrival
  plus buffer is about right there, but the aim was too early.
- The SRAM aims (1.46 to 1.56 ns at the tree stage) lay below most tree nets
  near the macros; the lane SRAMs found nets at 1.30 ns, which the cost then
  favoured over later ones. After routing the ECO's plan left the earliest
  pin at 1.731 ns with the latest register at 2.495 ns, and 213 leaves over
  the skew bound with no earlier tree net. The trial was stopped there.

Trial C: SRAMs aimed at the skew floor
--------------------------------------

The capture aim became the latest register itself (0.2 ns estimated for the
buffer), and capture registers within 0.1 ns of the latest stay put. Each
SRAM pin aims 0.29 ns ahead of the latest register; a net later than the aim,
or earlier by more than 0.1 ns, costs four times the difference. From trials
A and B, routing and the ECO's gate buffers leave the latest register about
0.17 ns later than the tree stage estimates, and an SRAM pin about 0.2 ns
after its tree net, so this lands the pins near the floor. The capture
buffers count as leaves in the ECO's last-round retap. The last round and the
touch-up report on the router's extraction, without their OpenRCX runs.

- All sixteen SRAM taps within 0.08 ns of their aim (1.71 to 1.85 ns). The
  ECO slowed nine SRAM pins by at most 0.12 ns, retapped no leaf, and gave
  936 leaves the lighter buffer.
- Skew 0.572 ns (slow), 0.252 ns (fast). Read slacks at slow func +0.44 to
  +0.62 ns, except node 5: +0.2646 ns (macro 2.006 ns, capture registers
  2.036 to 2.300 ns). Setup at slow func +0.2646 ns (0.1.3), margin not met.
  The paths that the capture registers start kept at least +1.219 ns, and
  the writes into the macros at least +1.110 ns.
- ECO stages 443, 141 and 48 s (run 14: 871, 155 and 179 s).

Trial D: a later clock for a short read's capture registers
-----------------------------------------------------------

Trial C's detailed route, with one more step in the ECO's first round: a
capture cluster whose read has less than 0.32 ns at any timed corner takes
its clock from a later tree net, no later than the latest register and
keeping 0.08 ns on the paths that its registers start. Two of node 5's
clusters moved about 0.11 ns later.

- Setup at slow func +0.4402 ns (0.1.3; the worst path is now node 3's read)
  and +0.3246 ns (0.1.4); hold +0.1973 ns at slow, +0.0336 ns at fast on
  0.1.4.
- Skew 0.560 ns (slow) and 0.246 ns (fast); insertion 2.455 and 1.132 ns.
- ECO stages 423, 120 and 36 s; final wires 104 s.

Trial D's scripts are those of commit 1a54825, which the release run builds
from a clean checkout.
