Large-residual test
===================

Every sign-off run up to Release 1.1 left mutant 5 alive::

    survivor 5 (all): rtl/wpe_lane_token.sv:30: g_lane[1].u_lane.u_token.msb[4]
      stuck at 0 in 'msb - 5'd2', in the logic of g_lane[1].u_lane.u_token.mask

The mutant changes the raw bits of a token only when the packed residual is
65,536 or more, which needs a residual of 32,768 or more (or -32,769 or
less). The bound given for the residual rested on the clamp, but the clamp
is skipped when the true errors of N, W and NW share a sign. Such a
prediction is a weighted mean of ``p0`` to ``p3``, and ``p1`` to ``p3``
carry the neighbours' true errors, so it can lie well outside the sample
range. The mutant is therefore not equivalent, and the question was whether
an input reaches it.

Search
------

The predictor's arithmetic was copied from the reference model into a
small C program outside the project, which codes rows 0 to ``y`` of a group
and reports the unclamped prediction of one target sample. Simulated
annealing over the samples near the target (values 0, 16,383, random, or a
step of up to 1,000) maximised the prediction's distance below 0, with a
penalty when the target was clamped and another when ``p0`` had weight.
Targets away from the right edge reached a prediction of -16,383 and no
lower, a residual of 32,766, which is the most that ``p0`` gives. At the
right edge, where NE is N and ``p1`` counts the true error of N twice, four
runs of 6 million steps reached residuals of 32,819 to 33,844. Setting
samples back to 0 while the residual stayed above 33,600 left 36 samples in
rows 0 to 8, columns 120 to 127. The program is not committed. The test
below recomputes every value with the reference model.

=================== ======================================= ===================
Quantity            At (127, 8)                             Field limit
=================== ======================================= ===================
Sample              16,383
N                   0
teN, teW, teNW      128,232, 22,919 and 107, so no clamp
``p1``              -139,691, the only one with weight
Prediction          -17,461
Residual            33,844, packed 67,688 (leading one at   22 bits signed
                    bit 16)
True error          270,755                                 2,097,151
=================== ======================================= ===================

In the whole group the largest sub-error is 54,765 and the largest error sum
139,509, both below the figures of the earlier search.

Test
----

The locked bench cannot take a new pattern, so the test is a bench of its
own on the same top (``tb/unit/residual_tb.sv``). It uses the locked model
and scoreboard, resets the block, reads the lane count, sends one group of
the corner image to every lane, compares every token with the model, and
fails unless each lane coded one group and (127, 8) packs to 65,536 or more.
``signoff/wpe.toml`` lists it as an extra bench, so the coverage and mutants
groups run it, and ``make units`` runs it in both simulators. On the RTL::

    110.65 us  residual: drained, 2 groups and 32768 tokens matched
    110.65 us  residual: (127, 8) has prediction -17461, residual 33844, packed 67688; largest residual 33844
    BENCH PASS

In a scratch copy outside the repository, with the mask's shift amount
built from ``{1'b0, msb[3:0]}`` in both lanes, the test failed in both
simulators, each with exit status 1. Verilator printed::

    ERROR 109356.62 ns: lane 1 group 0 beat 224 (first difference in token 4, sample 1348 of the group)
          expected count 6 user 5154 last 0 tokens 0/c0/n0/b0 0/c0/n0/b0 0/c0/n0/b0 0/c0/n0/b0 64/c4/n14/b868 55/c6/n11/b6d3
          got      count 6 user 5154 last 0 tokens 0/c0/n0/b0 0/c0/n0/b0 0/c0/n0/b0 0/c0/n0/b0 64/c4/n14/b10868 55/c6/n11/b6d3
    [110653000] %Error: residual_tb.sv:111: Assertion failed in residual_tb.finish_run: BENCH FAIL: 2 errors

The raw bits gain bit 16 (``10868`` for ``868``), as the mask then covers
every bit.

Sign-off
--------

``signoff run signoff/wpe.toml -j 4 --only lock,design,bench,coverage,mutants``
on commit 757ce97 passed every group in 9 minutes 39 seconds::

    PASS  bench        15 of 15 items passed, 289 s
    PASS  coverage     4 of 4 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 578 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 25 (all): rtl/wpe_frame.sv:34: u_frame.running stuck at 0 in '!running', in the logic of u_frame.running

Its mutant list gives::

    5,all,caught,residual_tb.test=residual,"rtl/wpe_lane_token.sv:30: g_lane[1].u_lane.u_token.msb[4] stuck at 0 ..."

================================ ===================== =====================
Figure                           Release 1.1 (run 7)   Commit 757ce97
================================ ===================== =====================
Mutants caught, all              28 of 30              29 of 30
Mutants caught, control          20 of 20              20 of 20
Survivors                        5 and 25              25 (equivalent by
                                                       analysis)
Bench items                      15 of 15              15 of 15
Lines, branches                  100%, 99.5%           100%, 99.5%
================================ ===================== =====================

A release run counts only the design's own bench, so there mutant 5
still survives (28 of 30, against 26 required). A copy of the test inside
the locked bench, as run ``test=residual``, was also tried: the mutants
group caught mutant 5 with it, but the lock group failed on the changed
files, so it was withdrawn. Adding it for good needs a change to the locked
bench.

``make units`` on the same commit passed all five unit tests (dispatcher,
control port, packer, top and large residual) in both simulators. Before
that commit it stopped at once on a missing target.

Not checked: the gate-level runs of the new bench (no netlist was built for
these runs) and a whole sign-off run.
