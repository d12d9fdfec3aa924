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

Tests of the mends
------------------

Each case was run on the RTL of ``266d309`` (release 1.1's) with the new
bench first, then on the mended RTL (two-state bench, ``+period_ns=1.111``):

=====================  ==================================  ==================
Case                   1.1 RTL                             mended RTL
=====================  ==================================  ==================
``snoop_stamp``        FAIL: each response passed by one   PASS
                       later read (2 errors)
``credit_reset``       FAIL: each pool overdrawn at the    PASS, exactly 4
                       fifth request (32 posted writes     sent, CREDIT_AVAIL
                       on 4 credits)                       reads 0
``held_word``          FAIL: tag 0 sent twice, the held    PASS
                       read's data given to the new read,
                       17 posted writes on 16 credits
``cfg_read_reset``     FAIL: 28 of 120 reads acknowledged  PASS, 0 wrong
                       with 0x0000_0000
=====================  ==================================  ==================

The reset copies cannot fail in a zero-delay simulation. ``make
reset-reach`` on the synthesized netlists, in functional mode:

.. code-block:: text

   1.1 RTL (266d309):
   clear  u_rst_core_in_link.released.RESETN   link_clk   FAIL: asynchronous clear or set in another domain
          then asynchronously 1265 data pins of link_clk
   clear  u_rst_link_in_core.released.RESETN   core_clk   FAIL: asynchronous clear or set in another domain
          then asynchronously 778 data pins of core_clk
   RESET REACH FAIL: 2 endpoints outside the rule

   mended RTL:
   clear  u_rst_core_in_link.meta.RESETN       link_clk   synchronizer first stage
          then asynchronously 1 data pins of link_clk
   clear  u_rst_link_in_core.meta.RESETN       core_clk   synchronizer first stage
          then asynchronously 1 data pins of core_clk
   RESET REACH PASS: each reset reaches another domain only at a synchronizer's first stage

Sign-off's crossing check passed on both: 14 of 14 on a DEF written from
each synthesized netlist alone (1.1 and the mended RTL, before the held-word
entry was added), and 13 of 13 on the mended layouts (R42, R45). Its reset
scheme judges where the pin lands, so it does not tell the two apart. R45 lists ``reset/rst_core_n 8
crossings`` and the new entry ``synchroniser/u_snoop_fifo.held_offer_n 1
crossings``.
