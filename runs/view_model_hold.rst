Timing model hold at m_tok_tready
=================================

On the Release 1.1 layout, ``make check-views`` failed on one figure: the slow
model read the hold slack at ``m_tok_tready`` as 0.4734 ns, the block 0.5128
ns, 39 ps apart against the 25 ps that the integration notes allow
(``runs/views_run.txt``, Release 1.1 run). Every other port agreed within 17
ps at both corners.

Cause
-----

``make view-path`` times the port's hold path to the packer's
``out_data[66]`` register three ways on the same slow SPEF
(``build/views/wpe_slow.spef``) and libraries: in the model's session with
the router's timer as it stood (``joint``), in the same session with the
setting below (``writer``), and in OpenSTA as the view check reads the block
(``block``). ``runs/view_model_hold.txt`` holds every pin side by side. The
lines that differ:

================================ ============== ============== ==============
Point                            block          writer         joint
================================ ============== ============== ==============
``_100314_/B2`` slew (ns)        0.1056         0.1057         0.1057
``_100314_/Y`` delay (ns)        0.1171         0.1171         0.0840
``_100314_/Y`` slew (ns)         0.1030         0.1030         0.0873
``_100315_/Y`` delay (ns)        0.0970         0.0970         0.0907
Data arrival (ns)                2.5545         2.5551         2.5156
Capture clock at the register    2.2272         2.2281         2.2281
Library hold time (ns)           -0.2374        -0.2373        -0.2363
Slack (ns)                       0.5146         0.5143         0.4739
================================ ============== ============== ==============

The other terms agree within 1 ps: the input delay counts from the same
reference arrival (1.9722 and 1.9727 ns, the early, derated clock at a
register of lane 0), the port's slew is 0 in both (no driving cell), the
derates are the constraints' own (0.95 on early data, 1.05 on the late
capture clock), the capture clock path matches pin by pin, and the hold
uncertainty is 0.05 ns in both.

The one term that differs is the delay of ``_100314_``, an
``sg13g2_a22oi_1`` that the packer uses as a 2:1 multiplexer, with the
ready signal on B2 and its complement (``rebuffer26077``) on A2. The Liberty
tables give B2 falling to Y rising 0.1235 ns at this slew and load under the
``!A1 * A2`` condition (0.1386 ns under the other and the default), and
0.1235 x 0.95 = 0.1173 ns is what OpenSTA reads. The router's timer read 0.0840
ns, below every table, because by default it times inputs of a gate that
carry one signal as switching together. Sign-off's timer, and the view check
with it, time them one by one. The faster edge also gives the next inverter a
sharper input (0.0873 against 0.1030 ns) and takes 6 ps off it.

The model folds the hold check into one arc per port: the late capture clock
at the register, plus the library's hold time, less the early data path from
the port, indexed at zero slew on the port and on the clock, which is what a
top without driving cells gives it. With joint switching, out_data[66] set
the arc (2.2281 - 0.2363 - 0.5429 = 1.4489 ns, table value 1.4488); timed one
by one, the arc is set by ``spare_valid`` (1.4100 ns) and out_data[66] folds
to 1.4084 ns. The top's slack is the reference arrival less the arc and the
uncertainty, so the model's figure moved with the arc.

Fix
---

The models are written in the router's timer with gate inputs timed one by
one (``VIEW_MODEL_TCL``, see the tools page), the way sign-off reads the
block. OpenSTA's own model writer was not taken instead, since it had left the
derates out of its setup and hold values. The layout steps keep the joint
timing, which is the pessimistic side for hold inside the block.

Result on the same layout (Release 1.1 layout rebuilt from commit 11f7f88,
DEF sha256 c355383a4c4c, views rebuilt with the fix)::

    check_view_timing: pass  slow setup: 485 ports timed, largest difference -0.0029 ns at m_tok_tdata[73] (block 2.9494, model 2.9465), 22 read by nothing inside
    check_view_timing: pass  slow hold: 485 ports timed, largest difference -0.0010 ns at cfg_wdata[10] (block 1.4803, model 1.4793), 22 read by nothing inside
    check_view_timing: pass  fast hold: 485 ports timed, largest difference -0.0007 ns at m_tok_tdata[228] (block 0.2628, model 0.2621), 22 read by nothing inside
    check-views: PASS, both models agree with the block and the abstract with the layout
    check-views-bad: the fast model written with both corners loaded was refused, as it must be
    check-views-bad: the moved pin was refused, as it must be

==================================== ============== ============== ===========
Hold slack at ``m_tok_tready``       Block          Model before   Model after
==================================== ============== ============== ===========
Slow                                 0.5128 ns      0.4734 ns      0.5122 ns
Fast                                 0.1606 ns      0.1440 ns      0.1606 ns
==================================== ============== ============== ===========

The fast corner had the same cause at a smaller size (17 ps, within the
tolerance). If a top wants the joint switching margin at this port, the
router's timer gives 0.4739 ns at the slow corner.
