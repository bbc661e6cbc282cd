# Jalandhar-WPE

Jalandhar-WPE (`wpe`) is the lossless encoder of an Earth-observation imager
SoC. It takes 14-bit samples of 128 x 128 groups on a 128-bit AXI4-Stream,
predicts each sample with the JPEG XL modular-mode weighted predictor
(bit-exact), picks a context from a depth-3 tree that it learns frame by
frame, and sends one token a sample to the downlink entropy coder on a
256-bit AXI4-Stream. It is hardened as one flat block in IHP SG13G2 at
155 MHz at the slow corner, with two lanes (`LANES = 2`) and nine SRAM macros.

![Routed layout](runs/routed.png)

The design is **signed off**: the whole sign-off run on the layout of commit
1921853 ended in SIGNOFF PASS, 29 checks passed and none failed
([runs/signoff_run4.txt](runs/signoff_run4.txt)). Two of the project's own
checks stay open and are listed in signoff/pending: the clock skew bound of
0.6 ns (0.672 ns at the slow corner) and the direct equivalence of the final
netlist with the RTL, which a two-step proof stands in for. The RTL is
frozen, with the outline recorded below.

## Targets and results

Figures come from the layout of commit 1921853, judged by the whole
sign-off run recorded in [runs/signoff_run4.txt](runs/signoff_run4.txt)
(`signoff run signoff/wpe.toml --record`, 2026-12-25) and by the project
checks of `make checks` on the same layout
([runs/checks_run4.txt](runs/checks_run4.txt)). The runs that led there are
in [runs/](runs/README.rst).

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Clock, every mode and corner | 155 MHz (6.45 ns), no negative setup or hold slack | setup +0.035 ns (func, slow), hold +0.054 ns (fast) | met | sign-off slack |
| Throughput | at least 970 samples a lane per 1,000 cycles | 975 | met | bench `test=workload` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 11 of 11, 100% and 99.5% (one exclusion), 28 of 30 and 20 of 20 | met | sign-off bench, coverage, mutants |
| Predictor loop | 10 cycles, no exception on it | 2 + 8 register steps in both lanes, no exception | met | `make checks` (check_loop) |
| Die | at most 7 mm2, 1.6:1, 62% start | 2,979.36 x 1,863.54 um, 5.552 mm2, 62.0% | met | floorplan |
| Insertion delay | 3.0 ns, every register and SRAM pin | 2.361 ns (slow), 1.140 ns (fast) | met | `make checks` (clock_report) |
| Clock skew | 0.6 ns, every register and SRAM pin | 0.672 ns (slow), 0.378 ns (fast); registers alone 0.552 ns at sign-off | open | `make checks` (clock_report) |
| Clock slew at registers | 150 ps at the typical corner | 121 ps | met | sign-off clocks |
| Data slew | 0.65 ns | 0.647 ns worst (slow) | met | sign-off electrical |
| Static IR drop | 3% a rail | 0.20% | met | sign-off ir |
| DRC, LVS, antennas | clean | 0, clean, 0 | met | sign-off drc, lvs, antenna |
| Equivalence with the RTL | proved | sign-off equiv and rtl pass; the project proves the final netlist equal to the synthesized one register by register, and that one equal to the RTL; the direct comparison stays undecided | open (direct) | `make checks` (equiv-chain, equiv-final) |
| Power | reported | 255 mW on `test=workload`, typical corner | reported | sign-off power |

Clock-path slew at every tree pin is not checked by a project script,
because the constraints set no clock-path slew limit; sign-off's clocks check
holds the register pins to 150 ps at the typical corner.

## Frozen outline

The RTL is frozen at commit 55d84d4. The die is 2,979.36 x 1,863.54 um
(5.552 mm2), which 62% starting utilisation at 1.6:1 gives for the
102,675-cell netlist; `flow/settings.tcl` holds it as `frozen_outline` and
the specification's floorplan notes derive it. Later RTL changes need a
reason from a report, a review or a failing test.

## Open items

| Item | Figure | Where |
|---|---|---|
| Clock skew over every register and SRAM clock pin | 0.672 ns against 0.6 ns at the slow corner, func and shift: registers span 1.81 to 2.36 ns on OpenRCX's wires, and the SRAM clock pins, hung early for their read paths, start at 1.69 ns. The tree was balanced on the platform's layer estimates, which count 2 ohm a via where the kit's LEF and OpenRCX count 20. Estimates with the kit's via resistance from the clock tree on gave 0.691 ns and were taken back (runs/routed.rst); the late register tail of the lanes' register files is the next thing to work on. | signoff/pending, `make checks` |
| Direct final-netlist equivalence by the project's checker | undecided within 20 minutes; the two-step check `equivalence_steps` proves it | signoff/pending |
| Timing seen by the router's own timer | on sign-off's own wires of the layout of commit 837a1f5 it read setup -0.40 ns where sign-off read +0.043 ns, so the ECO's timing rounds use the router's own extraction and only the last round uses OpenRCX's, for slew and capacitance | flow/eco.tcl |
| Global route | 24 to 70 gcell edges one or two tracks over the adjusted capacity, all with free tracks; the detailed router ends with 0 violations | runs/routed.rst |
| Mutant survivors | `msb[4]` of the token mask needs a residual of 32,768 or more, which no input found reaches; `running` in the frame sequencer is equivalent by analysis | sign-off mutants |
| Coverage | two saturation arms need 2^32 events | sign-off coverage |
| Sign-off rtl check | passes, but 302 of 88,675 compare points rest on 20,000 random cycles rather than a proof; the project's two-step equivalence proves them | sign-off rtl |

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
| Final netlist against the RTL, directly | job `equiv-final` in `tools/tools.mk` |
| Final netlist against the synthesized netlist, then that against the RTL | jobs `equiv-route` and `equiv` in `tools/tools.mk` |

The documents are in [doc/](doc/): the specification, the interface, the
floorplan, the lane and the design review.
