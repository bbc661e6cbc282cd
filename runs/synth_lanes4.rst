First synthesis and placement
=============================

The first synthesis of the full design at ``LANES = 4`` (commit 595025e,
``make synth``) gave 232,119 cells and 63,504 registers, against a planned
112,000 cells. A lane came to about 41,000 cells and 11,500 registers, and the
tree learner alone to 49,289 cells and 13,759 registers. At 62% starting
utilization with every flop at scan size the outline needed 10.9 mm2,
beyond the 7 mm2 allotment.

The learner held a class-total bank, a left-count bank and a cost pipeline in
each of its seven node units. One shared threshold engine now takes the nodes
in turn at the frame boundary, which cut the learner to about 11,200 cells and
lengthened the boundary from about 1,060 to 7,471 cycles. ``LANES`` was then
set to 2, the value nearest 112,000 cells.

The design at ``LANES = 2`` (commit of this record, ``make layout``) gives:

========================== ==================
Figure                     Value
========================== ==================
Cells (netlist)            102,668
Registers                  28,533
Die                        2,980.32 x 1,863.54 um (5.55 mm2, aspect 1.599)
Starting utilization       62.0%
Register-file fences       0.60 density, 17,055 and 17,042 cells
Placed WNS, slow corner    +0.25 ns (ideal clocks)
Placed TNS                 0
Placed worst hold          -0.56 ns (SRAM data inputs, before the tree)
========================== ==================

The worst setup path runs from the lane schedule's round counter through the
register-file read select to ``loop_start_err_sum0_q``, the stage-1 error sum
of the predictor loop:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_schedule.current[21]$_DFFE_PP0P_
   Endpoint: g_lane[0].u_lane.u_stage1.loop_start_err_sum0_q[16]$_DFF_P_
              5.89   data required time
             -5.64   data arrival time
              0.25   slack (MET)

Not run on this layout: clock tree, routing, global-route overflow at the
fence edges, and any sign-off check other than the early run.
