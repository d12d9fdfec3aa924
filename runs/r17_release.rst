R17: release run
================

``signoff run signoff/bayberry_bwp.toml --release --out
build/signoff/release -j 12`` at commit ``95811bb``, on a fresh checkout
that shares the build folder with R16, so it judged R15's layout and the
hand-off views that R16's ``make signoff`` had built. A release run applies
the release bars, runs every check, and fails on any open item; it compares
its figures with R16's record. It ran from 01:57 to 03:10 (4,401 s), the
last hour in the constraint audit, with CI's run beside it at the lowest
priority for half an hour.

Verdict::

   SIGNOFF PASS bayberry_bwp: 30 passed; not applicable: frozen, antenna,
   levels, faults

Every check of R16 passed again with the same figures (setup +58.8 ps, hold
+9.3 ps, 100.9 mW, 2.14% and 2.12% drop, 28 of 30 and 19 of 20 mutants,
15 of 15 rebuilt views), and the record check passed 18 of 18 items against
``runs/signoff.csv``.

The release bars judge what the sign-off command judges. The project's own
gate-level OCC check, which R16 found failing at test entry at FF, is not
one of its checks and stays open in ``signoff/pending`` under its own key;
so does every point that the README lists as open.
