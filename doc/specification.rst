BAYBERRY-BWP specification
==========================

BAYBERRY-BWP sits between the DPU fabric and the CXL controller of the x16 host
port. It takes CXL.io memory requests and CXL.cache D2H requests from the
fabric, queues them per tenant and class, and sends one 64-byte request per
core cycle to the link in weighted fair order, within credit and quota.
Responses come back from the link, find their request in a tracker, return its
credit and go to the fabric. Snoop responses from the fabric bypass the queues
but never pass a coherent write to the same line that the fabric gave us
earlier.

The block is one level, ``bayberry_bwp``, implemented flat. There is no
partition below it, so no flat timing across a hierarchy is needed: sign-off
times the whole block in one netlist in every mode and corner. Ports, header
formats, registers and the outcome of every conflict are in the interface
description (BAYBERRY-BWP interface). This document explains how the block
works inside and derives its main sizes and margins.

Throughput and sizes
--------------------

One request per core cycle of 64 bytes at 900 MHz is 57.6 GB/s, and the
response path carries the same. The link clock runs at 1.0 GHz and moves one
576-bit word a cycle, so the link has 10% more slots than the core can fill.
Snoop responses use those spare slots.

=====================  ==============================  ===========================================
Item                   Size                            Reason
=====================  ==============================  ===========================================
Header queues          2 x TENANTS queues, 8 deep      two 128x64 macros, one per class
                       (4 deep above 16 tenants)
Match table            32 entries, 2 per tenant        fixed share per tenant (1 above 16 tenants)
Tags                   1,024 in four banks of 256      covers the link round trip at full rate
Egress                 32 requests                     24 cycles of fabric data latency plus the
                                                       pipeline, see below
Transmit FIFO          64 x 576 bits                   nine 64x64 macros
Receive FIFO           64 x 576 bits                   nine 64x64 macros
Snoop FIFO             8 x (64 + 7) bits, flops        crossing for snoop responses
Credit pools           4 pools, 10-bit counters and    IO_P, IO_NP, CACHE_REQ, CACHE_DATA
                       6-bit owed counts
=====================  ==============================  ===========================================

Request path
------------

We number the cycles of one request from its grant in cycle G.

#. **Ingress** (``bwp_ingress``). The header is accepted at the pin into an
   input register. The queue's ready bit was registered a cycle earlier and
   already counted every header in flight, so the input register never needs
   to stall. A CXL.cache write also claims a match table entry of its tenant
   here.
#. **Enqueue** (``bwp_hdr_queues``). The header is written into its class's
   128x64 macro at ``queue * depth + tail``. Type bits (write, needs tag,
   pools, match entry) go into flops beside it, so the scheduler never needs
   the macro to decide eligibility. The header becomes eligible in the cycle
   after the macro write, so a macro never reads the address it writes in the
   same cycle.
#. **Grant** (``bwp_sched``, cycle G). One queue is picked, see Scheduling.
#. **Header read** (G+1). The registered grant selects the queue's head
   address, and the macro reads it at the end of G+1.
#. **Header out** (G+2). The macro data is registered together with the type
   bits.
#. **Tag and egress** (G+3). A tag is taken from a bank prefetch, the tracker
   entry is written, the egress entry is written, and a write grant notice is
   queued for writes.
#. **Merge** (``bwp_egress``). The egress keeps requests in grant order. The
   oldest one leaves when the link has a credit for it in every pool it needs
   (see Credits), and it is a read or its write data beat has arrived. It is
   written into the transmit FIFO with its header in bits 575:512, and its tag
   is marked sent.
#. **Link** (``bwp_async_fifo``). The link side reads the FIFO into the
   ``lnk_tx_data`` output register, ahead of which snoop responses may be
   merged.

Egress depth and fabric latency
-------------------------------

A write's egress entry is taken at G+3 (reserved at G) and released when the
write is merged into the transmit FIFO. The notice leaves at G+4 at the
earliest, the fabric returns the beat L cycles after taking it, the ingress
registers it (one cycle) and the merge writes it one cycle later. The entry is
therefore held for L + 7 cycles counted from G. With one grant per cycle, the
egress holds L + 7 requests in steady state, and the 32 entries cover
L = 24 with one cycle to spare for a stalled notice. A slower fabric only slows
grants, because the scheduler sees the egress space flag (R1 of the design
review) and stops.

Scheduling
----------

The scheduler grants one request per core cycle, and the grant changes the
next cycle's eligibility, so the whole decision is one loop that must close in
one core cycle. We keep that loop short by computing everything we can a cycle
ahead.

Each queue keeps two registered flags: ``eligible`` (it can be granted now)
and ``eligible_after`` (it can still be granted after one more grant). Both
are computed from the queue's count, tokens, deficit and the needs of its
head and of the entry behind its head. Each shared resource keeps two
registered flags, at least one and at least two left, computed from its
counter less the grants in flight. The resources are the four credit pools,
the free tags and the egress space.

The loop in cycle G is:

#. For each queue, take ``eligible_after`` if it was granted in G-1, else
   ``eligible``.
#. For each resource, take its at-least-two flag if the grant of G-1 used it,
   else its at-least-one flag.
#. AND each queue's flag with the flags of the resources its head needs.
#. If any promoted queue is eligible, pick among the promoted ones, else pick
   among all. The pick rotates from the round-robin pointer.
#. Register the one-hot grant and the next pointer.

Counters (queue count, tokens, deficit, pools, tags, egress space) are updated
a cycle later, from the registered grant. The deficit orders the pick rather
than gating it: queues with deficit left go before queues without. The
pointer stays on the granted queue while its deficit allows another grant,
and moves past it otherwise. When no eligible queue has deficit left, the
pick goes to any eligible queue and a new round starts in that same cycle,
setting each queue's deficit to its weight, so a round change costs no
grant. A promoted grant at zero deficit charges nothing.

Token buckets (``bwp_quota``) add ``QCFG_RATE / 256`` tokens per cycle up to
``QCFG_BURST`` whole tokens plus one cycle's refill, and take one per grant.
The extra refill keeps a bucket of depth 1 from losing a refill on every
grant, so a queue at a quarter-token rate really gets a grant every four
cycles, and a queue at rate 100 gets 781 grants in 2,000 cycles. A queue
needs a whole token to be eligible unless it is promoted. The bucket is kept
as a signed fixed-point number with 8 fraction bits and may go down to
``-1024`` whole tokens through promoted grants.

The bucket register already holds the current cycle's refill, and a grant is
charged a cycle after it is made, so the register still holds the grant in
flight. Its cap is therefore one refill above the bucket's: ``QCFG_BURST``
plus the refill plus the smaller of the refill and one token, compared with
the fraction in full. The at-least-two flag, which decides a grant right
after a grant, needs two whole tokens in the register, one of them for the
grant in flight, and does not count the next cycle's refill. Release 1.0 capped the register at the bucket's own cap,
which lost the refill's fraction whenever a full bucket had a grant in
flight: at ``QCFG_BURST`` 1 and rate 100 a queue alone got 666 grants in
2,000 cycles.

Credits
-------

``bwp_credit`` keeps four pools: IO_P (posted CXL.io writes), IO_NP (CXL.io
reads), CACHE_REQ (every CXL.cache request) and CACHE_DATA (CXL.cache writes,
which carry a line). A grant takes one credit from each pool its request
needs. Completions return their request's credits at the response stage, and
every link message's credit field returns IO_P credits. A pool never goes
below zero (R1) and never above its initial value. The pools also count the
credits held by requests between grant and transmit FIFO write, which the
reload after a link reset needs.

After a link reset the requests still in the egress go out on the new link's
credits, so the reload leaves their credits out. When they hold more than the
initial value, the pool is loaded with zero and the difference goes into an
owed count of its own (at most 32, the egress depth). Credits returned by the
link repay it before the pool grows, so the pool never goes below zero and a
grant still needs a credit in the pool. For example, with 32 posted writes in
the egress and ``CREDIT_INIT0`` lowered to 4 over a link reset, IO_P is loaded
with 0 and owes 28. Four writes go, and each further write waits for a credit
from the link. ``CREDIT_AVAIL`` reads the pool, which is 0 while it owes
credits.

The egress sends its oldest request only while, for every pool that the
request needs, the requests held are more than those owed. ``bwp_credit``
registers two flags per pool for this (at least one and at least two such
requests). The egress takes the second flag for a pool that sent in the cycle
before, because the pools count a sent request a cycle after the transmit FIFO
write. The flags take the owed count before the cycle's returns, so a
repayment lets a request go a cycle later. While nothing is owed, every
request held is covered, the head included, so the check never stops the
egress in normal operation. The egress keeps the head's pools in a register of
its own, so that the check does not wait for the buffer read.

Tags and the tracker
--------------------

``bwp_tracker`` holds 1,024 entries of 34 bits in four single-port 256x34
macros. Tag bits 1:0 select the bank. An entry holds the request's opcode,
tenant, ``req_id`` and class. Two 1,024-bit maps track tags: ``free`` (set
when a tag is freed, cleared when it is given out) and ``sent`` (set when the
request is written into the transmit FIFO, cleared when the tag is freed).
Posted writes take no tag (R2 of the design review), because nothing would
ever free it.

Each bank can take one access a cycle. The response stage reads a bank to look
up a completion, and the grant pipeline writes a bank when it allocates a tag.
Each bank keeps a prefetch of two free tags found by a priority encoder over
its part of the free map. The allocator takes a tag from a bank other than the
one the response stage reads in that cycle. When no other bank has a prefetched
tag, the allocation takes the bank and the response stage holds for one cycle.

Responses
---------

``bwp_resp`` reads the receive FIFO, decodes the header, looks up the tag
(one macro read), returns the credits and frees the tag, and drives the fabric
response register. A completion whose tag is not both allocated and sent is
dropped and counted. A credit-only message only returns credits. Credit fields
are honoured in every message. If a reset empties the receive FIFO between a
completion's header and its line, the completion has already freed its tag,
so it is answered with status 11 and no data.

The link-reset sweep offers all 1,024 tags through the response stage's
lookup port and answers those still marked sent. It starts a few cycles after
the link goes down, once the response stage is idle, and takes about 1,030
core cycles.

Snoop responses
---------------

A CXL.cache write enters the match table (``bwp_snoop_match``) when it is
accepted at the pin. Its tenant's ready bit falls while its share of the table
is used up, counting writes in flight, so every accepted coherent write has an
entry (R3). The entry stays valid until the write is merged into the transmit
FIFO. Keeping it past the grant matters because a granted write can wait in
the egress for its data for many cycles.

When a snoop response is accepted, it takes a snapshot: a 32-bit vector of the
valid entries with the same line, including a write accepted at the same
edge and leaving out an entry that retires at that edge. The response then waits in a four-entry pending buffer, in order. Every
queue that holds a write of a pending snapshot that is not yet granted is
promoted (R5): it is eligible without tokens or deficit, keeping only the
credit, tag and egress checks. Its grants are still charged. As entries
retire at the transmit FIFO write, their bits clear. The retire pulse comes
in the cycle after the write, when the write index already counts it, so a
response whose last write retires in that cycle is stamped past it. A
response whose snapshot is empty enters the snoop FIFO, stamped with the
transmit FIFO's current write index. That index is at or past every write of
its snapshot and every request already in the transmit FIFO.

The match entry's lifetime limits coherent write bandwidth. An entry is held
from acceptance to the transmit FIFO write, at least L + 9 core cycles for a
fabric data latency of L (33 cycles at L = 24), and a tenant owns two. One
tenant can therefore send at most 2 / (L + 9) coherent writes a cycle (about
3.5 GB/s at L = 24), and twelve tenants together about 0.73 a cycle. Full
rate with writes needs CXL.io writes in the mix, which take no match entry.
The protocol models and their decisions are described in BAYBERRY-BWP
protocol models.

The snoop FIFO (``bwp_snoop_fifo``) is 8 entries of 64-bit header and 7-bit
stamp in flops, with Gray pointers into the link domain. On the link side we
count the words that have been loaded into the ``lnk_tx_data`` output stage,
not the words read from the macros: a word read from the FIFO but not yet
loaded must still go before the response. A response at the head is ready once
that count has reached its stamp, that is once the count less the stamp,
modulo 128, is below 32. A stamp can lie up to 66 words ahead (a full FIFO and
the read stage), and the count never runs past a stamp, because no word is
loaded while the head response is ready, so the window of 32 tells the two
apart. The readiness is registered for the count and the head that follow each
link cycle's load or take, so a response that reaches its stamp through a
load, or comes to the head already ready after a take, is ready in the very
next cycle. A response that is ready when its entry first crosses is seen as
ready one cycle later. No word written after its stamp can reach the output
stage in that cycle, because its write pointer crosses no more than one link
cycle before the response's entry and needs three cycles to the load. A ready
response takes the next link cycle in which the output stage can load, ahead
of transmit FIFO data, and the one-word skid of the output stage sits after
this merge point. This bounds its wait even when the transmit FIFO never runs
empty (for example when ``lnk_tx_ready`` is high in only 85% of cycles). Snoop
responses stay in acceptance order.

Uncontended snoop latency. The response is registered at the pin (edge 0),
compared against the table (edge 1), written into the snoop FIFO with its
Gray pointer (edge 2), synchronized by two link flops, its readiness
registered at the next link edge, and loaded into the output register at the
edge after. That is two core cycles, up to one link cycle of phase, two
synchronizer cycles, the readiness register and the output load: at most
2.222 + 1 + 2 + 1 + 1 = 7.2 ns, against the limit of 9.444 ns (four core plus
five link cycles).

Both fabric and link outputs that wait on a ready input keep a one-word skid
buffer, so ``lnk_tx_ready``, ``fab_rsp_ready`` and ``fab_wgnt_ready`` each
enable only an output register and a valid bit. Every port is registered
inside the block.

The link side
-------------

Each ``bwp_async_fifo`` holds 64 words of 576 bits in nine 64x64 two-clock
macros, with 7-bit Gray pointers crossing through two-flop synchronizers. The
words are read only under a synchronized pointer, so they are stable when
read. The transmit FIFO's read side and the snoop merge drive the
``lnk_tx_valid`` and ``lnk_tx_data`` registers. The receive FIFO's write side
takes ``lnk_rx_data`` into an input register and lowers ``lnk_rx_ready`` while
the FIFO has fewer than four free words.

Configuration, quiet time and resets
------------------------------------

``bwp_cfg_port`` runs the four-phase handshake on ``cfg_clk`` and passes each
access to ``bwp_regs`` in the core domain through a request level and an
acknowledge level, each through a two-flop synchronizer. Address and data are
held stable while the request is high.

The core side's acknowledge, its read data and its request synchronizer are
not cleared by a core reset. The acknowledge falls only after the request has
fallen, and no access runs while the core is in reset, so a read that a core
reset interrupts is answered either with the value read before the reset or,
after the reset, with the value read then.

``bwp_regs`` also runs the quiet timer. After a core reset ``CTRL.ENABLE`` is
0. Software programs ``QUIET_CYCLES``, the credit pools and the queues, and
writes ``CTRL.ENABLE``. The quiet time of ``QUIET_CYCLES`` core cycles then
starts, during which no grant is made, completions and credit returns are
dropped and counted, and fabric write data beats are accepted and discarded.
The message that the ``lnk_tx`` output register holds when the core reset
reaches the link side is still sent when ``lnk_tx_ready`` takes it. The link
side flags it to ``bwp_regs`` (``held_offer_n``, low from the reset until that
transfer or a link reset) through a two-flop synchronizer whose reset value
reads as a message held, and the quiet timer neither counts nor ends while the
flag is set. So the quiet time ends ``QUIET_CYCLES`` core cycles after the
later of the enable and that transfer, and the message's completion or credit
return falls inside it. A link reset removes the message and clears the flag.
At the end of the quiet time the credit pools are loaded and grants begin.
Because the registers are cleared by the core reset, the quiet time always
counts from a value that software wrote after the reset, never from a reset
default.

A link reset is seen in the core domain through its own synchronizer on
``core_clk``, which asserts and releases at a ``core_clk`` edge. While it is
asserted, and until the sweep and the quiet time have ended, the egress writes
nothing into the transmit FIFO and no grant is made. Once the response stage
is empty, the tracker walks its sent map and answers every sent tag with a
status 11 response, returning its credits and freeing the tag. The quiet time
then runs from the end of the link reset. At its end each pool is loaded with
its initial value less the credits held by requests still in the egress, so
credits of posted writes lost in the reset come back. A pool whose requests in
the egress hold more than its initial value starts at zero and owes the rest,
and only the requests that the link has credits for go (see Credits).

Both FIFOs and the snoop FIFO are reset by either domain's reset. Each side
takes its own domain's reset from that domain's synchronizer, which asserts at
once and releases through two flops. It takes the other fast domain's reset
from a synchronizer on its own clock whose first flop the pin clears and whose
second flop samples the first, so that this copy asserts at the first or
second edge of that clock after the pin falls and releases two edges after it
rises. A running domain therefore never sees the other
domain's reset fall between its edges.

Clocks and test
---------------

==============  ======================================  ==========  =======================
Clock           Source                                  Period      Modes
==============  ======================================  ==========  =======================
core_clk        port ``core_clk``                       1.111 ns    func, shift, capture
link_clk        port ``link_clk``                       1.000 ns    func, shift, capture
cfg_clk         port ``cfg_clk``                        5.000 ns    func
scan_clk        port ``scan_clk``                       10.000 ns   func, shift, capture
core_clk_occ    output of OCC A, master ``core_clk``    1.111 ns    capture
link_clk_occ    output of OCC B, master ``link_clk``    1.000 ns    capture
==============  ======================================  ==========  =======================

Each OCC (``bwp_occ``) has a clock gate on its fast clock and a clock mux
between the gated fast clock and ``scan_clk``, both kit cells behind
wrappers. In functional mode (``scan_mode`` low) the gate is open and the mux
passes the fast clock. In shift (``scan_mode`` and ``scan_en`` high) the mux
passes ``scan_clk``. In capture (``scan_mode`` high, ``scan_en`` low) each
rising edge of ``scan_clk`` toggles a trigger flop, the toggle is synchronized
into the fast clock, and a two-bit counter opens the gate for exactly two fast
cycles: one launch and one capture pulse.

``scan_mode`` is a static tester pin, but it may change while both fast
clocks run. The gate enable and the counter's clear therefore take it through
a two-flop synchronizer (``u_mode_sync``, no reset) on the free-running fast
clock, so that the enable changes only on a fast clock edge and the gate's
latch never samples it while it moves. The synchronized mode follows
``scan_mode`` within three fast cycles (3.3 ns at ``core_clk``, 3.0 ns at
``link_clk``), well inside the ``scan_clk`` period that the protocol leaves
before ``scan_en`` changes. In release 1.0 ``scan_mode`` drove the enable
directly, and the routed netlist's OCC check saw it change 22.9 ps before a
``link_clk`` edge at FF, inside the gate's 23.1 ps setup window.

The mux select is not ``scan_en``. It is ``scan_mode`` ANDed with a register
that takes ``scan_en`` through a two-flop synchronizer on the falling edge of
the free-running fast clock. The select therefore changes only while the fast
clock is low, and the test protocol keeps ``scan_clk`` low and the gate
closed at that time (R10).

Test protocol:

#. ``scan_mode`` is set before the first shift and held through the test. It
   may change while both fast clocks run.
#. ``scan_en`` changes only in a ``scan_clk`` period with no pulse, and that
   period is followed by another period with no pulse.
#. After shifting, ``scan_en`` falls, and the trigger (one ``scan_clk``
   pulse) comes at least one full period later.
#. ``scan_en`` rises at least one full period after the trigger, and the
   first shift edge comes at least one full period after that.
#. At test exit ``scan_en`` falls first, and ``scan_mode`` falls at least one
   full period later.

The OCC's control flops (trigger, synchronizers, counter, select) are not on
the scan chains. The mode synchronizer starts unknown at power-up, so the gate
may drop, but never clip, the first two fast clock edges after the clocks
start. A domain reset must therefore be held for at least two fast cycles
after the clocks start (2.2 ns at ``core_clk``, 2.0 ns at ``link_clk``), which
the 8-cycle reset of the interface description covers. The cfg domain is clocked by ``cfg_clk`` in functional mode
and by ``scan_clk`` in test, through its own clock mux selected by
``scan_mode``.

Each domain's own reset synchronizer asserts asynchronously and releases
through two flops. With ``scan_mode`` high the synchronizer is bypassed and
the pin drives the domain reset directly, so the tester controls it. The
bypass is an AND-OR gate, ``rst_in_n & scan_mode | released``, rather than a
mux, which would pulse the reset low whenever the select arrived after its
inverse. The synchronizer's output holds the domain reset inactive through a
change of ``scan_mode`` while both are released, and in test mode a low pin
still reaches the domain at once, because it also clears the synchronizer.
Functional flops use synchronous reset, because the
kit has no scan flop with an asynchronous reset.

The core reset's copy on ``link_clk`` and the link reset's copy on
``core_clk`` assert as well as release on that clock. Only their first flop
has a clear, and their bypass is an OR-AND gate,
``(rst_in_n | !scan_mode) & (released | scan_mode)``. In test mode the pin
drives the domain directly, and with the pin and the synchronizer high each
OR term keeps one input high, so a change of ``scan_mode`` does not pulse the
copy.

Scan chains hold at most 400 flops each and never mix domains. The 48 scan
port pairs are shared out by flop count when the chains are stitched: at 12
tenants that gives 41 core, 6 link and 1 cfg chain, ``scan_in[40:0]`` and
``scan_out[40:0]`` for the core, ``[46:41]`` for the link and ``[47]`` for
the cfg domain, with at most 330 flops a chain. The file
``scan_chains.txt`` of each layout run lists them. No chain ends on a
synchronizer's first stage. Each ``scan_out`` is the chain's end ANDed with
``scan_en``, so it is constant outside shift.

Floorplan
---------

The core is a 3:1 rectangle at 52% starting utilization, counted as cell and
macro area over the core area with every flop at the scan flop's area (R11).
The floorplan script computes it from the netlist. At 12 tenants the cells
come to about 10,620 um2 after the swap and the 24 macros to 6,275 um2, so
the core is 312.7 by 104.0 um. The plan's estimate of 294 by 98 um assumed
30,000 logic cells and grew with the netlist (see the runs).

================  =====================================================
Region            Contents
================  =====================================================
north-west        the 18 FIFO macros in two rows of nine, transmit above
                  receive, pins facing west into 4 um channels, the rows
                  0.192 um apart
north-east        the two queue macros and four tracker macros in pairs
                  back to back (R0 then MY), pins facing outwards, with
                  soft blockages 2 to 7 um out from each pin edge
south strip       about 12 um deep: port registers and their buffers
                  only, link in the west half and fabric in the east half
middle            scheduler, quota, match table, tracker and egress
                  logic, between the fabric registers and the macros
================  =====================================================

The link pins (1,156) fill the west half of the south edge and the fabric
pins (1,330 at 12 tenants) the east half, on M5 with M3 where M5 alone is too
dense. Both orders are written out in ``flow/pins_link.tcl`` and
``flow/pins_fabric.tcl``. ``core_clk`` enters at the west end of the fabric
half with OCC A beside it, ``link_clk`` in the middle of the link half with
OCC B beside it, and the register port, scan pins, ``cfg_clk``,
``scan_clk`` and ``rst_cfg_n`` use the north edge.

Each band has a track budget that the global route is held to: the band
under the FIFO rows carries the 576 receive bits on 1,218 free M4 and M6
tracks, the FIFO field carries the 576 transmit bits over the macros on 756
free M6 tracks (R6), and the east half carries the fabric buses on 9,663 free
M3, M5 and M7 tracks. The global route counts every wire that crosses a
band's cut line, local wiring included, against those tracks.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um every 5.4 um) and M6
straps (0.288 um every 5.4 um) cover the core, and M5 straps every 2.16 um
run over the macros, sized for about 5.2 mW a FIFO macro. M6 and M8 both run
horizontally, so M7 straps (0.544 um every 21.6 um) join them. M8 and M9
straps (1.6 um every 21.6 um) are the block's supply pins. Signals route on
M1 to M7.

Clock trees
-----------

Each fast clock's tree starts at its OCC near the south edge and uses LVT
buffers, with wire values of M6 and M7 for its trunks. The SRAM clock pins
are taken off the tree while it is built and then each gets a buffer of its
own, fed two levels above the leaf of the nearest flop of its domain and
placed in the first row below its macro column, so the macro's clock arrives
a little before the flops' and covers part of its 50 ps input hold. The
targets are an insertion delay of at most 350 ps from the clock pin to every
flop and macro, OCC included, and at most 80 ps of skew within each fast
domain in func and capture.

Unit boundaries
---------------

The units talk through registered signals wherever the plan allows. The main
boundaries:

=====================  =====================  ================================================================
From                   To                     Signals
=====================  =====================  ================================================================
``bwp_ingress``        ``bwp_hdr_queues``     accepted header and its queue, per class, one cycle after the pin
``bwp_ingress``        ``bwp_snoop_match``    accepted CXL.cache write (line, tenant), accepted snoop response
``bwp_hdr_queues``     ``bwp_sched``          per queue: count flags, head and next-entry needs
``bwp_quota``          ``bwp_sched``          per queue: token flags (at least one, at least two)
``bwp_snoop_match``    ``bwp_sched``          per queue: promoted
``bwp_credit``         ``bwp_sched``          per pool: at least one, at least two credits
``bwp_tracker``        ``bwp_sched``          free tags: at least one, at least two
``bwp_egress``         ``bwp_sched``          egress space: at least one, at least two
``bwp_sched``          all of the above       registered grant (queue, class, resources used), a cycle after G
``bwp_hdr_queues``     ``bwp_egress``         header out at G+2 with its type bits and match entry
``bwp_egress``         ``bwp_tracker``        tag allocation and entry write, sent marks
``bwp_egress``         ``bwp_snoop_match``    retire (match entry) at the transmit FIFO write
``bwp_egress``         ``bwp_credit``         pools of each request written into the transmit FIFO
``bwp_credit``         ``bwp_egress``         per pool: requests held that the link has credits for, at least one and at least two
``bwp_async_fifo``     ``bwp_snoop_match``    transmit FIFO write index
``bwp_snoop_match``    ``bwp_snoop_fifo``     snoop response header and stamp
``bwp_resp``           ``bwp_credit``         credits returned per pool
``bwp_resp``           ``bwp_tracker``        lookup and free
``bwp_snoop_fifo``     ``bwp_regs``           word held on ``lnk_tx`` through a core reset (link domain, synchronized in ``bwp_regs``)
``bwp_regs``           all                    configuration, ``grant_enable``, quiet, pool load
=====================  =====================  ================================================================
