R11: whole sign-off of R10
==========================

``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--record`` at commit ``0c54fbd``
on the layout of R10, with ``signoff`` 1.6d. The bench was still that of
R09, so the mutant figure is the old one. The run was stopped after 49
minutes, while the constraint audits of the three modes were still
running, to start the next layout's sign-off: sdc, constrained,
exceptions, clocks, goals, levels, faults and record did not report, and
the project's own checks did not run.

============  ======  ==========================================================
Check         Result  Detail
============  ======  ==========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2
placement     PASS    4 of 4
structure     PASS    7 of 7, with the listed constant outputs and unread inputs
bench         PASS    18 of 18
grid          PASS    7 of 7
equiv         PASS    6 of 6, scan held off, scan outputs not compared
crossings     PASS    12 of 12
coverage      PASS    3 of 3
rtl           PASS    6 of 6
lvs           FAIL    only the pending row of R09's short, under which nothing
                      failed
parasitics    FAIL    only its stale pending row: every loaded net annotated
electrical    FAIL    only the stale rows: no slew miss, a buffer at every port
slack         FAIL    62 of 63: hold in shift mode at FF, -1.7 ps from
                      ``lnk_rx_data[250]`` to ``u_rx_fifo.g_input_reg``; 9 of
                      32,570 endpoints miss, by 7.0 ps in all
corners       PASS    14 of 14
power         FAIL    only the stale row
macros        PASS    15 of 15
ir            FAIL    only the stale row; static drop 2.14% on VDD and 2.12% on
                      VSS (at most 3%), at 101 mW, with the M9 pin shapes as
                      supplies
routing       FAIL    only the two stale rows of R09's markers
gatesim       PASS    24 of 24
drc           PASS    3 of 3 on 71 of 352 windows; 47,189 markers in the 16
                      rules that stock blocks break too, not judged
mutants       OPEN    19 of 30 (the bench of R09)
============  ======  ==========================================================

The layout fixes of R10 cleared every layout miss of R09. What remained
was a hold miss of 1.7 ps in shift mode at FF, on nine link input ports.
In shift mode every port counts from ``scan_clk`` at the register nearest
the mean arrival of the whole scan clock tree, a core register at
0.167 ns. The link OCC lies three buffers further down the scan clock's
tree than the core OCC, so the link port registers are clocked at about
0.202 ns, and a path of a port buffer, the enable AO32 and one hold buffer
fell short:

::

   0.1674 ^ u_snoop_match.entry_line[31]$_DFFE_PP_/CLK   (reference)
   0.1694 v lnk_rx_data[250] (in)
   0.2141 v u_rx_fifo.g_input_reg.in_data[250]$_DFFE_PP_/D
   0.2158   data required time (clock 0.2016, uncertainty, hold)
  -0.0017   slack (VIOLATED)

The layout session had the same path at +7.9 ps. It picks the reference
register over both corners at once, while sign-off picks it for each
corner alone. The ECO now repairs hold to a 15 ps margin (R12).
