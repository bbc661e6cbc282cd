Floorplan
=========

``wpe`` is laid out flat as one rectangle of aspect 1.6:1, with the data
flowing from the pixel pins on the west edge to the token pins on the east
edge. Each lane is a horizontal band, lane 0 in the south, and the floorplan
takes the number of lanes from the netlist, one band for each row buffer. The
SRAMs stand along the north and south edges and at the west end of the bands,
each with its pins facing the logic that it serves. The drawing shows the two
lanes of the present design.

.. code-block:: text

    north  | H0     | H1     | H2          | H3       |     histograms, pins south
           |   | register file     | predictor |          |
    west   | F |   +------------+  +-----------+ post   |  east
    pixels | I |   | R1 (pins n)|  | stage 1   |        |  tokens
           | F |   | R0 (pins s)|  +-----------+        |
           | O |   +------------+  | predictor | packer |
           |   | register file     |           |        |
           | control, scan | H4     | H5          | H6       |  histograms, pins north
    south  (clock enters at the southwest corner)

The dispatcher lies in a strip along the west edge beside the pixel pins, and
the packer in a strip along the east edge beside the token pins. Control,
the synchronisers and the scan and clock pins take the southwest corner,
which the south row of histograms leaves free.

Outline
-------

The outline is sized from the synthesized netlist so that cells and macros
fill 62% of the core at the start of placement. Every flip-flop is counted at
the area of its scan twin, because the scan swap replaces each one before
placement. The core is a whole number of rows (3.78 um) and sites (0.48 um),
with a margin of 9.6 um east and west and 11.34 um north and south for the
pins. The figures below are those of the two-lane netlist.

=============================== ================ ==============================
Quantity                        Value            Derivation
=============================== ================ ==============================
Cells at scan size              2.52 mm2         102,666 cells, 28,533 flops
Macros                          0.86 mm2         2 x 784.48 x 118.78 um and
                                                 7 x 702.83 x 136.97 um
Core                            5.45 mm2         (2.52 + 0.86) / 0.62
Core outline                    2,960.16 x       1.6:1 less the margins, whole
                                1,840.86 um      rows and sites
Die                             2,979.36 x       5.55 mm2, inside the 7 mm2
                                1,863.54 um      allotment, frozen with the RTL
=============================== ================ ==============================

Macros
------

All SRAM pins lie on one long edge of the macro, which faces south in
orientation R0 and north in MX. Every macro sits on the manufacturing grid
(5 nm) and is fixed before the power grid is built.

========== =================================== ====== ===========================
Macros     Cell                                Orient Place
========== =================================== ====== ===========================
H0 to H3   ``RM_IHPSG13_2P_256x32_c2_bm_bist`` R0     Along the north edge of
                                                      the core
H4 to H6   ``RM_IHPSG13_2P_256x32_c2_bm_bist`` MX     Along the east part of the
                                                      south edge
R0, R2, .. ``RM_IHPSG13_1P_256x64_c2_bm_bist`` R0     Top of the band of each
                                                      even lane
R1, R3, .. ``RM_IHPSG13_1P_256x64_c2_bm_bist`` MX     Bottom of the band of each
                                                      odd lane
========== =================================== ====== ===========================

Histograms are numbered by tree node, and each row buffer belongs to the lane
whose index its instance name carries. The north row is spread with equal
gaps at its two ends and between the macros where the core is wide enough
for five gaps of 40 um, and otherwise stands flush with both ends of the core
with three equal gaps. The two-lane core is 2,960.16 um wide, less than the
3,011 um that five gaps need, so its rows are flush and their channels are
(2,960.16 - 4 x 702.83) / 3 = 49.6 um. The south row uses the same gaps and
ends at the east end of the core, which leaves 747 um of the south edge for
the control corner. The row buffers of lanes 2k and 2k+1 stand back to back
on the boundary between their bands, 120 um east of the core edge so that the
dispatcher strip runs the full height of the west edge. A lane without a
partner keeps its buffer at the top of its band.

Every channel between macros must be at least 40 um wide, unless the two
macros abut. No row lies within 10 um of a macro, and a soft placement
blockage covers each channel between histograms and 20 um of its mouth, so
that only buffers go there.

Lanes and register files
------------------------

The lane bands share the height between the two histogram rows equally, less
an 80 um strip on each side for the learner's node logic next to the
histogram pins. Band edges fall on row boundaries. In the two-lane core the
bands start 230.58 um above the core edge and are 699.30 um (185 rows) high.

Each band is laid out in the order of its data flow, west to east:

============================== ========== ==================================
Part                           Cells      Place
                               (mm2)
============================== ========== ==================================
Dispatcher and input FIFO      0.045,     Strip along the west edge, 200 um
                               0.041      wide under the fence and 110 um
                                          beside the row buffer
Row buffer and its registers   0.022      Macro at the band's inner edge,
                                          registers in a 50 um strip on its
                                          pin side
Register file                  0.457      Fence under and beside the row
                                          buffer
Predictor                      0.197      Region against the fence's east
                                          edge, on the band's outer side
Stage 1, schedule, banks       0.16       Against the rest of the fence's
                                          east edge, between the two
                                          predictors
Properties, context, token,    0.25       East of the predictor
output FIFO
Packer                         0.040      Strip along the east edge
============================== ========== ==================================

The areas are those of the release 1.0 placement, with each unnamed cell given
the unit that most of its neighbours belong to (``scripts/lane_units.py``).
The heaviest connections of a lane run between the register file's read
multiplexers and stage 1 (170 to 220 nets), stage 1 and the predictor (100
nets), and the register file and the row buffer (70 to 100 nets). The
predictor writes its results into the register file and the row buffer, and
feeds the properties on the east side.

Only flops and the register file's kept module carry a unit's name after
flat synthesis. The placer keeps every cell that is not a member out of a
region, so a region that holds a unit's flops alone pushes the unit's logic
away from them. The floorplan script therefore finds each unit's logic as the
cells that feed the unit's own flops and no other flop, macro or output
(``get_fanin`` on the flops' inputs), and puts that logic in the unit's
region too. For the register file this adds about 440 cells a lane, mostly
the adders that accumulate the new sub-errors into the north-east entry.

The register-file fence is exclusive and made of two boxes that end on one
east edge. The first box runs under the row buffer from 200 um east of the
core edge, and stops short of the buffer's halo and of a 50 um strip of rows
on its pin side. That strip holds the row buffer's capture and store
registers, so the buffer's read data reach the band-window entries of the
register file over a few tens of microns. The second box stands 40 um east of
the row buffer for the rest of the band's height. The east edge is placed so
that the fence holds the lane's register-file cells, flops at scan size, at
57% density:

.. code-block:: text

   east = (area / 0.57 + x_under * h_under + x_beside * h_beside) / band height

With 0.4622 mm2 of register file in lane 0, x_under = 209.76 um,
h_under = 517.86 um, x_beside = 954.24 um and h_beside = 181.44 um, the east
edge lies at 1,562.88 um. The repairs then add 3 to 4 points of buffers inside
the fence, which the floorplan check allows up to 63%. Lane 1's fence is the
mirror image about the boundary between the bands and ends at 1,562.40 um.

Each predictor has an inclusive region of one box, whose west edge is the
fence's east edge. It covers the 70% of the band's height on the side away
from the row buffer, and is as wide as the predictor's cells need at 75%
density:

.. code-block:: text

   width = 0.1973 mm2 / (0.75 * 0.70 * 699.30 um) = 535.7 um

The other 30% of the fence's edge, next to the row buffers, is left to stage
1, the schedule and the pipeline banks. Stage 1 takes the read data from the
register file and feeds the predictor, so it would stand between the two if
the predictor's region spanned the full height. The read multiplexers'
outputs therefore reach stage 1 through the inner part of the edge, and the
predictor's results re-enter the fence through the outer part.

The floorplan script prints each box of each fence and region, with its cell
count and density, and the floorplan check holds the placed and final layouts
to them. ``make check-abutment`` measures the distance between each lane's
predictor and its fence on the final layout, and allows 50 um.

Placement
---------

The layout steps time the slow corner on both releases of the kit's
standard cells: the platform's 0.1.3, which sign-off reads, and the kit's own
0.1.4, whose input capacitance is up to about 11% higher (corner
``slow_kit``, on the slow corner's wires). Each repair from global placement
to the final ECO then works on the worse of the two, so that a top timed on
either release sees the block meet.

Each SRAM's read takes 5.6 ns of the 6.45 ns period at the slow corner, so the
352 registers that capture SRAM outputs are fixed 4 um outside their macro's
pin edge while the rest of the netlist is placed around them. Left free, the
placer pulled them up to 700 um toward their loads.

The schedule's one-hot read selects each reach 378 or 772 of the register
file's read multiplexers, spread over both boxes of the fence. Before the
placement repairs, every net of a ``u_schedule.current`` register that
reaches more than 64 loads is rebuilt as a buffer tree by location, with one
branch for each box and one for loads outside the boxes, and held from the
repairs. The repairs had buffered these nets as chains whose levels crossed
the fence back and forth, 2.5 ns from the register to the multiplexers.

Pins
----

========================================== ====== ==========================
Ports                                      Edge   Layer
========================================== ====== ==========================
``s_px_*``                                 West   Metal3, beside the bands
``m_tok_*``                                East   Metal3, beside the bands
``core_clk``                               South  Metal2, 20 um from the
                                                  west end of the core
``cfg_*``, ``scan_*``, ``test_mode``,      South  Metal2, west of the south
``core_rst_n``, ``cfg_rst_n``                     row of histograms
========================================== ====== ==========================

The abutting blocks drive every input through a ``sg13g2_buf_4`` and load
every output with 10 fF.

Clocks and budgets
------------------

``core_clk`` enters at the southwest corner. Its tree must reach every
register and SRAM clock pin with an insertion delay of at most 3.0 ns and a
skew of at most 0.6 ns. Leave the channels and the strips free of dense
logic, so that the tree and its repair buffers have room.

=========== ============================= ========== ============ ============
Mode        Ports                         Clock      Period (ns)  Outside (ns)
=========== ============================= ========== ============ ============
Functional  ``s_px_*``                    core_clk   6.45         2.6
Functional  ``m_tok_*``                   core_clk   6.45         2.3
Functional  ``cfg_*``                     cfg_clk    20           10
Shift       Every port                    Both       40           20
=========== ============================= ========== ============ ============

Minimum delays are 0 in both modes. Setup uncertainty is 0.19 ns and hold
uncertainty 0.05 ns, with derates of 5% early and late on cells and nets. In
functional use the reset inputs, the scan ports and the crossings between the
two clocks are bounded to one core_clk period with no hold check, and
``scan_en`` and ``test_mode`` are held low. In the shift mode ``test_mode`` is
held high and ``scan_en`` is timed like any other input.

Clock tree
----------

Most registers sit behind one of the 425 clock gates, and many gates drive
registers on both sides of the die. A gate with a tree of its own below it
leaves its registers late, and the tree builder then pads every other branch
with chains of buffers to match, some 18,700 buffers and 3.5 m of clock wire
in this design. The flow therefore copies each gate until every copy drives at
most eight registers within 150 um, and places each copy in the middle of its
registers. The copies take the same clock, enable and test enable. The tree
builder then treats the gates as leaves, so that a gated register sees one
gate where an ungated one sees a leaf buffer.

The tree builder drives every cluster with its tree buffer, ``sg13g2_buf_16``,
whose own power at each edge made the tree's last level the largest single
part of the block's power (51 mW of 260 mW in the Release 2.0 baseline). Once
the tree is built, each last-level buffer therefore takes a ``sg13g2_buf_8``
where that leaves its latest register no more than 50 ps later, and a
``sg13g2_buf_4`` where its registers then stay 150 ps ahead of the tree's
latest register. The arrivals are read at the registers behind the gates. A
last level of ``sg13g2_buf_4`` throughout saved 7 mW more but routed to
0.68 ns of skew, because the routed wires slow a weak buffer's edge more than
the estimate at this stage shows (``runs/power.rst``).

The SRAM reads are the block's longest paths: the access takes most of the
period. The skew bound counts the SRAM clock pins too, and lets an SRAM's
clock run up to 0.6 ns ahead of the latest register; the read gains whatever
its capture registers arrive after the macro. The tree stage therefore clocks
the capture registers late and the macros early, and spends the skew bound on
the reads alone:

* The SRAM clock pins are taken off ``core_clk`` before the tree is built.
* Once the tree is built, each macro's capture registers that arrive more than
  0.1 ns ahead of the latest register leave their leaf buffer. Each cluster of
  at most eight of them gets a ``sg13g2_buf_4`` at its middle, hung on the
  tree net within 300 um whose arrival, plus 0.2 ns for the buffer, comes
  nearest to the latest register without being later. Nets driven by the tree
  builder's weakest buffers (``sg13g2_buf_1`` and ``sg13g2_buf_2``, which it
  uses to balance some leaves) do not feed them: capture buffers hung there
  came out of routing up to 0.3 ns later than estimated. A leaf buffer left
  with no load is removed.
* Each SRAM clock pin then gets a ``sg13g2_buf_8`` of its own, which stands
  beside the driver of a tree net within 300 um of the pin and drives the
  wire to the macro. The net is the one whose arrival, plus 0.25 ns for the
  buffer, comes nearest to 0.29 ns ahead of the latest register; a net later
  than that, or earlier by more than 0.1 ns, costs four times the difference
  on top. Routing and the routed ECO's gate buffers make the latest register
  about 0.17 ns later than the tree stage estimates, so the SRAM pins land
  near the skew bound's floor. A buffer of its own keeps the clock's slew at
  the macro low, which the read access grows with: a leaf buffer shared with
  registers made it 0.63 ns in the first routed layout.

The capture registers' other paths start a read's worth of logic after them
and kept over 0.7 ns of slack on the trial layouts (``runs/setup_margin_layout.rst``).

``scan_en`` and each reset that reaches more than 64 registers get a buffer
tree of their own, built by location eight loads at a time, with a
``sg13g2_buf_16`` at the top. The repairs leave these trees alone, because
the placement repair would otherwise cut their long upper nets into chains of
up to 40 buffers against crosstalk on the reset pins. After the routed ECO, a tree
net whose routed wires leave a load within 50 ps of the 0.65 ns data slew
limit gets a larger driver, or where its driver is the largest already, a
repeater halfway to its far loads. Freeing such a net for the slew repair
instead chained 27 buffers into the core reset's tree and broke its recovery
timing by 0.48 ns. Where a tree's root
stands far from its driver, the driver reaches it through repeaters every
500 um, the first beside the driver. The core reset's synchroniser stands in
the southwest corner, 1.9 mm from its tree's root, and the repairs had
bridged that distance with 23 small buffers (3.0 ns).

After the tree, the constraints are read again with the tree marked as
built, and setup and hold are repaired at both corners with a hold margin of
0.05 ns. The scan shift mode then gets its own hold repair, since the
functional mode holds ``scan_en`` low and never times the paths from each
flop to the next one's scan input.

Routing and final files
-----------------------

Signals are routed on Metal2 to Metal5, clocks on Metal4 and Metal5, whose
lower resistance keeps the long branches of the tree fast. Global routing
keeps 55% of Metal2, 40% of Metal3 and 15% of Metal4 and Metal5 in reserve for
pin access and the detailed router. Judge a layout at global route, and start
detailed routing only once the router reports no gcell edge short of tracks
and the remaining setup misses are few and small. The global route stage
repairs setup and hold twice on the routes and repairs antennas with
``sg13g2_antennanp`` diodes. After detailed routing, an ECO stage extracts the
wires, repairs slew, capacitance, setup and hold on them, and routes again
only the nets whose cells or pins changed. In its first round it also moves
the clock buffer of any SRAM whose read data have less than 0.32 ns of slack
to an earlier tree net within 300 um, as far as the skew bound allows, because
the routed tree arrives differently from the estimates that chose the tap.
Where a cluster of capture registers still sees less than 0.32 ns of read
slack, its buffer then takes its clock from a later tree net within 300 um,
by the missing time or as much of it as keeps the cluster no later than the
latest register and the paths from its registers 0.08 ns inside setup. Its
last round, on OpenRCX's wires, holds the tree to 50 ps inside the skew bound
at the slow corner, measured in a session of that corner alone
(``flow/sram_clock_skew.tcl``): an SRAM clock pin that is early gets a lighter
buffer or a buffer in series beside the pin, within its read slack, its slew
and the hold of the writes into the macro; a leaf whose latest register is
late (or a capture buffer) takes its clock from an earlier tree net with room
for a load; and every leaf whose registers stay 30 ps inside the bound with a
``sg13g2_buf_4`` takes one, since the routed wires show what the tree stage
could only estimate. Hold is then repaired where any clock moved. The
functional constraints leave the crossings into core_clk's clock gates
without a hold check, so a second ECO stage repairs hold in the scan shift
mode, under the functional bound on data slew. A last touch-up repairs slew
and setup in the functional mode on OpenRCX's wires and keeps the cells that
the shift repair placed. The first ECO stage and the touch-up report their
own results on the router's extraction, which agrees with OpenRCX's to about
10 ps of worst slack here: the next stage extracts again before it repairs,
and the final wires come from OpenRCX. The shift ECO ends on OpenRCX's wires,
which the touch-up starts from. Filler cells (``sg13g2_fill_1`` and
``sg13g2_fill_2``) go in after detailed routing, without decap cells, whose
Metal1 breaks the kit's spacing rule beside some neighbours.

The final stage writes ``final/wpe.def``, the netlist ``final/wpe.v`` without
fill cells, an extracted ``final/wpe.spef``, a picture, and ``final/wpe.gds``,
which KLayout merges from the DEF and the kit's cell and SRAM layouts.
``scripts/clock_report.tcl`` measures the insertion delay and skew of each
clock over every register and SRAM clock pin, in both modes and at both
corners, on the extracted wires, and fails on any figure over its limit.

Power grid
----------

========= ========== ========== ========== ====================================
Layer     Direction  Width (um) Pitch (um) Use
========= ========== ========== ========== ====================================
Metal1    Horizontal 0.44       3.78       Rails along the rows
Metal5    Horizontal 2.0        30.24      Straps in mid-row, crossing each
                                           SRAM's Metal4 supply pins
TopMetal1 Vertical   4.0        50.4       Straps, and the block's supply pins
========= ========== ========== ========== ====================================

The Metal1 rails reach TopMetal1 through via stacks. The Metal5 straps lie
in the middle of a row, clear of those stacks, and connect to TopMetal1 and,
over each SRAM, down to the ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on
Metal4. ``VDDARRAY!`` joins ``VDD``. TopMetal2 is not used. The static IR
drop must stay within 3% of the supply on each rail.

Metal1 carries only cell pins and rails.

Scan
----

The scan swap replaces every flip-flop with its scan twin (``sg13g2_dfrbp_1``
with ``sg13g2_sdfrbp_1``, and likewise for the other drive strengths and the
Q-only flops) and ties its ``SCE`` to ``scan_en``. After a first global
placement the chains are stitched by location:

- Chains 0 to 15 hold the core_clk flops, cut into 16 horizontal stripes of
  equal count from south to north.
- Chain 16 holds the cfg_clk flops.
- Each chain runs east and back west in an even number of tracks about
  15 um high, so that it starts and ends near the west edge.
- No chain ends on the first stage of a synchroniser.

``scan_en`` reaches every scan flop and every clock gate, through its own
buffer tree from the clock tree stage on.
