Global-route residue
====================

The global route of ``wpe`` ends with a few dozen gcell edges one track over
the capacity that the router keeps after its layer reserves, and the detailed
route of the same layout ends with no violation. This record maps those edges
on the layout in ``build/flow``, the layout of commit 1921853 that the fourth
whole sign-off run judged, and shows from the detailed route that the router
had free tracks at every one of them. Nothing in the flow was changed.

The figures come from ``make route-study`` (``scripts/congestion_study.py``)
on ``build/flow/reports/congestion.rpt`` (sha256 206efcf46536) and
``build/flow/final/wpe.def`` (sha256 cd3ad25262fe). It writes
``congestion.txt``, ``congestion_edges.csv`` and pictures under
``build/route_study/``, so you can run it again on a re-closed layout by
pointing ``ROUTE_STUDY_REPORT`` and ``ROUTE_STUDY_DEF`` at the new files.

What the router reports
-----------------------

The global route stage writes the congestion report again after each of its
two repair rounds, so the report holds the state after the second one. The
first route ended with 17 edges over, the first repair round with 95 and the
second with 57 edges and 58 tracks (one edge is two tracks over; the router's
own summary line counts 58 edges). Each entry names a direction, not a layer:
capacity and usage are sums over Metal3 and Metal5 for a horizontal edge and
over Metal2 and Metal4 for a vertical one. The box is the gcell west or south
of the edge, and the edge is its east or north side. The usage appears to be
rounded down, because three edges report usage equal to capacity and still
count one track over. Two entries, with their net lists left out::

    violation type: Horizontal congestion
        comment: capacity:15 usage:17 congestion:2
        bbox = (1000.8000, 1173.6000) - (1008.0000, 1180.8000) on Layer -
    violation type: Vertical congestion
        comment: capacity:7 usage:8 congestion:1
        bbox = (2311.2000, 813.6000) - (2318.4000, 820.8000) on Layer -

A layer's capacity at an edge is the number of its tracks that run clear of
every supply and macro shape along both gcells of the edge, times the share
that the reserve leaves (45% of Metal2, 60% of Metal3, 85% of Metal4 and
Metal5), rounded down. Computed this way from the final DEF, it equals the
router's capacity at all 57 edges, so each edge's capacity can be traced to
the shapes that take its tracks. The first entry above is Metal3 with 16 clear
tracks (9 after the reserve) and Metal5 with 8 (6 after the reserve).

Where the edges lie, and why
----------------------------

All 34 horizontal edges and 19 of the 23 vertical ones have a TopMetal1 strap
in their gcells. Under each strap the grid drops a via stack to every second
Metal1 rail, 7.56 um apart, each stack a pad 3.9 to 4.0 um wide on Metal2 to
Metal5. A column of stacks takes 9 of the 15 Metal2 and Metal4 tracks of a
gcell, which cuts a vertical edge's capacity from 18 to 7 (11 where a strap
covers part of the gcell). On a horizontal edge it takes one Metal3 track and
two or three Metal5 tracks, and in gcell rows that also hold a 2 um Metal5
strap, Metal5 keeps only 8 to 12 of its 17 or 18 tracks. No edge lies in a
histogram channel, over an SRAM, on Metal2 under an SRAM's pins or in the west
strip. The nearest SRAM pins are those of H4, 57 um south of the closest edge.

The demand comes from where placement put the lanes' logic. The floorplan
guide (Floorplan, Lanes and register files) leaves the 900 um east of each
fence for the predictor, the post-processing and the packer, but all but two
of the 2,908 predictor flip-flops of both lanes and 256 of the 331 first-stage
flip-flops of lane 0 lie west of the fences (x 954.24 um), beside the row
buffer and the FIFO, and 505 of lane 0's 1,454 predictor flip-flops lie below
its band, in the control corner. Every read of a register file therefore
leaves through the west part of its fence or runs west along its south edge.
The study traces each listed net through its logic to the registers at its
ends: at the edges in the west part of the lane 0 fence, 96 of the 397 listed
nets run from the register file and its read schedule to the first stage, and
the carry bank's and predictor's writes come back east. East of the lane 0
fence, the vertical nets join the configuration registers (placed at x 2171 to
2511 um and y 204 to 529 um, above the H5/H6 channel) and lane 1's property
unit to the carry banks of both lanes, whose flip-flops spread into lane 0's
band.

================== ======= ================ ============================================ ============ ==================
Region             Edges   Place (um)       What is there                                Capacity     Wires / free tracks
                   (H, V)                                                                and use
================== ======= ================ ============================================ ============ ==================
Lane 0 fence, west 20, 2   x 972 to 1080,   25 to 126 um inside the fence, at the strap  H 15 to 22,  H Metal3 8 to 14 /
                           y 554 to 799     columns x 979.8 to 1080.6; read data to the  use + 1;     16 to 17, Metal5 5
                                            first stage, writes from the carry bank and  V 7          to 12 / 8 to 15;
                                            the predictor                                             spare 5 or more
Lane 1 fence, west 6, 0    x 950 to 1058,   the same for lane 1, strap columns x 954.6   15 to 20,    Metal3 7 to 12 / 16,
                           y 1030 to 1188   to 1055.4; one edge two tracks over          use + 1 or 2 Metal5 5 to 12 / 8
                                                                                                      to 14; spare 4 or
                                                                                                      more
South              7, 6    x 1051 to 1966,  lowest 80 um of the lane 0 fence and the     H 15 to 22,  spare 1 or more;
                           y 202 to 310     learner strip above H4 and the mouth of the  V 7 or 18    edge 35 carries 7
                                            H4/H5 channel; lane 0 read data going west,               Metal4 wires on 6
                                            control port inputs, learner node 4                       clear tracks
North              1, 2    x 1202 to 1534,  lane 1 fence and the learner strip 63 to 74  H 20, V 7    spare 5 or more
                           y 1116 to 1656   um south of H1 and H2
East of the lane 0 0, 13   x 2210 to 2376,  169 to 328 um east of the fence, strap       7, 11 or 18  spare 0 to 10; edge
fence                      y 634 to 828     columns x 2214.6 to 2340.6; configuration                 45 fills its 12
                                            registers and lane 1's property unit to the               clear tracks, edge
                                            carry banks                                               47 adds a Metal4
                                                                                                      wire
================== ======= ================ ============================================ ============ ==================

Free tracks in the last column are the tracks clear along both gcells, before
the reserve, and the wires are the final DEF's wires that cross the edge in
their layer's direction. The spare is the sum over the two layers.

Free tracks in the detailed route
---------------------------------

At every edge the final DEF's wires fit within the tracks clear along both
gcells, summed over the edge's two layers, with 0 to 15 tracks to spare, and
no layer carries more wires than it has tracks clear where they cross the edge
line. On one layer, Metal4 of edges 35 and 47 carries 7 wires on 6 tracks
clear along the gcells, using a stretch between two via-stack pads, and edge
45 fills all 12 of its clear tracks while 30 are clear at the line. The
detailed route of ``build/flow/10_detail_route.def``, before the ECO, gives
wire counts within three of these on every layer, with 0 to 16 tracks to
spare. The detailed router ended with 0 violations (``route_drc.rpt`` and the
ECO's ``route_drc.rpt`` are empty). It used tracks that the global route held
back on Metal3 at 23 of the 34 horizontal edges and on Metal2 at 18 of the 23
vertical ones, which is what the reserve is for. Over the whole die, the east
or north edge of 10 of the 106,553 gcells carries more wires than tracks clear
along it, at most 1.17 times as many.

The pictures show each gcell shaded by its detailed-route wires per free track
and the 57 edges on their boundary lines (``build/route_study/congestion.png``,
and ``congestion_group*.png`` for the larger groups, with the TopMetal1 and
Metal5 straps drawn in blue).

Removing the residue at its source
----------------------------------

No change is needed for the layout to close: every edge is over only the
capacity that the reserve leaves, no edge is short of tracks, and the detailed
route is clean. If the team wants a global route with no edge over, two
changes in ``flow/settings.tcl`` would remove the cause. Neither was tried.

- Routing stage: ``layer_adjustments`` to ``{Metal2 0.40 Metal3 0.30 Metal4
  0.15 Metal5 0.15}``, from 0.55 and 0.40. At these edges the detailed route
  already uses the held-back tracks of both layers and still has spare ones.
  With the demand kept as routed, the Metal3 change alone adds one or two
  tracks to each horizontal edge and clears all 34, and the Metal2 change
  clears the 23 vertical ones. The reserve is kept for pin access and for the
  detailed router's run time (19 s on this layout), and a lower one lets the
  global router pack both layers tighter everywhere, so judge the change at
  global route in a build folder of its own. An earlier run that lowered the reserve
  on Metal3 and Metal5 saw the overflow rise from 70 to 3,154 tracks, together
  with other changes (First routed layouts, Clock tree depth and data slew).
- Power grid: ``top_strap_width`` from 4.0 to 2.0 um. The via stacks are as
  wide as the strap, and at 2 um each takes 5 or 6 instead of 9 Metal2 and
  Metal4 tracks, which clears the 19 vertical edges at strap columns with the
  demand kept. The horizontal edges keep their capacity, because a pad's
  height stays the same. The grid would have to pass sign-off's grid and IR
  groups again (static IR drop 0.20% now, against 3%).

Moving the predictor and first stage east of the fence, as the floorplan guide
draws them, would shift the read traffic to the fence's east edge rather than
remove it, and would lengthen the row buffer's read paths, so it is not
proposed.

================================================ ========== ========
Change, demand as routed                         Horizontal Vertical
================================================ ========== ========
None, the router's report                        34         23
Metal3 reserve 0.30                              0          23
Metal2 reserve 0.40 and Metal3 reserve 0.30      0          0
TopMetal1 straps 2.0 um wide                     34         4
================================================ ========== ========

An edge counts as cleared when its capacity grows by at least its overflow.

The final layout
----------------

The correlated flow of commit 5370df5 placed and routed the block anew
(``runs/closure.rst``, run 5), and its layout is the one that the release
run judged. ``make route-study`` on that layout (congestion report sha256
791188b0b77b, final DEF sha256 c6571b346c98) finds 16 edges one track over,
10 horizontal and 6 vertical, against 57 before. The first route ended with
11 edges over and the repair rounds left 16. The study's capacity model
equals the router's at all 16 edges, and the detailed route's wires fit
within the free tracks at every one of them, with 1 to 12 tracks to spare.
On one layer crossing (Metal2 of edge 16, in lane 1's fence) the wires
outnumber the tracks clear along both gcells by one while fitting the tracks
clear at the edge line. The detailed router again ended with 0 violations.

The edges lie where they lay before, and every one has a TopMetal1 strap in
its gcells: 8 in the west part of lane 0's fence, 3 in lane 1's fence, 3 in
the learner strip above H4 and 2 east of lane 0's fence. With the demand kept as routed, a Metal3 reserve of 0.30
would leave the 6 vertical edges over, Metal2 at 0.40 with Metal3 at 0.30
would clear all 16, and 2 um TopMetal1 straps would leave the 10 horizontal
ones. None of these was run, for the reasons given above.

Not checked
-----------

- The router writes no per-layer demand for an edge, so the layer of each
  overflow is inferred from the capacity model and the detailed route. The
  global route's guides were not read.
- The estimates in the last table keep the demand as routed. None of the
  changes was run through the global router, the grid check or the IR check.
- Free tracks count supply and macro shapes only, not the vias and pins of
  other nets, and the crossing count leaves out jogs across a layer's
  direction.
