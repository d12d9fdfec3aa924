R23: the reset synchronizers' bypass at test entry, and the ECO with its fix
============================================================================

R22's routed-netlist OCC check failed at FF in both early-phase runs, on a
timing check of the core domain's watched leaf flop at 20.35 ns. We reran
that run (FF, early phase, earliest ``scan_en``) on R22's netlist and SDF
with a probe on ``u_rst_core.u_bypass_ao`` and on the leaf flop
``u_tracker.free_map[163]``::

  20.0620 rstY=1 A1=1 A2=0 B1=1 B2=0 | D=x SE=0 CLK=0
  20.0972 rstY=0 A1=1 A2=0 B1=1 B2=0 | D=x SE=0 CLK=0
  20.1180 rstY=0 A1=1 A2=1 B1=1 B2=0 | D=x SE=0 CLK=0
  20.1559 rstY=1 A1=1 A2=1 B1=1 B2=0 | D=x SE=0 CLK=0
  20.3476 rstY=1 A1=1 A2=1 B1=1 B2=0 | D=1 SE=0 CLK=0
  20.3532 rstY=1 A1=1 A2=1 B1=1 B2=0 | D=1 SE=0 CLK=1
  ERROR: ... u_occ_core: timing check violation at u_tracker.free_map[163]$_SDFFE_PP1P_ at 20.3532 ns

The bypass mux is an AO22: ``rst_in_n & scan_mode | released & scan_mode_n``.
Both data inputs are high (the bench holds the reset pins inactive and the
synchronizer has released), so the output should stay high when
``scan_mode`` rises. In the routed netlist, though, ``scan_mode`` reaches
A2 through the port buffer and three inverters and its inverse reaches B2
through two, so B2 falls 56 ps before A2 rises, and the domain reset goes
low from 20.097 to 20.156 ns. The synchronously reset flops then take their
reset value a few ps before a core edge that the gate still passes during
the mode synchronizer's latency, which trips the leaf flop's setup check.
In the RTL's gate order the same gap opens at test exit instead, where A2
falls before B2 rises. The hazard is in all five reset synchronizers, and a
real domain would see a runt reset while its clock runs. It was not seen
on R21's layout, which lacked the two mode buffers: their load changed the
scan_mode tree's delays.

Fix
---

The bypass becomes an AO222 with the consensus term ``rst_in_n &
released`` (``eco/rtl.patch``). With both inputs high the third term holds
the output high whatever the skew between the select and its inverse, and
the function is unchanged. The ECO script replaces the five cells in place
with the patched cell of the same threshold voltage, on the same nets, as
``eco1_<name>``; the old cells are listed as removed 1.0 cells and in the
frozen exceptions. The netlist OCC bench now also fails any change of a
reset synchronizer's output away from high while every reset pin is
inactive (``eco/tests.patch``).

That watch, on R22's netlist at FF with the earliest ``scan_en``, fails in
both phases::

  early: u_rst_core went to 0 at 20.0972 ns, u_rst_link at 20.1664 ns,
         u_rst_core_in_link at 20.1666 ns; 4 errors with the leaf flop
  late:  the same three domains; 3 errors

The ECO run
-----------

``eco/eco.tcl`` at commit ``1a5ceed`` on the R15 database that the R22
session had built, run by its command outside make, because that build
folder's 1.0 stage stamps had been disturbed by R22's make. The patched RTL
was synthesized again (70,069 cells). The hand-off views, the frozen
exceptions and ``doc/layout.png`` of commit ``0ded405`` come from this run.

=========================  ==============  ==============
Figure (ECO's own report)  R23             R22's layout
=========================  ==============  ==============
Cone gates added           8,186           8,154
New registers              4               4
Reset bypass cells added   5               0
Repair buffers added       521             482
1.0 cells removed          5,035           5,032
1.0 cells moved            0               0
Nets routed by the ECO     12,598          12,456
Router markers             0               0
Setup, func                +49.7 ps        +39.5 ps
Setup, capture             +49.7 ps        +39.9 ps
Hold, shift                +10.0 ps        +9.9 ps
=========================  ==============  ==============

R22's column is the ``make eco`` run at ``843ffcd`` as R20's record gives
it; the ECO's own report comes from its own extraction, not sign-off's.
R23 also gave 74 1.0 gates a faster threshold voltage in place. The ECO took
about 5.5 minutes (patch 10 s, wire 23 s, repair 84 s, route 118 s, finish 89 s).

Own checks on this layout, with the patched tests and the ECO's own
parasitics, in a separate check folder:

- ``occ-gate-check``: 8 of 8 passed (SS and FF, both phases, both enable
  times), no change on any of the five reset outputs.
- ``occ-gate-mode-check``: 16 of 16 passed (test entry, exit and a second
  entry with ``scan_mode`` placed before and after the mode synchronizer's
  edge, SS and FF, both phases, both enable times).

The same two checks with the patched tests on the 1.0 layout (R15's
netlist and parasitics) fail every run, 8 of 8 and 16 of 16, first on the
new reset watch: at SS and FF, in both phases, ``u_rst_core``,
``u_rst_link`` and ``u_rst_core_in_link`` go low at each test entry (at
20.19 ns, SS, in the first check; at 30.02 and 460.00 ns, FF, at the two
entries of the mode check) and at no test exit. The cfg domain and
``u_rst_link_in_core`` do not. 1.0's own OCC check, which had no such
watch, passed at SS with the same pulses.

Not run on this layout: the sign-off command and the other own checks.
R24 is the whole ``make signoff`` of commit ``328880c`` from a clean clone.

Later: R24, the whole sign-off of this fix, failed crossings. The AO222's
consensus term holds no ``scan_mode``, so in functional mode the raw reset
pin reaches the domain past its synchronizer. R25 uses an AO21 instead
(``runs/r24_signoff_eco_ao222.rst``).
