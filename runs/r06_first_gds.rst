R06: first clean route and GDS
==============================

The same netlist and scripts as R05 with the two fixes, commit ``e42119d``
for the scripts, eight threads.

================  ========================================================
Stage             Result
================  ========================================================
global route      no overflow; band 1,146 of 1,232 tracks, field 614 of
                  751, east 9,250 of 9,643
detailed route    0 markers after 4 rounds, 4 min 34 s
final             82,839 cells with fill; GDS written
timing (layout    slow func +150.0 ps; fast func hold -12.0 ps; slow
estimate)         shift hold -49.4 ps
================  ========================================================

The hold misses after routing are left for the scripted ECO stage; the
sign-off run extracts its own parasitics, so these estimates only rank the
paths. This run gave the first GDS of the block; the picture in the README
comes from a later run.
