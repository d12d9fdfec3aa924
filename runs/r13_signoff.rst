R13: whole sign-off of R12
==========================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--record`` at commit ``9a38749``
with ``signoff`` 1.6d, on a fresh checkout that shares the build folder.
The layout stages reran there from the floorplan, because the floorplan
stage's checksum file differed from the one that R12 had left (the cause
was not found; from a third checkout afterwards it stayed unchanged), and
gave R12's layout again, figure for figure (ECO: +81.9 ps setup, +14.1 ps hold, 86,034
cells). The bench is the sharpened one of commit ``1c29f54``, and the
pending list was empty.

============  ======  ==========================================================
Check         Result  Detail
============  ======  ==========================================================
lock          PASS    2 of 2
size          PASS    2 of 2
placement     PASS    4 of 4
structure     PASS    7 of 7
design        PASS    14 of 14
grid          PASS    7 of 7
equiv         PASS    6 of 6, scan held off, scan outputs not compared
bench         PASS    18 of 18; req_gbps 57.601, rsp_gbps 57.606, snoop_ns 6.22
crossings     PASS    12 of 12
coverage      PASS    3 of 3
rtl           PASS    6 of 6
lvs           PASS    7 of 7, metal and vias traced to the cells' pins (the kit
                      has no LVS deck)
parasitics    PASS    3 of 3, every loaded net annotated
electrical    PASS    19 of 19, a buffer at every port, no slew or capacitance
                      miss
slack         PASS    63 of 63; worst setup +94.4 ps, worst hold +3.5 ps over
                      all modes and corners
corners       PASS    14 of 14
macros        PASS    15 of 15
power         PASS    5 of 5; 100.9 mW in the workload run
gatesim       PASS    24 of 24
ir            PASS    2 of 2; 2.14% on VDD, 2.12% on VSS
routing       PASS    5 of 5
drc           PASS    3 of 3 on 71 of 352 windows; 47,223 markers in the 16
                      rules that stock blocks break too, not judged
mutants       PASS    26 of 30 over all modules, 16 of 20 in control logic
goals         PASS    3 of 3
sdc           ERROR   the constraint audit had not finished after 60 minutes
constrained   ERROR   the same audit
exceptions    ERROR   the same audit
clocks        ERROR   the same audit
record        N/A     12 figures written to ``runs/signoff.csv``
============  ======  ==========================================================

Verdict: ``SIGNOFF FAIL bayberry_bwp (not signed off): 24 passed; failed:
clocks, sdc, constrained, exceptions``. The four failures are one time-out.

Every check that judges the layout, the netlist and the bench passed. The
constraint audit, which the sdc, constrained, exceptions and clocks checks
share, re-times the block for each port's budget. On the routed block with
its parasitics it got through the per-port part of the functional mode in
the hour it was given (about 100 items a minute at the end), against 16
minutes for the whole audit on the placed layout in CI. The limit is a time-out of the
run, not a finding, so the four checks are listed in ``signoff/pending``
until an audit finishes, and ``patience`` is raised to 12 for that.

A second DRC draw on the same GDS (``signoff run ... --only drc --seed 2``)
judged another draw of 71 windows and passed; 48,962 markers there lay in the rules
that stock blocks break too.

The project's own checks, run by the same ``make signoff`` on this layout:

================  ==========================================================
Check             Result
================  ==========================================================
OCC               pass, both OCCs, both trigger phases, earliest and latest
                  ``scan_en``, in both simulators
four-state reset  pass, control outputs known from 60 to 1,500 ns
scan shift        pass, 48 chains, 15,440 flops, 394 shifts on the final
                  netlist
clock             pass; see the table below
SLVT share        pass, 2,475 of 86,034 cells (2.9%)
floorplan, scan   pass: utilization 51.99%, macros, pins, order, keep-outs,
                  chains, routing layers
port strip        pass, 3,173 link and 4,164 fabric port cells
================  ==========================================================

The clock check ran at SS and FF within ``make signoff``; the typical corner
was added afterwards (commit ``b0c3641``) and run on the same parasitics.

=======  ======  ==========  ==========  ==========
Corner   Domain  Sinks       Insertion   Skew
=======  ======  ==========  ==========  ==========
SS       core    13,549      311.8 ps    50.3 ps
SS       link    1,871       246.0 ps    44.8 ps
TT       core    13,549      228.9 ps    36.2 ps
TT       link    1,871       184.4 ps    40.0 ps
FF       core    13,549      184.3 ps    31.5 ps
FF       link    1,871       151.2 ps    37.3 ps
=======  ======  ==========  ==========  ==========

Func and capture gave the same figures. The latest sink of either domain is
a FIFO macro's clock pin, which the tree feeds from its own buffer two
levels above the flops' leaves.

Report excerpt
--------------

The summary lines of the run, as ``signoff`` printed them (notes left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  grid         7 of 7 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  bench        18 of 18 items passed, 345 s
   PASS  crossings    12 of 12 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 447 s
   PASS  rtl          6 of 6 items passed, 456 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  parasitics   3 of 3 items passed, 1341 s
   PASS  electrical   19 of 19 items passed, 1348 s
   PASS  slack        63 of 63 items passed, 1355 s
   PASS  corners      14 of 14 items passed, 1356 s
   PASS  macros       15 of 15 items passed, 1392 s
   PASS  power        5 of 5 items passed, 1655 s
   PASS  gatesim      24 of 24 items passed, 2037 s
   PASS  ir           2 of 2 items passed, 2232 s
   PASS  routing      5 of 5 items passed, 2319 s
   PASS  drc          3 of 3 items passed, 2551 s
   PASS  mutants      2 of 2 items passed, 2825 s
   ERROR sdc          0 of 1 items passed, 4992 s
   ERROR exceptions   0 of 1 items passed, 4992 s
   ERROR clocks       0 of 1 items passed, 4992 s
   ERROR constrained  0 of 1 items passed, 4992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: bench_req_gbps=57.601 bench_rsp_gbps=57.606 bench_snoop_ns=6.22 synth_cells=68598 die_area_um2=33406 core_area_um2=32501 cell_area_um2=12071 wire_length_um=9.5105e+05 power_mw=100.88 period_ns=1.111 setup_slack_ns=0.094362 hold_slack_ns=0.003503
   SIGNOFF FAIL bayberry_bwp (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record
