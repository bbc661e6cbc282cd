# Jalandhar-WPE

Jalandhar-WPE (`wpe`) is the lossless encoder of an Earth-observation imager
SoC. It takes 14-bit samples of 128 x 128 groups on a 128-bit AXI4-Stream,
predicts each sample with the JPEG XL modular-mode weighted predictor
(bit-exact), picks a context from a depth-3 tree that it learns frame by
frame, and sends one token a sample to the downlink entropy coder on a
256-bit AXI4-Stream. It is hardened as one flat block in IHP SG13G2 at
155 MHz at the slow corner, with two lanes (`LANES = 2`) and nine SRAM macros.

![Routed layout](runs/routed.png)

Release 1.4 added the `TOKEN_BEATS` counter (0x030) as ECO 1 on Release 1.3's
signed-off routed database. For Release 2.0 the counter is folded into the
RTL, testbench, model and control unit test, the ECO's scripts and its
sign-off configuration are retired, and the block is laid out again from the
folded RTL. Release 2.0 is not yet signed off; the figures below are Release
1.4's, from run 11 on commit e01da8d.

The design is **signed off** (Release 1.4). `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit e01da8d with `build/` empty rebuilt Release 1.3
byte for byte (DEF sha256 5bb948dccfec) and ECO 1 on it (DEF sha256
b5b75189a7cf) in 108 minutes, and ended in SIGNOFF PASS for both
configurations, `wpe` (29 groups) and `wpe_eco1` (30 groups, the frozen check
included), with every project check passing on both layouts and each bad case
refused ([runs/signoff_run11.txt](runs/signoff_run11.txt),
[runs/signoff_eco1_run11.txt](runs/signoff_eco1_run11.txt),
[runs/checks_run11.txt](runs/checks_run11.txt),
[runs/checks_eco1_run11.txt](runs/checks_eco1_run11.txt)). The picture is the
ECO layout. Each lane's register file is an L-shaped fence under and beside
its row buffer, with the predictor in a region against the fence's east edge
([runs/lane_floorplan.rst](runs/lane_floorplan.rst)). The layout steps time
the slow corner on both releases of the kit's standard cells, the read
selects reach the register file through buffer trees built by location, and
each SRAM's read-data registers stand at its pins
([runs/kit_release_closure.rst](runs/kit_release_closure.rst)). The RTL is
frozen, with the outline recorded below.

## Targets and results

The block's figures are those of Release 1.3's layout, which run 11 rebuilt
byte for byte: they come from run 10 (2026-12-25) and run 11 (2026-12-26,
figures in [runs/signoff.csv](runs/signoff.csv)), their project checks, and
`make excerpts` and `make kit-timing` on the same layout. The runs that led there are in
[runs/](runs/README.rst), the last ones in
[runs/kit_release_closure.rst](runs/kit_release_closure.rst).

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Clock, every mode and corner | 155 MHz (6.45 ns), no negative setup or hold slack | setup +0.343 ns (func, slow), hold +0.083 ns (func and shift, fast) | met | sign-off slack |
| Kit's own cell release (0.1.4) | no negative setup or hold slack at both corners, in both modes | setup +0.308 ns (func, slow), hold +0.072 ns (fast); +0.308 ns on sign-off's SPEF too ([runs/kit_release_timing.txt](runs/kit_release_timing.txt)) | met | `make checks` (check-kit-timing) |
| Throughput | at least 970 samples a lane per 1,000 cycles | 975 | met | bench `test=workload` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 15 of 15 bench items, 100% lines and 99.5% branches (one exclusion), 28 of 30 by the bench alone (29 with the large-residual test) and 20 of 20 | met | sign-off bench, coverage, mutants |
| Predictor loop | 10 cycles, no exception on it | 2 + 8 register steps in both lanes, no exception ([runs/loop_bound.txt](runs/loop_bound.txt)) | met | `make checks` (check_loop) |
| Register-file read paths | met with no exception | worst +0.654 ns (lane 0; lane 1 +0.720 ns), no exception covers them ([runs/regfile_read_paths.txt](runs/regfile_read_paths.txt)) | met | `make excerpts` on sign-off's wires |
| Register-file regions | one region a lane, bounds recorded | one exclusive fence of two boxes a lane, bounds printed by the floorplan script and in [runs/regfile_fences.txt](runs/regfile_fences.txt) | met | floorplan check |
| Predictor abutting its register file | at most 50 um from the region's edge | +17 um (lane 0) and +18 um (lane 1) east of the fence, all flops in the band | met | `make checks` (check_abutment) |
| Die | 5,545,000 to 5,560,000 um2, 1.6:1, 62% start | 2,979.36 x 1,863.54 um, 5.552 mm2 | met | floorplan, sign-off goals |
| Insertion delay | 3.0 ns, every register and SRAM pin | 2.280 ns (slow), 1.013 ns (fast) | met | `make checks` (clock_report) |
| Clock skew | 0.6 ns, every register and SRAM pin | 0.518 ns (slow), 0.238 ns (fast), func and shift; no useful skew spent | met | `make checks` (clock_report) |
| Clock slew at registers | 150 ps at the typical corner | 115.0 ps | met | sign-off clocks |
| Data slew | 0.65 ns | 0.476 ns worst (slow) | met | sign-off electrical |
| Static IR drop | 3% a rail | 0.196% VDD, 0.167% VSS | met | sign-off ir |
| DRC, LVS, antennas | clean | 0, clean, 0 | met | sign-off drc, lvs, antenna |
| Global route | no gcell edge short of tracks | 27 edges over the adjusted capacity by 28 tracks; the detailed route's wires fit the free tracks at 26 of them and take one track more than is free at one (x 2210, y 850, in lane 0's band east of its predictor, at a TopMetal1 strap); detailed route 0 violations, sign-off DRC clean | not met at one edge | `make route-study`, router DRC check |
| Equivalence with the RTL | proved | the final netlist proved equal to the RTL directly, registers paired by name; also in two steps through the synthesized netlist; sign-off equiv and rtl pass | met | `make checks` (equiv-final, equiv-chain) |
| Hand-off views | models within 25 ps of the block, abstract equal to the layout | abstract equal; slow setup within 3.5 ps and hold within 1.6 ps, fast within 1.9 and 0.7 ps ([runs/view_model_hold.rst](runs/view_model_hold.rst) gives the model's timer settings) | met | `make checks` (check-views, [runs/views_run.txt](runs/views_run.txt)) |
| Power | reported | 258.1 mW on `test=workload`, typical corner (Release 1.2: 255.7 mW) | reported | sign-off power |

### ECO 1 layout

Figures come from the same run's sign-off of `signoff/wpe_eco1.toml` and
`make eco1-checks` on the ECO layout in `build/eco1`, both at commit e01da8d
([runs/eco1_layout.rst](runs/eco1_layout.rst) has the stages and the runs
that decided them).

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Frozen design | ports, pins, pin order, outline and placement as in Release 1.3's final layout, fill included | all five kept with no exception; cells_added 314, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 413 | met | sign-off frozen |
| Clock, every mode and corner | no negative setup or hold slack, worst setup within 20 ps of Release 1.3's | setup +0.343 ns (func, slow; Release 1.3 +0.343), hold +0.083 ns (fast) | met | sign-off slack |
| Kit's own cell release (0.1.4) | as the block, worst setup within 20 ps of +0.308 ns | setup +0.308 ns (func, slow), hold +0.072 ns (fast), +0.193 ns (slow); slew and capacitance within 0.1.4's limits at the slow corner (worst slew 0.616 ns against 0.65 ns, at a new gate that reads `u_cfg_core.request_seen` 1.5 mm away) | met | `make eco1-checks` (check-kit-timing) |
| Worst path through an ECO cell | reported | setup +0.709 ns (slow; +0.620 ns on 0.1.4), `command_address[4]` to `read_word[0]` through the read select; hold +0.120 ns (fast), `m_tok_tready` to the beat strobe | met | `make eco1-timing` |
| Insertion delay and skew, new sinks included | 3.0 ns and 0.6 ns | 2.299 ns and 0.536 ns (slow), 1.024 ns and 0.249 ns (fast), func and shift; the latest sink is a new counter flop (`u_regs.token_beats[15]`, 2.299 ns against Release 1.3's latest 2.280 ns) | met | `make eco1-checks` (clock_report) |
| DRC, LVS, antennas, IR drop | clean, 3% | 0, clean, 0, 0.196% (worst rail) | met | sign-off drc, lvs, antenna, ir |
| Equivalence | proved | the final netlist equals the patched RTL's synthesis (sign-off equiv) and the patched RTL (sign-off rtl, and the direct proof of `make eco1-checks`) | met | sign-off equiv, rtl; equiv-final |
| Scan | all 17 chains shift | 33 new scan flops in chain 2 (1,811 flops, the others 1,778 or 1,779 on core_clk and 79 on cfg_clk) | met | `make eco1-checks` (scan_shift) |
| Patched bench, coverage, mutants | as the block | 16 of 16 bench items with the added run `test=tokens`, 100% lines and 99.2% branches, 29 of 30 and 20 of 20 mutants | met | sign-off bench, coverage, mutants |
| Power on `test=workload` | reported, before and after | 258.03 mW, against 258.07 mW for Release 1.3 in the same run | reported | sign-off power |

Clock-path slew at every tree pin is not checked by a project script,
because the constraints set no clock-path slew limit; sign-off's clocks check
holds the register pins to 150 ps at the typical corner.

## Releases

| Release | Commit | Built from | Verdict |
|---|---|---|---|
| 1.0 | 5adb521 | 183d8d1 | SIGNOFF PASS, not signed off: the predictor abutment check failed (324 and 316 um) |
| 1.1 | c301875 | e7aac60 | SIGNOFF PASS and every check of `make checks` then; `make check-views`, not yet among them, failed on one figure |
| 1.2 | 05e1f31 | b8cc471 | SIGNOFF PASS and every check of `make checks`, the view check included: signed off |
| 1.3 | c683659 | 2a98552 | SIGNOFF PASS and every check of `make checks`, the check on the kit's 0.1.4 cells included: signed off |
| 1.4 | fd144a2 | e01da8d | ECO 1 (`TOKEN_BEATS`) on Release 1.3's layout: SIGNOFF PASS for `wpe` and `wpe_eco1` and every check of `make checks` and `make eco1-checks`: signed off |

Releases 1.3 and 1.4 stay buildable from their commits. A clean checkout of
2a98552 rebuilds Release 1.3 with `make signoff`, and one of e01da8d rebuilds
Release 1.3 and then ECO 1 on it, each with its own sign-off run. Later
commits hold the folded RTL and no longer carry `eco/` or
`signoff/wpe_eco1.toml`.

Release 1.4 is commit fd144a2, which records run 11; its build inputs are
those of commit e01da8d, and the commits after it change documents only. Its
layout is ECO 1 on Release 1.3's final database: 314 new cells (the 33 flops
of the beat strobe and the counter, the counter's prefix-AND incrementer and
clear, the read merge, four copies of the block's clock gate with their
buffers, taps on the reset and scan-enable trees, and 28 repair cells), all
placed in fill, with every start cell in place and 413 nets routed again
([runs/eco1_layout.rst](runs/eco1_layout.rst)). The counter took four runs:
the legaliser first spread it up to 190 um, and the incrementer copied from
the patched netlist rippled through 22 gates, so it is written as a prefix
AND and fitted into the widest fill runs near the read word. Sign-off's
extraction then showed that new names need escaped brackets, as the start
layout's have, and that every net touched after the start must be routed
again.

Release 1.3 is commit c683659, which records the run. Its build
inputs are those of commit 2a98552, whose clean `make signoff` gave the
figures above in 68 minutes on a machine shared for its first 20; the commits
after 2a98552 add records and documents, and one of them leaves the register file's clock
gates out of the read-path excerpt's read ports
([runs/kit_release_closure.rst](runs/kit_release_closure.rst) gives the
reason). Release 1.2's layout met sign-off with +0.047 ns of setup but missed
setup by 0.069 ns on 8 endpoints when timed on the kit's own cell release
(0.1.4), which a top may read. Release 1.3 closes on both releases, fixed at
the cause ([runs/select_tree_study.rst](runs/select_tree_study.rst)):

- The layout steps time the slow corner on both releases, so every repair
  works on the worse of the two.
- The schedule's read selects, which the repairs had buffered as chains
  crossing the register-file fence back and forth (2.5 ns from register to
  multiplexer), are rebuilt before the repairs as buffer trees by location
  with one branch for each fence box. The core reset reaches its tree
  through repeaters every 500 um in place of a chain of 23 small buffers.
- Each SRAM's read-data registers are held at its output pins during
  placement; the placer had pulled them up to 700 um away.

Setup rose from +0.047 to +0.343 ns on 0.1.3 and from -0.069 to +0.308 ns
on 0.1.4, hold is +0.083 ns (0.1.4: +0.072 ns), skew fell from 0.574 to
0.518 ns, and power rose from 255.7 to 258.1 mW. The repairs' buffers and
inverters fell from 27,570 to 22,794, with 3,073 cells in the select trees;
all buffers, inverters and delay cells together went from 51,383 to 49,225
(546,746 to 556,364 um2). `make check-kit-timing`, now a project check,
holds the final layout to 0.1.4 at both corners and in both modes. The
integrator's guide is [doc/integration.rst](doc/integration.rst).

Release 1.2 (commit 05e1f31, built from b8cc471) made `make checks` write
every hand-off view and run the view check, with the models' gate inputs
timed one by one ([runs/view_model_hold.rst](runs/view_model_hold.rst)), and
added the large-residual test ([runs/residual_test.rst](runs/residual_test.rst)).

## Frozen outline

The RTL is frozen at commit 55d84d4. The die is 2,979.36 x 1,863.54 um
(5.552 mm2), which 62% starting utilisation at 1.6:1 gives for the
102,675-cell netlist; `flow/settings.tcl` holds it as `frozen_outline` and
the specification's floorplan notes derive it. Later RTL changes need a
reason from a report, a review or a failing test.

## Open items

| Item | Figure | Where |
|---|---|---|
| Global route at one edge | 27 gcell edges end over the adjusted capacity (28 tracks), against 13 in Release 1.2; at one of them (x 2210, y 850, lane 0's band east of its predictor, at a TopMetal1 strap) the detailed route's wires take one track more than the study counts free. The detailed route has 0 violations and sign-off's DRC is clean | `make route-study`, [runs/kit_release_closure.rst](runs/kit_release_closure.rst) |
| CI time | 31.1 minutes on commit e01da8d (Release 1.4, with ECO 1 through its final timing in a part of its own, 370 s in the shadow of the block's checks), over the 30 aimed at; 33.8 minutes on commit 45f0dff. The layout's third corner (ECO about 50 to 90 s longer), the kit cell check with its bad case (about 360 s of a 4-core lane) and a third tiling of sign-off's routing check on this layout (about 300 s) added the time; giving the routing group a part of its own moved the tail to the routed timing groups and left the wall time unchanged | [runs/ci.rst](runs/ci.rst) |
| Power of the select trees | 258.1 mW against 255.7 mW in Release 1.2; the select trees draw 5.1 mW, since a one-hot select moves on every issue | [runs/kit_release_closure.rst](runs/kit_release_closure.rst) |
| Kit's 0.1.4 cells, untimed parts | the check times the slow and fast corners, and slew and capacitance at the slow corner; the typical corner is not timed on 0.1.4 | run record Kit cell release timing, [runs/eco1_checks.rst](runs/eco1_checks.rst) |
| Mutant survivors | `running` in the frame sequencer is equivalent by analysis. `msb[4]` of the token mask is reachable and now caught: an unclamped prediction of -17,461 gives a 14-bit sample a residual of 33,844, whose packed value has its leading one at bit 16, and the large-residual test of the top fails with the bit stuck at 0 (29 of 30 caught). The locked bench has no such input, and a release run counts that bench alone, so there the mutant still survives (28 of 30) | sign-off mutants, [runs/residual_test.rst](runs/residual_test.rst) |
| Coverage | two saturation arms need 2^32 events, and ECO 1's counter adds a third (branches 99.2% on the patched RTL); the patched control unit test reaches it by forcing the counter | sign-off coverage |
| ECO 1 clock skew | the new counter flops are the latest core_clk sinks (2.299 ns against Release 1.3's 2.280 ns), so skew rose from 0.518 to 0.536 ns of the 0.6 ns allowed. Their gate copies hang on the net with room whose arrival is nearest the other counters' mean (1.330 against 1.298 ns) | [runs/eco1_layout.rst](runs/eco1_layout.rst) |
| ECO 1 long reads | the enable cone copied from the patched netlist reads `u_cfg_core.request_seen` and the held command 1.5 mm west of the counter; the worst slew on the kit's 0.1.4 cells is 0.616 ns of 0.65 ns at such a gate input, and the worst setup through an ECO cell +0.709 ns | `make eco1-checks` (check-kit-timing), `make eco1-timing` |
| ECO 1 mutants | on the patched RTL the release draw catches 29 of 30 (the survivor is `running`, as in Release 1.3) and 20 of 20; a study of 16 mutants of the new logic left two: no saturation (2^32 beats, caught by the unit test) and the strobe without reset (equivalent under legal resets) | sign-off mutants of `signoff/wpe_eco1.toml` |
| Sign-off rtl check | passes, but part of the 88,675 compare points rest on 20,000 random cycles rather than a proof: 309 in run 6, 316 in runs 7 to 9, 308 in run 10, and 586 in a clean-checkout run of commit 5adb521 that is not recorded here; the count moves from run to run, and the project's direct equivalence check proves the final netlist equal to the RTL | sign-off rtl |
| Equivalence reference | the direct proof's reference is synthesis's own reading of the RTL, as the two-step proof's is; no job compares two independent readings | runs/equivalence.rst |

## Using the repository

The block is built with make. CI (`.ci/run`, which runs `make test`) took 29 minutes on commit d01046b, 35 on commit 2733111 after the routed ECO stages came in, 26.6 on commit 7431239, with the view check added, 33.8 on commit 45f0dff (Release 1.3) and 31.1 on commit e01da8d (Release 1.4), on an idle machine ([runs/ci.rst](runs/ci.rst)); a clean `make signoff` took 59 minutes on commit b8cc471, 68 on commit 2a98552 (shared for its first 20), and 108 on commit e01da8d, which signs off the block and ECO 1. You need the sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the tools
listed in [tools/README.rst](tools/README.rst), which says which tool runs
each step.

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, bench, coverage and mutants, the layout to GDS, the project checks and their bad cases, the early sign-off run on the placed layout, the routed sign-off groups (constrained, exceptions, macros, grid, routing, slack) |
| `make bench` | Every bench run in Verilator |
| `make units` | Unit tests of the shared units and the large-residual test of the top, in both simulators |
| `make layout` | Synthesis, floorplan, grid, scan, placement |
| `make route` | Clock tree, routing, the ECO stages, fill and the final files |
| `make checks` | The project checks on the final layout, each with a bad input it must refuse |
| `make signoff` | Everything from a clean checkout: the layout, then its checks beside the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures); each part runs when another fails, and any failure fails |
| `make views` | The hand-off views in `build/views/`; `make check-views` and `make check-views-bad` check them |
| `make view-path` | `m_tok_tready`'s hold path pin by pin in the model's session, with and without the model's timer settings, and in the view check's timer |
| `make excerpts` | The fence bounds, register-file read paths and loop bound excerpts in `runs/` |
| `make kit-timing` | Setup and hold of the final layout at both corners and in both modes on both releases of the kit's standard cells, on sign-off's own SPEF files (after `make signoff`; `KIT_TIMING_LAYOUT` and `KIT_TIMING_SIGNOFF` point it at another build); `make kit-timing-bad` checks that a session refuses inputs it cannot read |
| `make route-study` | The global route's over-capacity edges against the detailed route's free tracks |
| `make select-tree` | The read-select cones, the reset chain and the buffer count of a final layout, with its worst read-select and reset paths, picked on that layout, split on both cell releases (after `make signoff`) |

The project checks, run by `scripts/run_checks.py`, which holds each miss to
a row of signoff/pending:

| Check | Script |
|---|---|
| Clock insertion delay and skew, both modes, slow and fast | `scripts/clock_report.tcl` |
| Floorplan on the final layout: outline, aspect, utilisation, macros, pins, fences, predictor regions, chains, routing layers | `scripts/check_floorplan.tcl` |
| Predictor against its register file | `scripts/check_abutment.py` |
| Router DRC count | `scripts/check_router_drc.py` |
| Predictor loop bound | `scripts/check_loop.tcl` |
| Nothing on TopMetal2 | `scripts/check_topmetal2.py` |
| Scan shift through all 17 chains | `scripts/scan_chains.py`, `tb/gate/scan_shift_tb.sv` |
| Four-state reset, control outputs known | `tb/gate/xcheck_tb.sv` |
| Final netlist against the RTL, directly, registers paired by name | job `equiv-final` in `tools/tools.mk` |
| Final netlist against the synthesized netlist, then that against the RTL | jobs `equiv-route` and `equiv` in `tools/tools.mk` |
| Hand-off views: both timing models against the block's own timing at every port, the abstract against the DEF | `scripts/views.mk`, `scripts/check_view_timing.py`, `scripts/check_lef.py` |
| Setup and hold on the kit's own cell release (0.1.4) at both corners and in both modes, on the flow's final wires, none negative; slew and capacitance within the limits of 0.1.4 and of the constraints at the slow corner | `scripts/check_kit_timing.py`, `scripts/kit_release_timing.tcl` |

The documents are in [doc/](doc/): the specification, the interface, the
floorplan, the lane and the design review.
