Release 2.1 layout: the control port repair laid out again
=========================================================

The control port's RTL change (``runs/control_port_resets.rst``) touches a
few dozen cells, but the flow places the whole block again, and placement
moves with any change to the netlist. The flow is deterministic: the same
commit gives the same layout byte for byte.

Run 13: the flow as it stood
----------------------------

``make signoff`` on a clean checkout of commit b45605a (the RTL of this
release, the flow of Release 2.0), 2026-12-26, 95 minutes on a machine that
trial runs shared for its last 40:

================================ =============== ===============================
Figure                           Release 2.0     Run 13
================================ =============== ===============================
Synthesized cells                104,075         103,891
Cell area (sign-off)             3,272,582 um2   3,301,360 um2
Wire length                      10.77 m         10.98 m
Power, ``test=workload``         230.81 mW       235.02 mW, over the 232.2 goal
core_clk skew, slow              0.589 ns        0.676 ns, over the 0.6 limit
Setup, slow func (sign-off)      +0.346 ns       +0.211 ns
Setup on 0.1.4, slow func        +0.267 ns       +0.180 ns
Hold, fast (sign-off)            +0.087 ns       +0.078 ns
================================ =============== ===============================

Sign-off failed the crossings group (``cfg_ack`` into the request
synchroniser had no entry) and the power goal; the project checks failed the
clock report. Every other group and check passed.

What the paths showed (the slow corner's clock report and the flow's own
timing on the run's final wires):

- Skew. The earliest pins were SRAM clock pins of the learner's histogram
  macros, 1.764 to 1.832 ns, ten of them below the earliest register
  (1.861 ns). The tree stage taps each SRAM clock early for its read data,
  and the routed tree left these taps earlier still. The latest registers
  were register-file and predictor flops behind a gate and a gate buffer,
  2.33 to 2.44 ns, on leaves fed from tree nets far off (the latest,
  ``clkbuf_leaf_749``, took its clock from a net 300 um north of it and
  back).
- Setup. The worst path was the read of learner node 5's histogram macro,
  whose read clock the tree stage had tapped 0.21 ns later than it aimed
  (no earlier net within 300 um on the estimated wires), against capture
  registers clocked early. The ECO moves such taps only under 0.08 ns of read
  slack.
- Power. The clock tree had 1,782 leaf buffers against 1,675 and 9,143 gate
  copies against 8,913: 3.3 mW of the 4.2 mW more (``make power-breakdown``
  on the run).
- The ECO's tap move took a pin's latency as its early and late arrival
  midway. In the ECO's session of all corners these come from the fast and
  the slow corner, so the spread reads about a quarter short: in a trial its
  move of node 5's tap put that clock 0.25 ns earlier, not 0.14 ns.

The fix (commit 5c5e534)
------------------------

In the routed ECO (``flow/eco.tcl``, ``flow/sram_clock_skew.tcl``, and
:doc:`../doc/floorplan`, section Routing and final files):

- the tap move reads the slow corner's latency as a pin's latest arrival
  less the late derate, and moves a tap under 0.32 ns of read slack;
- on OpenRCX's wires, a session of the slow corner alone measures every way
  of slowing each SRAM clock pin that is early against the skew bound less
  50 ps, and the ECO takes the one that adds least while reaching it (a
  lighter buffer, or a buffer in series beside the pin), within the read
  slack, the pin's slew and the hold of the writes into the macro;
- leaves whose latest register is late against the bound take their clock
  from an earlier tree net with room for a load;
- each leaf whose registers stay 30 ps inside the bound with
  ``sg13g2_buf_4`` on the routed wires, with their clock slew within
  0.17 ns, takes it;
- hold is repaired with no margin where a clock moved.

Trial on run 13's routed layout (the ECO and the stages after it, commit
5c5e534's flow, build ``/var/cache/wpe-exp21``): 10 SRAM clock pins slowed
(5 lighter buffers, 5 series buffers), 9 leaves fed from earlier nets, 773
leaves made lighter. Clock report: skew 0.571 ns slow, 0.294 ns fast,
insertion 2.397 ns. Sign-off's power group: 230.01 mW. Kit check on 0.1.4:
setup +0.164 ns, hold +0.030 ns at fast. Node 5's read stays the worst path:
the skew bound lets its clock move only 0.02 ns earlier.

Run 14: the release run
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 5c5e534,
2026-12-27, 100 minutes on a machine that other work shared throughout: SIGNOFF
PASS (29 groups), every project check passing and each bad case refused
(``runs/signoff_run14.txt``, ``runs/checks_run14.txt``; final DEF sha256
66a4ce5ca7f0). The ECO took the same decisions as in the trial; the DEF
differs from the trial's in the names of the five series buffers, which the
trial's script named otherwise.

================================ =============== ============ ============
Figure                           Release 2.0     Run 13       Run 14
================================ =============== ============ ============
Power, ``test=workload``         230.81 mW       235.02 mW    230.01 mW
core_clk skew, slow / fast       0.589 / 0.259   0.676 /      0.571 /
                                                 0.356        0.294
core_clk insertion, slow         2.395 ns        2.440 ns     2.397 ns
Setup, slow func (sign-off)      +0.346 ns       +0.211 ns    +0.194 ns
Setup on 0.1.4, slow func        +0.267 ns       +0.180 ns    +0.164 ns
Hold, fast (sign-off)            +0.087 ns       +0.078 ns    +0.055 ns
Hold on 0.1.4, fast              +0.071 ns       +0.068 ns    +0.030 ns
Clock leaf buffers (power)       40.30 mW        42.79 mW     38.22 mW
Cell area (sign-off)             3,272,582 um2   3,301,360    3,300,129
Global route, edges over         32              25           25
================================ =============== ============ ============

Run 14 is the first sign-off run with the locked limits' planned size of
112,000 cells: its size group counted 99,673 cells, buffers and ties aside,
against at most 168,000 (103,891 synthesized). The breakdown of run 14 is in
``runs/power_breakdown_run14.txt``. The worst
setup path on both cell releases is still node 5's read. The later captures
behind the lighter leaves took the fast corner's hold from +0.078 to
+0.055 ns (+0.068 to +0.030 ns on 0.1.4), after the ECO's hold repair with no
margin. Node 5's read is left open: a later clock for its capture
registers, which sit on an early leaf, or more room under the skew bound
for its tap, would be the next run.
