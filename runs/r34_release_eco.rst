R34: release run of release 1.1
===============================

``signoff run signoff/bayberry_bwp_eco1.toml --release --out
build/signoff/release -j 8`` in R33's clone at commit ``88f7e57``, on R33's
build folder, started at 06:55 right after R33's make had ended, with
``runs/signoff.csv`` as R33's ``--record`` had written it (the only change
in the clone, committed afterwards with R33's record). So it judged R33's
ECO layout and the hand-off views that R33's ``make signoff`` had built. A
release run applies the release bars, runs every check, fails on any open
item, and compares its figures with the record. ``make grant-paths`` and
``make eco-picture`` ran in the same clone beside it for its first five
minutes; neither writes a file that sign-off reads. It took 1,339 s.

Verdict::

  SIGNOFF PASS bayberry_bwp_eco1: 31 passed; not applicable: antenna,
  levels, faults

The checks, as the run printed them (notes left out)::

  PASS  rebuilt      16 of 16 items passed, 3 s
  PASS  lock         2 of 2 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 36 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  design       14 of 14 items passed, 129 s
  PASS  grid         7 of 7 items passed, 168 s
  PASS  frozen       6 of 6 items passed, 171 s
  PASS  lvs          7 of 7 items passed, 228 s
  PASS  rtl          6 of 6 items passed, 247 s
  PASS  crossings    12 of 12 items passed, 282 s
  PASS  parasitics   3 of 3 items passed, 337 s
  PASS  electrical   19 of 19 items passed, 338 s
  PASS  corners      14 of 14 items passed, 338 s
  PASS  slack        63 of 63 items passed, 339 s
  PASS  bench        18 of 18 items passed, 359 s
  PASS  coverage     3 of 3 items passed, 370 s
  PASS  macros       15 of 15 items passed, 440 s
  PASS  power        5 of 5 items passed, 663 s
  PASS  routing      5 of 5 items passed, 738 s
  PASS  gatesim      24 of 24 items passed, 804 s
  PASS  ir           2 of 2 items passed, 816 s
  PASS  drc          3 of 3 items passed, 847 s
  PASS  mutants      2 of 2 items passed, 990 s
  PASS  exceptions   3 of 3 items passed, 1327 s
  PASS  clocks       27 of 27 items passed, 1327 s
  PASS  constrained  26 of 26 items passed, 1327 s
  PASS  sdc          35 of 35 items passed, 1329 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

Every check of R33 passed again with the same figures (setup +58.8 ps,
hold +9.2 ps, 100.98 mW, 2.14% and 2.12% drop, 29 of 30 and 19 of 20
mutants, 24 of 24 gate-level runs, 16 of 16 rebuilt items, the nine goals
with nets_rerouted 14,753), and the record check passed 18 of 18 items
against R33's ``runs/signoff.csv``. The two mutant survivors are R33's:
``bwp_clk_mux.sv:16`` and ``bwp_regs.sv:122``.

The release bars judge what the sign-off command judges. The project's own
checks ran in R33's make on the same layout and all passed there; the weak
points that the README lists stay open as listed.
