# Jalandhar-WPE

Jalandhar-WPE (`wpe`) is the lossless encoder of an Earth-observation imager
SoC. It takes 14-bit samples of 128 x 128 groups on a 128-bit AXI4-Stream,
predicts each sample with the JPEG XL modular-mode weighted predictor
(bit-exact), picks a context from a depth-3 tree that it learns frame by
frame, and sends one token a sample to the downlink entropy coder on a
256-bit AXI4-Stream. It is hardened as one flat block in IHP SG13G2 at
155 MHz at the slow corner.

![Placed layout](runs/placed.png)

The design is **not signed off**. It has been taken through synthesis and
placement at full size. Clock tree, routing, GDS and the whole sign-off run
are the next step, so most targets below are still open.

## Targets and results

Figures are from the commit that added this table, in the runs named in the last
column (see [runs/](runs/README.rst)).

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Clock, slow corner | 155 MHz (6.45 ns) | placed WNS +0.25 ns, ideal clocks, before the tree | open | placement |
| Throughput | at least 970 samples a lane per 1,000 cycles | 975 | met | bench `test=workload` |
| Bench | every run passes | 9 of 9 | met | `signoff --only bench` |
| Predictor loop | 10 cycles, no exception | 10 stages by construction | open (routed check waits) | |
| Die | at most 7 mm2, 1.6:1, 62% start | 2,980 x 1,864 um, 5.55 mm2, 62.0% | met | floorplan |
| Insertion delay, skew | 3.0 ns, 0.6 ns | not measured | open | |
| Static IR drop | 3% a rail | not measured | open | |
| Setup and hold, every mode and corner | no negative slack | not measured | open | |
| DRC, LVS | clean | not run | open | |

## Using the repository

The block is built with make. You need the sign-off command `signoff`, the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator and the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design and bench, the layout through placement, the early sign-off run and the floorplan check |
| `make bench` | Every bench run in Verilator |
| `make units` | Unit tests of the shared units |
| `make layout` | Synthesis, floorplan, grid, scan, placement |
| `make signoff` | The full sign-off run |

The documents are in [doc/](doc/): the specification, the interface, the
floorplan, the lane and the design review.
