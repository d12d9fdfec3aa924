BAYBERRY-BWP interface
======================

This page gives everything that can be seen at the pins and registers of
``bayberry_bwp``: the ports, the header formats, the handshakes, the register
map, and the outcome wherever two requests meet on one resource. A testbench
should be writable from this page and the reset rules in the specification.
``TENANTS`` is the number of tenants (12 in the delivered block, 12 to 20
accepted) and ``Q = 2 * TENANTS`` is the number of header queues.

Conventions
-----------

Every channel is valid/ready. A transfer happens at a rising clock edge at
which valid and ready are both high. For the request channels with a ready bit
per queue, the ready bit that counts is the one of the queue that the header
selects (see below). Outputs of the block are driven from registers. Inputs are
sampled into registers. Bit 0 is the least significant bit everywhere.

All output valid signals hold their value and data until the transfer happens,
except while the block's logic behind the port is in reset (see Resets). Inputs
may change freely while no transfer happens: the fabric may withdraw a request
header, or present another tenant's header, in a cycle in which the first one
was not accepted.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz (1.111 ns)
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to both
   * - ``scan_clk``
     - in
     - 1
     -
     - tester clock, 100 MHz: shift, capture trigger, capture of the cfg domain
   * - ``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``
     - in
     - 1 each
     - async
     - active-low resets of the core, link and cfg domains
   * - ``fab_io_valid``
     - in
     - 1
     - core
     - a CXL.io request header is offered
   * - ``fab_io_ready``
     - out
     - TENANTS
     - core
     - bit *t*: tenant *t*'s CXL.io queue accepts a header
   * - ``fab_io_hdr``
     - in
     - 64
     - core
     - CXL.io request header
   * - ``fab_cache_valid``
     - in
     - 1
     - core
     - a CXL.cache D2H request header is offered
   * - ``fab_cache_ready``
     - out
     - TENANTS
     - core
     - bit *t*: tenant *t*'s CXL.cache queue accepts a header
   * - ``fab_cache_hdr``
     - in
     - 64
     - core
     - CXL.cache request header
   * - ``fab_snp_valid``, ``fab_snp_ready``, ``fab_snp_hdr``
     - in, out, in
     - 1, 1, 64
     - core
     - CXL.cache snoop responses
   * - ``fab_wgnt_valid``, ``fab_wgnt_ready``, ``fab_wgnt_id``
     - out, in, out
     - 1, 1, 16
     - core
     - write grant notice: the request ID of a granted write whose data is now wanted
   * - ``fab_wdata_valid``, ``fab_wdata_ready``, ``fab_wdata``
     - in, out, in
     - 1, 1, 512
     - core
     - write data, one 64-byte beat per write, in notice order
   * - ``fab_rsp_valid``, ``fab_rsp_ready``, ``fab_rsp_hdr``, ``fab_rsp_data``
     - out, in, out, out
     - 1, 1, 64, 512
     - core
     - responses to the fabric
   * - ``lnk_tx_valid``, ``lnk_tx_ready``, ``lnk_tx_data``
     - out, in, out
     - 1, 1, 576
     - link
     - requests and snoop responses to the CXL controller
   * - ``lnk_rx_valid``, ``lnk_rx_ready``, ``lnk_rx_data``
     - in, out, in
     - 1, 1, 576
     - link
     - responses and credit returns from the CXL controller
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - cfg
     - register request (four-phase)
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg
     - register acknowledge and read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - SCAN_CHAINS each
     - scan
     - scan chain ends (48 chains, shared out by flop count: 41 core, 6 link, 1 cfg at 12 tenants); ``scan_out`` is low while ``scan_en`` is low

Fabric request headers
----------------------

``fab_io_hdr`` and ``fab_cache_hdr`` share one layout. The line address is
byte address bits 44 to 6: every request moves one 64-byte line.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
63:60      opcode      request type, see the tables below
59:55      tenant      selects the queue; must be below ``TENANTS``
54:39      req_id      the fabric's request ID, returned in the response and
                       in the write grant notice
38:0       line        line address (byte address 44:6)
=========  ==========  =====================================================

A header is accepted at an edge where ``fab_io_valid`` (or
``fab_cache_valid``) is high and ``fab_io_ready[tenant]`` (or
``fab_cache_ready[tenant]``) is high. The fabric must never offer a tenant
number of ``TENANTS`` or above. It is never accepted.

CXL.io opcodes. Bit 0 alone is decoded. Bits 3:1 are carried to the link
unchanged.

===========  ==========  =======  =======  ==========  =================
Opcode       Request     Data in  Tag      Credit      Link answers
===========  ==========  =======  =======  ==========  =================
xxx0         MRd         no       yes      IO_NP       one completion with data
xxx1         MWr         yes      no       IO_P        none (posted)
===========  ==========  =======  =======  ==========  =================

CXL.cache D2H opcodes. Codes 7, 14 and 15 are treated by their upper bits like
the others of their group.

==========  =====================  =======  ====  =======================  ============================
Opcode      Request                Data in  Tag   Credits                  Link answers
==========  =====================  =======  ====  =======================  ============================
0 to 3      RdCurr, RdShared,      no       yes   CACHE_REQ                one completion with data
            RdOwn, RdAny
4 to 7      RdOwnNoData, CLFlush,  no       yes   CACHE_REQ                one completion without data
            CleanEvictNoData
8 to 15     DirtyEvict,            yes      yes   CACHE_REQ, CACHE_DATA    one completion without data
            CleanEvict, WOWrInv,
            WrInv, MemWr, ItoMWr
==========  =====================  =======  ====  =======================  ============================

The CXL.cache writes (opcodes 8 to 15) are the coherent writes that snoop
responses are ordered against.

Write grant notices and write data
----------------------------------

For every granted write (CXL.io MWr and CXL.cache opcodes 8 to 15) the block
sends one notice on ``fab_wgnt_*`` carrying the write's ``req_id``. Notices
follow grant order. The fabric returns exactly one 512-bit beat on
``fab_wdata`` for each notice it has taken, in the order of the notices, and
must return it within 24 core cycles of taking the notice for the block to
keep granting one request per cycle (the egress holds 32 requests). A later
beat only slows grants down. ``fab_wdata_ready`` is high whenever the block
can take a beat. A beat may be transferred at the same edge as its notice.
``fab_wdata`` carries no identifier: beats are matched to notices by order
alone.

Snoop responses
---------------

The fabric must return write data for the notices it has taken whatever the
state of ``fab_snp_ready``, and the CXL controller must accept requests and
return credits whatever snoop responses it is waiting for. The ordering rule
below holds a snoop response behind writes, so a fabric that held write data
back until a snoop response was accepted would deadlock.

==========  ========  ===================================================
Bits        Field     Meaning
==========  ========  ===================================================
63:60       opcode    snoop response opcode, carried to the link unchanged
59:48       uqid      CXL.cache UQID of the snoop, carried unchanged
47:39       reserved  bits 45:39 are carried unchanged, 47:46 are dropped
38:0        line      line address
==========  ========  ===================================================

A snoop response is sent to the link after every CXL.cache write to the same
line that was accepted at an earlier edge or at the same edge as the snoop
response. Writes to the same line accepted at a later edge may go before or
after it. The block promotes queues that hold such writes, so the response
waits for at most the writes ahead of them in their queues.

With no such write outstanding, with ``lnk_tx_ready`` high and the transmit
FIFO empty, a snoop response reaches ``lnk_tx_data`` at most 9.444 ns (four
core cycles plus five link cycles) after the ``core_clk`` edge that accepts it,
measured to the ``link_clk`` edge that first drives it. When writes are waiting
in the transmit FIFO, the response goes once every request that was in that
FIFO when it was stamped has been sent, ahead of any request sent later.

Responses to the fabric
-----------------------

``fab_rsp_hdr``:

=========  ========  =====================================================
Bits       Field     Meaning
=========  ========  =====================================================
63:60      opcode    the request's opcode
59:55      tenant    the request's tenant
54:39      req_id    the request's ``req_id``
38:37      status    00 success, 01 and 10 as given by the link, 11 link
                     reset (the request was answered by the block, see
                     Resets)
36         data      ``fab_rsp_data`` holds the line
35         class     0 CXL.io, 1 CXL.cache
34:0       zero
=========  ========  =====================================================

Every request that takes a tag gets exactly one response. Posted writes get
none. ``fab_rsp_data`` is zero when bit 36 is clear. Bit 36 follows the kind
of the link's message, so an error completion of a read may come without a
line (kind 10). Responses leave in the order in which the link delivered them,
which is free with respect to the request order.

Link transmit channel
---------------------

``lnk_tx_data[575:512]`` is the header and ``lnk_tx_data[511:0]`` the line
(writes) or zero.

=========  =========================  ====================================
Bits       Request                    Snoop response
=========  =========================  ====================================
63:62      kind: 01 CXL.io, 10        kind 11
           CXL.cache
61:58      opcode                     opcode
57:48      tag (zero for a posted     57:46 uqid
           write)
47:43      tenant                     45:39 reserved field of the header
42:39      zero
38:0       line                       line
=========  =========================  ====================================

Requests of one queue reach the link in the order in which they were
accepted. The order between queues is set by the scheduler and is free.

Link receive channel
--------------------

``lnk_rx_data[575:512]`` is the header and ``lnk_rx_data[511:0]`` the line.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
63:62      kind        00 credit return only, 01 completion with data,
                       10 completion without data, 11 reserved
61:60      status      returned to the fabric unchanged. The link sends
                       00, 01 or 10. Status 11 marks the block's own
                       link-reset answers.
59:50      tag         the request's tag
49:8       zero
7:0        credits     posted (IO_P) credits returned, 0 to 255
=========  ==========  ====================================================

Every message's credit field counts, whatever its kind. A completion returns
the credits that its request took (IO_NP, CACHE_REQ, and CACHE_DATA for
writes). Posted writes get their IO_P credits back only through credit
fields. A completion whose tag is not outstanding is dropped and counted in
``UNEXPECTED``, or in ``DROPPED_RSP`` from a reset to the end of its quiet
time, when every completion is dropped and counted there. A message of kind
11 is dropped and always counted in ``UNEXPECTED``. ``lnk_rx_ready`` stays
high while there is room in the receive FIFO. The block may keep it low while
the fabric holds ``fab_rsp_ready`` low.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The requester sets
``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and then raises ``cfg_req``. The
block performs the access and raises ``cfg_ack``, with ``cfg_rdata`` valid for
a read. The requester drops ``cfg_req``, and the block then drops
``cfg_ack``. Address, write enable and data must stay stable while ``cfg_req``
is high. Addresses are byte addresses of 32-bit registers. Reads of unmapped
addresses return zero and writes to them are ignored. An address whose bits
1:0 are not zero is unmapped. A read does not change any register.

An access that a core reset interrupts is acknowledged either with the value
read before the reset or, once ``rst_core_n`` is released, with the value read
after it. A write acknowledged around a core reset can be lost in it.

Registers
---------

=========  =================  ======  ===========  ========================================================
Address    Name               Access  Reset        Function
=========  =================  ======  ===========  ========================================================
0x0000     ``ID``             RO      0x4257_5001  block identifier
0x0004     ``PARAMS``         RO      see text     [4:0] TENANTS, [11:8] log2 of queue depth, [26:16] tags (1024)
0x0008     ``CTRL``           RW      0            [0] ENABLE: grants allowed. Only the first write of 1 after a core reset starts the quiet time,
                                                   which runs the length loaded then. During a link reset that write defers the quiet time to the
                                                   end of the reset, where the length is loaded. Later writes to CTRL or QUIET_CYCLES do not
                                                   restart or change it. Clearing ENABLE stops grants only
0x000C     ``STATUS``         RO      see text     [0] QUIET: quiet time running, [1] WAIT_ENABLE: no write of 1 to ENABLE since the last core
                                                   reset, [2] SWEEP: link reset sweep running, [3] LINK_DOWN
0x0010     ``QUIET_CYCLES``   RW      0x0010_0000  core cycles counted by the quiet time (after a core reset, only once ``lnk_tx`` no longer offers a
                                                   message from before the reset)
0x0014     ``DROPPED_RSP``    RO      0            completions dropped while the block is not running, from a reset to the end of its quiet time
                                                   (wraps)
0x0018     ``DROPPED_CRD``    RO      0            messages with a non-zero credit field dropped while the block is not running, from a reset to
                                                   the end of its quiet time (wraps)
0x001C     ``UNEXPECTED``     RO      0            completions for tags not outstanding, and kind 11 messages, which are always counted here
                                                   (wraps)
0x0020     ``CREDIT_INIT0``   RW      64           [9:0] initial IO_P credits
0x0024     ``CREDIT_INIT1``   RW      64           [9:0] initial IO_NP credits
0x0028     ``CREDIT_INIT2``   RW      64           [9:0] initial CACHE_REQ credits
0x002C     ``CREDIT_INIT3``   RW      64           [9:0] initial CACHE_DATA credits
0x0030     ``CREDIT_AVAIL0``  RO      0            [9:0] IO_P credits available now, 0 while the pool owes credits after a link reset; 0x0034 to
                                                   0x003C likewise for pools 1 to 3
0x0040     ``TAGS_USED``      RO      0            [10:0] tags outstanding
0x0044     ``SWEPT``          RO      0            tags answered with status 11 by link-reset sweeps, and completions answered with status 11
                                                   because a link reset dropped their line (wraps)
0x0100     ``QCFG_WEIGHT``    RW      1            at 0x0100 + 0x20 * tenant + 0x10 * class: [7:0] round-robin weight, 0 counts as 1
0x0104     ``QCFG_RATE``      RW      256          [8:0] tokens added per core cycle, in 1/256 of a request (256: no limit, 0: none)
0x0108     ``QCFG_BURST``     RW      64           [9:0] bucket depth in requests, 0 counts as 1. A bucket above a lowered depth is cut at once
                                                   to the new depth plus two refills
0x010C     ``QSTATUS``        RO      0            [11:0] whole tokens of the bucket register, rounded down (two's complement). An idle queue
                                                   reads up to QCFG_BURST plus two refills (66 at depth 64 and rate 256). [19:16] entries
                                                   queued, [24] promoted
=========  =================  ======  ===========  ========================================================

``class`` is 0 for CXL.io and 1 for CXL.cache. A queue holds ``floor(128 / TENANTS)`` headers, rounded down
to a power of two (8 at 12 to 16 tenants, 4 at 17 to 20). Registers take their
new value at the latest a few core cycles after ``cfg_ack`` rises. The credit
pools take a changed ``CREDIT_INIT`` value only at the end of the next quiet
time.

Scheduling
----------

In each core cycle the scheduler grants at most one request, from the head of
one queue. A queue is eligible when it holds a header, its token bucket holds
at least one whole token (or the queue is promoted), every credit pool that
its head needs has a credit, a tag is free if the head needs one, and the
egress has room. Among eligible queues, promoted queues go first, then queues
with deficit left in the current round, then any. The pick rotates over the
``Q`` queues from a round-robin pointer. A queue keeps the pointer while its
deficit lasts (deficit-weighted round robin): each round gives a queue
``WEIGHT`` grants, and a new round starts when no eligible queue has deficit
left. A
grant costs one token and one deficit unit, promoted or not, so a bucket can
go below zero. It goes no lower than -1024 whole tokens: a grant that would
take it below leaves it at -1024 exactly, where ``QSTATUS`` [11:0] reads ``0xC00``,
and the queue is eligible without promotion again once its refills have
added 1,025 tokens. With every queue backlogged and unlimited tokens, each queue's
share of the grants is its weight over the sum of weights, to within one
round.

Meeting points
--------------

=========================================  ==================================================================
Where two requests meet                    Outcome
=========================================  ==================================================================
Same queue                                 FIFO: link order is acceptance order.
Different queues                           Free, set by weights, tokens, credits and promotion.
CXL.cache write and snoop response,        The snoop response follows every such write accepted at an
same line                                  earlier edge or the same edge. Later writes are free.
Two snoop responses                        Leave in acceptance order.
Write notices and write data               Data beats are matched to notices by order.
Same credit pool, two grants               Never more grants than credits: a pool never goes below zero.
Egress and new grants after a link reset   The requests in the egress take the link's new credits first, in
                                           grant order. A new grant needs a credit beyond those and beyond
                                           any that the pool owes.
Same tag                                   A tag is never given out again before its response, or its
                                           link-reset error response, has freed it and the quiet time after
                                           a reset has ended.
Response and new request on one tag        A response frees its tag at the response stage. The tag can be
                                           granted again from the next cycle on.
Two responses on one tag                   The first frees the tag. A second response that arrives before the
                                           tag is granted again is dropped and counted in UNEXPECTED. The
                                           link must not send one later, because it would answer the new
                                           request.
Register write and the same register's     The register takes the write at the latest a few core cycles after
use in a grant                             the acknowledge. Grants until then may use either value.
Two register port accesses                 Cannot overlap: the handshake serializes them.
=========================================  ==================================================================

Resets
------

Each reset input is asynchronous and active low, and must be held low for at
least 8 cycles of every clock it reaches (``rst_core_n`` and ``rst_link_n``
reach both ``core_clk`` and ``link_clk``, ``rst_cfg_n`` reaches ``cfg_clk``
only). While a domain is in reset, and until its reset synchronizer releases
it two cycles after the input rises, no port behind it accepts a transfer and
its valid outputs are low. A transfer can still take place at the first edge
of a clock after the input falls, the edge that resets the logic behind the
port. A reset reaches the other fast domain's side of the FIFOs at the first
or second edge of that clock after the input falls, so ``lnk_rx_ready`` falls
by the third ``link_clk`` edge after ``rst_core_n`` falls.

==================  ==================================================================================
Reset alone         Effect
==================  ==================================================================================
``rst_core_n``      Clears every core-domain unit and empties both FIFOs and the snoop FIFO. The
                    registers return to their reset values, so ``CTRL.ENABLE`` is 0. The link side
                    runs on until the reset reaches it through its synchronizer, one or two link
                    cycles after ``rst_core_n`` falls, and every message that it sends in that time
                    is a whole request or snoop response that was waiting in the block. It then
                    finishes the message it is offering, whenever ``lnk_tx_ready`` takes it.
                    ``lnk_rx_ready`` is low while the reset lasts. After the reset, headers are
                    accepted into the queues, but nothing is granted until software has written
                    ``CTRL.ENABLE`` to 1 and then ``QUIET_CYCLES`` core cycles have passed. The
                    cycles count from that write or, if it is later, from when the link takes the
                    message that the link side was offering, which the core sees up to three core
                    cycles after that transfer. In that time every completion and credit return from the link is
                    dropped and counted, those of that message included, and every beat on
                    ``fab_wdata`` is accepted and discarded (the fabric must return the data of
                    every notice it took before the reset within that time). At its end the pools
                    are loaded from ``CREDIT_INIT``.
``rst_link_n``      Clears the link-domain units and empties both FIFOs and the snoop FIFO. One or
                    two core cycles after ``rst_link_n`` falls, the core side stops writing the
                    transmit FIFO, and a cycle later it stops granting. Once the response stage is
                    empty, it answers every tag that had been sent to the link with a response of
                    status 11 and returns its credits. A quiet time of ``QUIET_CYCLES`` then runs
                    from the end of the reset, with completions and credit returns dropped and
                    counted. At its end each pool is loaded with its ``CREDIT_INIT`` value less the
                    credits held by requests still in the egress, and grants resume. A pool whose
                    requests in the egress hold more credits than its ``CREDIT_INIT`` value is
                    loaded with 0 and owes the rest, and credits that the link returns after the
                    quiet time repay that debt before the pool grows. Requests still in the egress
                    go to the link as the link has credits for them, so a pool never has more
                    requests outstanding at the link than its ``CREDIT_INIT`` value plus the
                    credits returned since the reset. Requests behind a waiting request wait too,
                    because the egress sends in grant order. ``fab_snp_ready`` may stay high, and
                    responses taken during the reset are sent after it. A link reset that ends
                    while the block waits for ENABLE adds no quiet time of its own. The quiet time
                    then counts from the ENABLE write, and grants also wait for the sweep.
``rst_cfg_n``       Clears the register port only. An access in progress is abandoned without an
                    acknowledge, and the four-phase handshake restarts cleanly after the reset.
==================  ==================================================================================

Queued headers, write grant notices that have not been sent, write data
beats and snoop responses in the block are lost in a core reset. A link reset
loses only the snoop responses in the snoop FIFO, which are already stamped
for the link. Those still in the four-entry pending buffer, waiting for their
writes or for room in the snoop FIFO, are kept and sent after the reset.

Test
----

``scan_mode`` is 0 in functional use. From release 1.1 it may change while
both fast clocks run: each OCC takes it through a two-flop synchronizer on its
own fast clock, and the synchronized mode follows within three fast cycles.
``scan_en`` still changes at least one ``scan_clk`` period after
``scan_mode``, and at test exit ``scan_en`` falls first and ``scan_mode`` at
least one period later. A domain reset is held low for at least two fast
cycles after its clocks start, since the synchronizers have no reset. With the
reset inputs high, a change of ``scan_mode`` leaves every domain out of reset.
After a reset input has been pulsed low in test mode, all three resets must
be asserted again, with the clocks running, before functional use. The test
protocol and the OCC are in the specification (Clocks and test).
