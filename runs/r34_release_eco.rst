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

Every check of R33 passed again with the same figures (setup +58.8 ps,
hold +9.2 ps, 100.98 mW, 2.14% and 2.12% drop, 29 of 30 and 19 of 20
mutants, 24 of 24 gate-level runs, 16 of 16 rebuilt items, the nine goals
with nets_rerouted 14,753), and the record check passed 18 of 18 items
against R33's ``runs/signoff.csv``. The two mutant survivors are R33's:
``bwp_clk_mux.sv:16`` and ``bwp_regs.sv:122``.

The release bars judge what the sign-off command judges. The project's own
checks ran in R33's make on the same layout and all passed there; the weak
points that the README lists stay open as listed.
