First routed layouts
====================

These runs took the two-lane netlist through the clock tree, routing, an ECO
stage, fill and the GDS merge, and then through the whole sign-off run. Each
run below changed one or two things that the previous run's reports asked
for. Timing is the flow's own, on its extracted wires, at the slow corner in
``func``, unless a line says sign-off.

SRAM clock slew
---------------

The first routed run closed with a worst slack of -0.27 ns, on the read data
of the lane-1 row buffer. The macro's clock pin hung on a leaf buffer
(``sg13g2_buf_2``) shared with registers and saw a slew of 0.63 ns, which
stretched the access to 5.64 ns::

    0.63    0.04    2.31 ^ g_lane[1].u_lane.u_rowbuf.u_sram.u_macro/A_CLK
    0.09    5.64    7.95 ^ g_lane[1].u_lane.u_rowbuf.u_sram.u_macro/A_DOUT[59]
                   -0.27   slack (VIOLATED)

Each SRAM clock pin now gets its own ``sg13g2_buf_8`` beside the driver of a
tree net chosen by arrival. The slew at the pins fell under 0.1 ns and the
routed worst slack became +0.15 ns.

Clock tree depth and data slew
------------------------------

After two renames in the RTL, the same settings gave a 13-level tree with an
insertion delay of 3.0 ns, against 7 or 8 levels and 2.2 ns before, and the
worst slack at the tree stage fell to -0.86 ns. Building the trunk from
``sg13g2_buf_16`` (``-tree_buf``) gave 7 levels and 1.7 to 2.0 ns at the
registers again. The placed design also had about 8,000 data pins with
slews over 0.65 ns, so the functional constraints now bound data slew at
0.65 ns. A reduced reserve on Metal3 and Metal5 in the same run raised the
global-route overflow from 70 to 3,154 tracks and was taken back.

First whole sign-off run
------------------------

The layout of an earlier state of the flow (its commit was not kept in the history) (routed worst slack 0.00 ns after two ECO
rounds, clock skew 0.435 ns) went through the whole sign-off run in 36
minutes (``runs/signoff_run1.txt``). 26 checks passed, DRC and LVS among
them, with an IR drop of 0.21%. Four failed:

- slack: -0.237 ns at the slow corner on 8 endpoints, from a histogram's read
  data. Sign-off takes the slow corner's wire capacitance as 1.12 times the
  nominal extraction, which the flow did not.
- clocks: 2,125 register clock pins over 150 ps at the typical corner, all
  behind clock gate copies that drive up to eight registers over 150 um.
- electrical: 40 pins over the 0.65 ns data slew bound at the slow corner,
  and 55 ports with no buffer.
- record: no recorded figures yet.

The flow now times its extracted wires with the capacitance scaled by 1.12
and 0.88 for the slow and fast corners. The ECO stage buffers every port,
and puts a ``sg13g2_buf_4`` behind each clock gate whose registers see more
than 0.17 ns of slew at the slow corner (2,611 gates in the next run), before
its repair rounds.

Two tries that were taken back
------------------------------

Estimates with the platform's layer RC scaled per corner at the clock tree
stage gave a 19-level tree and an insertion delay of 3.1 ns. Copying clock
gates down to four registers within 80 um at the tree stage, with the port
buffers added at placement, left the tree at 8 levels but the global-route
repair ended at -6.0 ns. Both changes were taken back, and the stages up to
detailed routing are those of that earlier state.

Third whole sign-off run
------------------------

The ECO of commit 837a1f5 on the same detailed route gave +0.07 ns of setup
and +0.08 ns of hold on the flow's scaled wires, an insertion delay of
2.115 ns and a skew of 0.520 ns. The whole sign-off run (``runs/signoff_run3.txt``)
passed 28 checks, among them slack in every mode and corner (worst setup
+0.043 ns, worst hold +0.054 ns), clocks (121 ps at the registers at the
typical corner), DRC, LVS and IR drop (0.20%). Electrical failed on one pin,
``_062141_/A``, at 0.691 ns against the 0.65 ns data slew bound at the slow
corner, which the flow's own extraction puts under the bound. The project
checks all passed on it (``runs/checks_run3.txt``), but for the final-netlist
equivalence.

A rebuild from a clean checkout in CI gave the same detailed route, byte for
byte, and the same ECO.

Fourth whole sign-off run
-------------------------

Sign-off's electrical miss on ``_062141_/A`` came from the extraction. Its
net, ``net22149``, runs 1,640 um on Metal3 to Metal5 through 52 vias. The
router's own extractor gave it 823 ohm, about 2 ohm a via, where OpenRCX,
which sign-off runs, gave 1,768 ohm with the kit's 20 ohm a via; the load's
slow-corner slew read 0.41 ns against sign-off's 0.69 ns. Both Liberty
releases (the kit's and the one sign-off reads) gave 0.69 ns on sign-off's
wires, so the library was not the cause.

Three changes were tried on the same detailed route (commit 837a1f5's):

- Every ECO round on OpenRCX's wires: setup went from -0.69 to -0.07, -0.04
  and then -0.28 ns by the router's timer, as the third round rebuffered 748
  nets. Taken back.
- Timing rounds on the router's own wires, then one round on OpenRCX's wires
  that repairs the limits with the margins of the other rounds: 116 slews
  over the margin, 68 buffers, setup from -0.15 to -0.50 ns by the router's
  timer. Taken back.
- The same with no margin in the last round (commit 7bea6f7): one pin over,
  two buffers and two resized cells.

The router's timer reads OpenRCX's wires far more pessimistically than
sign-off: on sign-off's own SPEF of the layout of commit 837a1f5 it read
-0.40 ns, where sign-off read +0.043 ns on the same path. The timing rounds
therefore stay on the router's wires.

The whole sign-off run on commit 1921853 (``runs/signoff_run4.txt``) ended in
SIGNOFF PASS: 29 checks passed, with setup +0.035 ns and hold +0.054 ns, the
worst data slew 0.647 ns, DRC 0, LVS clean, IR drop 0.20% and 255 mW.

The final SPEF now comes from OpenRCX too, and on it the clock report finds
the core_clk skew over the 0.6 ns bound at the slow corner: 0.672 ns in func
and shift, against 0.520 ns on the router's own wires. The registers span
1.81 to 2.36 ns, and the SRAM clock pins, hung early for their read paths,
start at 1.69 ns; the read path of a histogram has 0.13 ns of setup slack,
so those pins cannot simply come later. The tree was built and balanced on
the platform's layer estimates, which count 2 ohm a via. A rebuild from the
clock tree on with the kit's 20 ohm a via in those estimates (stages up to
placement unchanged) gave a tree of the same shape, 0.691 ns of skew on
OpenRCX's wires and -0.13 ns of setup after the ECO's timing rounds, against
+0.07 ns, and was taken back. The project checks are in
``runs/checks_run4.txt``.

CI (``.ci/run`` on a clean clone of commit 1921853, with an empty home)
passed in 92 minutes.

========================== ========= ========= ========= ==========
Run                        Setup     Hold      Skew      Sign-off
========================== ========= ========= ========= ==========
First routed               -0.27     n/a       0.582     not run
SRAM clock buffers         +0.15     +0.05     0.593     not run
Earlier state              0.00      +0.06     0.435     -0.237 ns
ECO of commit 837a1f5      +0.07     +0.08     0.520     +0.043 ns
Commit 1921853             +0.07     +0.07     0.672     +0.035 ns
========================== ========= ========= ========= ==========

Setup and hold are the flow's own worst slack in ns after its timing rounds,
skew is the clock report's at the slow corner (on OpenRCX's wires in the last
row, on the router's own wires before), and the last column is sign-off's
worst setup slack.

Open at the end of these runs
-----------------------------

- The core_clk skew over every register and SRAM clock pin, 0.672 ns against
  0.6 ns at the slow corner, as above.
- The equivalence checker leaves the direct comparison of the final netlist
  with the RTL undecided: 38 compare points after 40 minutes on an earlier
  layout, and with the synthesized netlist among its hints, 8,728 registers
  without a partner after 15 minutes. The final netlist is proved equal to
  the synthesized netlist register by register in four seconds, and that one
  to the RTL, by the check ``equivalence_steps``.
- The global router ends with 24 to 70 gcell edges one or two tracks over
  the adjusted capacity, each with free tracks left, and the detailed router
  finishes with no violation.

The runs that followed, which correlated the flow's timing with sign-off and
brought the skew under its bound, are in ``runs/closure.rst``.
