R45: whole sign-off of release 1.3's layout
===========================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on the clean clone of
R44 after its hand-off views were committed (``6d8da16``). The sign-off took
52 minutes beside other work on the machine, the own checks and the
acceptance run 17 more.

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 1690 s
           fail synth/test=workload: fails from seed2: BENCH FAIL: workload,
           stopped after 114 errors, after: ERROR 64.800 ns: bench: link returned
           1 posted credits holding 0
           ... the same for the other eleven runs of the synthesized netlist
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL bayberry_bwp (not signed off): 28 passed; failed: gatesim;
   not applicable: frozen, antenna, levels, faults, record
   figures: bench_req_gbps=57.601 bench_rsp_gbps=57.606 bench_snoop_ns=6.22
   synth_cells=68770 die_area_um2=33639 core_area_um2=32732 cell_area_um2=12157
   power_mw=99.811 period_ns=1.111 setup_slack_ns=0.092972 hold_slack_ns=0.009422

Every other check passed: bench 18 of 18, coverage (lines 99.54%, branches
98.15%), mutants (29 of 30 and 19 of 20, one equivalent mutant proved in
each; the two survivors of R33 remain), equiv and rtl, crossings 13 of 13,
electrical 19 of 19, slack 63 of 63, DRC, LVS, IR drop (2.13% and 2.12%),
the constraint audit and the 15 rebuilt hand-off items. The routed netlist
passed its twelve gate-level runs from all start states.

Gate-level runs of the synthesized netlist
------------------------------------------

A probe of the link transfers in a copy of the bench, on the synthesized
netlist from the second random start state, showed ``lnk_tx_valid`` at 1
at the link edges of 0.8, 1.8 and 2.8 ns, with ``rst_link_n`` low from the
start and ``lnk_tx_ready`` high at the last two. The reset inputs start low,
so no falling edge clears the reset synchronizers' flops in the simulation
until the first clock edge, and the output register is reset two edges after
that. The bench's link model took both words as posted writes of a new
epoch and returned their credits at 64.8 ns, while the monitor, which starts
at the link reset's first release, saw nothing, so the reference model held
no posted request. The RTL bench from random start states 2 to 4 and the
routed netlist's runs passed, so the other netlists did not meet this case.
The link model now takes nothing before the
link reset is first released (``9c2477f``). The twelve RTL runs passed with
it, and six of the twelve gate-level runs of that netlist from that start
state were repeated (posted, workload, reset_link, reset_core, registers,
random seed 1) and passed. The release run R46 runs them all.

Own checks
----------

Every own check in the make passed (OCC on the RTL with test entry and exit,
four-state reset, scan shift, timed scan shift at FF and SS, clock insertion
and skew, SLVT 2.6%, the OCC synchronizer paths, the mode synchronizers, the
reset reach, floorplan, scan and port strip, and the acceptance at SS, FF
and against the GDS) but the OCC gate check and its test entry variant on
the routed netlist. Their bench counts the reset outputs by the AND-OR
bypass gate's name and found 3 of 5, since the two reset copies use an
OR-AND gate. A patch for the copy of that bench (``tests/reset_copies.patch``,
``6b95f75``) takes both names; the two checks were run again on R44's
layout after it (below).

On R44's layout after ``6b95f75``: ``make occ-gate-check occ-gate-mode-check``
passed all 24 runs (8 plain and 16 with test entry and exit at both phases
of the mode synchronizer, at SS and FF), with no reset output moved, and ``make accept-cases`` caught all
five bad views once the cases followed the abstract's own outline and pin
(``tests/cases/accept``; before that, the outline case expected release
1.0's outline and the slow arc case expected 20 ps where the run read
19.8 ps, and both were reported as missed).
