Closing on both cell releases
=============================

Release 1.2 met sign-off on the platform's release of the standard cells
(0.1.3) with +0.047 ns of setup, and missed setup on the kit's own release
(0.1.4) by 0.069 ns on 8 endpoints. :doc:`select_tree_study` gives the cause
of both failing classes: the schedule's read selects reached the register
file through tangled repair cones up to 22 levels deep, and the core reset
reached its tree through a chain of 23 small buffers. This record covers the
fix and the runs that decided it. Every run below started from the same
synthesized netlist and floorplan as Release 1.2 and ran the whole flow
from placement to the final files.

Fix
---

Three changes, all in the layout's scripts:

- The layout steps time a third corner, ``slow_kit``: the kit's 0.1.4 slow
  Liberty on the slow corner's wires, from global placement through the
  clock tree, routing and the ECO stages to the final timing. Every repair
  then works on the worse of the two releases. The views keep their own
  slow and fast sessions.
- Before the placement repairs, ``flow/detail.tcl`` finds every register
  that matches ``select_registers`` (``*u_schedule.current*``) and reaches
  more than 64 loads through buffers and inverters, takes its cone down and
  builds a tree by location: loads clustered eight at a time, one branch
  (``buf_16``, or ``inv_16`` for inverted loads) for each region box and
  one for loads outside the boxes, a root at the middle of the branches.
  The tree's nets are held from the repairs, which can still size its
  cells. 34 nets were rebuilt in the runs below, 17 a lane: the 15 read
  selects (``current[18]`` to ``current[32]``, 378 or 772 loads each) and
  the nets of ``current[15]`` and ``current[17]``, whose loads lie mostly
  outside the fence.
- A tree whose root stands far from its net's driver now reaches it
  through repeaters every 500 um, the first beside the driver. The core
  reset's tree (1,087 loads) got four, which the repairs sized to
  ``buf_8``, in place of the chain of 23 buffers, and the other wide reset
  tree (27,456 loads) three in B1 and four in B2.

A second run added one more change to the global placement, described under
B2.

Runs
----

B1, the trees and the third corner (flow of commit 97c00de). Global route
met setup by +0.11 ns and hold by +0.05 ns over all three corners
(Release 1.2: +0.06 and +0.06 ns over two). At global route the read-select
paths kept +0.67 to +1.09 ns and the reset to the staged clock-gate enables
+1.27 ns on 0.1.4::

    slow g_lane[0].u_lane.u_schedule.current[20]  slack 1.085 to ...u_stage1.loop_start_err_sum1_q[15]/D
    slow g_lane[0].u_lane.u_schedule.current[25]  slack 0.671 to ...u_stage1.loop_start_err_sum2_q[17]/D
    slow_kit  u_core_reset.stage2 -> reset_tree_1_lead_1 .. lead_4 -> reset_tree_1_root -> ... GATE  slack 1.272

Sign-off's slack, electrical, corners, clocks and power groups passed on
its final layout with setup +0.078 ns and hold +0.083 ns on 0.1.3, and the
0.1.4 sessions of ``make kit-timing`` read setup +0.025 ns and hold
+0.072 ns. Every path under +0.16 ns on 0.1.3 was then an SRAM read, the
worst histogram 4's ``rdata[11]``::

    u_hist.u_macro/A_CLK                        2.012
    u_hist.u_macro/A_DOUT[11]    5.610 access   7.622
    five repeaters to rdata[11]  0.393          8.015
    data required (setup 0.303, uncertainty 0.190)  8.093   slack +0.078

The capture register stood at x = 1531 um, east of its macro (x 762 to
1465 um), where the placer had pulled it toward its loads. Histogram 5's and
the row buffers' capture registers stood likewise 200 to 700 um from their
pins.

B2, the SRAM read-data registers held at their pins (flow of commit
2a98552). ``flow/place.tcl`` fixes the 352 registers that an SRAM output
drives 4 um outside the macro's pin edge while the rest of the netlist is
placed around them, and frees them for legalisation. Global route met setup
by +0.37 ns and hold by +0.06 ns, with 10 gcell edges over capacity at the
first route (B1 17, Release 1.2 13). The flow's final timing read +0.34 ns
on 0.1.3 and +0.31 ns on 0.1.4. Sign-off's groups read setup +0.343 ns,
still on histogram 4's reads (``rdata[0]``, now 4 um from its pin), and hold
+0.083 ns.

Results
-------

Release 1.2 against B2 (sign-off's groups on B2's final layout; the
release run's figures are in the README):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - B1
     - B2
   * - Setup, slow func, 0.1.3 (sign-off)
     - +0.047 ns
     - +0.078 ns
     - +0.343 ns
   * - Setup, slow func, 0.1.4
     - -0.069 ns, 8 endpoints
     - +0.025 ns
     - +0.308 ns
   * - Hold, fast, 0.1.3 / 0.1.4
     - +0.085 / +0.070 ns
     - +0.083 / +0.072 ns
     - +0.083 / +0.072 ns
   * - core_clk skew, slow / fast
     - 0.574 / 0.255 ns
     - 0.563 / 0.228 ns
     - 0.518 / 0.238 ns
   * - core_clk insertion, slow / fast
     - 2.383 / 1.112 ns
     - 2.444 / 1.110 ns
     - 2.280 / 1.013 ns
   * - Power, ``test=workload``
     - 255.7 mW
     - 261.3 mW
     - 258.1 mW
   * - Global route overflow, first route
     - 13 edges
     - 17 edges
     - 10 edges

On B2's layout the worst read-select path keeps +0.654 ns on 0.1.3
(lane 0's ``current[28]``), and the failing path of Release 1.2 reads::

    Part (current[20] path)   cells   Release 1.2   B2
    select cone                        10  2.4645    6  1.7925
    a22oi to D                         22  2.9572   18  2.5976

Buffers, inverters and delay cells of the final netlist by the prefix of the
step that added them (``make select-tree``'s count, Release 1.2 from
:doc:`select_tree_study`, B2 from a run of the same target on B2's layout,
which stops afterwards at the Release 1.2 reset paths that B2 no longer
has):

.. list-table::
   :header-rows: 1

   * - Prefix
     - Added by
     - Release 1.2
     - B2
   * - ``rebuffer``
     - setup repair
     - 17,474
     - 14,018
   * - ``fanout``
     - fanout repair
     - 3,079
     - 1,871
   * - ``load_slew``
     - slew repair
     - 4,057
     - 3,837
   * - ``hold``
     - hold repair
     - 2,612
     - 2,276
   * - ``remap``, ``max_cap``, ``wire``
     - setup and capacitance repair
     - 348
     - 792
   * - repairs in all
     -
     - 27,570
     - 22,794
   * - ``select_tree``
     - the read-select trees
     - 0
     - 3,073
   * - ``gate_buffer``, ``input``, ``output``
     - the ECO's gate and port buffers
     - 2,713
     - 3,058
   * - ``scan_enable``, ``reset_tree``, ``sram_clock``, ``clkbuf``
     - the flow's own trees and the clock tree
     - 11,321
     - 11,284
   * - synthesis and the test-mode buffer
     - synthesis
     - 9,779
     - 9,016
   * - all
     -
     - 51,383 (546,746 um2)
     - 49,225 (556,364 um2)

What bounds setup on 0.1.3 is histogram 4's read: 5.61 ns of access from a
clock that arrives with the registers', within 0.08 ns of its capture
register's clock. Moving the macro's clock earlier would spend skew, which
the 0.6 ns bound leaves 82 ps of. The margin does not rest on useful skew:
the clock-tree stage hangs each SRAM clock pin on the tree net whose arrival
comes nearest to its capture registers' clock, as in Release 1.2, and the
ECO moved no SRAM clock tap (``eco: 0 SRAM clock taps moved``).

Power rose by 5.5 mW in B1, and B2 gave 3.2 mW of it back. The select trees draw 5.1 mW on the workload
(3,061 cells, most of them switching each cycle, since a one-hot select
moves on every issue), against 2.5 mW for the repair cones that they
replaced, and the clock tree 2.1 mW more (1,885 buffers against 1,838).

The release run (run 10, ``signoff_run10.txt``) rebuilt B2's layout byte
for byte from a clean checkout of commit 2a98552 (DEF sha256 5bb948dccfec)
and gave SIGNOFF PASS with every project check passing. ``make route-study``
on it finds 27 gcell edges over the adjusted capacity by 28 tracks, against
13 in Release 1.2, 20 of them in lane 0's band east of its predictor at the
TopMetal1 strap near x = 2214 um. The detailed route's wires fit the free
tracks at 26 of them and take one track more than the study counts free at
one (x 2210, y 850). The detailed route has 0 violations and sign-off's DRC
is clean. That edge stays open in the README.

B1 was taken through sign-off's slack, electrical, corners, clocks and power
groups only, B2 through those and every project check with its bad case.
The typical corner, and the slew and capacitance limits, were not timed on
0.1.4.
