Protocol models
===============

A snoop response from the fabric must never reach the link ahead of a
CXL.cache write (a writeback) to the same line that the block accepted at an
earlier edge or at the same edge. The block keeps that order with four pieces
of state, all in ``bwp_snoop_match`` and ``bwp_snoop_fifo``:

* The match table. Every accepted coherent write holds an entry of its
  tenant's share from the edge after acceptance until the write is written
  into the transmit FIFO.
* A snapshot per snoop response. It is the set of match entries with the same
  line when the response is compared against the table.
* Promotion. A queue that holds a not yet granted write of a pending snapshot
  is granted ahead of the round robin and without tokens or deficit.
* A stamp. When a response's snapshot has emptied, it enters the snoop FIFO
  with the transmit FIFO write index, and the link side compares that index
  with its own count before it sends the response.

Because the pipeline reads this state in one cycle and writes it in a later
one, and the link side runs on its own clock, the scheme was checked with
two Murphi models, written from the plan while the RTL was being written.
This page says what the models hold, what they found, the rules that came
out of them and the directed tests that the testbench takes from them. The rules are requirements on the RTL and
belong in the BAYBERRY-BWP specification (Snoop responses, Scheduling).

The models
----------

Both models are at the smallest size at which requests collide: two tenants,
two lines and queues of two headers. Lines are a scalarset, so the checker
treats the two lines as interchangeable and stores each state once.

The **message model** (``bwp_messages.m``) treats every step as one atomic
message: the fabric offers a coherent write, a read or a snoop response, a
queue is granted, the fabric returns a write data beat, the egress writes the
transmit FIFO, a pending response enters the snoop FIFO, the link side reads
the FIFO into a read stage and sends a word, and the link answers a request.
The steps interleave in any order, which covers every ratio of the two clocks.
Tenant 1 runs at quota rate zero, so it is granted only while promoted. Tenant
0 is held or let through by its quota freely, and only tenant 1 sends reads,
so that a write can wait behind them. A message that the state does
not expect stops the run: write data with no write waiting for it, a
completion with nothing outstanding, a credit returned beyond its pool, a
grant into a full egress.

The **pipeline model** (``bwp_pipeline.m``) has one rule for a core clock edge
and one for a link clock edge, in any order. The core edge computes every
register from its value before the edge: the fabric input registers and their
ready bits, the match table, the header queues with their eligible flags, the
grant (one per cycle) with the at-least-one and at-least-two flags of each
shared resource (R1 of the design review), the header stage, the egress in
grant order waiting for write data that the fabric returns in notice order
after any delay, the transmit FIFO write, the pending buffer and the snoop
FIFO. The inputs of each edge are free: a CXL.cache header, a snoop response,
a write data beat, and the queue that the round robin and the quotas offer.
The link edge merges snoop responses ahead of transmit FIFO data into the
output register and sends it when ``lnk_tx_ready`` is high.

==============================  ================  ====================
Size                            Message model     Pipeline model
==============================  ================  ====================
Tenants, lines                  2, 2              2, 2
Match entries per tenant        2                 1
Header queue depth              2                 2
Egress                          2                 2 (1 in a second run)
Transmit FIFO                   2 words           2 words
Pending buffer                  2                 1
Snoop FIFO                      2                 2
CACHE_REQ and CACHE_DATA pools  3 and 1           2 and 2 (2 and 1)
Tags                            not modelled      2
Link-side stages                read stage        output register
==============================  ================  ====================

The pipeline model runs a second time with an egress of one entry and one
data credit. At the first size the credit pools run out before the egress
does, so the egress flags would never be the binding ones. The tag flags are
never the only binding flags at either size, because tags and CACHE_REQ
credits are both two and come back together. They share their logic with the
other flags.

Properties
----------

**Ownership.** A match entry is owned by exactly the one write that claimed
it, and a write is accepted only with a free entry of its tenant. Credit pools,
free tags and egress space never go below zero or above their size, checked at
every update. In the message model the credits held by outstanding requests
and the credits in the pools always add up to the pool size.

**Data.** A write leaves the egress, and reaches the link, with the data beat
that the fabric returned for its own notice. Beats carry no identifier, so the
model tags each with the write whose notice it answers.

**Order.** Requests of one queue keep their order by construction, because the
models' queues, egress and FIFOs are in order, so that part is not checked. For
the snoop order each write in flight carries two ghost fields: the number of
snoop responses to its line already in flight when it was accepted (those may
go first), and a flag set by the next response to its line. Snoop responses
stay in acceptance order, so when a response reaches the link, a write to its
line whose count is zero and whose flag is set is an error. In the pipeline
model a write and a response accepted at the same edge count as write first.

**Progress.** The message model uses Rumur's liveness check: from every
reachable state there must be a path on which every snoop response and every
request of tenant 0 reaches the link. Tenant 1's requests are left out because
at rate zero they are allowed to wait for ever unless promoted. On a trial
version of the pipeline model Rumur's liveness pass proved only about 2,000
states a second, so there we check progress as a safety property instead.
From any reachable state the model may enter a drain, in which the fabric
stops sending, returns every write data beat at once and the link is always
ready. Each drain step is one core
edge then one link edge. A measure that weighs every request and response by
its distance from the link must never rise, and may stay level for at most
three steps in a row (the registered flags give one-step bubbles). The block
must empty.

Decisions
---------

The models forced these decisions. Each one is a requirement on the RTL, and
those that came from a counterexample name it.

#. A tenant's ``fab_cache_ready`` bit for the next edge counts the match
   entries in use after this edge plus the header accepted at this edge if it
   is a write of that tenant. The tenant and opcode of ``fab_cache_hdr`` are
   decoded at the pin for this (counterexample 9). Falling one write early
   instead, without the pin decode, would keep the ready bit low for ever at
   one entry per tenant (17 to 20 tenants).
#. The snapshot includes the write in the CXL.cache input register at the
   same edge (counterexample 7), and leaves out every entry that is written
   into the transmit FIFO at the same edge (counterexample 8).
#. A pending response leaves for the snoop FIFO no earlier than the edge
   after the last entry of its snapshot retires, and takes the registered
   transmit FIFO write index as its stamp (counterexample 10).
#. The link side compares a stamp with the count of transmit FIFO words that
   have passed the merge into the output register, not with the FIFO read
   address (counterexample 2).
#. Stamp and link-side count are 7 bits, and a stamp is reached when
   (count − stamp) modulo 128 is below 32. A stamp can be up to 66 words ahead
   of the count (the 64 FIFO words, the macro output and the skid), and the
   count never passes a stamp, because no word is loaded while the head
   response is ready, so the two ranges stay apart. A window of
   half the modulus (reached below 64) takes 65 ahead as reached
   (counterexample 3). The snoop FIFO entry is 64 + 7 bits. No model run
   uses this compare. The passing message model run compares modulo 8, four
   times its two-word FIFO, reached below 4, which is an 8-bit compare
   (modulo 256, reached below 128) scaled down. The run of
   counterexample 3 compares modulo 4, reached below 2. The pipeline model
   keeps each stamp as the number of words still to be read, with no wrap.
   In neither model does the count pass a stamp.
#. A promoted queue drops only the token and deficit checks. It keeps the
   credit, tag and egress checks (counterexample 4).
#. Every resource counter (pools, tags, egress space) is updated from the
   registered grant one cycle after the grant, whatever stage physically takes
   the resource, so that exactly one grant is ever in flight against the
   flags. The model collapses the header read and tag stages (G+1 to G+3) into
   one stage on that basis. A tag counter decremented at G+3 would have three
   grants in flight and the at-least-two flag would not cover them.
#. The match entry's granted bit is set from the grant itself, and the
   promotion flags are registered from the pending snapshots and the granted
   bits after each edge. A queue then stops being promoted in the cycle after
   the grant of its snapshot write. Setting the granted bit a cycle later
   would give the queue one more grant without tokens, which is charged and
   harmless. That variant was not modelled.
#. The fabric must take write grant notices and return write data whether or
   not ``fab_snp_ready`` is high, and the link must take requests and return
   their completions and credits whether or not it has received a snoop
   response. Both models assume it. A fabric that held a writeback's data
   until its snoop response was taken would deadlock, because the response
   waits for that writeback.

Results
-------

All figures are from R47, one ``make model`` run on the development
machine at release 1.3 (``runs/r47_protocol_models.rst``), Rumur 2025.02.02,
four threads for the runs that must pass and one thread for the runs that
must fail, so that their traces are shortest traces. Times are
wall clock for the check alone, without generating and compiling the C. Logs,
traces and ``summary.txt`` are in ``build/murphi/``.

==================================  ===========  ============  ======  ======================================
Run                                 States       Rules fired   Time    Outcome
==================================  ===========  ============  ======  ======================================
``messages``                        6,247,934    23,776,755    147 s   pass
``pipeline``                        2,150,646    19,160,855    82 s    pass
``pipeline_egress1``                905,558      8,062,954     34 s    pass
``messages_retire_at_grant``        975          1,670         0 s     order error (counterexample 1)
``messages_stamp_at_read``          10,755       24,188        0 s     order error (counterexample 2)
``messages_stamp_7bit``             766,033      2,260,335     22 s    order error (counterexample 3)
``messages_promoted_credits_only``  26,444       62,695        1 s     grant into a full egress (4)
``messages_no_promotion``           461,822      1,460,691     34 s    liveness violated (5)
``pipeline_one_flag``               10,381       47,357        0 s     credit pool below zero (6)
``pipeline_no_input_bypass``        4,141        16,449        0 s     order error (7)
``pipeline_no_retire_mask``         526,450      3,928,928     64 s    no progress in drain (8)
``pipeline_ready_late``             166          626           0 s     write with no free entry (9)
``pipeline_leave_at_retire``        58,480       349,498       6 s     order error (10)
``pipeline_promoted_credits_only``  3,360        18,076        0 s     egress space below zero (4)
``pipeline_beat_to_youngest``       62,918       377,608       6 s     data of another write (11)
==================================  ===========  ============  ======  ======================================

The three runs of the design as decided pass. Every other run switches one
constant of a model to an alternative that was rejected, or to a fault, and
must stop on the stated error. ``make model`` fails if a passing run finds an
error, a failing run passes or stops on another error, or any run takes more
than five minutes. In R47 the whole target took 11 minutes, about 4 of them
generating and compiling the C. The message model is the closest to the
limit, at 147 s in R47; two earlier runs of the same models, before
release 1.0, took 187 s and 218 s.

Counterexamples
---------------

Each case below is the shortest trace of its run, told in port terms. W is a
coherent write of tenant 0 to line X and S a snoop response to line X.

#. **Entry freed at grant.** W is accepted and S follows, so W is in S's
   snapshot. W is granted and, with its entry freed at the grant, S's snapshot
   empties. W now waits in the egress for its data while S enters the snoop
   FIFO with a stamp that W has not yet reached, and S goes first. The entry
   therefore stays valid until the write is written into the transmit FIFO
   (R3).
#. **Stamp against the read address.** W is written into the transmit FIFO,
   S's snapshot empties and S is stamped after W. The link side reads W into
   its read stage, which moves the read address past the stamp. S is now
   ready and is merged ahead of W, which is still in the read stage.
   Decision 4.
#. **7-bit stamp.** With the count of decision 4, S is stamped while the
   transmit FIFO holds W and a later read and the read stage holds an earlier
   read, so S is three words ahead of the count. With a wrap at twice the FIFO
   depth and a window of half the modulus, as modulo 128 reached below 64 has
   against 64 words, three ahead reads as one behind and S goes at once.
   Decision 5.
#. **Promoted queue without the egress check.** Tenant 1's read R and write W
   (line X) wait at rate zero, and S promotes tenant 1. R is granted, a second
   read R2 arrives, and W is granted and fills the egress. A second write to
   line X and a second response promote tenant 1 again, and with only the
   credit check R2 is granted into the full egress. The pipeline model shows
   the same one edge after a read has taken the last egress entry.
   Decision 6.
#. **No promotion.** With promotion off, a response waits for ever for a write
   of the rate-zero tenant. This is R5 of the design review, seen again.
#. **One flag per resource.** With CACHE_REQ at two credits, a write of tenant
   0, a read of tenant 1 and a write of tenant 1 arrive at consecutive edges
   and are granted at consecutive edges on the at-least-one flag alone. The
   third grant takes a credit that is not there. This is R1 of the design
   review, seen again.
#. **Write and response at the same edge.** W and S are accepted at the same
   edge. W claims its entry from the input register at the edge at which S is
   compared, so the table does not yet hold it. S leaves with an empty snapshot
   and reaches the link first. Decision 2, first half.
#. **Snapshot at the retire edge.** S is compared at the edge at which W is
   written into the transmit FIFO. W's entry is still valid at that edge, so it
   enters S's snapshot, but the bit clearing for that retire has already
   happened. The bit stays set until the entry is claimed and retired again,
   and with no further write of tenant 0 the response never leaves. Decision 2,
   second half.
#. **Ready bit one write late.** Tenant 0 has one entry. A write is accepted,
   and the registered ready bit, computed without it, stays high for one more
   edge. A second write is accepted and finds no free entry. Decision 1.
#. **Leaving at the retire edge.** If a pending response may leave at the
   edge at which its last snapshot write is written into the transmit FIFO, it
   takes the write index before that write as its stamp. The stamp is reached
   at once and S is merged ahead of W. Decision 3.
#. **Beats out of order.** A fault that gives each beat to the youngest write
   waiting for data shows the data check at work: two writes are granted, and
   the first leaves the egress with the second one's data.

Weaknesses found by reasoning
-----------------------------

These are not model results and are not checked by any run.

**Coherent write throughput.** Keeping a match entry until the transmit FIFO
write makes it live for the whole egress wait. From the specification's
request path, an entry is claimed at edge 1, the write is granted at G ≥ 3 and
written into the transmit FIFO about L + 7 cycles after G, where L is the
fabric's write data latency. An entry therefore lives at least L + 9 cycles,
33 at the interface's L = 24. One tenant with its two entries can send at most
2 coherent writes per 33 cycles (about 3.5 GB/s), and the 24 entries of the
delivered block's twelve tenants allow at most 24 per 33 cycles even when all
of them send writebacks evenly (about 0.73 a cycle, 41.9 GB/s). At 16 tenants
all 32 entries are used, and at 17 to 20 tenants only 20. While a tenant's
share is in use its ``fab_cache_ready`` bit is low, which also holds its
CXL.cache reads. Full rate with twelve tenants sending evenly needs
L + 9 ≤ 24, that is L of 15 cycles or less, so the workload run of R7 reaches
57.6 GB/s only if its writes are CXL.io writes or the fabric is that fast. A way
out, not adopted here, is to free the entry at grant and let the snapshot also
compare against the line addresses of the writes in the egress.

**Head-of-line waits.** Responses leave the pending buffer in order, so a
response with an empty snapshot waits behind one whose writeback is slow. The
uncontended latency bound applies only to a response with nothing ahead of it.

**Starvation under steady traffic.** Neither model shows that a response
is sent while new traffic keeps arriving. The message model shows that every
state can drain, and the pipeline model that every state drains once input
stops. That a ready response takes the next free link cycle ahead of
transmit FIFO data, and so waits a bounded time, follows from the merge rule
and is not checked.

What the models leave out
-------------------------

* Core and link resets, the quiet time and the link reset sweep. Note that the
  snoop FIFO must be reset with the transmit FIFO, because its stamps index
  that FIFO.
* CXL.io traffic, the IO_P and IO_NP pools and credit-return fields.
* The tracker, tag banks and their prefetch. Tags are a count in the pipeline
  model and absent from the message model, where every pool is returned with
  the completion as a tag would be.
* The header read and tag stages, collapsed into one header stage (see
  decision 7).
* Quotas, deficits and the round-robin pointer, replaced by a free choice each
  cycle (message model: free for tenant 0, rate zero for tenant 1).
* The receive path. Completions return credits and tags directly, at once in
  the pipeline model and after any delay in the message model.
* The pointer synchronizers, the readiness register of the head snoop
  response and the skid buffer on ``lnk_tx``. The pipeline model reads the
  transmit FIFO straight into the output register, takes a response in the
  step in which its stamp is reached, and the core sees FIFO occupancy at
  once. The read stage is in the message model only. The order of a response
  against requests sent after its stamp is checked by the testbench only
  (``snoop_stamp``).
* The data property is vacuous in the message model, where one data credit
  allows one write between grant and completion. It is checked in the
  pipeline model with two data credits.
* Reads come from one tenant only, and notices are always taken at once
  (``fab_wgnt_ready`` high).
* The pipeline model keeps one entry per tenant and a pending buffer of one,
  where the message model keeps two of each. In a trial run of an earlier
  version with a pending buffer of two (and one data credit) the pipeline
  model took 243 s for 3.6 million states, too close to five minutes on a
  shared machine, so it was cut to one.

Bench cases from the models
---------------------------

Each case is a directed test for the top-level testbench, with the ordering
assertion at the link pins on. Edges are ``core_clk`` edges counted from the
first acceptance. W is a DirtyEvict (opcode 8) of tenant 0 to line X, S a
snoop response with line X and its own UQID, and R a RdShared of tenant 1 to
another line. Unless a case says otherwise the registers keep their reset
values, ``lnk_tx_ready`` is high, the bench's link model answers every
request after 50 cycles, and the fabric returns each data beat 2 cycles after
taking its notice. Where the exact edge of a collision depends on pipeline
depths the RTL has not fixed yet, the case sweeps an offset so that one of its
runs hits the collision.

**1. Response waits for a writeback's data** (counterexample 1)

=========================  ==================================================
Edge                       Stimulus
=========================  ==================================================
0                          W on ``fab_cache_*``
1                          S on ``fab_snp_*``
notice of W                hold the beat of W for 40 cycles, then return it
=========================  ==================================================

Expected: ``QSTATUS[24]`` of tenant 0's CXL.cache queue is set while W is not
yet granted. No kind 11 word leaves while W's beat is held. W's word reaches
``lnk_tx_data`` before S's word. The test fails if S has not left 200 core
cycles after W's beat.

**2. Response behind a word in the link-side read stage** (counterexample 2)

=========================  ==================================================
Edge                       Stimulus
=========================  ==================================================
before 0                   ``lnk_tx_ready`` low
0                          R
1                          W
2                          S
notice of W + 2            beat of W
beat + 20                  ``lnk_tx_ready`` high and kept high
=========================  ==================================================

Expected: the words leave in the order R, W, S.

**3. Stamp with a full transmit FIFO** (counterexample 3)

Set ``CREDIT_INIT2`` (CACHE_REQ) to 100 before the quiet time ends. Hold
``lnk_tx_ready`` low. Send N reads of tenant 1 as fast as its ready bit
allows, then W, then S. Once W's beat is taken and 20 cycles have passed,
raise ``lnk_tx_ready``. Run N = 63 to 68. Expected in every run: all N reads,
then W, then S. One of the runs stamps S when the FIFO is full with W as its
last word and a further word is in the read stage, which is the case a
compare reached below 64 modulo 128 gets wrong.

**4. Promotion while the egress is full** (counterexample 4)

=========================  ==================================================
Edge                       Stimulus
=========================  ==================================================
before 0                   tenant 1 CXL.cache ``QCFG_RATE`` 0, its bucket
                           emptied (``QSTATUS`` tokens at 0 or below)
0                          W0: DirtyEvict of tenant 0 to line Y, beat held
1, 2                       R, then W1 (DirtyEvict of tenant 1 to line X)
3 to 40                    reads of tenant 0, one per cycle while ready
45                         S
100                        return the beat of W0
=========================  ==================================================

Expected: no grant while the egress holds 32 requests, so the egress count
never exceeds 32. After W0's beat the first grants go to tenant 1 (R, then
W1) ahead of tenant 0's queued reads, and S leaves after W1.

**5. Snoop response and a rate-zero tenant** (counterexample 5, the R5 test)

Tenant 1 at ``QCFG_RATE`` 0 with its bucket emptied sends two reads, then W1
to line X, then two more reads. S follows. Expected: tenant 1 is promoted, its
first three requests are granted, S leaves after W1, and tenant 1's last two
reads stay queued. The test fails if S has not left 200 core cycles after its
acceptance.

**6. Two grants on one credit** (counterexample 6, an R1 test)

Set ``CREDIT_INIT2`` to 2 before the quiet time ends. At edges 0, 1 and 2
send a DirtyEvict of tenant 0,
R and a DirtyEvict of tenant 1, with the link model answering after 200
cycles. Expected: two grants, and the third request is granted only after
the first completion. ``CREDIT_AVAIL2`` never reads above 2, and the credit
assertion holds.

**7. Write and response at the same edge** (counterexample 7)

At edge 0 offer W and S together, both accepted. Hold W's beat for 30 cycles.
Expected: S after W. Repeat with S one edge before W (either order is
allowed) and one edge after W (S after W).

**8. Response compared at the retire edge** (counterexample 8)

Send W at edge 0 and no further CXL.cache write of tenant 0. Send S at edge
d, in separate runs for d = 0 to 20, so that one run compares S at the edge
at which W is written into the transmit FIFO. Expected in every run: S
leaves after W. The test fails if S has not left 200 core cycles after W.

**9. Back-to-back writes against the share** (counterexample 9)

Hold every beat. Offer writes of tenant 0 to lines X, Y, Z at every edge from
edge 0 with ``fab_cache_valid`` held high. Expected: exactly as many writes
are accepted as the tenant has entries (2 at 16 tenants, 1 above), and the
next one only after the first accepted write is written into the transmit
FIFO. Run at 16 tenants and at 20.

**10. Pending response and its last write at the same edge**
(counterexample 10)

Send W at edge 0 and S at edge 3. Return W's beat after a delay b, in runs
for b = 0 to 6, so that one run retires W at the edge at which the pending
buffer checks S. Expected: S after W in every run.

**11. Beats in notice order** (counterexample 11)

Send a DirtyEvict of tenant 0 at edge 0 and one of tenant 1 at edge 1, hold
both beats until both notices are out, then return them on consecutive
cycles with different data. Expected: each write's word on ``lnk_tx_data``
carries its own beat.

Running the models
------------------

``make model`` builds and runs every run above into ``build/murphi/``. It
needs Rumur (Debian package ``rumur``) and a C compiler. The C is compiled
with ``-O2 -mcx16``. Each run is limited to five minutes, and ``make model``
is not part of CI. Idle fields are undefined (queue slots, egress and FIFO
words, pending and snoop entries) so that they do not multiply the states.
