R19: the release 1.1 functional ECO on the routed 1.0 database
==============================================================

Runs of ``make eco`` (``TOOL_THREADS=8``) on the routed 1.0 database (R15's
layout, rebuilt by make), with the patched netlist of 70,249 cells. Figures
are from each run's ``eco_changes.txt``; the sign-off figures are from
``signoff run --only frozen,goals`` on the run's final DEF (a partial run,
SIGNOFF FAIL on goals in every trial). Slack is the ECO's own report over
SS and FF, with the ECO's extracted parasitics, in ps.

=========  ======  =======  =====  ======  ======  =====  =====  ===========  =====================
trial      gates   removed  moved  routed  signoff setup  hold   markers      note
                                           nets    func   shift
=========  ======  =======  =====  ======  ======  =====  =====  ===========  =====================
no reuse   8,154   5,032    0      12,450  18,306  +49.7  +10.2  0            cone copy only
twins v1   6,120   2,122    0      -       -       -77.3  -      -            1,024 even vectors
depth +1   6,585   3,717    0      11,468  16,095  +49.7  +10.2  0            kept: make eco default
depth +2   6,446   3,643    0      11,348  15,904  +48.1  +10.1  0            trial, not kept
=========  ======  =======  =====  ======  ======  =====  =====  ===========  =====================

1.0 before the ECO, same report: setup +55.6 (func and capture), hold
+9.7 (shift, FF). Sign-off counted, for the kept trial, cells_added 7,074,
cells_removed 3,717, cells_resized 0, cells_moved 0 and nets_rerouted
16,095; frozen passed all 6 items.

What the trials decided
-----------------------

- The cone copy alone needs no reuse of 1.0 logic and meets timing, but
  reroutes 18,306 nets by sign-off's count, against the ECO's target of at
  most 15,000. Sign-off counts each removed 1.0 net as rerouted: the count
  is about the nets routed plus the nets of the removed cells.
- Reusing 1.0 nets of equal value (``eco/signatures.py``) shrinks the change.
  The first version paired nets on 1,024 even random vectors; its cone check
  failed on 17 of the 518 changed register inputs, and the same layout
  failed 430 of 518 once the check used biased vectors (sparse and dense
  words reach the small and saturated bucket values). Its reuse of deep 1.0
  nets also left setup at -77.3 ps on ``u_quota.bucket`` inputs, because
  the 1.0 cells are held as they are and cannot be repaired.
- The kept script pairs on 8,192 biased vectors, drops any pairing that
  fails on three further seeds, and reuses a 1.0 net only if it is at most
  one gate level deeper than the patched net. Its cone check passes all 518
  inputs on 8,192 biased vectors of another seed, and setup returns to the
  cone copy's +49.7 ps.

Open
----

- nets_rerouted misses its target: 16,095 against at most 15,000. The
  target was set before the first ECO run from the cone sizes and did not
  count the removed 1.0 nets; it stays as written.
- The cone check is a random-vector screen. Equivalence of the ECO's
  netlist with the patched RTL rests on sign-off's equiv and rtl checks,
  which were not run on the kept layout here.
- No whole sign-off, release run, ``make eco-checks`` or ``make
  eco-accept`` was run on the kept layout. ``make mode-sync-check`` and
  ``make eco-layout-check`` passed on it.
