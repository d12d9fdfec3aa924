R16: whole sign-off of R15
==========================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--record`` at commit ``cfd7949``
with ``signoff`` 1.6d, on a fresh checkout that shares the build folder.
make laid nothing out again, rebuilt no hand-off view, and went straight to
sign-off. The pending list was empty. The run took 98 minutes, 86 of them
in sign-off (00:19 to 01:45) and 12 in the project's own checks and the
acceptance run.

============  ======  ==========================================================
Check         Result  Detail
============  ======  ==========================================================
lock          PASS    2 of 2
rebuilt       PASS    15 of 15: every committed hand-off view equals the built one
size          PASS    2 of 2
placement     PASS    4 of 4
structure     PASS    7 of 7
design        PASS    14 of 14
equiv         PASS    6 of 6, scan held off, scan outputs not compared
grid          PASS    7 of 7
crossings     PASS    12 of 12
bench         PASS    18 of 18; req 57.601, rsp 57.606 GB/s, snoop 6.22 ns
lvs           PASS    7 of 7, metal and vias traced to the cells' pins (the kit
                      has no LVS deck)
coverage      PASS    3 of 3; lines 99.28%, branches 97.21%
rtl           PASS    6 of 6
parasitics    PASS    3 of 3
electrical    PASS    19 of 19
slack         PASS    63 of 63; worst setup +58.8 ps (func, SS), worst hold
                      +9.3 ps (shift, FF)
corners       PASS    14 of 14
routing       PASS    5 of 5
macros        PASS    15 of 15
power         PASS    5 of 5; 100.9 mW on the workload at TT
gatesim       PASS    24 of 24
ir            PASS    2 of 2; 2.14% on VDD, 2.12% on VSS
drc           PASS    3 of 3 on 71 of 352 windows; 46,469 markers in the 16
                      rules that stock blocks break too, not judged
mutants       PASS    28 of 30 over all modules, 19 of 20 in control logic
exceptions    PASS    3 of 3
clocks        PASS    27 of 27; port registers within 28.1 ps of the mean,
                      clock slew 28.1 ps
constrained   PASS    26 of 26
sdc           PASS    35 of 35
goals         PASS    5 of 5, the outline 33,406 um2 among them
record        N/A     16 figures written to ``runs/signoff.csv``
============  ======  ==========================================================

Verdict::

   SIGNOFF PASS bayberry_bwp: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

The constraint audit, which sdc, constrained, exceptions and clocks share,
ran its three modes side by side from 00:39 and finished in about 66
minutes, within the twelve hours that ``patience`` allows. Its figures:
70,492 timed endpoints, 20 exceptions covering 778 endpoints, the longest
delay bound 1 ns.

Against R13 (R12's layout), setup fell from +94.4 to +58.8 ps and hold rose
from +3.5 to +9.3 ps, as R15 explains. The three surviving mutants are
``bwp_clk_mux.sv:16`` (the core mux select stuck while shift is selected),
``bwp_quota.sv:92`` (one bit of queue 23's carry) and ``bwp_regs.sv:122``
(the register port's capture condition); the bench now kills the other five
of R13's eight (see the bench commit ``c758de8``).

The project's own checks
------------------------

The same ``make signoff`` then ran ``make -k checks layout-check
strip-check accept`` on the layout. It exited 1, because the gate-level OCC
check failed at FF (R16 OCC record). Everything else passed:

================  ==========================================================
Check             Result
================  ==========================================================
OCC, RTL          pass, both OCCs, both trigger phases, earliest and latest
                  ``scan_en``, in both simulators
OCC, routed       fail: pass at SS in all four runs and at FF in the two
netlist           late-trigger runs; at FF the two early-trigger runs trip
                  the link clock gate's setup check at test entry
four-state reset  pass, control outputs known from 60 to 1,500 ns
scan shift        pass, 48 chains, 15,440 flops, 394 shifts on the final
                  netlist
clock             pass; see the table below
SLVT share        pass, 2,155 of 86,481 cells (2.5%)
floorplan, scan   pass: utilization, macros, pins, order, keep-outs,
                  chains, routing layers
port strip        pass: 3,173 link and 4,164 fabric port cells
acceptance        pass at SS and FF, and the abstract agrees with the GDS
================  ==========================================================

Clock insertion and skew (``make clock-check``, on sign-off's SPEF), from
the clock pin to every flop and macro, OCC included:

========  =======  ======  ==========  ===========  =====
Corner    Mode     Domain  Sinks       Insertion    Skew
========  =======  ======  ==========  ===========  =====
SS        func     core    13,549      310.6 ps     51.1
SS        func     link    1,871       244.0 ps     42.4
TT        func     core    13,549      229.1 ps     37.4
TT        func     link    1,871       182.7 ps     38.4
FF        func     core    13,549      185.1 ps     32.3
FF        func     link    1,871       149.7 ps     35.8
========  =======  ======  ==========  ===========  =====

Capture gave the same figures as func at every corner. The latest sink of
both fast domains is a transmit FIFO macro's clock pin.
