R14: constraint audit of the routed block
=========================================

``signoff run signoff/bayberry_bwp.toml --only
sdc,constrained,exceptions,clocks -j 4`` at commit ``6a2248f`` (with the
outline goal of ``1c08dc6`` copied in), on R12's routed layout, with
``patience = 12``. It ran beside the R15 layout and other short
runs, so the machine was never idle.

In R13 these four checks stopped on the default one-hour time-out. Here
they had twelve hours, and this run measured where the time goes.

Where the time goes
-------------------

Sign-off first times each mode at SS, TT and FF, one session each (about
six minutes a session), and then audits each mode once in a session of its
own at SS. The audit writes one line per fact into ``audit.tsv``:

==========  ===========  ==========  ========  ================================
Mode        Audit start  Audit end   Minutes   Facts
==========  ===========  ==========  ========  ================================
func        22:37:36     23:33:22    55.8      72,041
shift       22:37:36     23:33:17    55.7      93,981
capture     23:33:18     00:27:49    54.5      72,013
==========  ===========  ==========  ========  ================================

Capture waited for a free job slot, so with four jobs the run took
132 minutes in all (7,898 s, from 22:16).

The audit asks the timer for the paths from and to each port, once before
and once after the path exceptions, one port at a time. Outputs take a few
milliseconds each. Each input takes about a second, whatever it feeds: in
a session of our own on the same layout and SPEF (SS, shift), a search from
``fab_io_hdr[3]`` took 1.0 s, ``lnk_rx_data[400]`` 1.0 s and
``lnk_tx_ready`` 1.3 to 1.5 s, against 107 s for the whole block's timing.
The census of the 1,336 input ports (twice) is therefore about 45 of the
56 minutes; the facts file grew by about 70 ports a minute through it. The
1,196 outputs add little.

We looked for a cause in the constraints. With the port budgets counted
from the clock edge instead of a reference register (the constraints read
as before the clock tree), the same searches took the same time (0.8 to
1.3 s), so the reference pins do not slow the searches. They do slow the reading
of the constraints: 128 s in shift mode and 136 s in func mode with them,
against 0.1 s without, because each of the four or five ``at_mean_arrival``
calls of a mode measures the clock arrival at all 15,400 register clock
pins. That is about two minutes in each of the twelve sessions, and it
could be halved by measuring scan_clk once where both the scan and the
tester ports need it. The constraints hold seven
delay bounds, four false paths and no multicycle path in func mode, so the
exceptions are not the cost either. Nothing in the constraints was
changed for speed: the time is the timer's search from each of the inputs,
and it is bounded by ``patience``.

Verdict
-------

Every item of the four checks passed on R12's layout: sdc 35 of 36,
constrained 26 of 27, clocks 27 of 28 and exceptions 3 of 4. The one item
that failed in each was the pending row itself, which sign-off fails when
nothing under it fails (the rows had been kept for the time-out), so the
verdict read FAIL::

   FAIL  constrained  26 of 27 items passed, 7891 s
           fail pending/*: nothing fails under the pending row
           bayberry_bwp:constrained:*: remove the row
   figures: timed_endpoints=70492 exceptions=20 excepted_endpoints=778
            max_delays_ns=1

The clock figures of the same run: worst latency 309.9 ps, skew 37.8 ps,
port skew 24.8 ps, clock slew 28.2 ps. The rows were removed for the
closing run (R16), which judges the same constraints on R15's layout.
