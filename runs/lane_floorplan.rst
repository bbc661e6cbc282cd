Lane floorplan against the predictor
====================================

Release 1.0 missed one requirement: each lane's register file must be placed as
one region abutting its predictor. Its fence was a rectangle in the middle of
the band (x 954 to 2,045 um), and ``make check-abutment`` found the
predictor's flops 324 um (lane 0) and 316 um (lane 1) west of it. The runs
below drew the lane again from its data flow. Each run took the synthesized
netlist of release 1.0 (commit 183d8d1) through placement, and the chosen one
through routing and the ECO. Placed slack is the placement step's own
estimate at the slow corner in ``func`` with ideal clocks. "Data WNS" leaves
out the reset pins' recovery checks, which the reset trees of the clock tree
step mend. Abutment is the distance from the fence's east edge to the 5th
percentile of the predictor's flops in x, and the share of them inside the
band (``scripts/check_abutment.py``).

Where the units lay
-------------------

``scripts/lane_units.py`` on the release 1.0 placement gave each unnamed cell
the unit that most of its neighbours belong to. The predictor, with its logic
0.19 mm2 a lane, filled the room west of the fence beside the row buffer and
spilled into the control corner (lane 0) and the north learner strip (lane 1).
Stage 1 sat between it and the fence, because every input of the predictor
is a stage 1 flop and the read data reach only stage 1.

Attempts
--------

The plan was reviewed before the first placement (L1 to L4 in the design
review). Only the floorplan step had run, to print the draft fence's bounds
for the review. L1 predicted the failure of A3. Two more placements with
every region joined, on the outer 60% at 0.65 and the outer 70% at 0.75 with
the fence at 0.60, read -1.67 and -2.99 ns; A9 is the second with the fence
at 0.57.

==== ========================================== ================ ========== ============== ==========
Run  Floorplan                                  Placed WNS / TNS Data WNS   Abutment       Result
                                                (ns)             (ns)       lane 0 / 1
                                                                            (um)
==== ========================================== ================ ========== ============== ==========
1.0  Rectangular fence in mid band (release)    -1.44 / -28.8    -1.44      +324 / +316    miss
A2   L fence, predictor flops in a              -2.62 / -2,327   not read   +17 / +12      stopped
     full-height inclusive region
A3   L fence, no region                         -0.37 / -0.37    not read   fails (81% in  stopped
                                                                            band) / +140
A4   L fence with stage 1's flops in it         -6.78 / -260     not read   fails / +57    stopped
A5   A4 and a region of predictor and carry     -2.62 / -1,152   not read   +300 / +179    stopped
     flops
A6   One region of the flops of stage 1,        -7.43 / -1,764;  not read   +358 / +298;   stopped
     predictor, carry banks and schedule, at    -3.20 / -4,009              +169 / +216
     0.60 and 0.75
A7   Predictor flops and their logic by cone,   -1.35 / -742;    -1.24      +17 / +16;     stopped
     region on the outer 60% (0.65, 0.75) or    -1.24 / -278;               +14 / +17;
     the full height                            -5.56 / -3,091              0 / 0
A8   A7 with the register file's own logic in   -2.42 / -107     -0.28      +4 / +9        routed,
     the fence, region on the outer 70% at 0.75                                            skew fails
A9   A8 with repair buffers joining every       -2.64 / -489     -2.64      +7 / +7        routed,
     region, fence sized at 0.57                                                           kept
==== ========================================== ================ ========== ============== ==========

A8 and A9 were routed. A9's worst placed ends were stage 1's error sums
(-2.64 ns), the register-file read paths before the clock tree, which the
repairs after the tree closed. At global route A8 read setup +0.11 ns and hold
+0.06 ns with 17 gcell edges one track over their adjusted capacity, A9
+0.06 and +0.06 ns with 13 edges, and neither had an edge short of tracks.
Release 1.0 had 16 such edges.

A2 held the predictor's flops in a region and passed the abutment, but the
placer keeps every cell that is not a member out of a region. The carry banks,
the schedule and the accumulate adders were pushed into the west strip, and
the write-back path ran from x 1,816 to x 183 and back. A3 showed the review's
finding L1: with nothing holding it, the predictor stood 140 um behind stage 1
in lane 1, and lane 0's spilled into the control corner. A4 to A6 tried to
move stage 1 or to take the whole loop into one region. In every case the
region's unnamed logic was pushed out of it, so its flops and its logic were
placed apart.

A7 found each unit's logic by cone. A cell belongs to a unit when it feeds
that unit's flops and no other flop, macro or output (``get_fanin`` on the
flops' inputs). That gave each predictor 11,081 to 11,104 logic cells
beside its 1,462 flops, 0.197 mm2 in all, and the region then held the whole
predictor. A full-height region left stage 1 no edge to stand on (-5.56 ns).
A region on the band's outer part left stage 1 the inner part, next to the
row buffers.

The worst placed ends of A7 were the register-file writes that accumulate the
new sub-errors into the north-east entry. The adders feed only the register
file but carry no module name, so the exclusive fence pushed them out. A8 put
that logic (441 and 443 cells) in the fence. A8 then lost its clock tree: the
clock buffers and gate copies that landed in a predictor region joined no
group, the legaliser pushed them to the region's edge, and the routed clock
report read 1.432 ns of skew and 3.566 ns of insertion at the slow corner. A9
hands every new cell in any region to that region's group, as the fences
already did, and sizes the fence at 0.57 so that its placed density (0.64 in
A8 with the repair buffers) stays under the floorplan check's 0.63.

A9 after routing
----------------

========================================== ============ ============
Figure                                     A9, routed   Release 1.0
========================================== ============ ============
Global route residue (edges over)          13, 0 short  16, 0 short
Global-route setup, hold (ns)              +0.06, +0.06 n/a
core_clk skew, slow / fast (ns)            0.523 /      0.586 /
                                           0.243        0.306
core_clk insertion, slow / fast (ns)       2.383 /      2.218 /
                                           1.110        1.021
Abutment, lane 0 / lane 1 (um)             +17 / +18    +324 / +316
========================================== ============ ============

A sign-off trial of its ``slack`` and ``electrical`` groups found two misses
that the flow's own final timing had shown only in part:

- setup -0.016 ns in ``func`` at the slow corner, from histogram H1's read
  data to its capture flop. The macro's clock arrived 0.14 ns after the
  capture flop's, because the tree net chosen for it from placement estimates
  arrived later once routed. The ECO's repairs cannot mend a path from a
  macro's pin through two inverters.
- hold -0.094 ns in ``shift`` at the fast corner, from ``u_cfg_port``'s
  command register to the enable of a ``u_regs`` clock gate copy, 20 ends in
  all. The functional ECO times these crossings with no hold check, and its
  setup repair rebuffered the enable nets that the shift hold stage had
  slowed.

Two scripted ECO steps followed. In its first round the functional ECO now
moves each SRAM clock buffer whose read data miss the setup margin to an
earlier tree net within 300 um, by no more than the skew bound allows. A new
stage after it (``flow/eco_shift.tcl``) times the shift mode on the extracted
wires, repairs hold there and routes the touched nets again.

Release 1.1
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit e7aac60
with ``build/`` empty rebuilt the same layout, stage by stage equal to A9's
databases (final DEF sha256 c355383a4c4c), and ended in SIGNOFF PASS with
29 groups passed and every project check passing (``signoff_run7.txt``,
``checks_run7.txt``). ``check_abutment`` on its final layout:

.. code-block:: text

   check_abutment: pass  lane 0: region of 2 boxes x 209.76 to 1562.88, y 230.58 to 929.88; 1714 predictor
     cells at x 1580, 1814, 2074 (5%, 50%, 95%), 100% in the band; on the east side, +17 um from the
     region's edge, at most 50 um allowed
   check_abutment: pass  lane 1: region of 2 boxes x 209.76 to 1562.40, y 929.88 to 1629.18; 1710 predictor
     cells at x 1581, 1816, 2076 (5%, 50%, 95%), 100% in the band; on the east side, +18 um from the
     region's edge, at most 50 um allowed

============================================ ================== ==================
Figure                                       Release 1.0        Release 1.1
                                             (run 6, 183d8d1)   (run 7, e7aac60)
============================================ ================== ==================
Predictor from its fence, lane 0 / 1         +324 / +316 um     +17 / +18 um
Predictor flops in their band, lane 0 / 1    65% / 94%          100% / 100%
Setup, func slow (sign-off)                  +0.124 ns          +0.047 ns
Hold, worst mode and corner (sign-off)       +0.071 ns          +0.085 ns
Register-file read paths, lane 0 / 1         +0.469 / +0.456 ns +0.162 / +0.142 ns
core_clk skew, slow / fast                   0.586 / 0.306 ns   0.574 / 0.255 ns
core_clk insertion, slow / fast              2.218 / 1.021 ns   2.383 / 1.112 ns
Clock slew at registers (typical)            138.4 ps           122.2 ps
Data slew, worst                             0.521 ns           0.533 ns
Static IR drop, VDD / VSS                    0.150% / 0.137%    0.179% / 0.175%
Power, workload at typical                   253.5 mW           255.7 mW
Global-route edges over adjusted capacity    16, none short     13, none short
Placed cells, utilisation                    147,676, 75.2%     148,409, 75.3%
DRC, LVS, antennas                           0, clean, 0        0, clean, 0
Loop                                         2 + 8              2 + 8
============================================ ================== ==================

The worst setup path is histogram H1's read, whose clock the ECO moved
0.105 ns earlier. The read paths lost about 0.3 ns against release 1.0: the
worst now runs from the schedule in the inner part of the fence's edge to the
far entries under the row buffer and back to stage 1, as the review's L3
foresaw, and still meets with no exception. The core_clk skew margin grew from
14 to 26 ps; the moved H1 tap is now the earliest sink.

Not run or not met
------------------

- ``make check-views`` fails on one figure of the new layout: the slow model
  reads ``m_tok_tready``'s hold slack as 0.4734 ns against the block's
  0.5128 ns, 39 ps apart against 25 ps allowed (``views_run.txt``). The model
  is the pessimistic side. The cause was not found.
- The attempts A2 to A7 were judged at placement and not routed. A8 was
  routed but not signed off.
- The kit's 0.1.4 cell library was not timed on the new layout in this run.
  The record Kit cell release timing has it since: setup -0.069 ns at the
  slow corner in func, hold +0.070 ns at fast.
