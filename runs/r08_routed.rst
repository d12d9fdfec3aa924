R08: placement to GDS on the 12-tenant RTL
==========================================

RTL and scripts of commit ``7037569`` (``make final TOOL_THREADS=8``), from
synthesis to GDS in about 22 minutes. This is the layout that the whole
sign-off run R09 judges.

==================  =====================================================
Stage               Result
==================  =====================================================
synthesis           68,622 cells, 15,468 registers, 15,638 um2
floorplan           312.7 x 104.0 um core, 52.00% after the scan swap
place               76,276 cells (54.0%); slow func +112.8 ps, capture
                    +112.8 ps, shift +356.8 ps; SLVT 2.7%
scan                48 chains (41 core, 6 link, 1 cfg), at most 330 flops
clock tree          slow func +42.7 ps; hold at least +9.9 ps at FF
global route        no overflow; slow func +93.9 ps, capture +100.1 ps,
                    hold at least +5.1 ps at FF
track budgets       band 1,043 of 1,218; field 602 of 756; east 9,998 of
                    9,663 (103%, listed)
detailed route      3 markers left after 9 rounds (M4: one short, one
                    spacing, one end-of-line spacing)
final               84,645 cells without fill and taps, SLVT 2.6%
==================  =====================================================

The layout estimate after routing gave slow func +131.6 ps and hold misses
of -14.7 ps in fast func and -40.2 ps in slow shift. These and the three
router markers are the work of an ECO stage on the routed database, which
has not been run yet.

The east band's budget counts every vertical wire that crosses its cut line
on M3, M5 and M7, local wiring included, against the free tracks. The global
router spreads them over the other layers without overflow, so the miss
shows that the plan's budget for the east half did not leave room for the
local wiring, not that the block cannot route.
