R41: the mended RTL laid out from a clean clone
===============================================

Release 1.3's RTL, release 1.1's with six functional mends, laid out by
``make build/layout/final.gds build/layout/final.odb TOOL_THREADS=8`` on a
fresh clone of ``5696f3e`` with an empty build folder. The six mends:

* the head snoop response's readiness is registered for the state after
  each link cycle's load or take, so no request written after its stamp
  reaches the output stage ahead of it (``bwp_snoop_fifo``);
* each credit pool carries an owed count after a link reset with
  ``CREDIT_INIT`` below the credits held in the egress, and the egress
  sends only on the link's credits (``bwp_credit``, ``bwp_egress``);
* the quiet time after a core reset counts from when the word that
  ``lnk_tx`` offered through the reset has left (``bwp_snoop_fifo``,
  ``bwp_regs``);
* the copies of ``rst_link_n`` on ``core_clk`` and of ``rst_core_n`` on
  ``link_clk`` assert and release on the clock that sees them
  (``bwp_rst_cross``: the pin clears only the first flop, and the second
  samples it);
* register reads keep their acknowledge and data through a core reset
  (``bwp_regs``).

A first layout of the merged RTL, in which the copies' first flop sampled
the pin as data, stopped after global placement on two endpoints without a
constraint (``u_rst_core_in_link.meta`` and ``u_rst_link_in_core.meta``,
data pins fed by a reset port, which the reset constraints bound only at
clear pins). The copies were changed to the structure above. A second
layout, in a development clone, reached the hand-off, whose scan chain
trace stopped at a kit clock inverter (``CKINVDCx20``) that the clock-tree
step's timing repair had put on the path from ``scan_in`` to a chain's
first flop; the trace, a script of release 1.0, passes only plain buffers
and inverters. The stage before the ECO stage now replaces such inverters
on data nets by plain inverters in place (``closure/route_fixes.tcl``).

=========================  ====================  ====================
                           R40 (1.1 RTL)         R41 (1.3 RTL)
=========================  ====================  ====================
synthesized cells, flops   70,119, 15,472        71,242, 15,511
placed cells, utilization  -                     81,429, 54.6%
global route, slow func    +61.1 ps              +104.0 ps
band budgets               band 1,264 of 1,247   band 1,059 of 1,256,
                                                 field 600 of 755,
                                                 east 7,370 of 9,714
router markers, route      127                   143 (141 at the queue
                                                 macro's pin edge)
route fixes                127 markers cleared   23 clock inverters
                                                 replaced, 143 markers
                                                 cleared, 251 nets
markers after ECO          0                     0
ECO, slow func / capture   +88.2 ps              +106.8 / +107.4 ps
hold, worst                +11.2 ps              +11.5 ps (fast shift)
cells, final               88,351                89,627 (SLVT 2.9%)
=========================  ====================  ====================

Timing is the layout's own, on the ECO stage's extracted parasitics. The
global route left no overflow (801 gcell edges over the adjusted capacity,
all with free tracks). The two runs of the same commit in the development
clone and the clean clone gave the same markers, cells and timing. R42 is
the whole sign-off of this layout.
