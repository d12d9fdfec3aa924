R32: the ECO reuses 1.0 nets proved equal, and repair keeps to the nets it touched
==================================================================================

Trials of the ECO script on the routed 1.0 database of the development
build (the same as R28's and R31's), with the patched netlist of 70,095
cells, at eight threads. Trials 1 to 3 ran the script from the working
tree in a scratch layout folder, trial 2 resumed from trial 1's saved
``wired`` step; trial 4 is ``make eco TOOL_THREADS=8`` with the committed
scripts. Slack is the ECO's own report over SS and FF with its extracted
parasitics, in ps; the net counts are ``eco/net_changes.py`` against the
1.0 DEF, and sign-off's count where given.

What changed
------------

- ``eco/proven_twins.py`` writes the logic of both netlists as BLIF, cut
  at registers, clock gates, latches and macros, whose outputs and the
  input ports are free inputs paired by name; ABC's ``dump_equiv`` (SAT
  sweeping, 50,000 conflicts a node) puts the nodes of both into classes of
  proved equal or complementary functions. A node that the solver cannot
  decide stays alone, so every pairing listed is proved. The cone copy
  stops at a 1.0 net of the patched net's class, through a new inverter
  where it is the complement. Each run also screens every pairing on 8,192
  biased random vectors with a planted bad case (one pairing with its
  polarity flipped), which must differ; that screen shares only the
  netlist reader and the Liberty functions with the proof.
- Repair may change only the nets that the patch or an earlier repair
  round touched; every other 1.0 net is held (don't-touch) during repair.

Trials
------

=====  =======================  ==========  ==============  =======  ========  ==========  ============  ======  ==========  ==========
trial  change                   cone gates  repair buffers  removed  new nets  other pins  rewired only  in all  setup func  hold shift
=====  =======================  ==========  ==============  =======  ========  ==========  ============  ======  ==========  ==========
R31    exact reuse only         8,073       474             5,040    8,638     3,754       1,034         18,486  +49.6       +10.2
1      proved twins (2,000)     6,362       401             3,679    6,767     4,369       785           15,600  +49.7       +10.1
2      + repair holds 1.0 nets  6,362       61              3,679    6,427     4,031       638           14,775  +51.2       +10.3
4      limit 50,000, make eco   6,362       59              3,679    6,425     4,016       642           14,762  +53.8       +9.8
=====  =======================  ==========  ==============  =======  ========  ==========  ============  ======  ==========  ==========

The R31 row is R28's split of the same layout. 1.0 before the ECO, same
report: setup +55.6 ps (func and capture), hold +9.7 ps (shift, FF).

- Trial 1: 60,823 of the patched netlist's 73,144 nets had a proved 1.0
  twin; the copy fell from 8,073 to 6,362 gates and the removed 1.0 cells
  from 5,040 to 3,679. Setup stayed at +49.7 ps. Of its 348 hold buffers,
  336 went onto 1.0 endpoints that the patch had not touched (write data
  of the ingress, scan inputs, macro write data), which met hold already
  but lay under the ECO's 10 ps margin; each cost a new net and a 1.0 net
  with other pins.
- Trial 2: with the untouched 1.0 nets held, repair added 61 buffers (8
  for hold) and changed 183 nets. Sign-off (``--only goals,frozen``)
  counted nets_rerouted 14,766, cells_added 6,432, cells_removed 3,679,
  cells_moved 0, cells_resized 62; frozen failed only on the committed
  exception list of the older removals, which ``make eco-frozen`` renews.
  Grant loop +126.2 ps after 62 threshold-voltage changes.
- Trial 3, a probe: the 638 rewired-only nets of trial 2 were given their
  1.0 wiring back in a copy of its DEF, read into a fresh session and
  checked with the router's DRC check: 1,986 violations. Dropping each net
  named in a violation and checking again, 87 nets could keep their 1.0
  wiring after five rounds; the other 551 had been moved for room next to
  the new wires. Not adopted: 87 nets against a step that reloads the
  layout from DEF.
- Trial 4: the conflict limit of 50,000 proved 60,911 pairings (82,446
  with every member of a class), the same 6,362 copied gates. Setup +53.8
  ps (func), +55.5 ps (capture), +329.6 ps (shift); hold +9.8 ps (shift,
  FF), +20.4 ps (func, capture); grant loop 113.4 ps routed and 135.7 ps
  after 76 1.0 gates took a faster threshold voltage (1.0: 125.9 ps).
  Sign-off on this layout, below.

Two runs of the proof on the same netlists first gave 60,927 and 60,883
pairings: the ports were written in set order, so ABC met the nodes in
another order and left other nodes undecided. The ports are now written
sorted, and two runs give the same file.

Sign-off on trial 4's layout
----------------------------

``signoff run signoff/bayberry_bwp_eco1.toml --only
equiv,rtl,frozen,goals,structure,slack,electrical,routing,antenna`` after
``make eco-frozen``, a partial run (SIGNOFF FAIL, since goals had no bench
or area figures in it)::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed, 83 s
  PASS  rtl          6 of 6 items passed, 119 s
  PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 3679 changes
  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  routing      5 of 5 items passed
  N/A   antenna      the kit has no antenna rules
  ERROR goals        4 of 8 items passed
  figures: ... setup_slack_ns=0.058783 hold_slack_ns=0.009178

The four ECO goals passed: cells_added 6,430 (at most 12,000),
cells_removed 3,679 (9,500), cells_moved 0 (0) and nets_rerouted 14,753
(15,000); cells_resized 76. The netlist written from this layout is proved
equal to the resynthesized patched RTL and to the patched RTL, so the
reused 1.0 nets hold. Worst setup at sign-off +58.8 ps, hold +9.2 ps.
The four errors are the bench and area goals, which this partial run did
not measure. The hand-off views written from this layout
(``make eco-handoff-views``) differ from R31's in the reference register
of the port budgets and by tenths of a picosecond; the LEF is the same.
