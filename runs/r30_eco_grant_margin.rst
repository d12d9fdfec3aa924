R30: the ECO keeps the grant loop's 1.0 margin
==============================================

``make eco TOOL_THREADS=8`` with the grant-loop step of ``5f011c2`` (run
from the working tree before that commit, on a copy of R28's 1.0 layout),
then ``signoff run signoff/bayberry_bwp_eco1.toml --only
frozen,goals,slack,electrical`` and ``make grant-paths`` on its layout.

R28 showed the loop 17.6 ps slower on its worst path with no cell or load
changed, from wires that the patch's route moved or laid beside 1.0 nets.
After the final extraction the ECO now times the loop's endpoints (the
registered grant, the round-robin state and the deficits) in the slow func
and capture scenes, and gives each 1.0 logic gate on a loop path under
1.0's figure the next faster threshold voltage, in place. The kit's
flavours of a cell differ only in implant layers, so no wire changes:
``eco/net_changes.py`` finds no net of this layout that differs from R28's.

ECO report (both corners, flow extraction)::

  Grant loop, worst setup at SS in func and capture: 125.9 ps in 1.0,
  114.1 ps routed, 134.7 ps after 72 1.0 gates took a faster threshold voltage

Round 1 changed 59 gates, round 2 another 13. Every other figure of the
ECO's change record equals R28's ECO: 8,073 cone gates, 4 registers, 5
bypass cells, 474 repair buffers, 5,040 removed, 0 moved, setup +49.6 ps
(func), +49.7 ps (capture), +332.0 ps (shift), hold +10.2 ps (shift).

``make grant-paths`` (one corner a session, flow extraction), worst setup
at SS, func and capture alike:

==============  ===========  ===========  ===========
Group           1.0 ps       R28 ps       R30 ps
==============  ===========  ===========  ===========
grant loop      +126.0       +114.2       +134.7
bucket          +56.8        +56.2        +56.2
token flags     +113.4       +63.1        +63.1
==============  ===========  ===========  ===========

The token flags' worst path starts at a rate register of the register
block and runs through the new cap-reaches-two compare; a rate register
changes only by a register write, so that path is not the grant loop.

Sign-off, the four checks: frozen 6 of 6 (5,040 listed removals, no cell
moved), electrical 19 of 19, slack 63 of 63 with the same worst figures as
R28 (setup +52.1 ps func SS, hold +9.2 ps shift FF); sign-off counts the 72
gates as cells_resized, a figure with no goal. goals failed in this partial
run only for the figures that it did not measure; nets_rerouted stayed
18,463. The hand-off views written from this layout equal the committed
ones, and so do the frozen exceptions.

The step also found that the Vt steps passed their slack target to the
timer in seconds, which reads ps; the repair round's step is now given ps.
No path of the repair round was under its 25 ps target, so it changed
nothing here.
