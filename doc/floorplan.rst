Floorplan
=========

``wpe`` is laid out flat as one rectangle of aspect 1.6:1, with the data
flowing from the pixel pins on the west edge to the token pins on the east
edge. The four lanes are horizontal bands, lane 0 in the south. The eleven
SRAMs stand along the north and south edges and at the west end of the bands,
each with its pins facing the logic that it serves.

.. code-block:: text

    north  | H0 | H1 | H2 | H3 |                      histograms, pins south
           | lane 3: FIFO | register file | predictor | post |
    west   | R3/R2 pair   |                                  |  east
    pixels | lane 2: FIFO | register file | predictor | post |  tokens
           | lane 1: FIFO | register file | predictor | post |
           | R1/R0 pair   |                                  |
           | lane 0: FIFO | register file | predictor | post |
           | control, scan | H4 | H5 | H6 |                  histograms, pins north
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
pins.

=============================== ================ ==============================
Quantity                        Value            Derivation
=============================== ================ ==============================
Cells at scan size              2.90 mm2         112,000 cells, 31,000 flops at
                                                 63.5 um2
Macros                          1.05 mm2         4 x 784.48 x 118.78 um and
                                                 7 x 702.83 x 136.97 um
Core                            6.37 mm2         (2.90 + 1.05) / 0.62
Core outline                    3,200 x 1,988 um 1.6:1 less the margins, whole
                                                 rows and sites
Die                             3,219 x 2,011 um 6.47 mm2, inside the 7 mm2
                                                 allotment
=============================== ================ ==============================

The 7 mm2 allotment holds a 3,347 x 2,092 um die. At a 62% start that leaves
room for at most 3.2 mm2 of cells at scan size, so the netlist must stay
below that figure or the starting utilisation must rise.

Macros
------

All SRAM pins lie on one long edge of the macro, which faces south in
orientation R0 and north in MX. Every macro sits on the manufacturing grid
(5 nm) and is fixed before the power grid is built.

========== =================================== ====== ===========================
Macros     Cell                                Orient Place
========== =================================== ====== ===========================
H0 to H3   ``RM_IHPSG13_2P_256x32_c2_bm_bist`` R0     Along the north edge of
                                                      the core, even channels
H4 to H6   ``RM_IHPSG13_2P_256x32_c2_bm_bist`` MX     Along the east part of the
                                                      south edge, same channels
R0, R2     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` R0     Top of the band of lane 0
                                                      and lane 2
R1, R3     ``RM_IHPSG13_1P_256x64_c2_bm_bist`` MX     Bottom of the band of lane
                                                      1 and lane 3
========== =================================== ====== ===========================

Histograms are numbered by tree node and row buffers by lane, in the order of
their instance names. The north row is spread with five equal gaps, at the
two ends and between the macros, which gives channels of about 78 um at the
planned size. The south row uses the same gap and ends one gap short of the
east edge. The row buffers stand back to back on the boundary between their
two bands, 120 um east of the core edge so that the dispatcher strip runs the
full height of the west edge.

Every channel between macros must be at least 40 um wide, unless the two
macros abut. No row lies within 10 um of a macro, and a soft placement
blockage covers each channel between histograms and 20 um of its mouth, so
that only buffers go there.

Lanes and register files
------------------------

The lane bands fill the height between the two histogram rows, less an 80 um
strip on each side for the learner's node logic next to the histogram pins.
Band edges fall on row boundaries. At the planned size the bands start
230.58 um above the core edge and are 385.56 um high.

Each lane's register file is an exclusive fence that spans the full height
of its band and starts 40 um east of the row buffers. Its width holds the
register file's cells, flops at scan size, at 60% density:

.. code-block:: text

   width = register-file area / (0.60 * band height)

The first netlist gives about 0.46 mm2 of register file a lane, so the fence
is about 1,990 um wide at the planned band height and reaches to about 267 um
from the east edge of the core. The predictor, the post-processing and the
packer share that space, which is tight. A taller band, or a fence over two
bands, should be considered once the lanes' sizes are known. The floorplan
script prints each fence's bounds and density.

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

``core_clk`` enters at the southwest corner. Its tree runs a trunk to the
middle of the die and branches from there, with an insertion delay of at most
3.0 ns and a skew of at most 0.6 ns, SRAM clock pins included. Leave the
channels and the strips free of dense logic, so that the tree and its repair
buffers have room.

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

Signals are routed on Metal2 to Metal5. Metal1 carries only cell pins and
rails.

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

``scan_en`` reaches every scan flop and every clock gate. Give it its own
buffer tree at the clock tree step.
