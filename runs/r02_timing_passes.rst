R02: two RTL timing passes before placement
===========================================

Synthesis at 12 tenants, 1.111 ns, slow corner, with a path report added to
the synthesis script. Slack is the synthesis estimate (ideal clocks, fan-out
wires).

==================  =========  ==========  =======  =====================================
Commit              WNS ps     TNS ps      Cells    Worst path
==================  =========  ==========  =======  =====================================
``4c16f6e``         -285.7     -32,094     60,542   transmit FIFO read side (link)
``fcbc786``         -180.5     -6,988      66,885   scheduler, token bucket, tag count
``5b9eb61``         -66.4      -2,935      67,502   token bucket fraction carry
==================  =========  ==========  =======  =====================================

The first pass registered every ready input that drove a macro or a queue
within the cycle. ``lnk_tx_ready`` and ``fab_rsp_ready`` now enable only an
output register and a one-word skid, and ``fab_wgnt_ready`` moves a circular
notice queue behind an output register. The transmit FIFO's read side
computes both read outcomes a cycle ahead. The two skids cost about 1,150
flops, which is most of the growth in cells.

The second pass decoded the scheduler's three candidate sets (promoted,
deficit left, any) apart and gave its grant registers per-group copies, took
the credit and ready flags from small compares on registered counts,
registered the response stage's queue-valid flag, and moved the match
table's line write a cycle later (a snoop in that cycle compares against the
held line). The tag-count status register now lags by one cycle. The token
bucket's fraction carry (-66 ps) was left: fixing it needs one cycle of lag
on a ``QCFG_RATE`` change, which the specification does not allow yet. It
met timing after placement (R05), where repair sized it.

The bench passed all twelve runs after each pass.
