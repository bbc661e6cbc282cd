Control port across resets (Release 2.1)
========================================

The fault
---------

In Release 2.0 the cfg side's view of the core reset (``core_up``, the output
of a reset synchroniser on cfg_clk that clears at once) fed four places as
data: the request register, the ``cfg_ack`` register, and the enables of the
command word's and the read word's clock gates. A core reset that falls in
the setup window of a cfg_clk edge reaches each of them with its own delay,
so one edge could start or finish an access in some of them and not in the
others:

- On the edge that starts an access, the request register set while the
  command gate saw the reset: the core later carried out the previous
  command, and the master got an acknowledge for a write never done.
- On the edge that finishes it, ``cfg_ack`` rose while the request register
  held: the core repeated the access after the reset, and ``cfg_ack`` rose
  again with ``cfg_req`` low.

No zero-delay simulation shows this, since every register there sees the
same value.

Two further places where a reset's assertion reached an enable came up while
mending it: a core reset raised the core side's access signal, which opens
the read word's clock gate (the read word has no reset, and the cfg side reads
it), and a cfg reset raised the command word's load where the master still
requested (design review cases C2 and C3).

The mend
--------

Commits 5cd6d50 and b45605a (``rtl/wpe_cfg_port.sv``, ``rtl/wpe_cfg_core.sv``):

- A pending register sets on the start and clears the edge after ``cfg_ack``
  rises. In each state one register reads ``core_up``: pending while the port
  is idle, ``cfg_ack`` while an access is pending. The clock gates' enables
  read neither.
- The request to the core is pending and not ``cfg_ack``: it falls on the edge
  on which ``cfg_ack`` rises, as before, and only one of its terms changes on
  any edge.
- The command word loads on every idle edge on which the master requests,
  the read word on every edge that sees the acknowledge while ``cfg_ack`` is
  low.
- On the cfg side a live register clears first in a cfg reset, gating the
  start and the command load; pending's reset waits for live, and
  ``cfg_ack``'s for pending. On the core side a running register does the
  same for the access signal and the request register, so a request still up
  when a core reset ends is carried out on the second core_clk edge after the
  release, one later than before.

The test
--------

``tb/unit/port_tb.sv`` (``make unit-port``, in ``make units`` and in CI's units
part) runs three copies of the control path in step: copy a with the reset
0.1 ns before edge E, copy b 0.1 ns after it, and copy c as copy a but with
one register of the cfg side taken from copy b on edge E (the request
register, ``cfg_ack``, the command word or the read word). The core reset
falls at each of 26 edges from two before the request of a write of CTRL or a
read of STAGED[0] on, and then a cfg reset in its place. Each copy is judged
against the table of control accesses across resets, and counts every rise of
the loads and the request during a reset. Three clock pairs run side by side:
rated (cfg_clk 20 ns, core_clk 6.4 ns), core_clk at a third of cfg_clk
(60 ns), and cfg_clk at a fifth of its rate (100 ns).

Results in both simulators, 780 cases (260 at each clock pair):

============================================ ============================ ========
Design                                       Registers differing at E     Errors
============================================ ============================ ========
Before the mend (commit cd932ca's port and   10 at each pair              972
core side, with ``UNIT_DEFINES=PORT_TB_BEFORE``)
First mend, core side as before (commit      4 at each pair               2,340
5cd6d50's port)
Both mends (commit b45605a on)               4 at each pair               0
============================================ ============================ ========

Before the mend, the split copies fail in both forms of the fault at each
clock pair: the stale command (the core carries out a write of STAGED[0]
after the reset in place of the requested access, and STAGED[0] then reads
``0a000123``), and the repeat (acknowledged before the reset, carried out
again after it, with ``cfg_ack`` rising while ``cfg_req`` is low). Most of
the 972 errors, and all 2,340 of the first mend's, are rises of a load or the
request during a reset. To run the test on the design before the mend, take a
checkout of cd932ca, copy in ``tb/unit/port_tb.sv``, ``tb/unit/port.f`` and
``tools/unit.mk``, and run ``make unit-port UNIT_DEFINES=PORT_TB_BEFORE``.

The bench's twelve runs pass on the mended RTL (``make bench``), as do the
control unit test and the other unit tests (``make units``). The mended RTL
is laid out in runs 13 and 14 (``runs/port_layout.rst``); in run 14 the
sign-off crossings group passes with the request crossing from the pending
register gated by ``cfg_ack``, and ``cfg_ack``'s own entry.

Not covered: metastability of the one register that samples the core's reset
state (design review C4, accepted by reasoning), and a cut-off request whose
command the next request replaces when core_clk runs slower than about three
sevenths of cfg_clk (C5, open; the split test waits out the core's
synchroniser before its next request).
