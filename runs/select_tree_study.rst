Read-select and reset trees on the kit's cells
==============================================

Timed on the kit's own standard cells (release 0.1.4), the Release 1.2
layout fails setup on two kinds of path (``kit_release_timing.txt``). The
first kind runs from a read-select register of lane 0 through the register
file's read multiplexers (-0.069 and -0.064 ns). The second runs from the
core reset synchroniser to the enables of the staged clock gates (-0.044 to
-0.049 ns). This record gives the cause of both. The figures come from
``make -j 2 select-tree SELECT_TREE_COMMIT=b8cc471``, which runs four
openroad sessions of ``scripts/select_tree_report.tcl`` on the final DEF,
sign-off's SPEF files and sign-off's own list of libraries. Its output is
``select_tree_paths.txt``. The sessions give the same worst slacks as
sign-off on 0.1.3 (+0.0473 ns setup) and as the kit timing record on 0.1.4
(-0.0692 ns). In that run the script named the two read-select paths, the two
reset paths and their clock-gate copies. It now picks the worst of each on the
layout that it is given, so a run on another layout splits that layout's own
paths (:doc:`eco1_checks` gives a run on Release 1.3). This record was not made
again with the new script.

Routed wire is read from the DEF's detailed routes (``report_wire_length``).
Note that ``[$wire length]`` on a ``dbWire`` gives the number of entries in
the wire's encoding, not microns (42 on a 32 um net). The script refuses the
lengths if any measured net comes out more than 4 um shorter than the
half-perimeter of its pins' box. Every net passed this check.

Read select
-----------

Each lane has 15 read-select registers: ``u_schedule.current[18]`` to
``[22]`` drive 378 loads each, and ``current[23]`` to ``[32]`` drive 772
each. At least 94% of those loads are register-file cells. The
table's figures refer to the two failing registers. Two more registers in
each lane (``current[15]`` and ``[17]``) also reach more than 64 loads, but
nearly all of their loads lie outside the fence. They are listed in the
output.

.. list-table::
   :header-rows: 1

   * - Register (lane 0)
     - Loads
     - Repeaters
     - Deepest chain
     - Routed wire (um)
     - Spanning tree (um)
     - Main / arm / outside
     - Register at (um)
   * - ``current[20]``
     - 378
     - 99
     - 14
     - 12,635
     - 5,269
     - 310 / 66 / 2
     - (1503.4, 200.3)
   * - ``current[25]``
     - 772
     - 213
     - 14
     - 23,715
     - 11,906
     - 622 / 148 / 2
     - (1093.4, 204.1)

The loads of ``current[20]`` span (322.6, 201.8) to (1560.4, 860.1), which
is the whole L-shaped fence. Each select net is buffered by a tangled cone
7 to 22 levels deep, and its wire is 1.4 to 2.6
times a spanning tree over the same loads. Over all 17 registers of a lane,
the cones hold 2,754 repeaters in lane 0 and 2,888 in lane 1, with 1.92 and
1.80 times the spanning tree's wire. The levels follow no location.
On the failing path, the register file's ``inv_4`` sits next to the register
at x = 1499 um. Its 726 um net goes west to ``rebuffer32604`` at x = 798.
Three cells later, ``load_slew50753`` at x = 720 sends 856 um back east to
``rebuffer22556`` at x = 1566. ``load_slew50969`` and ``load_slew50970``
then carry the signal west again, through 364 um and 608 um of wire, to
``load_slew50971`` at x = 632. The path's wires add up to about 2,800 um,
although the register and its multiplexer lie about 870 um apart in x. The rebuffer
and fanout cells were already in the placed layout, and the load_slew cells
were added by the clock-tree stage's design repair. Each repair buffered the
net it found, so nothing ever rebuilt the cone as a tree by location.

The path splits as follows (ns, slow corner, func)::

    Part (current[20] path)   0.1.3    0.1.4   Growth   (cell, wire)
    launch clock             2.1488   2.1728  +0.0240
    clock to Q               0.3854   0.3935  +0.0081
    select cone, 10 cells    2.4645   2.5145  +0.0500   (+0.0487, +0.0013)
    a22oi to D, 22 cells     2.9572   3.0982  +0.1410   (+0.1402, +0.0008)
    capture clock            2.0385   2.0078  -0.0307
    CRPR                     0.1371   0.1622  +0.0251
    slack                   +0.1620  -0.0692  -0.2312

The ``current[25]`` path has only 6 cells in its cone (1.01 ns). Its slack
moves from +0.1783 to -0.0635 ns, with +0.038 ns in the cone and +0.150 ns
in the logic. On 0.1.4, the largest growth is therefore in the cell delay
of the multiplexer-to-register logic, about 61% of the loss. The buffers'
cell delay is second, at 16 to 22%, and the clock tree's net effect is
third (-0.03 ns). Wire delay changes by 1 to 2 ps, because the larger input
capacitance acts through the driving cells' delay.

The 0.1.4 growth is only what tips the path over. The cause is the 2.46 ns
that a 378-load select net spends in its cone, 38% of the period. A fix at
the cause would rebuild each select net as a tree by location, as
``build_buffer_tree`` in ``flow/clock_tree.tcl`` does for the resets. The
tree would have one branch for each fence box (310 and 66 loads) and be
sized at the slow corner. It must also be held from later repairs, which
would otherwise chain it again. At a fan-out of 8, the 378 loads need three
levels. :doc:`kit_release_closure` records the fix.

Reset to clock-gate enables
---------------------------

The synchroniser ``u_core_reset.stage2`` is placed at (617.3, 64.3), in the
south-west corner. The root of its tree (``reset_tree_1_root``,
``sg13g2_buf_16``) is placed at (2025.6, 555.7), near the centroid
(1972.6, 637.6) of the tree's 1,087 loads. The loads cover the whole die
(u_regs 619, each lane 140, u_learner 84, u_dispatch 78, the rest 26). They
are 1,072 ``RESET_B`` pins and 15 logic gates, among them 8 ``o21ai``
enable gates of the form ``load || !rst_n`` (``rtl/wpe_regs.sv``). The tree has 157 repeaters in three
levels and 41,539 um of wire. The 1,894 um between the synchroniser and the
root is bridged by the test-mode multiplexer and 23 load_slew buffers: 8
``buf_1``, 6 ``buf_2``, 3 ``buf_4``, 5 ``buf_8`` and one ``buf_16``, on
2,447 um of routed wire. The gaps range from 2 to 527 um. Most buffers are
bunched in three groups a few microns apart (near x = 640, 935 and 1565),
so much of the chain's 3.02 ns is spent in cells that cover no distance.
The stage DEFs show how the chain grew. The first buffer was added at the
clock-tree stage, right after the tree was built, and further buffers were
added at global routing and at the ECO. The tree's own nets are held, but
the net feeding the root is not.

Between the tree and the gate, the enable passes the ``o21ai``, one
inverter, ``hold69031`` (``dlygate4sd3_1``, 0.59 ns at the slow corner),
``hold69043`` (``buf_1``) and three inverters. The shift-mode hold ECO added
both hold cells, which do not appear in ``10_eco.def``. In shift mode the
crossings lose their hold check only between registers, so the cfg_clk
command decode still has a hold check at core_clk's clock-gate enables. The
shared enable logic then puts the pad on the reset path as well. The fast
corner report reads::

    worst hold path through them in shift mode: slack +0.2772 ns
    from u_cfg_port.command_address[6]$_DFF_P_ (... clocked by cfg_clk)
    to   u_regs.g_staged[6].u_gate.u_cell_copy8678 (... clocked by core_clk)
    its 3 hold repair cells give 0.3942 ns, so without them it would miss hold by about 0.1170 ns

cfg_clk reaches the launching register at 0.41 ns, and core_clk reaches the
gate at 0.94 ns. In func mode the worst hold path through the cells starts
at ``u_cfg_core.request_seen`` (core_clk) and keeps +0.84 ns without them.

For the ``copy8671`` path, the split is as follows (ns, slow corner,
func)::

    Part                       0.1.3    0.1.4   Growth
    launch clock              2.1543   2.1785  +0.0242
    clock to Q and mux        0.4934   0.4975  +0.0041
    23 load_slew buffers      3.0242   3.0488  +0.0246
    reset tree, 4 levels      0.7875   0.7962  +0.0087
    o21ai and inverter        0.1481   0.1568  +0.0087
    hold cells                0.7900   0.8051  +0.0151
    three inverters           0.3759   0.4083  +0.0324
    capture clock             1.7677   1.7438  -0.0239
    CRPR, setup time         -0.1681  -0.1614  +0.0067
    slack                    +0.0857  -0.0487  -0.1344

No single term dominates the growth. The data path gains 0.094 ns over 36
cells, almost all of it cell delay (wire +0.004 ns). The clock tree's skew
adds 0.034 ns net of CRPR. The ``g_staged[1]`` path (``copy8633``, +0.0522
to -0.0443 ns) grows in the same way.

Here too the cause is the 3.0 ns chain, with 0.79 ns of hold padding behind
the tree. To fix it at the cause, the synchroniser can be placed next to the
tree root. Otherwise the root net can be driven by a repeated wire of a few
evenly spaced large buffers, held from the repairs like the tree's own
nets. The hold pad can be moved onto the cfg_clk leg of the enable, ahead
of the ``o21ai``, where it still meets the shift-mode check. If that
crossing needs no hold check in shift mode, an exception like func's
removes the pad. :doc:`kit_release_closure` records the fix that was made, a repeated wire to the root.

Buffer count
------------

The final netlist holds 51,383 buffers, inverters and delay cells
(546,746 um2). This is the figure to count a fix against. Each repair names
its cells by kind, and synthesis names its own ``_NNN_``.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Added by
     - Cells
     - Area (um2)
   * - ``rebuffer``
     - setup repair
     - 17,474
     - 137,016
   * - synthesis
     - synthesis (inverters)
     - 9,778
     - 57,442
   * - ``scan_enable``
     - flow's scan-enable tree
     - 5,386
     - 84,333
   * - ``reset_tree``
     - flow's reset trees
     - 4,081
     - 63,836
   * - ``load_slew``
     - slew and load repair
     - 4,057
     - 46,646
   * - ``fanout``
     - fan-out repair
     - 3,079
     - 23,415
   * - ``hold``
     - hold repair
     - 2,612
     - 21,842
   * - ``gate_buffer``
     - ECO, clock-gate outputs
     - 2,252
     - 32,688
   * - ``clkbuf``
     - clock tree
     - 1,838
     - 70,156
   * - ``input``, ``output``
     - port buffers
     - 461
     - 6,612
   * - ``remap``
     - timing repair (restructured logic)
     - 302
     - 1,843
   * - ``max_cap``, ``wire``
     - capacitance and long-wire repair
     - 46
     - 524
   * - ``sram_clock``, ``test_mode_buffer``
     - flow's SRAM clock and test-mode buffers
     - 17
     - 392

What was not done
-----------------

Only the slow corner in func was timed for setup, and hold was timed only
at the fast corner, in both modes, on 0.1.3. No fix was built or timed, so
the savings named above are estimates. The split takes each pin's wire delay
as the timer reports it. The effect of the larger input capacitance on the
wire is in the driving cells' delay and was not split out. The stage in
which each cell appeared was checked by hand in the stage DEFs, and the
script does not report it.
