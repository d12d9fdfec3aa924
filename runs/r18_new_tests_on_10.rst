R18: the 1.1 tests on the 1.0 block
===================================

Commits ``05af6a0`` (bench patch) and ``f403007`` (OCC and reset tests), on
the 1.0 RTL (``rtl/``), the 1.0 routed netlist of R15 and the patched RTL
(``make eco-src``). The new tests are patches in ``eco/`` applied to copies;
the 1.0 tests are unchanged.

Rate test
---------

The bench patch adds a test of the token buckets, run inside ``isolation``
(sign-off takes at most twelve bench runs) and on its own as
``+test=rates``. Queues 2 and 23 run alone at rates 37, 100, 150, 200, 255
and 300 and depths 1, 2 and 1023. From a full bucket every grant must fall
in the cycle that an ideal bucket gives (add the rate each cycle up to the
burst plus one refill, one token a grant, a grant needs a whole token), and
the count over 2,000 cycles must lie within one grant of the rate. All 24
queues then run from a full bucket at rates 37 and 200 (depth 1) and 19
(depth 2), which between them expose every stuck carry of the fraction
adder.

========================  =====  =====  ======  ======  ======  ====
Grants in 2,000 cycles    37     100    150     200     255     300
========================  =====  =====  ======  ======  ======  ====
rate x 2,000 / 256        289.1  781.2  1171.9  1562.5  1992.2  2000
1.0 RTL, depth 1          285    666    1000    1334    1986    -
patched RTL, depth 1      289    781    1172    1563    1993    2000
patched RTL, depth 2      289    782    1172    1563    1993    2000
patched RTL, depth 1023   289    781    1172    1562    1992    2000
========================  =====  =====  ======  ======  ======  ====

On the 1.0 RTL ``isolation`` and ``rates`` fail in both simulators (the
bench stops at 20 errors, in queue 23); at depth 2 the grant pattern also
differs from the ideal bucket's at every rate below 256, from cycle 5 to 10
on, although the counts stay within one grant. The other eleven runs pass.
On the patched RTL all twelve runs and ``rates`` pass in both simulators
(14 s two-state, 28 s four-state). A probe copy of the patched RTL with the
cap one refill too high was caught (back-to-back runs of 8 instead of 4 at
depth 1, rate 200).

Mutants of the patched design (``signoff run signoff/bayberry_bwp_eco1.toml
--only mutants``): 29 of 31 and 19 of 21 caught; every mutant drawn in
``bwp_quota`` and ``bwp_occ`` was caught. The two survivors are the 1.0
ones in the clock mux select and the register port's capture condition.

Test entry and exit
-------------------

The OCC benches get ``+mode=before`` and ``+mode=after``: ``scan_mode``
rises (test entry) and later falls (test exit) with both fast clocks
running, about 100 ps before or after the edge that samples it, so that the
mode synchronizer's first stage resolves either way. After entry the bench
checks shift and two-pulse capture as before; after exit it checks the free
fast clock. At exit ``scan_en`` falls first and ``scan_mode`` two slots
later; an exit with ``scan_en`` still high tripped scan-flop checks at SS
and is not covered (the protocol now says so).

=============================  ===================  ===================
Check                          1.0                  patched RTL
=============================  ===================  ===================
RTL, both phases, both         16 of 16 pass        16 of 16 pass
simulators
Routed netlist, SS and FF,     16 of 16 pass (R15)  see R19
both phases
1.0 runs with the patched      FF early trigger     see R19
bench                          fails twice, link
                               gate at 20.24 ns
=============================  ===================  ===================

The new cases pass on 1.0 because they place ``scan_mode`` about 100 ps
from the sampling edge; on 1.0 the clock gate saw the change no closer than
75.7 ps before its edge at FF, outside its 23.1 ps window. The 1.0 miss
still shows in the early-trigger runs at FF, where the gate enable moves
22.9 ps before a ``link_clk`` edge (R16). The cases therefore do not show
the 1.0 miss; the bad inputs below show that they can fail.

Bad inputs, each caught: an OCC whose gate enable is the capture window
alone, and one whose mode synchronizer runs on ``scan_clk`` (RTL); 25 ns
added to the ``scan_mode`` wire at entry and at exit, and half a period
added to the wire into the sampling pin (routed netlist, SS).

Four-state reset
----------------

The mode synchronizer has no reset, so its output, and with it the gate
enable, is unknown until the second fast clock edge, and the gate's latch
takes the known enable in the low phase after it. The reset check's new
watch of the OCC outputs fails for a reset released up to 2.222 ns after
the clocks start and passes from 2.23 ns on: a domain reset must be held
for at least two fast cycles after the clocks start. The 8-cycle reset of
the interface description covers it. The four-state simulator counts an
unknown clock edge as an edge, so the reset check's output test alone
passes from a 1.7 ns hold on both RTLs. The early release at 1.1 ns is a
bad input that the watch catches.
