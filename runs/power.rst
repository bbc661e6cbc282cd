Power of the sustained workload
===============================

Release 2.0 cuts the power of ``test=workload`` from Release 1.4's
258.03 mW by at least a tenth, to 232.2 mW or less, with the function, the
clock and every timing target unchanged. The figure is sign-off's
``power_mw``: the typical corner, with activity from a run of the routed
netlist without cell delays, so glitches are not counted. Each cut below was
judged by sign-off's power group on a routed layout (``signoff run
signoff/wpe.toml --only power``, each with its own ``--out``), and the
release figure comes from the release run.

Baseline
--------

ECO 1 was first folded into the RTL (``runs/fold.txt``), and the folded
design was laid out with the flow as it stood (commit b51936c, DEF sha256
52c06b30ae5c). Sign-off's power, slack, clocks and electrical groups on that
layout gave:

====================================== ================ =================
Figure                                 Release 1.4      Baseline
====================================== ================ =================
``power_mw`` (``test=workload``)       258.03           259.62
Setup, slow, func (0.1.3)              +0.343 ns        +0.366 ns
Hold, fast                             +0.083 ns        +0.082 ns
Clock skew (sign-off's figure)         0.536 ns         0.503 ns
Insertion delay, slow                  2.299 ns         2.111 ns
Electrical                             pass             fail: 2 pins of
                                                        the core reset's
                                                        tree over the
                                                        0.65 ns slew limit
                                                        (worst 0.754 ns)
Global route, edges over capacity      27               34
====================================== ================ =================

The slew miss is on a branch of the core reset's buffer tree, whose nets the
repairs leave alone. The flow now mends such branches after the routed ECO
(section Tree branches).

Where the power goes
--------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) sums sign-off's
``power/instances.tsv`` by class and by unit, with the groups of
``power/clocks.log``, and reads the workload's activity at every register pin
from ``activity/activity.tcl``. The register clock-pin and data-pin figures
are estimates from the typical Liberty's internal energies at 0.1 ns slew.
``runs/power_breakdown_baseline.txt`` is its output on the baseline run. The
largest parts:

============================================ ======== ======= ======
Part                                          Cells    mW      Share
============================================ ======== ======= ======
Registers                                     28,566   96.64   37.2%
Clock tree, last level (``sg13g2_buf_16``)    1,612    51.10   19.7%
Clock gate copies                             8,572    29.19   11.2%
Repair buffers for setup                      14,762   14.05   5.4%
Logic                                         53,523   13.88   5.3%
SRAMs, learner nodes                          7        11.11   4.3%
Clock gate buffers                            2,574    9.41    3.6%
Clock tree, upper levels                      169      9.34    3.6%
Repair buffers for slew and capacitance       4,358    5.40    2.1%
Read-select trees                             3,075    5.26    2.0%
SRAMs, row buffers                            2        4.57    1.8%
============================================ ======== ======= ======

By unit, the clock tree takes 60.7 mW, the two register files 53.8 mW
(30.7 and 23.1), the learner with its SRAMs 23.0, the predictors 37.5 and
their stage banks 36.1. Of the registers' 96.6 mW, about 26 mW is clock-pin
power, and the register files' words, whose clocks run on 1.6 to 3.1% of
edges, draw 20.4 mW of internal power with 0.85 mW of it at their clock
pins. The rest comes from their data pins, which the shared write buses
toggle on every cycle (0.39 toggles a cycle) whether or not the clock runs.
The output FIFO's token slots do the same on a smaller scale (3.3 mW, 0.2 mW
of it at the clock pins).

Hold fractions
~~~~~~~~~~~~~~

For each register group (one name, bits together), the breakdown gives the
share of ``core_clk`` edges that reach it, and the largest share of edges at
which one of its bits changes. The share of edges at which the group holds
while its clock runs is at most the difference, so its clock-pin power times
that difference bounds what gating it further can save. Over all 251 groups
the bound is 7.9 mW. The largest are the dispatcher's slot data (0.67 mW,
clock on every edge, a bit changes on 5.9% of edges), the learner nodes'
read-data registers (0.43 mW) and the row buffers' read-data registers
(0.37 mW), each an SRAM's capture register that runs on every edge. The
predictor's stage banks run on 78% of edges with their valid bits and have
no bound worth a cut, as the plan expected.

Memory energy that the function needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven learner-node SRAMs take 11.11 mW and the two row buffers 4.57 mW,
15.68 mW in all, the same in every run since their enables follow their
accesses. Their clock buffers take 0.28 mW. None of this is counted as
reducible.

Reducible parts
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Bound (mW)
     - Basis
   * - Last-level clock buffers: sg13g2_buf_16's own power above a lighter cell's
     - about 20
     - internal power 29.7 mW, and input capacitance on the level above
   * - Register data pins of clock-gated words while their clocks are stopped (register files, FIFO)
     - about 22
     - 20.4 + 3.3 mW internal, less clock pins
   * - Register clock pins on hold edges
     - 7.9
     - hold fractions
   * - Clock gate copies (fewer, larger clusters)
     - about 11
     - measured, run G
   * - Read selects, setup repair buffers, upsized cells
     - not bounded
     - needed by the timing margins

The parts that can be bounded sum to about 60 mW, above the 26 mW that the
target asks for, so the cuts went ahead on the largest of them.

Cuts and runs
-------------

Each run laid out the stated RTL and flow from placement (the same placed
layout for runs on the same RTL) to the final files. Power is sign-off's
power group on that layout, skew the project's clock report (``make
clock-report``), setup the flow's final timing on its own wires at the slow
corner with 0.1.4's cells (the worst of the three corners).

===== ============================================ ======== ======== ===========
Run   Change                                       Power    Skew     Setup
                                                   (mW)     (ns)     0.1.4 (ns)
===== ============================================ ======== ======== ===========
base  flow as it stands                            259.62   0.503 *  +0.28
D     whole tree ``sg13g2_buf_8``                  240.26            +0.14
G     as D, gate copies within 200 um              229.23            +0.16
H     last level ``sg13g2_buf_8``                  246.13            +0.18
I     last level ``sg13g2_buf_4``                  239.25   0.682    +0.29
J     write-data isolation, as H                   231.56
M     write-data isolation, as I                   224.47   0.691
L     as M, gate copies within 200 um              217.76   0.751
P     isolation, last level by added delay         230.93   0.570    +0.22
Q     isolation, last level by the latest register 224.13   0.668    +0.32
R     as Q with no allowance                       224.76   0.678    +0.31
S     isolation, last level by delay and headroom  230.81   0.589    +0.31
T     as S, smaller global-route reserves          not run  0.604    +0.28
===== ============================================ ======== ======== ===========

\* sign-off's clock figure; the clock report was not run on the baseline. A
blank was not read. G's gate span was 250 um. J's flow timing log was lost
when the disk filled during its final extraction; its power run read the
layout itself.

Whole tree of lighter buffers (D, G)
   With ``sg13g2_buf_8`` as the tree buffer the clock group fell by 18 mW at
   the tree stage and 19.4 mW at sign-off, but every level got slower, the
   tree's latency rose by about 0.16 ns, and the part of each path that
   launch and capture do not share grew, so on-chip variation took 0.14 ns
   from the worst path on 0.1.4 (``u_regs.tree_prop[17]`` to the stage-0
   bank, +0.14 ns). Larger clusters of gate copies (G) saved another 11 mW
   but needed 4,734 gate buffers against 2,574 and left registers at up to
   0.50 ns of clock slew at the tree stage. Dropped.

Last level only (H, I)
   The upper levels keep ``sg13g2_buf_16``, and only the buffers that drive
   gates and registers change. 988 of them were ``sg13g2_buf_16``.
   ``sg13g2_buf_8`` saved 13.5 mW, ``sg13g2_buf_4`` 20.4 mW, with the last
   level's internal power down from 29.7 to 13.3 mW. With ``sg13g2_buf_4``
   the project's clock report read 0.682 ns of skew at the slow corner,
   earliest at an SRAM clock pin (1.80 ns), latest at a register-file flop
   behind a gate buffer (2.48 ns).

Write-data isolation (J, M)
   Each register-file window and each FIFO slot column takes its write data
   through an enable term (the lane description, section Register file). It saved
   14.6 mW on the same flow (J against H): the registers fell from 96.6 to
   80.9 mW, the register files' error words from 11.1 to 4.2 mW, their head
   words from 7.3 to 1.9 mW and the FIFO's token words from 3.3 to 1.4 mW.
   About a third of the data-pin toggles remain, as the review expected
   (W2), because all five words of a written window see the data.

Sizing the last level by the registers (P, Q, R, S)
   A lighter cell makes each cluster's edge later and slower, and the
   clock gates behind it later too. P gave each last-level buffer the
   smallest cell that left its latest register no more than 50 ps later
   than the tree buffer did: 52 took ``sg13g2_buf_4`` and 986
   ``sg13g2_buf_8``, and the routed skew was 0.570 ns. Q and R instead let
   every buffer whose registers stayed within 50 ps (Q) or 0 ps (R) of the
   tree's latest register take ``sg13g2_buf_4``, on the reasoning that
   registers behind a gate arrive a gate delay after those on a buffer
   directly. At the tree stage their spread was 0.46 and 0.41 ns, but after
   routing 0.668 and 0.678 ns: the routed wires slow a weak buffer's edge
   more than the placement estimate shows, by about 0.15 ns at the latest
   registers. S keeps P's rule for ``sg13g2_buf_8`` and gives
   ``sg13g2_buf_4`` only to buffers whose registers stay 150 ps ahead of the
   latest: 134 took ``sg13g2_buf_4`` and 904 ``sg13g2_buf_8``. It routed to
   0.589 ns of skew, earliest at lane 1's row-buffer SRAM (1.806 ns) and
   latest at a register-file flop behind a gate buffer (2.395 ns), and
   230.81 mW. S is the release's flow.

Setup margin
   P's worst setup on the flow's wires was +0.22 ns on 0.1.4's cells, below
   the 0.258 ns that sign-off must show. The functional touch-up after the
   shift ECO now repairs setup to 0.32 ns at every corner instead of
   0.03 ns, which took Q, R and S to +0.31 to +0.32 ns with a handful of
   endpoints changed.

Tree branches
-------------

On the baseline the core reset's tree reached two buffer inputs at 0.754 and
0.688 ns at the slow corner, over the 0.65 ns data slew limit, on a branch
whose driver is already a ``sg13g2_buf_16``. The trees' nets are held from
the repairs, so the flow's touch-up now gives a tree net whose routed wires
leave a load within 50 ps of the limit a larger driver, or a repeater halfway
to its far loads. A first attempt freed the net for the slew repair, which
put 27 buffers into 14 nets of the reset tree and broke recovery timing by
0.48 ns. With the repeater the baseline layout's touch-up left no slew miss
and +0.28 ns of setup.

Global route
------------

The global route of the baseline ended with 34 gcell edges over the capacity
that the router keeps after its reserves, all with free tracks
(``runs/congestion.rst`` traces them to the via stacks under the TopMetal1
straps). Two fixes were tried on run J's placed layout, global route stage
alone. Region adjustments under the straps, meant to give back reserve there,
act as further cuts in the router here and gave 997 edges over; dropped. A
smaller reserve everywhere (Metal2 0.45, Metal3 0.35, Metal4 and Metal5
0.05, from 0.55, 0.4, 0.15 and 0.15) left 3 edges over (against 26 on the
same placement), all in one spot of lane 0's band at x 2,200 to 2,340 um and
y 850 to 965 um, each one track over with free tracks. Run T took that
reserve through to the final files on S's flow: the detailed route stayed
clean, but the layout moved enough that the clock report read 0.604 ns of
skew and the touch-up's setup ended at +0.28 ns, so the reserve stays as it
was and the release keeps S's global route (32 edges over, all with free
tracks). The cause is the strap columns' via stacks, and the figure stands as
an open item.

Release
-------

Run 12, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
8131c15 with ``build/`` empty, rebuilt run S byte for byte (final DEF sha256
88271ee0a1a7) and gave SIGNOFF PASS with ``power_mw`` at 230.81 mW, 27.22 mW
(10.5%) below Release 1.4's 258.03 mW and 28.81 mW below the baseline
(``runs/signoff_run12.txt``). ``runs/power_breakdown_release.txt`` is the
breakdown of that run. Before and after, by class:

============================================ ========= ========= ===========
Part (mW)                                    Baseline  Release   Change
============================================ ========= ========= ===========
Registers                                    96.64     80.88     -15.76
Clock tree, last level                       51.10     40.30     -10.80
Clock tree, upper levels                     9.34      7.97      -1.37
Clock gate copies                            29.19     29.95     +0.76
Clock gate buffers                           9.41      9.27      -0.14
Repair buffers for setup                     14.05     13.47     -0.58
Repair buffers for slew and capacitance      5.40      4.88      -0.52
Logic, with synthesis buffers and upsized    18.93     18.35     -0.58
cells
Read-select trees                            5.26      5.38      +0.12
SRAMs                                        15.68     15.68     0
Other (the gates themselves, remapped        4.62      4.68      +0.06
cells, fanout, hold and port buffers, SRAM
clock taps)
Total (``power_mw``)                         259.62    230.81    -28.81
============================================ ========= ========= ===========

Sign-off's own split moved from 185.17 to 158.45 mW internal and from 74.40
to 72.31 mW switching, with the clock group at 89.09 mW against 100.64 and the
sequential group at 80.88 against 96.64 mW. Most of the cut is internal power:
of the registers' data pins (the estimate fell from 18.51 to 10.55 mW) and of
the last level's cells (29.71 to 18.76 mW). The gate copies rose by 341, to
8,913, since the new RTL placed its registers differently.

Cells and area by class:

============================================ ================== ==================
Class                                        Baseline           Release
                                             (cells, um2)       (cells, um2)
============================================ ================== ==================
Last-level clock buffers                     1,612, 60,719      1,675, 39,327
Upper clock levels                           169, 7,666         172, 7,802
Clock gate copies and gates                  9,002, 277,665     9,343, 288,183
Clock gate buffers                           2,574, 37,362      2,641, 38,335
Repair buffers for setup                     14,762, 123,570    14,344, 124,087
Repair buffers for slew and capacitance      4,358, 58,941      4,179, 57,460
Repair buffers for fanout                    1,183, 9,723       836, 6,443
Repair buffers for hold                      2,821, 24,293      2,384, 19,929
Read-select trees                            3,075, 36,885      3,073, 35,562
Reset and scan-enable trees                  9,463, 147,650     9,514, 148,539
Synthesis buffers and inverters              8,782, 52,111      9,359, 55,662
Standard cells without fill, ties and        3,260,479 um2      3,256,500 um2
diodes
Sign-off ``cell_area_um2``                   not run            3,272,582 um2
============================================ ================== ==================

Timing at sign-off, on the release layout: setup +0.346 ns (func, slow,
0.1.3), +0.267 ns on 0.1.4's cells (the kit cell check, at a clock-gate
enable fed by ``s_px_tvalid``), hold +0.087 ns (fast) and +0.258 ns (slow).
The clock report gives 0.589 ns of skew and 2.395 ns of insertion at slow,
0.259 and 1.113 ns at fast. No clock gate was added. The clock-gating setup
checks at slow (``make kit-timing``, ``runs/kit_release_timing.txt``) read
+0.436 ns on 0.1.3 and +0.267 ns on 0.1.4, both at the dispatcher's gate
enable that ``s_px_tvalid`` feeds through its 2.6 ns input budget; the worst
gate-enable hold is +0.507 ns (0.1.3) and +0.472 ns (0.1.4) at slow. Every project check passed and each bad case was
refused (``runs/checks_run12.txt``).

Not done and not measured
~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs' capture registers, which run on every edge, were not gated: the
  breakdown bounds that at 1.5 mW, against the work of a new gate on each and
  a specification of what a consumer reads after a cycle without a read.
- Power was measured on the sustained workload alone. On a flat image the
  head words' isolated data may draw more than before (review case W3).
- The skew margin at the release is 11 ps (0.589 of 0.6 ns), and the power
  margin 1.4 mW (230.81 of 232.2 mW).
