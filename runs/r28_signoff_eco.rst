R28: whole sign-off of the ECO with every own check inside make
================================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a clean clone of
commit ``ebf1472`` with an empty build folder, started at 02:39. It repeats
R26 with ``aa1201b``, which moved the mode synchronizers' check out of the
sub-make that carries the ECO's check settings. The make ran to its end
with exit status 0: the sign-off command's verdict was OPEN, which exits 0,
and every own check and the acceptance run passed inside the same make,
with no stage rebuilt.

Times on this machine (15 cores, layout at eight threads): synthesis and
the 1.0 layout 5.3 minutes (02:39:25 to 02:44:46), the ECO with its
synthesis and the GDS 3.2 minutes, the hand-off views 2.2 minutes, the
sign-off run 25.5 minutes (02:50:12 to 03:15:45), the own checks and the
acceptance run 11 minutes; 47 minutes in all. The layout tools ran much
faster than in R26 on the same committed files, which gave the same
results.

Verdict::

  SIGNOFF OPEN bayberry_bwp_eco1 (not signed off): 29 passed; open: goals;
  not applicable: antenna, levels, faults, record

Every figure of ``runs/signoff.csv`` equals R26's (the file written by the
``--record`` run is identical), so the figures of ``runs/r26_signoff_eco.rst``
stand for R28: setup +52.1 ps (func, SS), +63.0 ps (capture), +339.4 ps
(shift); hold +9.2 ps (shift, FF), +20.3 ps (func and capture, FF); 89,997
placed cells; cells_added 8,556, cells_removed 5,040, cells_moved 0,
cells_resized 0; nets_rerouted 18,463 (open, at most 15,000); 24 of 24
gate-level runs; mutants 29 of 30 and 19 of 20 with the same two survivors.

Own checks and acceptance, inside the make
------------------------------------------

- OCC on the patched RTL, two- and four-state, entry and exit at both
  synchronizer phases: passed, 8 and 16 runs.
- OCC on the routed netlist at SS and FF: ``occ-gate-check`` 8 of 8,
  ``occ-gate-mode-check`` 16 of 16; in all 24 runs no domain reset output
  left its high level, and no timing check tripped at a synchronizer's
  first stage in either OCC.
- Four-state reset (``xcheck``): control outputs known from 60 ns.
- Scan shift: 48 chains, 15,440 flops, 394 shifts.
- Clock insertion and skew, func and capture: SS core 311.2 / 51.4 ps,
  link 244.1 / 42.5 ps; TT core 229.5 ps; FF core 185.6 ps; all within
  350 and 80 ps.
- SLVT share: 2,420 of 89,997 cells, 2.7%.
- OCC synchronizer paths (E2), in func, shift and capture alike: worst
  setup at SS +638.5 ps (link gate enable), worst hold at FF +36.3 ps
  (link counter clear); the same twelve figures as R26.
- ``mode-sync-check``: both synchronizers, each on its own fast clock.
- ``eco-layout-check``: utilization 51.99% on the 1.0 floorplan; macros,
  pins, order, keep-outs, scan, layers and the port strip (4,874 link and
  6,545 fabric port cells) on the ECO's final DEF.
- ``eco-accept``: every check at SS and at FF, and the abstract against
  the GDS.

Where the rerouted nets come from
---------------------------------

``eco/net_changes.py`` on the 1.0 and the ECO's final DEF of this run:

===================================  ======
Nets                                 Count
===================================  ======
new (cone gates, buffers, bypass)    8,638
removed with the 1.0 gates           5,060
1.0 nets with other pins             3,754
1.0 nets rewired only                1,034
in all                               18,486
===================================  ======

Sign-off counts 18,463. The cone copy's own nets and the 1.0 nets whose
pins it changes make 17,452 of them; the 1,034 nets that the router moved
beside the patch are not enough to reach the target of 15,000 even if
none moved.

The grant loop on R28's layout
------------------------------

``make grant-paths`` on this clone after the run gave R25's figures: the
grant loop +114.2 ps at SS in func and capture against 1.0's +126.0. Its
worst path starts at ``u_credit.pool_ge1[1]`` and ends at
``u_sched.gnt_tag``. Timed through the same cells on both layouts, it is
17.6 ps slower on 1.1's with no cell and no load changed: the OR3 that
drives ``gnt_tag`` and four other grant flops went from 12.8 to 15.5 fF
(its net is among the 1,034 that the router moved), and the flop's output
and the next NAND gained 0.5 and 0.8 fF of coupling to new wires beside
them. R30 restores the loop's margin.
