R35: the 1.0 configuration on the rebuilt 1.0 layout
====================================================

``signoff run signoff/bayberry_bwp.toml --out
build/signoff/r35_release10 -j 8`` in R33's clone (commit ``88f7e57``,
with R33's ``runs/signoff.csv``), on the 1.0 layout that R33's make had
rebuilt from the committed files, to see that release 1.0's configuration
still runs after the ECO work. It was called directly, not through ``make
signoff-1.0``, which builds the 1.0 GDS first; R33's ``make signoff``
builds only what the ECO needs, so ``build/layout/final.gds`` was missing.
It took 1,225 s.

Verdict::

  SIGNOFF FAIL bayberry_bwp (not signed off): 27 passed; failed: drc, lvs;
  not applicable: frozen, antenna, rebuilt, levels, faults

drc and lvs failed only with ``files.gds: there is no file
build/layout/final.gds``. ``make build/layout/final.gds TOOL_THREADS=8``
then wrote it from the unchanged 1.0 layout (8 s, the layout stages not
rerun), and ``signoff run signoff/bayberry_bwp.toml --only drc,lvs --out
build/signoff/r35_release10_decks -j 8`` passed both: lvs 7 of 7, drc 3 of
3 (71 of 352 windows). Every other check passed in the first run, among
them equiv, rtl, gatesim 24 of 24, slack (setup +58.8 ps), the constraint
audit, goals 5 of 5 and record 18 of 18 against R16's figures in
``runs/signoff.csv``. The 1.0 configuration has no ``[[rebuilt]]`` entries
since they moved to the ECO's configuration, and ``handoff/`` holds 1.1's
views. The own checks of ``make signoff-1.0`` were not run; the routed
netlist's OCC check fails on 1.0 at FF, as R18 recorded.
