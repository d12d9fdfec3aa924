R48: token buckets at their floor
=================================

Bench runs on the development machine at ``eea2c2e`` (before) and
``a663f40`` (after), which adds the case ``bucket_floor``. No RTL, layout,
constraint or view changed, so release 1.3's layout and sign-off (R45, R46)
stand as they were.

The fault
---------

One line of ``bwp_quota`` changed, in the floor compare for a bucket whose
rate is a token a cycle or more, in a cycle without a charge or a carry
out of the refill's fraction:

.. code-block:: text

   old: floor_without = level_whole < FLOOR_WHOLE - WHOLE_W'(1);
   new: floor_without = level_whole < FLOOR_WHOLE + WHOLE_W'(1);

With it, a bucket at -1024 whole tokens is set back to -1024.0 in such a
cycle instead of gaining its refill. From -1024.0 no refill of 256 to 511
carries out of the fraction, so a queue at such a rate whose bucket reached
the floor stays there and is never granted again without promotion. At
``eea2c2e``, ``make bench`` with the fault passed all twelve runs: no run
took a bucket to its floor. The only negative bucket of the bench, in the
``isolation`` run, went a few tokens below zero.

The case
--------

``bucket_floor`` (``tb/bwp_tests_order.svh``) runs at the end of the
``isolation`` run, since sign-off takes twelve runs at most, and alone as
``+test=bucket_floor``. Four CXL.cache queues (tenants 1, 4, 7 and 10) at
rate 0 and depth 1 are offered coherent writes to one line, and snoop
responses to that line promote them, until each has had 1,024 grants more
than the whole tokens that it held, and eight more. Each ``QSTATUS`` must
then read -1024 tokens and no entries. Each queue then holds one read and
gets the rate 256, 300, 511 or 200. Each read must reach the link no sooner
than the cycles that 1,025 tokens take at that rate after the register
write began, and at most 40 cycles beyond them after the write ended (the
write takes about 48 core cycles; the register takes its value inside it
and the grant reaches the link through the egress and the transmit FIFO).
The interface description now states the floor as ``QSTATUS`` shows it
(BAYBERRY-BWP interface, Scheduling).

Results
-------

On the unchanged RTL at ``a663f40``, ``make bench`` passed 12 of 12 runs
and ``make sim`` (four-state) 12 of 12. In the ``isolation`` run, 2,072
snoop responses in 7,760 cycles took the four buckets to the floor, and:

.. code-block:: text

   queue 13 from the floor at rate 256: read at the link 1052 and 1005 cycles after the rate write began and ended, 1025 due
   queue 16 from the floor at rate 300: read at the link 904 and 855 cycles after the rate write began and ended, 875 due
   queue 19 from the floor at rate 511: read at the link 544 and 494 cycles after the rate write began and ended, 514 due
   queue 22 from the floor at rate 200: read at the link 1341 and 1292 cycles after the rate write began and ended, 1312 due

With the fault, ``make bench`` passed 11 of 12: ``isolation`` failed with
10 errors, as did ``+test=bucket_floor`` alone:

.. code-block:: text

   ERROR 166578.800 ns: queue 13 from -1024 tokens at rate 256: read never sent, due 1025 cycles after the rate write
   ERROR 166684.997 ns: queue 16 from -1024 tokens at rate 300: read never sent, due 875 cycles after the rate write
   ERROR 166794.986 ns: queue 19 from -1024 tokens at rate 511: read never sent, due 514 cycles after the rate write
   ERROR 189234.800 ns: drain timed out: fabric idle 1, 6 requests waiting, link holds 0

followed by the reference model's six errors for the three reads that
never reached the link.

Other one-line changes of the floor compares
--------------------------------------------

The other compares of ``bwp_quota`` against the floor were changed one at
a time in the same way and ``+test=bucket_floor`` run on each (and
``isolation`` where it passed):

===========================================  ======================================================
Change                                       Result
===========================================  ======================================================
no charge, fraction carry, rate below 256:   fails (the read at rate 200 is never sent)
``- 1`` made ``+ 1``
no charge, no carry, rate below 256:         fails (the same)
``<`` made ``<=``
no charge, carry, rate 256 or more:          fails (the read at rate 511 is never sent)
``- 2`` made ``+ 2``
charge, no carry, rate below 256:            fails (the RTL's floor assertion)
``+ 1`` made ``- 1``
charge, no carry, rate below 256:            passes ``bucket_floor`` and ``isolation``
``<`` made ``<=``
charge, carry, rate below 256:               passes ``bucket_floor`` and ``isolation``
``<`` made ``<=``
charge, no carry, rate 256 or more:          passes ``bucket_floor`` and ``isolation``
``<`` made ``<=``
charge, carry, rate 256 or more:             passes ``bucket_floor`` and ``isolation``
``- 1`` made ``+ 1``
``<`` made ``<=`` where the compare is       passes ``bucket_floor``; the clamp keeps the whole
against the floor less one or two (four      count at -1024 or above (the RTL's assertion checks
compares)                                    it in every run), so these compares are false either
                                             way
===========================================  ======================================================

The four that pass and can be told apart reset a bucket to -1024.0 when a
grant is charged to it at the floor (or one token above it), losing the
refill's fraction, or a token and the fraction. That moves a later grant by
at most two tokens' worth of refill, a few cycles at the rates used, which
the case does not resolve: it times the read only to within the register
write's window. They are listed as open in the README.

Run time
--------

The ``isolation`` run's simulated time went from 152.3 to 164.3 us.
The twelve runs one after another took 33.5 to 43.4 s of wall time
at ``a663f40`` and 35.9 to 40.2 s at ``eea2c2e`` in the same session on
this machine, whose speed varied by about a fifth between repeats.
Sign-off's description of the bench asks for all runs under 40 seconds
together; the bench was near that bound before the case and may now pass
it on this machine.

CI
--

``.ci/run`` on a clean clone of ``a663f40`` with an empty HOME, at the
lowest priority, passed in 23 minutes: bench 18 of 18 items, coverage and
mutants passing (the same two survivors), the flow through placement, its
equivalence, the early sign-off and the floorplan and scan check.
