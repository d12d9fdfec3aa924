R15: where the cells after synthesis go
=======================================

``make cell-budget`` (``scripts/cell_budget.tcl``) reads every stage DEF of
a layout and sorts each instance by the step that made it, from the name
prefix that each step gives its cells, or from its connectivity where the
name says nothing. It fails on a missing stage DEF (tried once by hand on a
copy without ``cts.def``). It ran on R15 at commit ``c6dac34`` in 94 s,
and on R12's kept layout for the comparison.

Synthesis reports 68,622 cells, the 24 SRAM macros included; the layout
counts cells without macros, taps and fill. R15 ends with 86,481, so the
layout adds 17,883 cells. Taps and end caps (3,535) and fill (389,841) are
counted in neither figure.

Breakdown
---------

==========================================  ========  ========  =============================
Cause                                       R12       R15       Stage
==========================================  ========  ========  =============================
hold buffers                                6,980     7,318     clock tree 4,719, global
                                                                route 1,165, ECO 1,434 (R15)
repair in timing-driven global placement    4,988     5,036     placement (813 of them are
                                                                the scan_en tree)
port buffers (1,389 inputs, 1,244 outputs)  2,633     2,633     placement
tie cells, one per pin                      1,363     1,363     placement
buffers behind tie cells at macro pins      128       128       placement
setup repair                                691       746       placement 444, clock tree
                                                                207, global route 95 (R15)
clock tree buffers                          717       717       clock tree
SRAM clock pin buffers                      44        44        clock tree
slew and capacitance repair                 45        47        placement
logic rebuilt by setup repair               8         8         placement
scan output gates, less the drivers they    0         0         placement
replaced
synthesis cells removed by repair           -161      -157
sum                                         17,436    17,883
==========================================  ========  ========  =============================

The clock tree has no inverters. Its 761 buffers are 583 behind OCC A and
26 at the core SRAM clock pins, 85 behind OCC B and 18 at the link SRAM
clock pins, 14 and 13 from ``core_clk`` and ``link_clk`` to their OCCs, 15
from ``scan_clk`` to the three clock muxes, and 7 for the register port.

Neither the database nor the logs record the mode and corner behind a hold
buffer, so the script sorts each one by what it sits between. Of R15's
7,318:

=============================================  =====  ======  ====  =====
Path                                           Clock  Global  ECO   Total
                                               tree   route
=============================================  =====  ======  ====  =====
link input ports to link registers             1,214  71      579   1,864
fabric input ports to core registers           1,274  137     483   1,894
register-port inputs to cfg registers          640    249     0     889
scan and reset inputs                          53     18      60    131
link registers to FIFO macros                  1,086  187     20    1,293
core registers to macros                       142    14      40    196
core registers to output ports                 245    416     12    673
scan chains, register to scan input            64     73      240   377
other                                          1      0       0     1
=============================================  =====  ======  ====  =====

Matched with R13's sign-off slack on the pins that they feed (R12's
layout), the input-port buffers are tightest in shift mode at FF, the
macro and output-port ones in func and capture at FF, and the scan-chain
ones in shift at FF.

Dominant cause
--------------

Hold buffers are the largest cause, and the link and fabric inputs, tightest
in shift mode at FF, carry about half of them: 3.2 buffers on each of the
578 link inputs and 2.7 on each of the 710 fabric inputs (R15; 2.6 and 2.1
in R12). The tester holds an input 0 ps after ``scan_clk``, and the budget
counts from the mean clock arrival at the registers. The insertion
delay itself cancels: at FF ``scan_clk`` reaches its registers at a mean
of 180.7 ps (R13), and the port registers sit within a few picoseconds of
it (link +6.1 ps, fabric -1.0 ps, register port +1.2 ps).

What remains is the reference register's early arrival against the port
register's late arrival, with no common-path credit between them: 25 to
33 ps, of which 24 to 27 ps is the 5% early and late derate on two clock
paths of about 180 ps. With 8 ps of hold uncertainty and 2 to 7 ps of hold
time, a port path must take 35 to 49 ps, and the port buffer, the scan
mux and the wire take 27 to 41 ps. This is R12's ``lnk_rx_data[0]`` at FF
in shift mode, from a session of our own on R12's ECO parasitics::

   165.8 v input external delay          (reference register, early)
   180.5 v input759/Y (BUFx2)
   193.0 v _072575_/Y (AO32x1)           (scan mux of the port register)
   204.8 v hold14590/Y (BUFx2)
   217.3 v hold14591/Y (BUFx2)
   ...
   197.5 ^ in_data[0]/CLK                (port register, late)
     8.0   clock uncertainty
     7.8   library hold time
    17.1   slack (MET)

The derate, the uncertainty and the tester's hold are the specification's
and the sign-off method's, and stay. The link registers stand 6 ps later
than the fabric ones because the ``scan_clk`` branch reaches OCC B's mux at
121 ps and OCC A's at 61 ps; only shift mode uses that branch.

Recovery
--------

None of the following was tried in this closure, because each needs a new
layout and a whole sign-off; they are the next recovery steps. The savings
are estimates from R12's sign-off slacks and overlap.

* Hold cells. The dont-use list bars the kit's HB1 to HB4 delay cells along
  with the other ``*xp*`` cells. At FF an HB4 gives about 46 ps, three
  BUFx2, in the area of one BUFx4. Freeing them for hold repair alone would
  save about 2,400 to 2,800 cells; their weak drive is untried.
* Over-repair. At global route in R12 the hold repair found one endpoint
  under its 5 ps margin and still inserted 1,173 buffers, and many buffers
  sit on paths that sign-off puts far from the margin (output ports with
  +44 to +62 ps). R15's clock-tree and global-route stages put 889 buffers on the 50
  register-port inputs, whose hold slack at sign-off is about +240 ps at FF
  (make accept, R15); why those stages saw them short was not traced
  (R12 had 101 there). With
  the hold repair run on the timing that sign-off sees (R15), removing the
  spare buffers before the ECO's repair would save about 2,200 to 2,900
  cells.
* Bringing ``scan_clk`` to OCC B's mux as early as to OCC A's would save
  about 230 to 550 link-port buffers.

R12 against R10
---------------

R12's ECO, at a 15 ps margin, added 1,261 cells more than R10's at 5 ps.
R10's database was not kept, so they cannot be matched one by one. Of
R12's 1,868 ECO buffers, 1,215 sit on input-port paths, 592 on scan chains
and 61 elsewhere: the margin was raised for the port paths, and bought the
scan-chain buffers too. In R15 the ECO works on the timing that sign-off
sees and repairs to 10 ps; it added 1,434.
