ECO 1 layout
============

ECO 1 adds the ``TOKEN_BEATS`` counter to Release 1.3's routed database
(final layout of commit 2a98552, fill included) without touching the block's
RTL or scripts. ``make eco1-route`` runs these stages into ``build/eco1``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``eco1-source``, ``eco1-synth``
     - Applies ``eco/*.patch`` to a copy of ``rtl/``, ``tb/`` and ``model/``
       and synthesizes the patched RTL with the block's own synthesis script.
   * - ``1_eco_netlist`` (``eco/netlist.tcl``)
     - Adds the new cells to the routed database and connects them to
       existing nets found by query, places them with every start cell held,
       and routes the new and changed nets (global, then detailed).
   * - ``2_eco_repair`` (``eco/repair.tcl``, func)
     - Holds every start cell and every untouched net, then repairs slew,
       capacitance, fanout, setup and hold on the ECO's nets on OpenRCX's
       wires at the three layout corners, and routes what changed.
   * - ``3_eco_shift`` (``eco/repair.tcl``, shift)
     - Repairs hold in scan shift on the new chain links.
   * - ``11_fill`` (``eco/fill.tcl``)
     - Puts back every fill cell of the start layout that no new cell
       overlaps, under its own name, and fills the gaps beside the new cells.
   * - final files
     - The block's own ``flow/final.tcl``, ``flow/final_timing.tcl``, GDS
       merge and picture, run on ``build/eco1``.

What the netlist stage adds
---------------------------

- 33 scan flops named as the patched netlist names them: the beat strobe
  ``u_packer.token_beat`` beside the packer and ``u_regs.token_beats[31:0]``.
- The strobe's D cone and the new clock gate's enable cone (19 cells),
  copied from the patched netlist. ``eco/cone.py`` walks back from the two
  pins to start registers, ports, and the core reset's bypass multiplexer,
  whose net the ECO takes from the reset tree.
- The counter's next state, written in the script: the address decode of
  word 0x00C from the held command, the clearing write, a Sklansky prefix
  AND of the lower bits (five levels of ``and2``), and per bit a step, an
  XOR and the clear.
- 32 ``a21o`` cells that merge the counter into the read word: the old read
  path gives zero at 0x030, so ``read_word[i]`` now loads
  ``old | (select & token_beats[i])``. No start cell is removed.
- Four copies of the block's clock gate (``sg13g2_slgcp_1``), each driving
  eight counter flops through a ``buf_4``, as the clock-tree stage builds
  the other counters' gates. Each copy hangs on a clock net that already
  feeds gate copies, has room under the fanout limit of 8, lies within
  250 um, and gives the arrival closest to the mean of the other counters'
  29 gate copies (1.298 ns at the slow corner; the chosen net gives
  1.330 ns). The strobe takes a leaf net beside the packer at the packer's
  valid flag's arrival (1.452 ns).
- Scan: the 32 counter flops go into the core_clk chain of the nearest
  ``u_regs.g_counter`` flop, ahead of it, and the strobe into the chain of
  the nearest packer flop. The chain order otherwise stays as it was.
- Reset and scan enable: every net of both trees drives its fanout limit, so
  a new ``buf_4`` near the new loads takes the place of one load of the
  nearest leaf net and drives that load and the new loads' buffers.

Runs that decided it
--------------------

Each run went from the start layout through the functional repair. Slack is
the flow's own figure on OpenRCX's wires, worst over the design.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 26

   * - Run
     - Change
     - Before repair (ns)
     - After repair, slow / slow_kit (ns)
     - Finding
   * - A
     - Cones of all 33 new flops copied from the patched netlist; each new
       cell at the median of its pins; legaliser
     - -5.34
     - -0.46 (tns -1.54)
     - The legaliser moved 103 cells up to 192 um, since the rows round the
       counters are full. After repair the counter's carry chain missed by
       0.29 ns.
   * - B
     - Counter held to the 100 um window with the most fill near the read
       word
     - -4.44
     - -0.07 / -0.25
     - Narrow gaps counted as room: 82 cells still moved up to 123 um.
   * - C
     - Only fill runs of 8 um and more counted; every counter cell fitted
       into a run
     - -5.27
     - -0.63 / -0.80
     - Nothing moved, but the copied incrementer ripples through 22 gates,
       over 10 ns in single-drive cells at the slow corner.
   * - D
     - Counter's next state written as a prefix-AND incrementer
     - -0.77
     - +0.31 (ECO paths +0.69 / +0.60)
     - The worst path before repair was the read select from
       ``command_address[8]``, 1,500 um west; repair buffered it.

Run D is the ECO: 286 cells from the netlist stage and 28 from the
functional repair (26 buffers on the long reads and two delay cells for
hold), 314 in all; the shift repair kept none. 1,446 fill cells of the start
layout gave way to them (``build/eco1/eco/fill_taken.txt``) and 41 new fill
cells close the gaps beside them.

Sign-off runs on run D
----------------------

``signoff run signoff/wpe_eco1.toml --only logic,timing`` on run D's first
build passed equivalence with the patched netlist, the rtl check against the
patched RTL, crossings, structure, slack, clocks and the constraint checks,
and failed two:

- ``frozen``: "1446 frozen.except names that match no change". The check
  leaves fill cells out, and its figures were cells_added 316, cells_removed
  0, cells_resized 0, cells_moved 0, nets_rerouted 419. The fill exception
  was dropped.
- ``parasitics``: "148 of 147879 loaded nets have no or partial parasitics
  (unrouted or open?)", among them ``eco1_next_0_net`` and old nets that had
  gained a pin. The netlist stage had recorded the layout for the
  incremental route only after its edits, so nets whose pins changed before
  that kept their old wires or none, and the router never saw them. The
  stage now records the layout and starts the incremental route before the
  first edit, and ``make eco1-timing`` fails on any driver with partial
  parasitics (0 on the rebuilt layout).

The whole ECO sign-off run on the rebuilt layout still failed ``parasitics``
on the same 148 nets. Every one of them touches a new cell whose name holds
brackets (``u_regs.token_beats[0]$_DFFE_PP0P_``, ``eco1_read_merge[0]``).
The database holds the start layout's bracketed names escaped
(``u_regs.g_counter\[0\]...``), and the DEF carries them so. The new names
reached the DEF with plain brackets, which sign-off's extraction took as bus
indices, so that the nets at those pins got no parasitics, while the flow's
own timing, which reads its SPEF into the database, saw none missing. New
names are now escaped as the start layout's are, and the ECO's own names
hold no brackets.

Release run
-----------

Run 11, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
e01da8d, rebuilt Release 1.3's layout byte for byte (DEF sha256
5bb948dccfec) and the ECO on it (DEF sha256 b5b75189a7cf, the same as the
working build's), and signed off both (``signoff_run11.txt``,
``signoff_eco1_run11.txt``, ``checks_run11.txt``, ``checks_eco1_run11.txt``,
``views_eco1_run11.txt``). The ECO's stages took 376 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run 11)
     - ECO 1 (run 11)
   * - Sign-off
     - SIGNOFF PASS, 29 groups
     - SIGNOFF PASS, 30 groups (frozen included)
   * - Setup, func slow, 0.1.3 / 0.1.4 (ns)
     - +0.343 / +0.308
     - +0.343 / +0.308
   * - Hold, fast (ns)
     - +0.083
     - +0.083
   * - Worst setup through an ECO cell, slow / slow_kit (ns)
     - n/a
     - +0.709 / +0.620 (``command_address[4]`` to ``read_word[0]``)
   * - Worst hold through an ECO cell, fast (ns)
     - n/a
     - +0.120 (``m_tok_tready`` to ``u_packer.token_beat``)
   * - core_clk insertion / skew, slow (ns)
     - 2.280 / 0.518
     - 2.299 / 0.536
   * - IR drop, VDD
     - 0.196%
     - 0.196%
   * - Power, ``test=workload`` (mW)
     - 258.07
     - 258.03
   * - [frozen]
     - n/a
     - ports, pins, pin order, outline, placement kept; cells_added 314,
       cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 413

The ECO's power reads 0.04 mW below the block's: the new counter draws far
less than the run-to-run spread of the workload's activity, which the
sign-off power check takes from a simulation of each configuration's own RTL.
That spread was not measured.

Not done here: the new flops' arrival was not tuned to keep Release 1.3's
skew (see the README's open items), and the ECO's global route was not
studied with the route study, since it routes only the 413 changed nets
incrementally.

