R01: first synthesis and the tenant count
=========================================

Run at commit ``4c16f6e`` (the first complete RTL), with ``make synth`` at
the slow corner and 1.111 ns, once for each tenant count by
``DESIGN_PARAMS="TENANTS=N"``. Slack here is the synthesis estimate, with
ideal clocks and fan-out wires.

=======  =======  =========  =========  ==========  ===========
TENANTS  Cells    Registers  Area um2   WNS ps      TNS ps
=======  =======  =========  =========  ==========  ===========
12       60,542   13,881     14,564     -285.7      -32,094
16       66,309   14,645     15,252     -364.2      -37,988
20       69,726   15,071     15,676     -530.8      -70,169
=======  =======  =========  =========  ==========  ===========

The plan aimed at about 48,000 cells before the clock tree and repair
buffers. Each tenant adds about 1,150 cells (its two queues' flags, token
buckets, deficits, registers and match entries), so no tenant count in the
accepted range comes near 50,000 placed cells. We set ``TENANTS`` to 12, the
nearest, which leaves the synthesized netlist about 10,500 cells (21%) above
the planned size. We neither pad nor cut function to move it.

The excess is spread over the units rather than in one place. The unit
syntheses gave about 27,200 cells for the request side (the token buckets
alone about 6,500, three adders a queue) and 28,000 for the data side (the
tracker's free-tag search 11,000 and the egress buffer and notice queue in
flops 8,700), against 21,300 and 22,500 planned.

The worst paths at 12 tenants were the transmit FIFO's read side (-286 ps,
link clock), ``fab_rsp_ready`` driving the receive FIFO read within the
cycle (-162 ps), ``fab_wgnt_ready`` moving a shifting notice queue (-99 ps),
the notice queue write from the header stage (-83 ps) and the token bucket
refill (-55 ps). These are fixed in the RTL before placement, see R02.
