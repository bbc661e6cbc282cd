# Jalandhar-WPE

Jalandhar-WPE (`wpe`) is the lossless encoder of an Earth-observation imager
SoC. It takes 14-bit samples of 128 x 128 groups on a 128-bit AXI4-Stream,
predicts each sample with the JPEG XL modular-mode weighted predictor
(bit-exact), picks a context from a depth-3 tree that it learns frame by
frame, and sends one token a sample to the downlink entropy coder on a
256-bit AXI4-Stream. It is hardened as one flat block in IHP SG13G2 at
155 MHz at the slow corner, with two lanes (`LANES = 2`) and nine SRAM macros.

![Routed layout](runs/routed.png)

The design is **not signed off**, for one miss. `make signoff` from a clean
checkout with `build/` empty rebuilt the block from the RTL to GDS, and its
whole sign-off run ended in SIGNOFF PASS, with every project check and each
of their bad cases passing but one: the predictor of each lane lies about
320 um west of its register file's region instead of abutting it, as the
floorplan plans it (Floorplan, Lanes and register files). The miss is listed in signoff/pending
([runs/closure.rst](runs/closure.rst), Predictor against its register file).
The run was made on commit 183d8d1 ([runs/signoff_run6.txt](runs/signoff_run6.txt),
[runs/checks_run6.txt](runs/checks_run6.txt)); the same layout, built from
commit d01046b before the abutment check existed, gave the same figures
([runs/signoff_run5.txt](runs/signoff_run5.txt)). The RTL is frozen, with
the outline recorded below.

## Targets and results

Figures come from that run, `make signoff SIGNOFF_ARGS=--record` on commit
183d8d1 (2026-12-25, figures in [runs/signoff.csv](runs/signoff.csv)), and
from `make views`, `make check-views` and `make excerpts` on the same
layout. The runs that led there are in [runs/](runs/README.rst), the last
ones in [runs/closure.rst](runs/closure.rst).

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Clock, every mode and corner | 155 MHz (6.45 ns), no negative setup or hold slack | setup +0.124 ns (func, slow), hold +0.071 ns (shift, fast) | met | sign-off slack |
| Throughput | at least 970 samples a lane per 1,000 cycles | 975 | met | bench `test=workload` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 15 of 15 bench items, 100% lines and 99.5% branches (one exclusion), 28 of 30 and 20 of 20 | met | sign-off bench, coverage, mutants |
| Predictor loop | 10 cycles, no exception on it | 2 + 8 register steps in both lanes, no exception ([runs/loop_bound.txt](runs/loop_bound.txt)) | met | `make checks` (check_loop) |
| Register-file read paths | met with no exception | worst +0.456 ns (lane 1; lane 0 +0.469 ns), no exception covers them ([runs/regfile_read_paths.txt](runs/regfile_read_paths.txt)) | met | `make excerpts` on sign-off's wires |
| Register-file regions | one region a lane, bounds recorded | one exclusive fence a lane, bounds in [runs/regfile_fences.txt](runs/regfile_fences.txt) | met | floorplan check |
| Predictor abutting its register file | at most 50 um from the region's edge | 324 um (lane 0) and 316 um (lane 1) west of the fence | open | `make checks` (check_abutment) |
| Die | 5,545,000 to 5,560,000 um2, 1.6:1, 62% start | 2,979.36 x 1,863.54 um, 5.552 mm2 | met | floorplan, sign-off goals |
| Insertion delay | 3.0 ns, every register and SRAM pin | 2.218 ns (slow), 1.021 ns (fast) | met | `make checks` (clock_report) |
| Clock skew | 0.6 ns, every register and SRAM pin | 0.586 ns (slow), 0.306 ns (fast), func and shift | met | `make checks` (clock_report) |
| Clock slew at registers | 150 ps at the typical corner | 138.4 ps (121 ps on the layout of commit 1921853) | met | sign-off clocks |
| Data slew | 0.65 ns | 0.521 ns worst (slow) | met | sign-off electrical |
| Static IR drop | 3% a rail | 0.150% VDD, 0.137% VSS | met | sign-off ir |
| DRC, LVS, antennas | clean | 0, clean, 0 | met | sign-off drc, lvs, antenna |
| Equivalence with the RTL | proved | the final netlist proved equal to the RTL directly, registers paired by name; also in two steps through the synthesized netlist; sign-off equiv and rtl pass | met | `make checks` (equiv-final, equiv-chain) |
| Power | reported | 253.5 mW on `test=workload`, typical corner | reported | sign-off power |

Clock-path slew at every tree pin is not checked by a project script,
because the constraints set no clock-path slew limit; sign-off's clocks check
holds the register pins to 150 ps at the typical corner.

## Release 1.0

Release 1.0 is the main branch's commit that holds this README. Its build
inputs are those of commit 183d8d1, whose clean `make signoff` gave the
figures above; later commits add only records and documents. `make views`
on the same layout writes the hand-off views (GDS, abstract, slow and fast
timing models, netlist, scan description, SPEF and resolved constraints),
and `make check-views` passed on them: every port's slack on each model
lies within 14 ps of the block's own, and the abstract matches the layout
([runs/views_run.txt](runs/views_run.txt)). The integrator's guide is
[doc/integration.rst](doc/integration.rst).

The release goes out from this layout with the block **not signed off**:
every target is met but the predictor's abutment to its register file,
which three attempts (regions against either side of the fence, and the
predictor kept apart in synthesis with a region of its own) could not reach
without losing 1.6 ns or more of setup. The other open items below are
weaknesses, not misses.

## Frozen outline

The RTL is frozen at commit 55d84d4. The die is 2,979.36 x 1,863.54 um
(5.552 mm2), which 62% starting utilisation at 1.6:1 gives for the
102,675-cell netlist; `flow/settings.tcl` holds it as `frozen_outline` and
the specification's floorplan notes derive it. Later RTL changes need a
reason from a report, a review or a failing test.

## Open items

| Item | Figure | Where |
|---|---|---|
| Predictor abutting its register file | 324 um (lane 0) and 316 um (lane 1) from the fence, against 50 um; regions east and west of the fence took the placed setup to -7.40 and -4.93 ns, and the predictor kept apart in synthesis to -1.66 ns at global route; after three attempts the miss stands | signoff/pending, runs/closure.rst |
| Kit's newer cell library | The layout steps and sign-off read the platform's release of the kit's standard cells (0.1.3). The kit's own release (0.1.4), which synthesis reads, gives pin capacitance as ranges; on the layout of commit 1921853 it read 0.19 ns less setup slack than sign-off's release. The release layout, timed in OpenSTA on the kit's release with sign-off's own SPEF, still meets: setup +0.084 ns (func, slow), hold +0.049 ns (func, fast) and +0.047 ns (shift, fast). | runs/closure.rst |
| Clock slew margin | 138.4 ps at the typical corner against 150 ps, up from 121 ps on the layout of commit 1921853, at a register-file head driven straight by a clock gate copy | sign-off clocks |
| Clock skew margin | 0.586 ns passes the 0.6 ns bound by 14 ps; registers behind the ECO's gate buffers arrive 0.11 ns after those straight on a gate, and the SRAM clock pins first | runs/closure.rst |
| Global route | 16 gcell edges one track over the adjusted capacity, all with free tracks; the detailed router ends with 0 violations | runs/congestion.rst |
| Mutant survivors | `msb[4]` of the token mask needs a residual of 32,768 or more, which no input found reaches; `running` in the frame sequencer is equivalent by analysis | sign-off mutants |
| Coverage | two saturation arms need 2^32 events | sign-off coverage |
| Sign-off rtl check | passes, but 309 of 88,675 compare points rest on 20,000 random cycles rather than a proof; the project's direct equivalence check proves the final netlist equal to the RTL | sign-off rtl |
| Equivalence reference | the direct proof's reference is synthesis's own reading of the RTL, as the two-step proof's is; no job compares two independent readings | runs/equivalence.rst |

## Using the repository

The block is built with make. CI (`.ci/run`, which runs `make test`) took 29 minutes on commit d01046b and 26 on commit 183d8d1 ([runs/ci.rst](runs/ci.rst)). You need the sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the tools
listed in [tools/README.rst](tools/README.rst), which says which tool runs
each step.

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, bench, coverage and mutants, the layout to GDS, the project checks and their bad cases, the early sign-off run on the placed layout and the routed sign-off groups (constrained, exceptions, macros, grid, routing, slack) |
| `make bench` | Every bench run in Verilator |
| `make units` | Unit tests of the shared units |
| `make layout` | Synthesis, floorplan, grid, scan, placement |
| `make route` | Clock tree, routing, ECO, fill and the final files |
| `make checks` | The project checks on the final layout, each with a bad input it must refuse |
| `make signoff` | Everything from a clean checkout to GDS, the checks and the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures) |
| `make views` | The hand-off views in `build/views/`; `make check-views` and `make check-views-bad` check them |
| `make excerpts` | The fence bounds, register-file read paths and loop bound excerpts in `runs/` |
| `make route-study` | The global route's over-capacity edges against the detailed route's free tracks |

The project checks, run by `scripts/run_checks.py`, which holds each miss to
a row of signoff/pending:

| Check | Script |
|---|---|
| Clock insertion delay and skew, both modes, slow and fast | `scripts/clock_report.tcl` |
| Floorplan on the final layout: outline, aspect, utilisation, macros, pins, fences, chains, routing layers | `scripts/check_floorplan.tcl` |
| Router DRC count | `scripts/check_router_drc.py` |
| Predictor loop bound | `scripts/check_loop.tcl` |
| Nothing on TopMetal2 | `scripts/check_topmetal2.py` |
| Scan shift through all 17 chains | `scripts/scan_chains.py`, `tb/gate/scan_shift_tb.sv` |
| Four-state reset, control outputs known | `tb/gate/xcheck_tb.sv` |
| Final netlist against the RTL, directly, registers paired by name | job `equiv-final` in `tools/tools.mk` |
| Final netlist against the synthesized netlist, then that against the RTL | jobs `equiv-route` and `equiv` in `tools/tools.mk` |

The documents are in [doc/](doc/): the specification, the interface, the
floorplan, the lane and the design review.
