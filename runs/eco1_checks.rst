Project checks on the ECO 1 layout
==================================

ECO 1 adds the token-beat counter to the signed-off Release 1.3 layout.
``make eco1-checks`` runs every project check and bad case of ``make
checks`` on the ECO's final layout in ``build/eco1/final``. The equivalence
checks compare it with the patched RTL in ``build/eco1/src/rtl`` and its
synthesis in ``build/eco1/synth``, and the gate-level checks run the
testbenches of ``build/eco1/src/tb/gate``. Every output goes to
``build/eco1/checks``, and the views to ``build/eco1/views`` (``make
eco1-views`` writes them alone). The floorplan's bad case flips a row buffer
of the final layout, because the ECO keeps no placed layout.

``make signoff`` now routes the block, then runs the block's checks and
sign-off run beside the ECO's route and checks, and the ECO's sign-off run
last. Only its control flow was run, with every part replaced by a stub: a
failing part let the others run and failed the target.

Stand-in layout
---------------

The ECO's layout stages were not yet written when these runs were made.
``build/eco1`` therefore held links to the Release 1.3 build (run 10:
``final/``, ``reports/``, ``eco/`` and the placed layout) beside a real
``make eco1-synth``. On that stand-in the checks pass against the unpatched
RTL, which shows their plumbing, and the equivalence checks against the
patched RTL are expected to fail, since the layout lacks the counter. The ECO's own
figures, its chain lengths in the scan description among them, were not
measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - Unpatched
     - ``make eco1-checks ECO1_CHECK_SOURCE=.``, with ``ECO1_CHECK_SYNTH`` at run 10's synthesis
     - all 12 checks pass and all 12 bad cases are refused, 26 minutes of checks
   * - Patched
     - ``make eco1-checks``
     - 10 checks pass and 11 bad cases are refused; the two equivalence checks fail and the direct one's bad case is not refused, as expected on the stand-in, 33 minutes of checks (the views were those of the first run)

In the patched run, synthesis of the patched RTL proved equal to that RTL
(``equiv``), and both jobs against the layout stopped on the counter's
registers, which the stand-in lacks::

    diagnosis: registers without partner (none found): golden u_packer.token_beat$_DFF_PP0_, golden u_regs.token_beats[0]$_DFFE_PP0P_, ...
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers ...
    equiv-final-bad: the job ended with exit 2 and named 0 of the 2 swapped registers

The same stop ends the bad case of the two-step check with exit 2, so its
refusal in the patched run shows nothing. Both bad cases were refused in the
unpatched run. The clock report counted the Release 1.3 sinks (28,470 on
``core_clk``, 79 on ``cfg_clk``), and the scan description among the views
the Release 1.3 chains (1,778 or 1,779 flops on chains 0 to 15, 79 on chain
16).

Nothing was written into the Release 1.3 build: the clock report, the
equivalence jobs, the gate-level runs and the bad inputs write under
``build/eco1/checks``, and the clock report's times go to its
``times.txt`` rather than the ECO's stage record.

Kit cell check: slew and capacitance
------------------------------------

The slow sessions of ``make check-kit-timing`` now also hold every pin to the
slew and capacitance limits of the kit's 0.1.4 cells and of the constraints
(``report_check_types -max_slew -max_capacitance``), and fail on any
violation. On the Release 1.3 layout, on the flow's final wires:

.. list-table::
   :header-rows: 1

   * - Session
     - Slew at the pin of least slack
     - Load at the pin of least slack
     - Violations
   * - slow func
     - 0.4856 ns, limit 0.65 ns (``rebuffer45960/A``)
     - 19.05 fF, limit 64 fF (an SRAM's ``A_DOUT[34]``)
     - 0
   * - slow shift
     - 0.2965 ns, limit 0.5952 ns
     - 19.05 fF, limit 64 fF
     - 0

Setup and hold are unchanged (+0.308 ns setup in slow func, +0.072 ns hold at
the fast corner), and the check passed in 185 s, two sessions at a time on
2 threads each. The bad case's
constraints now also hold every pin to 50 ps and 10 fF, so the slow sessions
report 528,576 slew and 67,328 (func) and 72,692 (shift) capacitance
violations, and the bad case is refused only when setup and both new parts
fail::

    check_kit_timing: FAIL  slow func slew: 528576 violations, worst slack -0.7583 ns against a limit of 0.0500 ns
    check_kit_timing: FAIL  slow func capacitance: 67328 violations, worst slack -517.9351 fF against a limit of 10.0000 fF
    check-kit-timing-bad: the 50 ps and 10 fF limits were refused at the slow corner in both modes, as they must be

The typical corner is still not timed on 0.1.4.

Select-tree study on Release 1.3
--------------------------------

``make select-tree`` named Release 1.2's studied paths, and on the Release 1.3
layout its first session stopped at the first reset path, whose clock-gate
copy (``u_cell_copy8671``) that layout lacks::

    Error: select_tree_report.tcl, 895 STA-0511

The first slow session now picks the two worst read-select paths and the two
worst reset paths to clock-gate enables, and the other sessions read them
from its ``paths.tcl``. On Release 1.3 (``SELECT_TREE_LAYOUT`` and
``SELECT_TREE_SIGNOFF`` at run 10's build) all four sessions run to their
end:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup
     - Worst hold
     - Paths
   * - slow func 0.1.3
     - +0.3432 ns
     - +0.2331 ns
     - ``current[28]`` (+0.654 ns) and ``current[26]`` of lane 0; reset to ``u_tree_gate.u_cell_copy8544`` (+2.083 ns) and ``8545``
   * - slow func 0.1.4
     - +0.3083 ns
     - +0.1930 ns
     - the same, ``current[28]`` at +0.487 ns
   * - fast shift and fast func 0.1.3
     - +4.4147 and +2.7016 ns
     - +0.0830 ns
     - no hold repair cell ahead of ``u_cell_copy8544``

The core reset now reaches its tree root through four ``buf_8`` repeaters
and 2,097 um of wire, and the tree drives 1,087 loads.

ECO layout
----------

On the ECO layout itself (DEF sha256 b5b75189a7cf), run 11 ran ``make
eco1-checks`` inside ``make signoff``: all 12 checks passed and all 12 bad
cases were refused, and the ECO's own layout check passed in both modes with
its two bad cases refused (``checks_eco1_run11.txt``). The clock report counts
28,503 core_clk sinks, the 33 new flops among them, and the scan description
of ``views_eco1_run11.txt`` gives chain 2 1,811 flops.

