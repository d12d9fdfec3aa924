Design review
=============

Before design work the plan was given independent readings that started
from the requirements and the plan alone. Each reading worked concrete cases
through the plan and reported only the faults that it could show. A second
reading of the plan against the requirements added six cases (S1 to S6). Every finding below
was accepted, and the specification carries its fix. No requirement was
eased.

The last column names the bench run (``+test=NAME``), layout run or check
that covers the finding. Its result is in the README's table and in
``runs/``. Sign-off allows at most twelve bench runs, so some cases run at the
end of another run, and each of them also runs alone under its own name.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A pool holds one credit and two queues need it. Both look eligible,
       one is granted in cycle t and the other in t+1 before the counter has
       moved, so two requests go out on one credit. Free tags and egress
       space have the same gap.
     - Each shared resource keeps registered at-least-one and at-least-two
       flags, counted less the grants in flight. A resource used by this
       cycle's grant offers its at-least-two flag next cycle.
     - ``limits``: a pool at one credit with two backlogged queues, 1,023
       tags outstanding, an egress one entry from full. Assertions on every
       pool, tag and egress count in every run.
   * - R2
     - high
     - Posted CXL.io writes never get a response, so tags given to them are
       never freed and the block stops after 1,024 writes.
     - Posted writes take no tag. Their IO_P credits come back in the credit
       field of link messages. The interface description states how many
       link messages answer each request type.
     - ``posted``: over 4,096 posted writes mixed with reads at full rate.
   * - R3
     - high
     - A writeback waits in the ingress without a match entry while a snoop
       response to its line passes it.
     - A coherent write takes its match entry when it is accepted at the
       pin. The tenant's ready bit falls early enough that every accepted
       write has an entry.
     - ``snoop_order``: a writeback accepted just before and at the same
       edge as a snoop response. Ordering checker in every run. Message
       model in ``make model``.
   * - R4
     - high
     - One tenant held by its quota blocks every other tenant of its class
       behind a single ready signal.
     - A registered ready bit per queue at the fabric port.
     - ``isolation``: a tenant at a 10% quota and an unlimited one,
       presented alternately. The unlimited tenant's share is measured
       against its weight.
   * - R5
     - high
     - A snoop response waits for a write behind reads in the queue of a
       tenant whose bucket is empty, for hundreds of cycles or forever.
     - A promoted queue is eligible without tokens or deficit and keeps only
       the credit check. Its grants are charged.
     - ``isolation``: a rate-zero tenant holds a matching write, and the
       snoop response must reach the link within its bound.
       ``bucket_floor``, also at the end of ``isolation``: promoted grants
       take four rate-zero buckets to -1024 tokens, which ``QSTATUS`` must
       read, and each must climb back at rates of 256, 300, 511 and 200,
       its held read reaching the link when 1,025 tokens have been added.
   * - R6
     - high
     - About 1,170 bus nets cross the 29 um band under the FIFO rows, which
       has about 1,050 tracks. Global routing overflows.
     - The transmit data routes over the FIFO rows on M6 and M7. The
       floorplan script states a track budget for each band.
     - Global route of the first placement: overflow, congestion map and
       picture in ``runs/``. The track budget of each band is checked at
       every global route (R15: band 1,078 of 1,218 tracks, field 596 of
       756, east 7,854 of 9,663, no overflow).
   * - R7
     - medium
     - Snoop responses sent through the transmit FIFO take request slots,
       so full-rate writes with a snoop response every ten cycles fall to
       52.4 GB/s.
     - Snoop responses cross in their own FIFO and take idle link cycles.
       Credit returns ride in response headers.
     - ``workload``: full-rate writes with a snoop response every ten
       cycles must still give 57.6 GB/s.
   * - R8
     - high
     - After a core reset alone, a read reuses tag 0 and receives the stale
       completion of the old tag 0. The pools restart while the link still
       holds old credits.
     - After a core reset no grant for a programmable quiet time. Link
       messages in that time are dropped and counted. The pools are loaded
       when it ends.
     - ``reset_core``: core reset in mid-traffic, the link model answering
       old tags afterwards, and a request in the first cycle after the
       reset.
   * - R9
     - high
     - After a link reset the error sweep answers a write that waits in the
       egress, its tag is reused, and its real completion lands on the new
       request.
     - A sent map marks tags written into the transmit FIFO. The sweep
       answers only sent tags, once the response stage is empty. Transmit
       writes are held until the sweep and the quiet time end.
     - ``reset_link``: link reset in mid-traffic with writes waiting for
       data. Every request gets exactly one response.
   * - R10
     - high
     - ``scan_en`` may rise while ``scan_clk`` is high, and a mux select that
       follows it cuts the at-speed pulses and adds an edge.
     - The select is registered and changes only while both mux inputs are
       low. The specification gives the test protocol.
     - OCC check (``make occ-check``) for both OCCs, with the earliest and latest ``scan_en``
       edges and the trigger at both synchronizer phases, on the RTL and
       on the routed netlist with routed delays (``make occ-gate-check``,
       R16: clean at both mode changes; a setup trip at test entry is
       open).
   * - R11
     - medium
     - Flops become scan flops after the floorplan, so utilization measured
       before the swap is 4 points off.
     - Starting utilization is measured after the swap, with flops at the
       scan flop's area.
     - Floorplan check in CI, which reports utilization after the swap.
   * - R12
     - medium
     - The kit's two-clock macro views carry about 5 mW of internal power
       at our clock rates, and sign-off adds the specification's 2.5 mW on
       top.
     - Sign-off reads run-time copies of the macro views without internal
       power. The grid over the FIFO field is still sized for 5.2 mW a
       macro.
     - Sign-off power and IR report, macro power per instance (R16: 2.14%
       drop on VDD and 2.12% on VSS at 100.9 mW).
   * - S1
     - high
     - With the link ready in 85% of cycles and posted writes at 0.9 per
       core cycle, the transmit FIFO never empties, and a snoop response
       that waits for an idle cycle waits without limit.
     - A response is stamped with the transmit FIFO's write index. Once the
       FIFO has been read past the stamp, it takes the next link cycle ahead
       of requests.
     - ``snoop_order``: busy link with the 85% ready pattern and a bound on
       the response's delay, and the stamp cases (also ``snoop_stamp``
       alone): one response and responses queued back to back behind a low
       ``lnk_tx_ready``, none passed by a later request.
   * - S2
     - high
     - A granted writeback waits 20 cycles in the egress for its data. A
       snoop response to its line arrives, finds no match entry, and
       reaches the link first.
     - The match entry stays valid until the write is merged into the
       transmit FIFO.
     - ``snoop_order``: snoop response five cycles after the grant of a
       writeback whose data is 20 cycles late.
   * - S3
     - high
     - A link reset loses posted writes in the transmit FIFO. Their credits
       never come back, and two resets can empty the pool for good.
     - At the end of the quiet time after a link reset, each pool is loaded
       with its initial value less the credits held by requests still in
       the egress.
     - ``reset_link``: a pool of 64 with 40 posted writes in flight, two
       link resets, and traffic that still flows after them.
   * - S4
     - high
     - After a link reset the controller can still deliver an old
       completion, which lands on a new request that reused the swept tag.
     - A quiet time also follows a link reset: no requests sent, link
       messages dropped and counted, no swept tag reused until it ends.
     - ``reset_link``: the link model answers old tags after the reset.
   * - S5
     - high
     - Write data for a notice taken before a core reset arrives after it
       and is attached to the first write granted afterwards.
     - In the quiet time after a core reset every write data beat is
       accepted and discarded. The fabric must return the data of every
       notice it took before the reset within that time.
     - ``reset_core``: data beats for old notices arrive after the reset.
   * - S6
     - high
     - A core reset returns the quiet time register to its default, so the
       quiet time that protects the reset can be shorter than the link's
       completion timeout.
     - After a core reset no grant is made until software writes
       ``CTRL.ENABLE``, and the quiet time counts from that write, or from
       when the link has taken the message offered at the reset if that is
       later.
     - ``reset_core``: no grant before the write, and none until the
       programmed time has passed after it.

Findings F1 to F5 are faults of the RTL's credit and reset handling, each
shown failing by the first case or check of its last column before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - ``CREDIT_INIT0`` is lowered to 4, and a link reset comes while 32
       granted posted writes wait in the egress for their data. The reload
       of 4 less 32 is cut to 0 and the excess is forgotten, so all 32
       writes go to the link on 4 credits. Every pool has the same gap.
     - Each pool keeps an owed count. A reload below zero leaves the pool at
       0 owing the rest, and returns repay the debt before the pool grows.
       The egress sends a request only while the link has a credit for it
       in every pool it needs.
     - ``reset_link``: the case at its end (also ``credit_reset`` alone),
       ``CREDIT_INIT`` lowered below the credits held in the egress, in all
       four pools. The link model's credit check as a CXL receiver in every
       run.
   * - F2
     - high
     - ``lnk_tx_ready`` stays low through the quiet time after a core reset
       while the link side offers the message that it held through the
       reset. The quiet time ends first, so the held read and a new read
       both carry tag 0 at the link, and a held posted write overdraws IO_P
       by one.
     - The link side flags the held message to the quiet timer, which
       neither counts nor ends until the message has left.
     - ``reset_core``: the case at its end (also ``held_word`` alone), a read
       and a posted write held on ``lnk_tx`` through a core reset, and a
       held message that a link reset removes.
   * - F3
     - high
     - A link reset alone reaches the running core domain through a
       synchronizer that the pin clears at once, so it falls between
       ``core_clk`` edges. The sweep flags, the quiet timer and the
       response stage can take it in different cycles, which can leave the
       sweep unstarted while grants resume.
     - The core domain takes ``rst_link_n`` through ``bwp_rst_cross``, whose
       first flop the pin clears and whose second flop samples it, so the
       copy asserts and releases at a ``core_clk`` edge. Its test bypass, an OR-AND gate,
       does not pulse at a change of ``scan_mode``.
     - ``make reset-reach`` on the synthesized netlist: in functional mode a
       reset port may reach another domain only at the data or clear pin of
       a synchronizer's first stage. Sign-off's crossing check
       (``crossings``).
   * - F4
     - high
     - A core reset alone reaches the running link domain in the same way.
       The enable of the ``lnk_tx_data`` and ``lnk_tx_valid`` registers and
       the receive FIFO's write side behind ``lnk_rx_ready`` change between
       ``link_clk`` edges, so the controller can take a word that mixes two
       requests.
     - The link domain takes ``rst_core_n`` through its own
       ``bwp_rst_cross`` on ``link_clk``, as in F3.
     - As F3.
   * - F5
     - medium
     - A core reset starts while a read's acknowledge is crossing into
       ``cfg_clk``. It clears the acknowledge and the read data, and the
       requester takes 0x0000_0000 as the register's value.
     - The acknowledge, the read data and the request synchronizer are left
       out of the core reset. The acknowledge falls only after the request,
       and no access runs in reset.
     - ``reset_cfg``: the sweep at its end (also ``cfg_read_reset`` alone),
       reads of ``ID`` and ``PARAMS`` with a core reset of 9 to 12 core
       cycles starting 0 to 42 ns after ``cfg_req`` rises, in 0.35 ns
       steps.

Findings E1 to E3 concern the release 1.1 functional ECO. E3 was not
found by a reading of the plan but by the routed netlist's OCC check,
which failed at FF in R22 (``runs/r22_signoff_eco.rst``). The
covering checks of all three passed in R26, R31 and R33, each the whole
sign-off of the ECO configuration from a clean clone with every own check
inside the same make (``runs/r26_signoff_eco.rst``,
``runs/r31_signoff_eco.rst``, ``runs/r33_signoff_eco.rst``); R33's
verdict was SIGNOFF PASS. R20 found on the way that the ECO's earlier
pairing of nets by random values was unsound, which the cone check alone
had not caught on its one seed (``runs/r20_eco_exact.rst``). Since R32
the ECO reuses only 1.0 nets that ABC's SAT sweeping proves equal
(``runs/r32_eco_proved_twins.rst``), and E1's checks judge the result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The ECO script misses the cap logic of one of the 24 buckets, or
       wires a mode synchronizer to the wrong net. If equivalence and the
       netlist simulations ran on the resynthesized patched netlist, which is
       never placed, every check would pass while the GDS still gave that
       queue 666 grants in 2,000 cycles instead of 781.
     - The netlist that sign-off writes from the ECO's database is proved
       equal to the resynthesized patched RTL and to the patched RTL, with
       the 1.0 test-pin constants, and the gate-level runs and the OCC
       checks run on it. The resynthesized netlist is only the source of the
       new gates.
     - The ECO configuration's ``equiv`` and ``rtl`` checks; ``gatesim`` on
       the final netlist, whose ``isolation`` run holds the rate test of all
       24 buckets at depths 1, 2 and 1023; ``occ-gate-check`` and
       ``occ-gate-mode-check`` on the ECO's routed netlist. All passed in
       R26, R31 and R33 (equiv and rtl 6 of 6 each, gatesim 24 of 24, the
       OCC checks in 8 of 8 and 16 of 16 runs at SS and FF).
   * - E2
     - high
     - With the synchronized mode set constant at the synchronizer's output,
       the paths from the synchronizer to the gate enable and to the counter
       clear go untimed, and a new flop clocked early from a tap of the free
       clock could change the enable inside the gate's window again.
     - The 1.0 case values on the ``scan_mode`` port and the mux selects
       stay, and nothing is set on the synchronizer's output, so both paths
       are timed in every mode.
     - The ECO's sign-off timing, and ``occ-paths``, which reports both paths
       of each OCC at SS and FF in func, shift and capture; R26's table is in
       its record, every path timed and met (worst hold +36.3 ps, link
       counter clear at FF in every mode), and R28 and R31 gave the same
       figures; R33 gave +36.5 ps there.
   * - E3
     - high
     - At test entry, with the resets inactive and both fast clocks
       running, each reset synchronizer's bypass mux (an AO22 on
       ``scan_mode`` and its inverse) held neither term for one inverter
       delay, because the routed ``scan_mode`` tree brings the select after
       its inverse has fallen. The core, link and core-in-link resets
       pulsed low for about 60 ps and reset flops of a running domain
       (R22's failing FF runs, ``runs/r23_eco_reset_bypass.rst``). In the
       RTL's own gate order the gap opens at test exit instead.
     - The bypass becomes an AO21, ``rst_in_n & scan_mode | released``.
       The released synchronizer holds the output high through the change
       whatever the skew, and in test mode a low pin still reaches the
       domain, since it also clears the synchronizer. A hazard-free mux
       (AO222 with the consensus term ``rst_in_n & released``) was tried
       first, but in functional mode it gives the raw pin a path past the
       synchronizer, which sign-off's crossing check rightly failed (R24).
     - ``occ-gate-check`` and ``occ-gate-mode-check``, whose bench fails any
       change of a reset synchronizer's output from high while every reset
       pin is inactive. They fail every run on the 1.0 layout and on R22's
       at FF, and passed all 24 runs on R25's layout, in R26's make
       signoff, and in R28's, R31's and R33's; ``crossings`` passed with
       the AO21 in R26, R31 and R33.

Findings P1 to P5 concern the release 1.2 area and power recovery, a
second scripted stage on the routed 1.1 database (``eco2/``,
``runs/r37_recovery_stage.rst``). Its sign-off is R38
(``runs/r38_signoff_recovery.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - A power change that only helps setup (a shorter delay cell, a
       smaller gate) lightens its driver and speeds the hold paths of the
       driver's other loads, so hold at FF falls under the margin in a mode
       that the power step did not look at.
     - The power step changes only the threshold voltage (LVT and SLVT to
       RVT, same footprint and pins), only on cells whose every output has
       150 ps of setup slack at SS, and puts back any changed cell on a
       path under a mode's setup target or under 10 ps of hold, timed in
       all six scenes. Hold buffers, delay cells, the wrappers' cells and
       the clock network are left out. No cell is sized down.
     - The stage's own timing after the power step (the change record
       gives hold by scene before and after it, R37) and sign-off's slack
       check in every mode and corner (R38).
   * - P2
     - medium
     - A clock buffer moved to RVT makes one leaf cluster later, and every
       path into it loses hold, while the measured skew improves.
     - No clock cell is changed: the clock tree buffers, the SRAM clock
       pin buffers, the clock gates and the OCC and clock mux cells keep
       their 1.1 masters, and the change record lists them.
     - The change record's list (R37); sign-off's slack and corners checks
       and the own clock check at SS, TT and FF (R38).
   * - P3
     - medium
     - A slack-driven change picks the first stage of a synchronizer,
       which shortens the resolution time and no check sees it.
     - Every register of the synchronizer, clock-gate, reset synchronizer
       and OCC wrappers, and every cell in their fan-in, keeps its 1.1
       master and place: no step removes, swaps or changes them.
     - ``kept_masters.tsv`` of the stage's database, which the stage
       compares with its start and fails on any change (R37).
   * - P4
     - medium
     - The SLVT limit is a share of the cells, and the area steps remove
       only non-SLVT cells.
     - No change. The power step moves SLVT cells to RVT, so the share
       falls.
     - The own SLVT check on the 1.2 layout (R38).
   * - P5
     - medium
     - With the stage's settings in ``eco/`` or the shared settings, a
       clean build makes the 1.1 ECO with them, and the 1.1 configuration
       no longer reproduces 1.1.
     - The stage has its own folder (``eco2/``: script, make include and
       the generator of its frozen exceptions) and copies the 1.1
       constraints into its own build folder. Its only delay-cell setting
       is inside its script; the platform's do-not-use list is unchanged
       for every tool. The shift-mode D-check patch that was tried lived in
       ``eco2/`` and is not used (R37).
     - The lock check (R38), and the 1.1 configuration on the 1.1 layout
       that the 1.2 build makes, which was not run in this release (see
       R38).
