Runs
====

One row a run that decided something. Figures come from the run's own
reports under ``build/``, which are not committed. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.19 ns setup uncertainty, in
``func``, with ideal clocks before the clock tree. Cells count every instance
of the netlist, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - LANES
     - Cells
     - Registers
     - Area (mm2)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
   * - :doc:`synth_lanes4`
     - 595025e
     - synthesis
     - 4
     - 232,119
     - 63,504
     - 5.757
     - +0.12 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
   * - :doc:`synth_lanes4`
     - 595025e
     - placement
     - 4
     - 232,119
     - 63,504
     - 5.757
     - +0.06
     - 0
     - -0.60
     - not run
     - not run
   * - :doc:`synth_lanes4`
     - 595025e
     - synthesis
     - 2
     - 143,143
     - 39,145
     - 3.756
     - +0.19 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
   * - :doc:`synth_lanes4`
     - this record
     - placement
     - 2
     - 102,668
     - 28,533
     - 5.554 (die)
     - +0.25
     - 0
     - -0.56
     - not run
     - not run
