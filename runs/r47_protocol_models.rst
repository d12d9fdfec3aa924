R47: protocol models on release 1.3
===================================

``make model MURPHI_THREADS=4`` at ``d718c3a`` on the development machine,
with Rumur 2025.02.02 from its Debian package, beside a clean clone's
``.ci/run`` at the lowest priority. The models in ``model/murphi/`` are the
ones that the protocol models page describes, unchanged since they were
written; the run is a rerun, so that release 1.3 has its own figures.
``build/murphi/summary.txt``:

.. code-block:: text

   messages ok 6247934 states, 23776755 rules fired in 147s; 147 s wall, 4 threads; pass
   pipeline ok 2150646 states, 19160855 rules fired in 82s; 82 s wall, 4 threads; pass
   pipeline_egress1 ok 905558 states, 8062954 rules fired in 34s; 34 s wall, 4 threads; pass
   messages_retire_at_grant ok 975 states, 1670 rules fired in 0s; 0 s wall, 1 threads; fails as expected: snoop response reached the link before an earlier write to its line
   messages_stamp_at_read ok 10755 states, 24188 rules fired in 0s; 0 s wall, 1 threads; fails as expected: snoop response reached the link before an earlier write to its line
   messages_stamp_7bit ok 766033 states, 2260335 rules fired in 21s; 22 s wall, 1 threads; fails as expected: snoop response reached the link before an earlier write to its line
   messages_promoted_credits_only ok 26444 states, 62695 rules fired in 1s; 1 s wall, 1 threads; fails as expected: grant into a full egress
   messages_no_promotion ok 461822 states, 1460691 rules fired in 34s; 34 s wall, 1 threads; fails as expected: reach the link" violated
   pipeline_one_flag ok 10381 states, 47357 rules fired in 0s; 0 s wall, 1 threads; fails as expected: credit pool below zero
   pipeline_no_input_bypass ok 4141 states, 16449 rules fired in 0s; 0 s wall, 1 threads; fails as expected: snoop response reached the link before an earlier write to its line
   pipeline_no_retire_mask ok 526450 states, 3928928 rules fired in 64s; 64 s wall, 1 threads; fails as expected: stopped making progress while draining
   pipeline_ready_late ok 166 states, 626 rules fired in 0s; 0 s wall, 1 threads; fails as expected: no free match entry
   pipeline_leave_at_retire ok 58480 states, 349498 rules fired in 6s; 6 s wall, 1 threads; fails as expected: snoop response reached the link before an earlier write to its line
   pipeline_promoted_credits_only ok 3360 states, 18076 rules fired in 0s; 0 s wall, 1 threads; fails as expected: egress space below zero
   pipeline_beat_to_youngest ok 62918 states, 377608 rules fired in 6s; 6 s wall, 1 threads; fails as expected: data of another write

All fifteen runs ended as the make file expects: the three runs of the
scheme as built pass, and each of the twelve variants fails with its own
message. Every state and rule count equals the one in the protocol models
page; the times are shorter (the page now gives R47's).

What this run says of release 1.3: the snoop ordering scheme that the RTL
follows still holds in the models, and each rule that came out of them is
still needed there. It says nothing about release 1.3's mends. Those lie in
parts that the models leave out (resets, the quiet time, the owed credit
counts after a link reset, the readiness register of the head snoop
response, the register port), and the testbench's cases cover them
(``runs/r45_signoff.rst``).
