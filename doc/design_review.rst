Design review
=============

The block's plan was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the plan. Each finding below
was shown with a failing case. The second table holds the cases of a later
review of the plan. The last column names the test or run that covers the
finding. Where that test or run does not exist yet, the column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With four groups of frame F open, one closes and the upstream opens the
       first group of F+1. The dispatcher holds that beat until F is learned,
       so the rest of F never arrives and the stream hangs.
     - high
     - The upstream opens a frame's first group only after every group of the
       previous frame has sent its last beat. A first beat that arrives while
       the frame is closing and a group is still open is dropped and counted
       in ``DROP_EARLY``, and its group's later beats are dropped as unbound.
     - Bench runs ``test=learn`` (frame change with interleaved groups and a
       watchdog) and ``test=drops`` (next frame opened too early).
   * - R2
     - With one ``s_px_tready`` for all lanes, one group at a time or groups
       out of phase let a lane in its fill or last band stop the stream for
       the others, losing up to about 6%.
     - medium
     - The interface fixes the upstream order: up to ``LANES`` groups opened
       as a set, one beat of each in turn in stream-id order. Other orders are
       served correctly and more slowly.
     - Bench run ``test=workload`` gives the throughput figure. Run
       ``test=single`` sends one group at a time and prints its own rate.
   * - R3
     - Overlapping the next group's first rows with the current group's last
       band would need two input queues and would mix two groups in one beat.
     - medium
     - A lane starts its next group in the round after the current group's
       last sample. A group takes 16,780 cycles, so 976 samples a lane per
       1,000 cycles. Beats never mix groups.
     - Bench run ``test=workload`` with two groups a lane, checking every beat
       against its group in ``m_tok_tuser``.
   * - R4
     - A core reset between the two cfg_clk edges of an acknowledge lets the
       master take ``cfg_rdata`` during the reset. A request raised during a
       cfg reset can still be carried out in the core.
     - medium
     - ``cfg_ack`` and ``cfg_rdata`` come from cfg_clk flip-flops, and
       ``cfg_rdata`` loads only while the synchronised acknowledge is seen
       and ``cfg_ack`` is low. The core reset state reaches cfg_clk through a
       reset synchroniser that asserts at once, and in each state of the port
       one register reads it: the pending register while the port is idle,
       ``cfg_ack`` while an access is pending. No clock edge then starts or
       finishes an access in one register and not another. The outcome of
       every cut-off access is stated in the interface.
     - Bench run ``test=reset_min``, each reset in every cfg_clk cycle of a
       read and of a write at its minimum length; ``tb/unit/port_tb.sv``
       (``make units``), each reset on either side of every edge of an
       access, and each register of the cfg side taking the late side
       alone.
   * - R5
     - A threshold write in mid-group changes the contexts of every lane part
       way through a group. A write in the learner's update cycle has no
       stated winner.
     - medium
     - Control writes go to a staged tree. The active tree changes only at a
       frame boundary and carries a frame counter. Both trees are readable.
     - Bench run ``test=commit``, threshold writes in mid-group and during the
       learner's passes, with the scoreboard checking one tree a group.
   * - R6
     - A register file of about 0.38 mm2 of cells beside a row-buffer pair
       would push 672 nets across a 250 um edge at 84% of the tracks.
     - medium
     - Each register file is a fenced region in the middle of its band,
       sized at no more than 60% density over the full band height, with the
       row-buffer pairs at the west end.
     - Trial placement with the fences, reporting fence density and global
       route overflow at their east edges. Open until the first placement.
   * - R7
     - A throughput bar of 950 passes a lane that loses a cycle every 32
       samples, and one group a lane never measures the change of groups.
     - medium
     - The goal is at least 970 samples a lane per 1,000 cycles over at
       least two groups a lane, 976 planned.
     - Bench run ``test=workload`` and the locked goal
       ``bench_samples_per_lane_kcycle``.
   * - R8
     - In scan shift no port had a budget, and a positive minimum input delay
       on ``scan_in`` would hide the first flop's hold check.
     - medium
     - Every port in ``shift`` has 20 ns outside the 40 ns period, with
       minimum delays of 0. Reset ports and crossings carry their own
       ``set_max_delay`` with a written reason.
     - ``signoff run --early`` in both modes in CI.
   * - R9
     - A planned cell count above the 112,000 estimate lets the size check
       pass a design beyond what the sign-off command fits at this node.
     - high
     - The limits give 112,000, so the size check allows 168,000 cells.
       ``LANES`` is set at the first synthesis to the count nearest 112,000,
       below its range if two lanes exceed 150,000.
     - The first synthesis count and the sign-off run's cell count in
       ``runs/``.
   * - R10
     - The limits set no goal on insertion delay or skew, so a 3.4 ns tree
       would pass the command.
     - high
     - The project's own script measures insertion and skew over every
       register and SRAM clock pin at slow and fast, and ``make signoff``
       fails on a miss.
     - ``scripts/clock_report.tcl`` in ``make checks`` on every routed
       layout, refusing a 10 ps bound as its bad case. Release layout
       (clean ``make signoff`` of commit d01046b, wires by OpenRCX):
       insertion 2.218 ns and skew 0.586 ns at the slow corner, 1.021 and
       0.306 ns at the fast one, in both modes. The layout of commit 1921853
       had missed with 0.672 ns (``runs/closure.rst``).

Lesser findings:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Fix
     - Test or run
   * - A round-robin learner sample aliases with the ten-slot round, so each
       lane is sampled in one parity of slots.
     - Samples are chosen by issue index and group index, so the pattern
       moves from group to group.
     - Model self-test and bench run ``test=learn``.
   * - The NE accumulation at the last column writes past the row.
     - Suppressed at ``x = 127``.
     - Lane unit test and every bench run (bit-exact scoreboard).
   * - A first flag on a bound id, and a last beat that is not the 2,048th,
       need an outcome.
     - Dropped and counted, and groups padded or cut at 2,048 beats.
     - Bench run ``test=drops``.
   * - An early SRAM clock tap uses half of the skew budget.
     - Kept optional. The clock script counts the SRAM pins.
     - The clock script. Waits for routing.
   * - The flop count leaves little for the pipeline and the output FIFO.
     - The first synthesis decides ``LANES``.
     - The first synthesis count in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - With five groups open on a four-lane block, the fifth first beat waits
       for a lane that only its own stream's later beats can free, so the
       stream hangs.
     - high
     - At most ``LANES`` groups may be open. A first beat that finds no free
       lane is dropped and counted in ``DROP_NOLANE``, and its id stays
       unbound so that the rest of its group is dropped too.
     - Bench run ``test=drops`` opens ``LANES + 1`` groups.
   * - S2
     - Sampling whatever pixel the selected lane presents in a cycle makes the
       learned tree depend on gaps and backpressure, which an untimed model
       cannot follow.
     - high
     - A lane offers the sample of issue index ``j`` in group ``g`` when
       ``(j + g) mod LANES = 0``. Offers queue per lane and are all counted
       before the boundary.
     - Bench run ``test=learn`` with random gaps and backpressure.
   * - S3
     - A cfg reset can change the command while the core's synchroniser is
       already taking the request, and a core reset can clear the read data
       while the acknowledge is crossing.
     - medium
     - The command (cfg side) and the read data (core side) are held in
       flip-flops without reset, loaded only when no access is in progress,
       and kept until the other side has finished.
     - Bench run ``test=reset_min``.
   * - S4
     - A group's last samples are still in the pipeline when the next group's
       first samples issue, so one header register a lane would give them the
       next group's channel and index.
     - medium
     - Each sample carries its header, position and last flag through the
       whole pipeline and the output FIFO.
     - Lane unit test with a second group queued, and a tree that uses
       properties 0 and 1.
   * - S5
     - A repeated first beat on an open id appends the restarted group to the
       old one, and the lane stays misaligned until a reset.
     - medium
     - The dispatcher counts beats a group, ends every group at 2,048 beats,
       drops and counts the beats after that up to ``tlast``, and pads a group
       that ends early.
     - Bench run ``test=drops``.
   * - S6
     - A frame boundary between single node writes loads a tree that mixes two
       trees.
     - medium
     - Staged writes apply at a boundary only after a commit, and staged
       writes while a commit is pending are ignored and flagged.
     - Bench run ``test=commit``.

Lane floorplan review
---------------------

The lane floorplan of release 1.1 changes the architecture's floorplan, so it
was reviewed in the same way before its first placement, with the
requirements, the plan in :doc:`floorplan` and the placement of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - Every input of the predictor is a stage 1 flop, and the read data reach
       only stage 1 (170 to 220 nets a lane). With nothing holding the
       predictor, stage 1 stands between the fence and the predictor, and at
       0.60 density over the band's 699.30 um it alone is 86 to 106 um wide,
       against the 50 um that the abutment allows.
     - high
     - The predictor gets an inclusive region on the band's outer 70%, whose
       west edge is the fence's east edge. It holds the predictor's flops and
       its logic found by cone, because the placer keeps non-members out of a
       region. Stage 1 uses the inner 30% of the edge. Stage 1 inside the
       fence was tried and lost 6.8 ns of placed setup.
     - Placed runs A3 to A9 in ``runs/lane_floorplan.rst``, and
       ``make check-abutment`` on the final layout.
   * - L2
     - The southwest control corner (x 9.6 to 751.76 um, y 11.34 to 230.58
       um) holds about 0.008 mm2 of control and borders the fence for 582 um.
       In release 1.0 half of lane 0's predictor lay there, which fails the
       abutment twice (under 90% in the band, middle within the fence's x
       range).
     - medium
     - The predictor's region keeps all of its flops in the band, so no
       blockage was added.
     - ``check_abutment`` prints the share of predictor flops in the band
       for every placed and final run.
   * - L3
     - The schedule has no place in the plan. Its select nets fan out over
       the whole L, so a read runs from the schedule to the far entries under
       the row buffer and back to stage 1, about 2,760 um across and up to
       2 x 520 um up, not the 1,300 um of the draft.
     - low
     - The schedule stands with stage 1 at the inner part of the fence's
       edge, and the read paths are reported with their slack on the final
       layout.
     - ``runs/regfile_read_paths.txt``.
   * - L4
     - With the fence from 160 um, the west strip beside the row buffers is
       only 110 um wide and carries 0.127 mm2 of dispatcher and input FIFOs,
       0.60 density, above the 0.52 outside the fences.
     - low
     - The fence starts 200 um east of the core edge.
     - Placed density in ``runs/lane_floorplan.rst``.

ECO 1 review
------------

ECO 1 adds ``TOKEN_BEATS`` to Release 1.3 (:doc:`specification`, Change
record). Its plan was reviewed in the same way before the patches were
written, against the RTL patch and the Release 1.3 layout.

The tests below ran on Release 1.4, where ECO 1 was a patch to a copy of the
sources. From Release 2.0 the patches are folded into the sources and the
``eco1`` targets are gone. E1's run ``test=tokens,seed=10`` is the twelfth
run of ``make bench`` and of sign-off's bench group, and E3's and E6's cases
are part of ``tb/unit/control_tb.sv`` in ``make units``. E2, E4 and E5 concern
the ECO on Release 1.3's layout, which Release 1.4 keeps.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - A read of ``TOKEN_BEATS`` while beats flow is compared with the
       model's value at the bench's sample, about 6 core cycles after the
       core took the read word, so an exact check fails. A clear in the same
       core cycle as a beat cannot be placed by the bench.
     - medium
     - The interface states the window: a read while beats flow returns the
       count of some core cycle between ``cfg_req`` rising and ``cfg_ack``
       rising, and a clear acts in a cycle of the same window. The bench
       holds each such read to the sink's counts at ``cfg_req`` and
       ``cfg_ack``, widened by the window of the last clear. Exact values
       only with the stream idle.
     - Bench run ``test=tokens,seed=10`` of the patched bench
       (``make eco1-bench``): reads and clears under random
       ``m_tok_tready``, a core reset in mid-traffic, exact counts with the
       stream idle. Runs ``test=workload`` and ``test=drops,seed=4`` check
       the exact count against the sink and the model.
   * - E2
     - The block's routed groups and checks already need about 930 s after
       an 845 s layout; the ECO's routed groups in CI would add at least
       450 s.
     - medium
     - The ECO's sign-off groups run in ``make signoff``; CI runs the ECO
       through its final timing.
     - CI part ``eco`` (``make eco1-timing``: slack in both modes at the
       three layout corners, unrouted nets, router DRC; its bad case
       ``eco1-timing-bad``); CI times in ``runs/ci.rst``.
   * - E3
     - ``tb/unit/control_tb.sv`` checks that 0x030 reads zero, so the
       block's control unit test fails on the patched RTL.
     - medium
     - ``eco/unit.patch`` patches the test in the patched copy (0x030
       mapped, 0x02C and 0x034 still unmapped, ``TOKEN_BEATS`` tests added)
       and adds the file list ``tb/unit/control_eco1.f``, which names the
       patched files under ``build/eco1/src``.
     - ``make eco1-units``: the patched control unit test in both
       simulators (count, clear, clear against a beat in the same core
       cycle, reads, writes to the other counters and to each word one
       address bit away, saturation, core reset).
   * - E4
     - A start database before fill makes ``cells_added`` count the whole
       fill.
     - medium
     - Start from the final database with fill. Sign-off's frozen check
       leaves fill cells out of its comparison, so the 1,446 fill cells that
       gave way to new cells need no exception: listed under ``except``,
       they matched no change and failed the check. ``cells_added`` counts
       the 316 new cells alone.
     - ``[frozen]`` of ``signoff/wpe_eco1.toml`` in ``make signoff``
       (``runs/eco1_layout.rst``).
   * - E5
     - A clock gate on a leaf net adds 0.26 to 0.29 ns at slow against 82 ps
       of skew margin, and one gate for 32 flops exceeds the clock fanout of
       8.
     - high
     - Gate copies of at most 8 registers, clocked from a net that feeds
       gate copies.
     - ``eco/netlist.tcl`` picks each copy's net by arrival
       (``runs/eco1_layout.rst``); the clock report on the ECO layout and
       the ``clocks`` group of ``signoff/wpe_eco1.toml``.
   * - E6
     - A mutant that removes saturation changes an output only after 2^32
       beats, which no bench run reaches.
     - low
     - Listed as a survivor within the bars. Saturation is tested in the
       unit test, which forces the counter to 0xFFFFFFFD and steps it five
       times. The hold arm stays uncovered in the top's branch coverage.
     - ``make eco1-units`` (``TOKEN_BEATS saturated``); the function groups
       of ``signoff/wpe_eco1.toml``.

Release 2.0 review
------------------

Release 2.0 folds ECO 1 into the RTL and cuts the power of the sustained
workload by at least a tenth at 155 MHz, with the function, the clock and
every target unchanged. Its plan was reviewed before any change was made, and
the cases P1 to P5 came from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - The memories' enables already follow their accesses and the
       predictor's banks are already gated by their valid bits, with 975 busy
       cycles in 1,000 and a run without glitches, so cuts there show no
       saving in sign-off's figure.
     - medium
     - Dropped from the list of cuts. A cut needs a line of the breakdown,
       and each register group's hold fraction bounds what further gating
       can save.
     - ``make power-breakdown`` on the baseline run (``runs/power.rst``).
   * - P2
     - The learner's node SRAMs alone take about 27.6 mW that the function
       needs, and register clock pins about 97 mW at 97.5% busy, so a 26 mW
       cut may not exist among the reducible parts.
     - medium
     - The breakdown sums the reducible parts before any cut. Below 26 mW the
       target would be listed as missed with that bound.
     - ``runs/power.rst``, section Reducible parts.
   * - P3
     - A fold landed alone makes make's patched copy apply ``eco/rtl.patch``
       to RTL that already holds it, and CI fails. The tokens run lives only
       in ``eco/design.json``, and the unit test's list names ``build/eco1``.
     - high
     - The fold and the retirement of ECO 1 land together. The tokens run
       moves into ``design.json``, and no list names ``build/eco1``.
     - ``signoff run signoff/wpe.toml --only lock``; ``runs/fold.txt``; CI.
   * - P4
     - ECO 1's CI part ran beside the checks, and the tail (layout 747 s,
       then the routed groups on 3 cores, 1,116 s) sets the 31.1 minutes.
     - medium
     - The freed cores go to the routed groups.
     - CI time in ``runs/ci.rst``.
   * - P5
     - A finer gate under an existing gate adds 0.26 to 0.29 ns at slow to
       its registers (skew 0.518 + 0.26 > 0.6 ns), and an enable from a deep
       cone fails against the gate copy's earlier clock.
     - high
     - No gate is added. The cuts that went in change the write data of
       clock-gated words and the clock tree's buffers, and keep one gate
       level on every clock path.
     - Sign-off clocks group and ``make clock-report`` on the release
       layout.

The cuts chosen from the breakdown (``runs/power.rst``) were reviewed in the
same way before their RTL and scripts were written: write-data isolation of
the register file's windows and the output FIFO's slot columns, and lighter
buffers in the clock tree. The review was given the requirements, the
specification and the planned change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - W1
     - The plan's figure of 2.65 uW a flop for 10,400 register-file flops
       gives 27.6 mW, more than the 20.4 mW that these flops draw in all.
     - medium
     - The saving is taken from the breakdown's lines and from sign-off's
       power group on a routed layout, not from a per-flop figure.
     - ``runs/power.rst``.
   * - W2
     - Isolation by window or column leaves toggles: window k's errors input
       runs 0, write data, accumulation, 0 over ten cycles, and all five
       words of a window see it. About a third of the data-pin toggles
       remain, so the register file saves 8 to 13 mW, not 20.
     - medium
     - Accepted. The cut is judged by sign-off's power group on a routed
       layout, and the clock tree's cut is measured the same way.
     - ``runs/power.rst``, runs of the cuts.
   * - W3
     - On a flat image the head's sample bits do not toggle on the shared
       bus, but after isolation they run 0, sample, 0 each round, so a flat
       scene can draw more than before.
     - low
     - Accepted. The saving depends on the image, and the figure is the one
       of the sustained workload, whose groups mix noise, checkerboard and
       smooth patterns. Not measured on a flat image.
     - None (listed in ``runs/power.rst``).
   * - W4
     - With the band window's multiplexer replaced by an AND-OR, a load and
       an accumulation in one entry (reachable from a scan-loaded state) give
       ``load_errors | accumulate_errors`` where the multiplexer gave
       ``load_errors``.
     - low
     - The band window keeps the load's priority and only the accumulation
       term is isolated.
     - ``rtl/wpe_lane_regfile.sv``; bench runs; the existing assertion that
       the two never meet.
   * - W5
     - A mutant that loosens an isolation term (its enable stuck at 1) leaves
       every register and output as before, so no bench run can catch it.
     - low
     - Such a mutant changes power alone. The lane unit test watches every
       window's and column's write data in each cycle and fails on data
       where no write is, and checks that the watch sees a forced bus. In a
       sign-off draw such a mutant would survive and is listed with its
       reason.
     - ``tb/unit/lane_tb.sv`` (``make unit-lane``); sign-off mutants.
   * - W6
     - Nothing fails when the isolation is lost, since the limits have no
       power goal.
     - medium
     - ``signoff/wpe.toml`` adds a goal on ``power_mw`` (at most 232.2 mW),
       and the lane unit test fails when write data reaches an unwritten
       window.
     - Sign-off goals group; ``make unit-lane``.
   * - W7
     - The tree's skew at the tree stage says nothing about sign-off (291 ps
       there became 518 ps at Release 1.3's sign-off), and a slower tree
       adds on-chip-variation pessimism to every path.
     - medium
     - Each tree setting is judged on the routed layout by sign-off's clocks
       and slack groups, and on both cell releases.
     - ``runs/power.rst``; sign-off clocks and slack; kit cell check.
   * - W8
     - The claim that every register holds the same value in every cycle
       rests on two invariants the old multiplexers did not need: the write
       slot is at most one-hot, and a band load never meets an accumulation.
     - medium
     - An assertion holds the write slot to at most one bit, beside the
       existing band assertion. Both hold in every bench run and the lane
       unit test. The netlist is proved equal to the new RTL. A proof of the
       new RTL against the old was not written.
     - Bench runs; ``make unit-lane``; sign-off equiv and rtl.
   * - W9
     - The stage-10 valid and slot registers now start paths into the data
       pins of the register file, a gate delay ahead of the capture clock,
       where before every such path started behind a gate.
     - low
     - Hold repair covers them.
     - Sign-off slack (hold, fast corner).
   * - W10
     - The specification's change record would say that the Release 2.0 RTL
       equals Release 1.4's patched copy, which the cuts break.
     - low
     - The change record lists the fold and each cut with its release, and
       the lane description says that an unwritten window's write data is
       zero.
     - :doc:`specification`, :doc:`lane`.

Control port across resets (Release 2.1)
----------------------------------------

The cases below concern the control port's two sides under the asynchronous
assertion of either reset. Each has its test, or is listed as open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - The cfg side's view of the core reset fed the request register, the
       ``cfg_ack`` register and both clock gate enables. A core reset in the
       setup window of the edge that starts an access set the request without
       loading the command, so the core carried out the previous command and
       the master got an acknowledge for a write never done. At the edge that
       finishes it, ``cfg_ack`` could rise with the request still up, so the
       core repeated the access after the reset and ``cfg_ack`` pulsed with
       ``cfg_req`` low.
     - high
     - In each state one register reads the core's reset state: the pending
       register at the start, ``cfg_ack`` at the finish. The request to the
       core is pending and not ``cfg_ack``, and falls on the edge on which
       ``cfg_ack`` rises. The loads read neither.
     - ``tb/unit/port_tb.sv``: 39 failing cases on the design before the
       change, none after it, in both simulators.
   * - C2
     - A core reset cleared the core side's request register while the
       synchronised request was up, so the access signal rose at the reset's
       assertion and opened the read word's clock gate. The read word has no
       reset and the cfg side reads it.
     - medium
     - A running register clears first and gates the access, and the request
       register's reset waits for it. A request still up when the reset ends
       is carried out on the second core_clk edge after the release.
     - ``tb/unit/port_tb.sv`` counts every rise of the read word's load
       during a core reset.
   * - C3
     - A cfg reset cleared the pending register, which raised the command
       word's load where the master still requested.
     - medium
     - A live register clears first and gates the load and the start;
       pending's reset waits for it, and ``cfg_ack``'s for pending.
     - ``tb/unit/port_tb.sv`` counts every rise of the command and read word
       loads and of the request during a cfg reset, and sweeps a cfg reset
       over every edge of an access.
   * - C4
     - The one register that reads the core's reset state in a state samples
       an asynchronous fall, and can go metastable when the reset falls in
       its setup window. ``cfg_ack`` drives the port directly.
     - low
     - Accepted. The outcome is one row of the table whichever value the
       register settles to. It has the rest of the cfg_clk cycle to settle
       before another register or the master samples it; the clock gates,
       whose latches see it after half a cycle, can then only load a word
       that has not changed.
     - None (reasoning; no simulation shows metastability).
   * - C5
     - A cfg reset that cuts off a request which the core's synchroniser has
       already taken lets the core carry out the cut access and raise its
       acknowledge after the reset. Where core_clk runs far below cfg_clk, a
       cfg reset of 4 cfg_clk cycles can end before that acknowledge has
       fallen. The next request is then acknowledged by the old access's
       acknowledge and never reaches the core, or the core can carry out
       the new command for the old request and then again.
     - medium
     - ``cfg_rst_n``'s minimum length is 4 cfg_clk cycles and 3 core_clk
       cycles, with both clocks running (:doc:`interface`, Resets). The core
       carries out a cut request at most two core_clk cycles after the reset
       asserts, and its acknowledge falls within the third, so the
       acknowledge is over before the cfg side lets a new request in. No
       RTL change; either clock may still run at any rate up to its rated
       one.
     - None in the project's tests. The split test holds a cfg reset for 4
       cfg_clk cycles, which is shorter than 3 core_clk cycles at its slow
       core pair (core_clk at a third of cfg_clk), and waits out the core's
       synchroniser before its next request.
