Closure on correlated timing
============================

The layout of commit 1921853 passed the whole sign-off run, but the
project's clock report found 0.672 ns of core_clk skew against the 0.6 ns
bound, and the flow's own timing on OpenRCX's wires read -0.15 ns where
sign-off read +0.035 ns. The runs below found the two causes of the
disagreement, made the flow's timing foretell sign-off's, and then tried
five ways of pulling the tree in. Unless a line says otherwise, timing is
at the slow corner in ``func`` and skew is the clock report's
(``scripts/clock_report.tcl``) over every register and SRAM clock pin on
OpenRCX's wires.

Why the flow and sign-off disagreed
-----------------------------------

Four sessions timed the same routed layout (commit 1921853) on sign-off's
own slow-corner SPEF, with the functional constraints:

=============================================== ============ ==========
Session                                         Setup (ns)   Hold (ns)
=============================================== ============ ==========
OpenSTA, sign-off's libraries (as sign-off)     +0.0350      +0.2755
OpenSTA, the kit's libraries                    -0.1525      +0.2572
Router's timer, the kit's libraries, one corner -0.1519      +0.2572
Router's timer, the kit's libraries, both       -0.1519      +0.0242
corners, each corner's SPEF read by -corner                  (fast)
=============================================== ============ ==========

The router's timer agrees with OpenSTA to 0.6 ps, and reading both
corners in one session with ``read_spef -corner`` changed nothing at the
slow corner. The whole gap was the standard cell library. Sign-off reads
the platform's release of the kit's cells (0.1.3); the flow read the kit's
own newer release (0.1.4), which gives input capacitance as a range up to
about 11% above the older single value, and the timer takes the top of the
range for setup. The layout steps now read sign-off's release
(``flow/settings.tcl``); synthesis, frozen with the RTL, keeps the kit's.
The release layout, timed the same way on the kit's release with sign-off's
own SPEF files, meets at both: setup +0.084 ns (func, slow), hold +0.049 ns
(func, fast) and +0.047 ns (shift, fast), against +0.124, +0.079 and
+0.071 ns on sign-off's release.

The second cause was the router's own extraction, which the ECO's timing
rounds used. It reads each cut's resistance from the database, where the
platform's ``setRC.tcl`` had written 2 ohm, against the kit's LEF and
OpenRCX's 20 ohm. On the same layout, with sign-off's libraries and nominal
wires:

=================================== ====== ====== ====== ====== ======= =======
Wires                               Min    Median Max    Mean   Skew    Setup
=================================== ====== ====== ====== ====== ======= =======
Router's extraction, 2 ohm cuts     1.515  1.803  2.015  1.805  0.500   +0.162
Router's extraction, 20 ohm cuts    1.598  1.944  2.241  1.945  0.643   +0.158
OpenRCX (sign-off's nominal SPEF)   1.603  1.944  2.245  1.946  0.642   +0.170
Placement estimates, platform       1.516  1.756  1.914  1.764  0.397   n/a
Placement estimates, 20 ohm cuts    1.564  1.804  1.966  1.812  0.402   n/a
=================================== ====== ====== ====== ====== ======= =======

The first five columns are core_clk sink latencies in ns (midway between
early and late arrival). With the cuts at 20 ohm the router's extraction
matches OpenRCX to 5 ps of latency and 12 ps of slack, so the ECO's
timing rounds now repair the wires that sign-off sees. ``flow/layer_rc.tcl``
sets the cuts, in the estimates and in the database, and scales the
estimates' capacitance by sign-off's slow-corner factor of 1.12 from
placement on. Placement estimates still see less latency than the routed
wires, because they know nothing of the tree's detours and via stacks.

On the layout that the correlated flow built (attempt 5 below), the flow's
final timing and sign-off agree:

====================================== =========== ==========
Figure                                 Flow        Sign-off
====================================== =========== ==========
Worst setup (func, slow)               +0.11 ns    +0.124 ns
Worst hold (func, fast)                +0.08 ns    +0.079 ns
core_clk skew, slow                    0.586 ns    0.586 ns
core_clk insertion, slow               2.218 ns    2.218 ns
cfg_clk skew, slow                     0.249 ns    0.248 ns
====================================== =========== ==========

The flow's column is ``12_final.log`` (two decimals) and the clock report on
``final/wpe.spef``; the sign-off column is ``signoff run signoff/wpe.toml
--only timing`` on the same layout and the clock report on that run's own
SPEF files. Sign-off's worst hold over both modes is +0.071 ns, in shift.

Clock skew
----------

The registers of commit 1921853 spanned 1.81 to 2.36 ns. Of the 1,254 sinks
at 2.2 ns or later, 1,112 sat behind the buffers that the ECO puts behind
clock gates whose registers see more than 0.17 ns of slew (2,611 gates).
Those registers averaged 2.089 ns against 2.005 ns for registers straight
on a gate: the buffers went in after the tree was balanced. The SRAM clock
pins, hung on the tree for their read paths, started at 1.69 ns.

============================== ====== ========= ============= ============ =========== ========= ===========
Run                            Levels Insertion Skew slow     Setup        Hold        Data slew Outcome
                                      slow (ns) / fast (ns)   (ns)         (ns)        (ns)
============================== ====== ========= ============= ============ =========== ========= ===========
Commit 1921853                 6-7    2.361     0.672 / 0.378 +0.035 (so)  +0.054 (so) 0.647     skew missed
Kit's cuts in estimates from   6-7    n/a       0.691         -0.13        n/a         n/a       taken back
the tree on (earlier session)
1. Correlated estimates from   13-15  2.979     0.723 / 0.292 +0.15        -0.05       n/a       taken back
placement on, tree included
2. As 1, and a buffer behind   14-17  3.025     0.657 / 0.296 +0.03        +0.06       n/a       taken back
every gate before the tree
3. As 2, tree built on the     13-17  2.52 est. n/a           n/a          n/a         n/a       stopped at
platform's values                                                                                the tree
4. Gate copies of at most 4    14-15  2.59 est. n/a           n/a          n/a         n/a       stopped at
registers, tree built on the                                                                     the tree
platform's values
5. Correlated estimates from   6-7    2.218     0.586 / 0.306 +0.124 (so)  +0.071 (so) 0.521     kept
placement on, tree built on
the platform's values
6. As 5, the ECO splits slow   6-7    2.217     0.588 / 0.307 +0.12        +0.06       n/a       no gain,
gates instead of buffering                                                                       taken back
them (207 split, 2,274
buffered)
============================== ====== ========= ============= ============ =========== ========= ===========

Setup and hold are the flow's final figures, or sign-off's where marked
(so); "est." is the tree builder's own latest latency at the tree stage.
Data slew is sign-off's worst. Runs 1 to 6 ran on the correlated flow with
sign-off's libraries.

Every change that touched the tree's inputs beyond the placement (the kit's
cut resistance, buffers behind the gates, smaller gate copies) made the
tree builder chain its repeaters into a tree of twice the depth and pushed
the insertion delay to the 3.0 ns bound. Where the builder reported it, its
cells stood at most 931 to 950 um apart in the deep trees, against 1,456 and
1,545 um in the shallow ones. Run 2 shows that buffering
the gates before the tree does pull the tail in (largest slew at a register
110 ps against 404 ps, skew 0.657 against 0.723 ns on the same deep tree),
but not at that depth. Run 5 keeps the correlated placement and repairs and
builds only the tree on the platform's values (``flow/clock_tree.tcl``):
the tree is shallow again, the ECO repairs on correct wires, and the skew is
0.586 ns at the slow corner in both modes, with 2.218 ns of insertion. In
run 6 only 207 of the 2,481 slow gates had room on their clock net for a
copy, so the tail stayed where it was.

The skew now passes by 14 ps. In run 5 the registers span 1.711 to
2.218 ns and only 30 sinks arrive after 2.15 ns. Registers behind the
ECO's gate buffers still average 0.11 ns later than those straight on a gate
(2.007 against 1.89 ns), and the SRAM clock pins come first (lane 1's row
buffer at 1.632 ns), so the same two ends bound the skew.

Hold on the input ports
-----------------------

Run 1 ended with -0.05 ns of hold on ``cfg_addr`` into
``u_cfg_port.command_address`` at the fast corner in the final report,
though the ECO's last round read +0.08 ns. That run was taken back for its
tree, and the kept run reads +0.08 ns in both, so the difference was not
followed further.

Predictor against its register file
-----------------------------------

The requirements place each lane's register file as one region abutting
its predictor, and the floorplan plans the predictor against the fence's
east side. Nothing in the flow held the predictor, and no check measured it.
``scripts/check_abutment.py`` (``make check-abutment``) now holds the placed
cells of each lane's ``u_predictor`` against the near edge of the lane's
fence: the near end of the cells (the 5th or 95th percentile of x) must lie
within 50 um of the edge, with 90% of them in the band. On the release
layout it fails::

    check_abutment: FAIL  lane 0: region x 954.24 to 2044.80, y 230.58 to 929.88; 1711 predictor cells
      at x 103, 429, 630 (5%, 50%, 95%), 65% in the band; on the west side, +324 um from the region's edge
    check_abutment: FAIL  lane 1: region x 954.24 to 2044.32, y 929.88 to 1629.18; 1727 predictor cells
      at x 57, 429, 638 (5%, 50%, 95%), 94% in the band; on the west side, +316 um from the region's edge

The placer put both predictors west of the fences, beside the row buffers,
and a third of lane 0's below its band. Two regions were tried,
each holding the named cells of ``u_predictor`` and ``u_stage1`` (1,794 a
lane) in an inclusive region 250 um wide against the fence, over the band's
full height, from the floorplan on (A and B), and a third kept both modules
apart in synthesis (C):

=============================== =============== ============ ============ ===========
Run                             Predictor cells Placed setup Placed TNS   Outcome
                                (5%, 95% x, um)  (ns)        (ns)
=============================== =============== ============ ============ ===========
Release layout, no region       103, 630        -1.44        -28.8        check fails
A. Region east of the fence     2058, 2274      -7.40        -995.8       stopped
B. Region west of the fence     708, 931        -4.93        -507.3       stopped
C. Predictor and first stage    430, 851        -12.58       -2,724.9     stopped at
kept apart in synthesis, region                 (-1.66 after             global route
of their area at 60% west of                    the global               (check
the fence                                       route)                   fails)
=============================== =============== ============ ============ ===========

The check passed on both placements, and both were stopped after
placement, since neither was near closing. In both, the worst paths run
from the read schedule's registers through the register file's read
multiplexers to the first stage, and a cell of the read path that carries
no module name (``sg13g2_a22oi_1``) drives 0.22 to 0.24 pF across the
distance that the region opened, at a slew of 2.9 to 3.1 ns. Synthesis
writes only the register file's logic under its path, so a region can hold
the predictor's registers but not the logic between them, which the placer
then leaves where its other loads pull it.

Attempt C kept the predictor and the first stage apart in synthesis, as the
register file is, so that their logic carries their path (102,250 cells
against 102,675), and held all 14,269 of a lane's cells in an inclusive
region of their area at 60% density against the fence's west edge
(x 404 to 954 um). The region abuts the fence, but the cells spread over it
with their 95th percentile 103 to 109 um short of the edge, under the row
buffer's strip, so the check still fails. Setup was -12.58 ns after
placement and -1.66 ns (TNS -139.6 ns) after the global route's repairs,
against +0.18 ns there on the release flow. The worst paths run from the
read schedule through the register file's read multiplexers into the first
stage's error sums, which synthesis can no longer merge across the module
boundary; the read alone takes 5.5 ns. The run was stopped at global route.

After three attempts the miss stands in signoff/pending with the release
layout's figures. Each attempt traded the abutment for more than 1.6 ns of
setup on the register file's read paths, which the free placement meets
with +0.456 ns.
