Integration notes
=================

BAYBERRY-BWP is delivered as one hardened block, ``bayberry_bwp``, of 314.82
by 106.11 um. Its signals route on M1 to M7, and its supplies are straps on
M8 and M9. The block talks to the CXL controller and the fabric bridge across
its south edge and to the register and test logic of the chip across its
north edge. This note gives the chip what it needs to place, power, clock,
test and time the block. Ports and registers are described in BAYBERRY-BWP
interface, and the sizes behind the floorplan in BAYBERRY-BWP specification
(Floorplan).

The block delivered is release 1.2, the area and power recovery on the
routed 1.1 layout. Its outline, pins, pin order, macros and the place of
every 1.1 cell are 1.1's, and so is its function. For the chip, 1.2 changes
the cells inside the block (hold buffers removed or rebuilt as HB delay
cells, tie cells shared, cells moved from LVT and SLVT to RVT) and so the
timing views, the netlist, the SPEF and the GDS. The constraints of every
mode, the shift constraints included, are 1.1's: a shift-mode exemption of
the scan flops' D hold check was tried and left out (R37). The committed
views in ``handoff/`` are 1.2's, built by ``make eco2-handoff-views`` from
``build/eco2/layout``. Figures marked R38 come from the whole sign-off of
the 1.2 layout; figures marked R33 are release 1.1's and are kept where no
1.2 figure was taken. Figures marked R16 are release 1.0's.

Views
-----

``make eco2-handoff`` builds the views from the 1.2 layout in
``build/eco2/layout`` into ``build/eco2/handoff``, and ``make eco-handoff``
from the 1.1 layout in ``build/eco/layout`` into ``build/eco/handoff`` (``make handoff`` does the
same for the 1.0 layout in ``build/layout``). Every timing session in it
loads one corner only. A rebuild from the same layout gave the same files
byte for byte on the R12 and R15 layouts, and the small text views of the
ECO's layout built in R33 equal the committed ones (sign-off's rebuilt
check, 16 of 16).
``make eco-handoff-views`` copies the small text views into ``handoff/``
for the repository, and the sign-off run compares those copies with a fresh
build.

==================================  ==========  ==================================================
File                                Committed   Contents
==================================  ==========  ==================================================
``bayberry_bwp.gds``                no          the layout with the kit's cells merged in; the
                                                SRAM macros are black boxes, as the kit gives them
``bayberry_bwp.v``                  no          routed netlist with the scan chains and buffers
``bayberry_bwp.spef``               no          parasitics of the routed wires, one set for every
                                                corner, as the layout flow extracts them
``bayberry_bwp.lef``                yes         abstract: outline, pins and obstructions
``bayberry_bwp_SS.lib``             yes         timing model of the functional mode, SS corner
``bayberry_bwp_FF.lib``             yes         timing model of the functional mode, FF corner
``bayberry_bwp_MODE_CORNER.sdc``    yes         the constraints of func, shift and capture at SS
                                                and FF, resolved into plain SDC
``bayberry_bwp_pins_link.txt``      yes         link pin order, west to east
``bayberry_bwp_pins_fabric.txt``    yes         fabric pin order, west to east
``bayberry_bwp_pins_north.txt``     yes         north edge pins, west to east
``bayberry_bwp_scan_chains.txt``    yes         each chain's ports, domain, length and polarity
``bayberry_bwp_scan_order.tsv``     no          every chain's flops from ``scan_in`` to
                                                ``scan_out``, with each flop's polarity
``bayberry_bwp_timing_CORNER.txt``  yes         flat timing of each mode: clock arrivals, worst
                                                paths by clock pair, and each bus against its
                                                budget
==================================  ==========  ==================================================

``build/eco/handoff/timing`` also holds the full reports of the worst paths for
each clock pair, and each port's slack, for every mode and corner.

Outline, pins and keep-outs
---------------------------

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the chip routes nothing across the block and places nothing inside it. The
block has its own port buffers and its port registers in a strip about
12 um deep along the south edge, so the chip needs no halo there and its
neighbors can abut.

=================  ======  =======  ====================  =====================================
Pin group          Edge    Layers   Pins                  Order
=================  ======  =======  ====================  =====================================
link               south   M5, M3   1,158, west half      as the CXL controller presents them
fabric             south   M5, M3   1,332, east half      as the fabric bridge presents them
register, scan,    north   M5       184                   by position
``cfg_clk``,
``scan_clk``,
``rst_cfg_n``
=================  ======  =======  ====================  =====================================

The link group holds ``link_clk`` and ``rst_link_n`` in the middle of the
west half, beside OCC B, and the fabric group starts with ``core_clk`` and
``rst_core_n`` at the west end of the east half, beside OCC A. In the link
order each transmit bit is followed by the receive bit of the same index.
In the fabric order each byte of write data is followed by the same byte of
response data, and the headers and ready bits take the east end. The pin
tables give each pin's port, bit, edge, layer and the x position of its
center in um from the block's origin, one row a pin, in the order in which
the neighbor abuts. For example::

   port bit edge layer position_um
   lnk_tx_data 0 south M5 3.132
   lnk_rx_data 0 south M3 3.285

Power
-----

The supply pins are the block's M8 and M9 straps, 1.6 um wide every 21.6 um
for each of VDD and VSS, with M9 running north to south and M8 east to west.
The chip joins them at these pin shapes across the whole block. With every
M9 strap as a supply, the block's own static drop was 2.14% on VDD and 2.12%
on VSS at 100.98 mW (R33; 1.0 gave the same drops at 100.9 mW), against 3%
per rail. The drops of the two levels
add, so the chip's grid may drop at most 0.86% on VDD and 0.88% on VSS up to
the block's M9 straps.

Clocks
------

The block expects ``core_clk`` at 1.111 ns, ``link_clk`` at 1.0 ns,
``cfg_clk`` at 5.0 ns and ``scan_clk`` at 10.0 ns, unrelated to each other.
In capture the two fast clocks are generated at the OCC outputs
(``core_clk_occ`` and ``link_clk_occ``). Insertion delay counts from the
clock pin to every flop and macro, OCC included, and skew is taken within
each fast domain. The latest sink of either domain is a FIFO macro's clock
pin. Func and capture gave the same figures.

=======  ======  ================  ==========  ===========
Corner   Domain  Sinks             Insertion   Skew
=======  ======  ================  ==========  ===========
SS       core    13,551            310.6 ps    50.9 ps
SS       link    1,873             244.0 ps    42.4 ps
TT       core    13,551            229.1 ps    37.3 ps
TT       link    1,873             182.7 ps    38.4 ps
FF       core    13,551            185.1 ps    32.2 ps
FF       link    1,873             149.7 ps    35.8 ps
=======  ======  ================  ==========  ===========

The figures are those of R33's clock check, on sign-off's parasitics of
each corner, against the specification's 350 ps and 80 ps. The two new
sinks of each domain are the OCC's mode synchronizer flops.

The port budgets count from the mean clock arrival of the block's registers,
so the chip balances its own trees to that arrival. The hand-off timing
views give it for every clock, mode and corner, early and late, together
with the register that the resolved constraints use as the reference.
These arrivals count from the clock edge at the pin and include the delay
of the constraints' driving cell (a BUFx4 of about 8 ps at SS).

==============  ======  ============================  ==============================
Clock           Corner  Mean arrival, early / late    Latest sink
==============  ======  ============================  ==============================
``core_clk``    SS      230.3 / 271.6 ps              304.0 ps
``core_clk``    FF      138.1 / 160.5 ps              177.5 ps
``link_clk``    SS      175.5 / 208.0 ps              243.8 ps
``link_clk``    FF      101.3 / 118.2 ps              149.0 ps
``cfg_clk``     SS      95.2 / 112.7 ps               113.7 ps
``cfg_clk``     FF      56.0 / 65.2 ps                66.2 ps
``scan_clk``    SS      272.6 / 319.5 ps (shift)      376.1 ps (shift)
``scan_clk``    FF      167.3 / 193.6 ps (shift)      231.2 ps (shift)
==============  ======  ============================  ==============================

All figures in this table are hand-off figures in func mode, except
``scan_clk``, whose tree serves every flop only in shift. Capture gives the
functional figures of the fast clocks at the OCC outputs to within 0.1 ps.

Test
----

In functional use ``scan_mode`` and ``scan_en`` are held low. The tester
runs the test as follows (BAYBERRY-BWP specification, Clocks and test):

#. ``scan_mode`` rises before the first shift and stays high through the
   test. From release 1.1 it may rise and fall while both fast clocks run:
   each OCC takes it through a two-flop synchronizer on its own fast clock,
   so the clock gate's enable changes only on a fast clock edge. The
   synchronized mode follows within three fast cycles, well inside the
   ``scan_clk`` period that the next step leaves.
#. With ``scan_en`` high, every flop of the chains shifts on ``scan_clk``,
   which both OCCs pass to their domains.
#. ``scan_en`` changes only in a ``scan_clk`` period with no pulse, and that
   period is followed by another with no pulse.
#. After the last shift ``scan_en`` falls, and the trigger, one ``scan_clk``
   pulse, comes at least one full period later. Each OCC then passes exactly
   two pulses of its fast clock, one to launch and one to capture. The cfg
   domain captures on that ``scan_clk`` pulse.
#. ``scan_en`` rises at least one full period after the trigger, and the
   first shift edge of the unload comes at least one full period after that.
#. At test exit ``scan_en`` falls first, and ``scan_mode`` falls at least one
   full period later; the fast clocks may run.

There are 48 chains, each inside one clock domain, from ``scan_in[N]`` to
``scan_out[N]``. They hold 15,440 flops. The OCC control flops and the reset
synchronizers are not on the chains.

========  ==============================  ======  ===============
Domain    Ports                           Chains  Length
========  ==============================  ======  ===============
core      ``scan_in[40:0]``               41      329 or 330
link      ``scan_in[46:41]``              6       306 or 307
cfg       ``scan_in[47]``                 1       88
========  ==============================  ======  ===============

The kit's scan flop has an inverting output only, so the data that leaves a
chain is inverted once for each flop it has passed. The chain list gives for
every chain whether ``scan_out`` carries the ``scan_in`` value inverted
(24 chains do), and the scan order file gives each flop's polarity. Each
``scan_out`` is the chain's end ANDed with ``scan_en``, so it is low outside
shift.

The tester drives and samples the scan and functional ports against
``scan_clk`` at 100 MHz. Inputs may change at the block's mean ``scan_clk``
arrival and must be stable from 5 ns before the next one (a hold budget of
0 ns). Outputs are valid from 5 ns after each arrival until the next. In
shift and capture the resets are driven by the tester straight to their
domains, because ``scan_mode`` bypasses the reset synchronizers. They are
held inactive around the capture pulses. With the resets inactive, test entry and test
exit leave every domain reset inactive. In 1.0 the bypass mux could pulse a
domain reset low for about 60 ps when ``scan_mode`` changed.

Resets
------

Each reset is asynchronous and active low, and must be held low for at
least 8 cycles of every clock that it reaches (BAYBERRY-BWP interface,
Resets). The clocks must run while a reset is asserted, so that each
synchronizer releases its domain two cycles after the input rises and the
copies that cross into the other fast domain assert. The effect of each reset
alone is defined, so the chip may release them in any order. At power-up the
chip should assert all three together. Software then programs the registers
through the register port, which answers once both ``rst_cfg_n`` and
``rst_core_n`` are released, and writes ``CTRL.ENABLE`` last. Grants begin
once any link reset sweep has ended and ``QUIET_CYCLES`` core cycles have
passed after that write, or after the CXL controller has taken the message
that ``lnk_tx`` was offering at a core reset if that is later, so the quiet
time needs to cover the controller's completion timeout only from that
transfer. A sweep follows power-up when ``rst_link_n`` is still low as the
core leaves reset, and ends about 1,030 core cycles after the core reset ends.
If the link is still in reset at the write, the quiet time counts from the end
of that reset.

Constraints
-----------

The constraints of each mode are resolved into plain SDC, one file a mode
and corner, that needs nothing but the netlist and the kit's Liberty. Each
was read without a warning in a plain OpenROAD session with only the kit,
the netlist and the file, and written again with every command intact
(``make eco-handoff``). The port delays count from a reference register, the
one nearest the mean arrival at that corner, which is why the SS and FF
files differ. They differ in nothing else.

=========  ============================================================================
Mode       What the constraints hold
=========  ============================================================================
func       ``scan_mode`` and ``scan_en`` are held at 0, and all four clocks are
           defined on their ports. The link ports have 400 ps in and out against
           ``link_clk`` with 40 ps of input hold, the fabric ports 500 ps against
           ``core_clk`` with 40 ps of hold, and the register port 2.5 ns against
           ``cfg_clk``. The resets are bounded to 1 ns. The scan input arc of every
           scan flop is disabled, because no flop samples it.
shift      ``scan_mode``, ``scan_en`` and both OCC selects are held at 1, so every
           flop runs on ``scan_clk``. Every port is a tester port with 5 ns against
           ``scan_clk``.
capture    ``scan_mode`` is held at 1, ``scan_en`` and both OCC selects at 0, and the
           resets at 1. The capture clocks are generated at the OCC outputs, and the
           link and fabric budgets are those of func against these clocks. The
           register port and the scan ports are timed against ``scan_clk``.
=========  ============================================================================

In every mode the crossings between unrelated clocks are bounded by
``set_max_delay -ignore_clock_latency`` of one period of the faster clock,
with their hold checks dropped, because each ends in a synchronizer or in a
word that a synchronized pointer or handshake qualifies. Every cell and net
is derated by 5% early and late, and the SRAM macros, which have a typical
view only, by 10%. The reasons for each exception are those of the block's
own constraints, which the resolved files do not repeat.

What the chip must do
---------------------

The views leave some of the work to the chip:

* Balance the chip's trees to the block's mean register arrival of each
  clock at each corner (table above), or change the budgets by the
  difference.
* Derate the timing model's delay arcs by the block's 5% (for example
  ``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05`` on
  ``[get_lib_cells */bayberry_bwp]``). The models' clock-to-output delays
  are written without the block's on-chip variation, while their setup and
  hold values include it. Without the derate an output at SS read 30 ps
  better than the flat block (``fab_io_ready[10]``), and 17 ps better on
  hold at ``lnk_tx_data[549]`` (hand-off on the R12 layout).
* Bound the resets itself. The block bounds each reset from its port to its
  synchronizer by a 1 ns maximum delay, which the models turn into setup
  arcs against ``core_clk`` and ``link_clk``. A chip that drives a reset
  without a clock must give it a bound of its own.
* Time shift and capture flat, with the netlist, the SPEF and the resolved
  constraints. The models are of the functional mode only, and they leave
  out path exceptions with ``-through`` or ``-to``, which are the
  crossings. The scan ports have no arcs in the models.
* In a flat run in OpenROAD or OpenSTA, read the kit's sequential Liberty in
  a run-time copy whose clock gate cells have no ``when`` condition on their
  clock arc. With the kit's file as it is, a clock gate whose enable is held
  at 1 passes no rising edge, so the registers behind both OCCs go untimed.
  On the 1.0 layout, a plain OpenROAD session of the netlist and SPEF with
  the resolved func constraints at SS reported a worst ``core_clk`` setup slack of 404.7 ps,
  on an OCC flop ahead of the gate. With the condition removed, the same
  session reported 56.8 ps on ``u_quota.bucket[70]``, against 56.5 ps in the
  hand-off timing, and the same hold figures.
* Keep the outputs' common-path pessimism in mind. The flat block credits
  the clock path that an output register shares with the reference
  register, and the model cannot. At the chip the model reads outputs up to
  31.7 ps worse than the flat block at SS and 16.3 ps worse at FF (hand-off,
  on link output hold), so flat timing of the chip recovers that.

Acceptance run
--------------

``make eco-accept`` (``make accept`` for the 1.0 layout) places the block from its views alone in a small top
(``tests/accept/accept_top.v``), in a die 20 um larger on every side, and
reads it with the ASAP7 kit in OpenROAD, once at SS and once at FF. It
checks that:

* the abstract's ports, the timing model's ports and the netlist's ports
  are the same, with the same directions;
* every pin of the three pin tables lies in the abstract on its edge and
  layer at its position, in the table's order, the link pins in the west
  half and the fabric pins in the east half of the south edge, and the
  register and scan ports on the north edge;
* the abstract's outline, every pin shape (supplies included) and the
  metal layers that it obstructs agree with the GDS, read with KLayout's
  Python module;
* each port's setup and hold slack from the timing model agrees with the
  flat block's, for the link, fabric and register port buses, within 5 ps.

The top takes the clocks, drivers, loads and port delays of the resolved
func constraints, with each port delay moved by the reference register's
arrival, and derates the model's delay arcs as above. It is compared with
the flat block without the common-path credit, which the model cannot give,
and the credit is reported beside it.

The tolerance of 5 ps covers what the model cannot reproduce exactly: the
driving cell sees the model's lumped pin capacitance instead of the
extracted port net, the model's tables are interpolated between their
sample points, and the reference arrivals are rounded to 0.1 ps. These
differences depend on slews and loads, not on the layout's paths. The
largest seen was 2.6 ps (below), and 2.5 ps on the R12 layout, so 5 ps
leaves room for a re-routed block while an error that matters at the chip,
such as the missing derate (17 to 30 ps) or the common-path credit (up to
32 ps), fails the check.

==================  ===========  ===========  ===========  ===========
Bus                 SS setup     SS hold      FF setup     FF hold
==================  ===========  ===========  ===========  ===========
link inputs         55.5         116.2        300.3        66.4
link outputs        255.7        100.5        428.2        42.7
fabric inputs       65.7         87.7         316.4        57.4
fabric outputs      140.9        93.0         376.0        17.7
register inputs     1,519.6      483.7        1,970.0      241.4
register outputs    2,147.5      100.5        2,257.4      43.4
largest difference  2.6 ps       (fabric)     2.1 ps       (fabric)
==================  ===========  ===========  ===========  ===========

The table gives the flat block's worst slack in ps without the common-path
credit (hand-off, R33's layout, ``make eco-accept`` inside R33's make).
The model's figure for each bus was within 2.6 ps of the flat one at SS
and 1.0 ps at FF, and the last row is the largest difference on any one
port. ``make accept-cases`` shows the run failing on five bad views that
``tests/cases/accept`` makes: a link pin moved by 1 um, the register port's
acknowledge moved to the south edge, the outline 4 um taller, a scan output
left out of the abstract, and 20 ps more setup on one fabric input in the SS
model. Each failed with the message that the cases list gives.

Known limits
------------

* The worst hold slack at sign-off is +9.2 ps (R33; +9.3 ps in 1.0), on shift-mode port
  paths at FF. In shift every input is a tester input with a hold budget of
  0 ns, and the block meets it only through the hold buffers that its
  repair steps add; the 1.0 ECO stage repairs to 10 ps in timing that
  agrees with sign-off's within about 1 ps (R15), and the 1.1 ECO changes
  no 1.0 net that its patch did not touch. The tester must hold its inputs past
  the block's mean ``scan_clk`` arrival by its own skew beyond that.
* In release 1.0 ``scan_mode`` reached both OCCs' clock gates without a
  synchronizer, and a test entry with the fast clocks running could meet a
  gate's setup window (R16: 22.9 ps before a ``link_clk`` rise at FF,
  inside the 23.1 ps window). Release 1.1 synchronizes it in each OCC; a
  chip that integrates 1.0 must still raise and lower ``scan_mode`` with
  both fast clocks stopped.
* The mode synchronizers have no reset and start unknown at power-up, so
  an OCC's gate may drop, but never clip, the first two fast clock edges
  after the clocks start. Each domain reset must therefore be held low for
  at least two fast cycles after its clocks start (2.2 ns at
  ``core_clk``, 2.0 ns at ``link_clk``), which the 8-cycle reset above
  covers when the clocks run from the start of it (BAYBERRY-BWP
  specification, Clocks and test).
* The request throughput is 57.601 GB/s against the 57.6 GB/s required
  (R16 bench). That is one request per core cycle with no margin, so any
  cycle that the chip takes from the fabric side is lost bandwidth.
* Coherent-write bandwidth per tenant is bounded by the match entry's
  lifetime. At a fabric data latency of 24 core cycles one tenant can send
  at most about 3.5 GB/s of CXL.cache writes, and twelve tenants together
  about 0.73 writes a cycle (BAYBERRY-BWP specification, Snoop responses).
  Full rate with writes needs CXL.io writes in the mix.
* The block has 89,232 cells (R33): 86,481 in the 1.0 layout, 78,712 of
  them after placement (R15), with 6,430 added and 3,679 removed by the
  1.1 ECO. That is far over the plan's 50,000; 7,318 of the 1.0 cells are
  hold buffers (runs, R15 cell budget).
* The DRC check judges a random draw of 71 of the die's 352 windows in each
  run (R16, R33).
* Two mutants survive (R33): the core clock mux select in shift and the
  register port's capture condition. Each shows only under sequences that
  the test protocol or the register handshake rules out.
* In release 1.0 a token bucket of depth 1 loses refills at rates that are
  not 256/k, so at ``QCFG_BURST`` 1 a queue gets fewer grants than its rate
  (666 instead of 781 in 2,000 cycles at rate 100). Release 1.1 caps the
  bucket at the burst plus one cycle's refill, fraction included, as the
  specification states, and keeps the rate at depths 1, 2 and 1023 in the
  bench and the gate-level runs (R33).
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  give clock-to-output delays without on-chip variation, and cannot give
  the common-path credit on outputs (see above).
* The SPEF and every hand-off figure come from the layout flow's
  extraction, not from sign-off's, and the resolved constraints pick their
  reference registers on it. The layout tool counts the SRAM macros among
  the registers when it picks them. On the R12 layout the reference of
  ``scan_clk`` in shift at SS was a queue macro's clock pin (273.6 / 314.9
  ps against a mean of 270.8 / 317.5 ps). On R15 every reference is a flop.
* The SRAM macros have typical views only, so their timing at SS and FF,
  and every figure that depends on it, is an estimate with a 10% derate.
