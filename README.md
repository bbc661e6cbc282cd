# Jalandhar-WPE

Jalandhar-WPE (`wpe`) is the lossless encoder of an Earth-observation imager
SoC. It takes 14-bit samples of 128 x 128 groups on a 128-bit AXI4-Stream,
predicts each sample with the JPEG XL modular-mode weighted predictor
(bit-exact), picks a context from a depth-3 tree that it learns frame by
frame, and sends one token a sample to the downlink entropy coder on a
256-bit AXI4-Stream. It is hardened as one flat block in IHP SG13G2 at
155 MHz at the slow corner, with two lanes (`LANES = 2`) and nine SRAM macros.

![Routed layout](runs/routed.png)

The design is **not signed off**. In the last whole sign-off run 28 checks
passed and one failed: electrical, on one pin over the data slew bound, which
signoff/pending now lists (the run started before the list was written, so
its verdict reads FAIL). The RTL is frozen, with the outline recorded below.

## Targets and results

Figures come from the layout of commit a6d205e (stages up to detailed routing
as in commit 199a816, then the ECO of a6d205e), judged by the whole sign-off
run recorded in [runs/signoff_run3.txt](runs/signoff_run3.txt), and by the
project checks of `make checks` on the same layout. The runs that led there
are in [runs/](runs/README.rst).

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Clock, every mode and corner | 155 MHz (6.45 ns), no negative setup or hold slack | setup +0.043 ns (func, slow), hold +0.054 ns (fast) | met | sign-off slack |
| Throughput | at least 970 samples a lane per 1,000 cycles | 975 | met | bench `test=workload` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 11 of 11, 100% and 99.5% (one exclusion), 28 of 30 and 20 of 20 | met | sign-off bench, coverage, mutants |
| Predictor loop | 10 cycles, no exception on it | 2 + 8 register steps in both lanes, no exception | met | `make checks` (check_loop) |
| Die | at most 7 mm2, 1.6:1, 62% start | 2,979.36 x 1,863.54 um, 5.552 mm2, 62.0% | met | floorplan |
| Insertion delay, skew | 3.0 ns, 0.6 ns, every register and SRAM pin | 2.115 ns, 0.520 ns (slow) | met | `make checks` (clock_report) |
| Clock slew at registers | 150 ps at the typical corner | 121 ps | met | sign-off clocks |
| Data slew | 0.65 ns | one pin at 0.691 ns (slow) | open | sign-off electrical |
| Static IR drop | 3% a rail | 0.20% | met | sign-off ir |
| DRC, LVS, antennas | clean | 0, clean, 0 | met | sign-off drc, lvs, antenna |
| Equivalence with the RTL | proved | sign-off equiv and rtl pass; the equivalence checker leaves points undecided | open | `make checks` (equiv-final) |

Clock-path slew at every tree pin is not checked by a project script,
because the constraints set no clock-path slew limit; sign-off's clocks check
holds the register pins to 150 ps at the typical corner.

## Frozen outline

The RTL is frozen at commit 95ff8b9. The die is 2,979.36 x 1,863.54 um
(5.552 mm2), which 62% starting utilisation at 1.6:1 gives for the
102,675-cell netlist; `flow/settings.tcl` holds it as `frozen_outline` and
the specification's floorplan notes derive it. Later RTL changes need a
reason from a report, a review or a failing test.

## Open items

| Item | Figure | Where |
|---|---|---|
| Data slew | `_062141_/A` at 0.691 ns against 0.65 ns, slow corner | signoff/pending |
| Final-netlist equivalence by the project's checker | undecided points within 20 minutes | signoff/pending |
| Global route | 24 to 70 gcell edges one or two tracks over the adjusted capacity, all with free tracks; the detailed router ends with 0 violations | runs/routed.rst |
| Mutant survivors | `msb[4]` of the token mask needs a residual of 32,768 or more, which no input found reaches; `running` in the frame sequencer is equivalent by analysis | sign-off mutants |
| Coverage | two saturation arms need 2^32 events | sign-off coverage |

## Using the repository

The block is built with make. You need the sign-off command `signoff`, the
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
| `make signoff` | Everything from a clean checkout to GDS, the checks and the whole sign-off run |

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
| Final netlist against the RTL | job in `tools/tools.mk` |

The documents are in [doc/](doc/): the specification, the interface, the
floorplan, the lane and the design review.
