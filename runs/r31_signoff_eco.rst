R31: whole sign-off of the ECO that keeps the grant loop's margin
=================================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a clean clone of
commit ``5f011c2`` with an empty build folder, started at 03:54, with CI
(``.ci/run`` on another fresh clone of the same commit, empty HOME) at the
lowest priority beside it for its first seven minutes. The make ended with
exit status 0: sign-off's verdict was OPEN, which exits 0, and every own
check and the acceptance run passed inside it.

Times (15 cores, layout at eight threads): synthesis and the 1.0 layout 6.0
minutes (to 04:00:24), the ECO with its synthesis and the GDS 3.4 (to
04:03:49), the hand-off views 2.5 (to 04:06:21), the sign-off run 26.1 (to
04:32:26), the own checks and the acceptance run 12.4; 50.5 minutes in all.
CI passed in 6 minutes 50 seconds.

Verdict::

  SIGNOFF OPEN bayberry_bwp_eco1 (not signed off): 29 passed; open: goals;
  not applicable: antenna, levels, faults, record

The one open item is the ECO's own target of rerouted nets, in
``signoff/pending``: nets_rerouted 18,463 against at most 15,000.

Figures, against R28 and 1.0's whole sign-off R16
-------------------------------------------------

==========================  ================  ================  ================
Figure                      R31               R28               1.0 (R16)
==========================  ================  ================  ================
Setup, SS func              +52.1 ps          +52.1 ps          +58.8 ps
Setup, SS capture           +63.0 ps          +63.0 ps          +64.9 ps
Setup, SS shift             +339.4 ps         +339.4 ps         +357.6 ps
Hold, worst (shift, FF)     +9.2 ps           +9.2 ps           +9.3 ps
Hold, func and capture, FF  +20.3 ps          +20.3 ps          +20.3 ps
Grant loop, SS (own)        +134.7 ps         +114.2 ps         +126.0 ps
Synthesized cells           70,095            70,095            68,598
Placed cells (no fill)      89,997            89,997            86,481
Cells added, removed        8,556, 5,040      8,556, 5,040      -
Cells moved, resized        0, 72             0, 0              -
Rerouted nets               18,463            18,463            -
Power, TT workload          101.041 mW        101.039 mW        100.9 mW
Static IR drop              2.14% VDD,        2.14% VDD,        2.14% VDD,
                            2.12% VSS         2.12% VSS         2.12% VSS
Lines, branches covered     99.37%, 97.46%    99.37%, 97.46%    99.28%, 97.21%
Mutants caught              29 of 30, 19 of   29 of 30, 19 of   28 of 30, 19 of
                            20 control        20 control        20 control
Gate-level runs             24 of 24          24 of 24          24 of 24
==========================  ================  ================  ================

The grant loop row is ``make grant-paths`` on each layout (one corner a
session, flow extraction; func and capture alike). The 72 resized cells are
the grant loop's threshold-voltage changes of R30, which change no wire;
sign-off's frozen check passed 6 of 6 with them. Every other figure of
``runs/signoff.csv`` equals R28's but the power, 2 uW more.

Own checks and acceptance, inside the make
------------------------------------------

- OCC on the patched RTL, two- and four-state, entry and exit at both
  synchronizer phases: passed.
- OCC on the routed netlist at SS and FF: ``occ-gate-check`` 8 of 8,
  ``occ-gate-mode-check`` 16 of 16; in all 24 runs no domain reset output
  left its high level and no timing check tripped at a synchronizer's
  first stage.
- Four-state reset: control outputs known from 60 ns.
- Scan shift: 48 chains, 15,440 flops, 394 shifts.
- Clock insertion and skew, func and capture alike: SS core 311.2 / 51.4
  ps, link 244.1 / 42.5 ps; TT core 229.5 / 37.7 ps, link 182.7 / 38.4 ps;
  FF core 185.6 / 32.6 ps, link 149.7 / 35.8 ps; limits 350 and 80 ps.
- SLVT share: 2,465 of 89,997 cells, 2.7%.
- OCC synchronizer paths (E2), in func, shift and capture alike: worst
  setup at SS +638.5 ps (link gate enable), worst hold at FF +36.3 ps (link
  counter clear), R26's twelve figures.
- ``mode-sync-check``: both synchronizers, each on its own fast clock.
- ``eco-layout-check``: utilization 51.99% on the 1.0 floorplan; macros,
  pins, order, keep-outs, scan, layers and the port strip (4,874 link and
  6,545 fabric port cells) on the ECO's final DEF.
- ``eco-accept``: every check at SS and FF, model within 2.6 ps of the flat
  block at SS and 2.1 ps at FF, and the abstract against the GDS.

``make grant-paths`` on this clone after the run, worst setup at SS, func
and capture alike: grant loop +134.7 ps (1.0 +126.0), bucket +56.2 ps (1.0
+56.8), token flags +63.1 ps (1.0 +113.4, from a rate register).
