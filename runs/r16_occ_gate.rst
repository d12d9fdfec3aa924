R16: the OCC check on the routed netlist
========================================

``make occ-gate-check``, run by R16's ``make signoff`` on R15's routed
netlist (6 minutes), and once before on R12's (commit ``cc737ed``).

The OCC check of the RTL runs with zero-delay cell models. This one runs the
same schedule on the routed netlist with its routed delays. The timer writes
one SDF a corner, in a session of its own, from the routed DEF, the ECO's
SPEF and the capture constraints, and picks the latest leaf of each OCC's
tree. The four-state simulator annotates every cell and timing check of the
netlist (84,694 cells matched, no parse error) and runs four schedules a
corner: the trigger early and late in the fast clock's period, each with
the earliest and the latest ``scan_en`` that the test protocol allows. SS
takes the maximum delays and FF the minimum. As a check of the annotation,
each leaf's insertion delay in simulation must lie within 2% of the timer's
(R15 at SS: 282.1 against 282.2 ps for core, 206.8 against 206.8 ps for
link).

The check passes a run when every capture trigger gives exactly two
full-width pulses of the fast clock at the OCC output and at the far leaf
and no scan pulse, no pulse appears between the mode changes, the mux
select changes only while both of its clock inputs are low, and no timing
check of an OCC cell trips.

Result on R15
-------------

=========  ========  ======  ==============================================
Corner     Trigger   Result  Note
=========  ========  ======  ==============================================
SS         early     pass    both ``scan_en`` edges
SS         late      pass    both ``scan_en`` edges
FF         early     FAIL    both ``scan_en`` edges: the link clock gate's
                             setup check trips at 20.24 ns
FF         late      pass    both ``scan_en`` edges
=========  ========  ======  ==============================================

In every run, the failing ones too, each capture gave two pulses at both
OCC outputs and both leaves, between 499.2 and 561.7 ps high against the
functional 499.2 to 559.6 ps, and nothing moved between the mode changes.
The smallest margins in the test itself were, in ps:

===========================================  =======  =======  =======  =======
Margin                                       SS core  SS link  FF core  FF link
===========================================  =======  =======  =======  =======
select change after the fast clock's fall    344.5    251.2    169.8    121.8
select change before the fast clock's rise   179.9    218.4    378.1    371.0
gate enable setup to the next rise           740.9    710.8    916.5    853.8
gate enable hold after the last rise         365.7    272.5    190.4    136.1
===========================================  =======  =======  =======  =======

The miss
--------

At 20.24 ns the bench raises ``scan_mode`` for test entry while the fast
clocks run, as the test protocol allows. At FF with the minimum delays the
rise reaches the enable of the link OCC's clock gate 22.9 ps before a
``link_clk`` rise, inside the cell's 23.1 ps setup window::

   timing check $setup failed in occ_gate_tb.dut.u_occ_link.u_gate.u_icg
   at tick 2024375 (events at 2024375 and 2022081, limit 2311)

``scan_mode`` is a static test pin, asynchronous to both fast clocks, and
it reaches each clock gate's enable without a synchronizer. On R12 the same
schedule missed the core gate's window by 1.1 ps and passed, so whether a
run trips depends only on where the edge falls in the period: in silicon,
some test entries will meet the gate's window. The requirement's two mode
changes, shift to capture and capture to shift, are not affected, and the
capture pulses in the failing runs were full width. A gate latch that goes
metastable at test entry can still pass a short pulse to its domain before
the first shift, which the shift then overwrites in the chained flops but
not in the flops outside the chains (the OCC control flops and the reset
synchronizers).

The check stays as it is and the miss stands in ``signoff/pending``. The
fixes lie in the RTL (a synchronizer or a hold on the gate's enable at test
entry) or in the test protocol (``scan_mode`` raised while the fast clocks
are stopped); both are open.

Bad inputs
----------

``make occ-gate-check-cases`` (R16's code, on R15) builds two bad SDFs from
the good one at SS and sees each fail with its message: ``select_late``
(the core select register 556 ps later: "mux select changed to 1 with the
fast clock 1 at the gate") and ``enable_setup`` (the core gate's enable
setup raised to 1.2 ns: "timing check violation at u_occ_core.u_gate.u_icg").

Not checked: the sign-off SPEFs of each corner (one extraction serves both),
an on-chip-variation mix of early and late delays, leaves other than the
latest of each tree, the macros' clock pins, and about 1,250 timing checks
on chained flops in the first 5 ns, where the simulation starts unknown.
