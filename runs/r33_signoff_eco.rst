R33: whole sign-off of the ECO with proved net reuse, SIGNOFF PASS
==================================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a clean clone of
commit ``88f7e57`` with an empty build folder, started at 06:07:20, with CI
(``.ci/run`` on another fresh clone of the same commit, empty HOME) at the
lowest priority beside it for its first six minutes. The make ended with
exit status 0 after 2,573 s: sign-off passed, and every own check and the
acceptance run passed inside it.

Times (15 cores, layout at eight threads), from the files' times: synthesis
and the 1.0 layout 5.5 minutes (to 06:12:47), the ECO with its synthesis
and the GDS 3.4 (to 06:16:11), the hand-off views 1.5 (to 06:17:44), the
sign-off run 24.8 (to 06:42:35), the own checks and the acceptance run 7.6;
42.9 minutes in all. CI passed in 6 minutes 10 seconds.

Verdict::

  SIGNOFF PASS bayberry_bwp_eco1: 30 passed; not applicable: antenna,
  levels, faults, record

The checks, as the run printed them (notes left out)::

  PASS  lock         2 of 2 items passed, 3 s
  PASS  rebuilt      16 of 16 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 35 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  frozen       6 of 6 items passed, 138 s
  PASS  design       14 of 14 items passed, 138 s
  PASS  lvs          7 of 7 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 232 s
  PASS  bench        18 of 18 items passed, 298 s
  PASS  coverage     3 of 3 items passed, 323 s
  PASS  crossings    12 of 12 items passed, 387 s
  PASS  parasitics   3 of 3 items passed, 462 s
  PASS  electrical   19 of 19 items passed, 464 s
  PASS  slack        63 of 63 items passed, 464 s
  PASS  corners      14 of 14 items passed, 464 s
  PASS  rtl          6 of 6 items passed, 470 s
  PASS  macros       15 of 15 items passed, 634 s
  PASS  power        5 of 5 items passed, 636 s
  PASS  gatesim      24 of 24 items passed, 732 s
  PASS  routing      5 of 5 items passed, 774 s
  PASS  drc          3 of 3 items passed, 800 s
  PASS  ir           2 of 2 items passed, 817 s
  PASS  mutants      2 of 2 items passed, 959 s
  PASS  exceptions   3 of 3 items passed, 1457 s
  PASS  clocks       27 of 27 items passed, 1457 s
  PASS  constrained  26 of 26 items passed, 1458 s
  PASS  sdc          35 of 35 items passed, 1459 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared

``signoff/pending`` was empty. The record check wrote its 16 figures to
``runs/signoff.csv`` and compared none (``--record``).

Figures, against R31 and 1.0's whole sign-off R16
-------------------------------------------------

==========================  ================  ================  ================
Figure                      R33               R31               1.0 (R16)
==========================  ================  ================  ================
Setup, SS func              +58.8 ps          +52.1 ps          +58.8 ps
Setup, SS capture           +69.7 ps          +63.0 ps          +64.9 ps
Setup, SS shift             +337.4 ps         +339.4 ps         +357.6 ps
Hold, worst (shift, FF)     +9.2 ps           +9.2 ps           +9.3 ps
Hold, func and capture, FF  +20.1 ps          +20.3 ps          +20.3 ps
Grant loop, SS (own)        +135.7 ps         +134.7 ps         +126.0 ps
Synthesized cells           70,095            70,095            68,598
Placed cells (no fill)      89,232            89,997            86,481
Cells added, removed        6,430, 3,679      8,556, 5,040      -
Cells moved, resized        0, 76             0, 72             -
Rerouted nets               14,753            18,463            -
Power, TT workload          100.978 mW        101.041 mW        100.9 mW
Static IR drop              2.14% VDD,        2.14% VDD,        2.14% VDD,
                            2.12% VSS         2.12% VSS         2.12% VSS
Lines, branches covered     99.37%, 97.46%    99.37%, 97.46%    99.28%, 97.21%
Mutants caught              29 of 30, 19 of   29 of 30, 19 of   28 of 30, 19 of
                            20 control        20 control        20 control
Gate-level runs             24 of 24          24 of 24          24 of 24
==========================  ================  ================  ================

The ECO goals: cells_added 6,430 (at most 12,000), cells_removed 3,679
(9,500), cells_moved 0 (0), nets_rerouted 14,753 (15,000); all nine goals
passed. The grant loop row is ``make grant-paths`` on each layout (one
corner a session, flow extraction; func and capture alike). The 76 resized
cells are threshold-voltage changes in place, which change no wire.

Own checks and acceptance, inside the make
------------------------------------------

- OCC on the patched RTL, two- and four-state, entry and exit at both
  synchronizer phases: 8 of 8 passed.
- OCC on the routed netlist at SS and FF: ``occ-gate-check`` 8 of 8,
  ``occ-gate-mode-check`` 16 of 16. In all 24 runs no domain reset output
  left its high level (five synchronizer outputs watched). In three FF
  runs (``early.latest`` of the gate check and of both mode-check passes) a
  timing check tripped at the core OCC's select synchronizer's first stage
  (``u_select_sync.meta``, the ``scan_en`` synchronizer of 1.0) at
  130.34 ns, and the runs passed: the bench's settling of a first stage
  inside its window ran there for the first time (0 trips in R28 and R31).
  No first stage of a mode synchronizer or of the link OCC tripped.
- Four-state reset: control outputs known from 60 ns.
- Scan shift: 48 chains, 15,440 flops, 394 shifts.
- Clock insertion and skew, func and capture alike: SS core 310.6 / 50.9
  ps, link 244.0 / 42.4 ps; TT core 229.1 / 37.3 ps, link 182.7 / 38.4 ps;
  FF core 185.1 / 32.2 ps, link 149.7 / 35.8 ps; limits 350 and 80 ps.
- SLVT share: 2,396 of 89,232 cells, 2.7%.
- OCC synchronizer paths (E2), twelve paths a mode and corner: worst setup
  at SS +638.4 ps (link gate enable, func), worst hold at FF +36.5 ps (link
  counter clear, in func, shift and capture).
- ``mode-sync-check``: both synchronizers, each on its own fast clock.
- ``eco-layout-check``: utilization 51.99% on the 1.0 floorplan; macros,
  pins, order, keep-outs, scan, layers and the port strip (4,871 link and
  6,475 fabric port cells) on the ECO's final DEF.
- ``eco-accept``: every check at SS and FF, and the abstract against the
  GDS.

``make grant-paths`` on this clone after the run, worst setup at SS, func
and capture alike: grant loop +135.7 ps (1.0 +126.0), bucket +55.8 ps (1.0
+56.8), token flags +60.2 ps (1.0 +113.4). ``make eco-picture`` drew
``doc/layout.png`` from this layout.

After R33
---------

- The development build's ECO layout, made by ``make eco TOOL_THREADS=8``
  from the same scripts before R33 (R32's trial 4), has a final DEF and
  netlist byte-identical to R33's, so the ECO repeats exactly on a clean
  clone.
- The ``[[crossing]]`` entry for ``scan_mode`` was tried again on that
  layout (``signoff run ... --only crossings`` with a copy of the
  configuration holding a synchroniser entry from ``scan_mode`` to both
  mode synchronizers' first stages): ``fail synchroniser/scan_mode: ...
  matches no crossing that an earlier entry has not taken``, as in R21.
  Sign-off searches each mode with its case analysis, and every mode holds
  ``scan_mode`` constant (E2 keeps the 1.0 case values), so the crossing
  exists only between modes, where no search looks. The configuration has
  no such entry; ``make mode-sync-check`` (both synchronizers in the routed
  netlist, each on its own fast clock, first stage feeding only the
  second) and the OCC benches' entry and exit runs stand in.
