CI side by side
===============

``make test`` runs CI as five parts in one make, with one slot for each part
(``make -j 5 -k``), so that a part starts as soon as the files it reads are
built and every part runs to its end when another fails. Each part except
the layout writes its output to ``build/ci/NAME.log`` and its wall time and
largest process to ``build/ci/NAME.time``. The console gets one line when a
part starts and one when it ends, and the last 40 lines of its log when it
fails. The checks part also keeps each check's log in ``build/flow/checks``,
and prints the last 30 lines of every check that fails. The layout stages
print to the console as before, each with its own log in ``build/flow``.
``.ci/run`` samples the memory in use every 10 s into ``build/ci/memory.txt``
and prints the highest figure at the end.

The times below come from ``.ci/run`` on a clean clone of commit d01046b
with an empty home, started at 06:21 on 2026-12-25. It passed in 29 minutes
16 seconds, against 82.6 minutes for the last CI run before the parts ran
side by side (commit d6192cf). A clean ``make signoff`` of the same commit
shared the machine with it for the whole run, so the times are those of a
loaded machine.

Parts and cores
---------------

Every part is pinned to the cores in the table. The sign-off command takes
``-j``, which caps the cores that its own tool runs take together. The
project checks run in two lanes, each check on the threads that its recipe
gives.

========= ============================== =============================== ==========================
Part      Starts after                   Runs                            Cores
========= ============================== =============================== ==========================
function  nothing                        sign-off groups lock, design,   5
                                         bench, coverage, mutants
layout    nothing                        synthesis, the stages to the    4, or 8 in global route,
                                         final files, GDS merge, picture detailed route and ECO
early     the placed layout              sign-off ``--early`` on         2
                                         ``6_placed.def``
checks    the final files and picture    ``scripts/run_checks.py``,      4 a check, about 5 for
                                         two lanes                       the equivalence checker
route     the final GDS                  sign-off groups constrained,    6
                                         exceptions, macros, grid,
                                         routing, slack
========= ============================== =============================== ==========================

The cores add up to at most 15 in each phase:

=============================== ================================= =====
Phase                           Parts running                     Cores
=============================== ================================= =====
Synthesis                       function, synthesis               9
Placement to global route       function, early, one stage        15
ECO                             function (about 8 minutes), ECO   13
Final files to the end          route, checks                     15
=============================== ================================= =====

The checks wait for the picture of the final layout, so that its 4 threads
do not add to those of the route part and the checks. Each check runs as a
make of its own, called with ``-o`` for the placed layout, the synthesized
netlist and the final files. A check then never rebuilds a stage, even where
a file date would ask for it, and two checks can never rebuild the same stage
at once. The job server of the make above is taken off each check, so its
recipe runs one step at a time, as in ``make checks``.

The first lane starts with the direct final-netlist equivalence job and its
bad case, the second takes the other checks in their usual order. A bad case
runs in its check's lane right after its check, because ``scan-shift`` and
``scan-shift-bad`` both write the traced chain list in ``build/flow/gate``.

Measured schedule
-----------------

======== ======== ========== ================ =================================
Part     Started  Ended      Wall (s)         Largest process
======== ======== ========== ================ =================================
function 06:21:43 06:28:51   427              1.6 GB
early    06:23:00 06:26:56   236              1.1 GB
layout   06:21:43 06:36:30   about 887        2.9 GB (ECO, ``stage_times.txt``)
checks   06:36:30 06:47:58   687              2.7 GB
route    06:36:30 06:50:57   866              8.3 GB
======== ======== ========== ================ =================================

The layout's time is from the start of CI to the start of the checks and
route parts, synthesis included. The most memory in use on the machine was
21.1 GB at 06:43, with the clean ``make signoff`` beside CI. The lines that
CI printed at the end::

    ci: checks passed at 06:47:58, 687.40 s wall, 2655932 kB largest process
    ci: route passed at 06:50:57, 866.38 s wall, 8332788 kB largest process
    ci: all parts passed
    ci: most memory in use: 21.1 GB at 06:43:24
    real	29m16.352s

Every group that CI ran before still runs: lock, design, bench, coverage and
mutants in the function part; lock, sdc, constrained and exceptions in the
early part; constrained, exceptions, macros, grid, routing and slack in the
route part; and every project check with its bad case. Two changes of the
same commit series shortened the path as well as the schedule. The direct
equivalence job now decides in about 20 s instead of running into its
20-minute budget (``runs/equivalence.rst``), and the routing group took 864 s
on the new layout against 1,328 s before.

================ ======================== ========================
Part             In line (commit d6192cf) Side by side (d01046b)
================ ======================== ========================
function         296 s at 15 cores        427 s at 5
checks           2,231 s, one at a time   687 s in two lanes
route            1,328 s (routing group)  866 s at 6
total            82.6 minutes             29.3 minutes
================ ======================== ========================

A second run on commit 183d8d1, which adds the predictor abutment check
(listed OPEN, its bad case refused), started at 07:35 and passed in 25
minutes 34 seconds, again beside a clean ``make signoff``; the most memory in
use was 20.2 GB::

    ci: checks passed at 07:57:57, 556.20 s wall, 2503452 kB largest process
    ci: route passed at 08:01:25, 763.96 s wall, 8332940 kB largest process
    ci: all parts passed
    real	25m33.746s
