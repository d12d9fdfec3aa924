R49: whole sign-off with the bucket floor case
==============================================

``make signoff TOOL_THREADS=8`` at ``145508e`` on the development machine,
from an empty build folder: the layout from the RTL (13 minutes), the
hand-off views, the whole sign-off (62 minutes), then the project's own
checks and the acceptance run (19 minutes), 101 minutes in all. The RTL,
constraints and layout scripts are release 1.3's; the bench has the
``bucket_floor`` case of ``a663f40`` (``runs/r48_bucket_floor.rst``).

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1840 s
   PASS  coverage     3 of 3 items passed, 1912 s
   PASS  gatesim      24 of 24 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 2427 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_req_gbps=57.601 bench_rsp_gbps=57.606 bench_snoop_ns=6.22
   synth_cells=68770 die_area_um2=33639 core_area_um2=32732 cell_area_um2=12157
   power_mw=99.811 period_ns=1.111 setup_slack_ns=0.092972 hold_slack_ns=0.009422
   SIGNOFF PASS bayberry_bwp: 30 passed; not applicable: frozen, antenna,
   levels, faults

The layout came out with R45's figures (setup +93.0 ps at SS in func, hold
+9.4 ps, 99.81 mW, die 33,639 um2), and the record check against them
passed. The gate-level runs, which now hold the new case in the
``isolation`` run, passed 24 of 24 on the synthesized and the routed
netlist. Coverage: lines 99.54% (1,291 of 1,297, as in R45), branches
98.36% (479 of 487, from 98.15%). Among the branches still uncovered is
``rtl/bwp_quota.sv:225``, the floor taken in a cycle whose refill fraction
carries. Its four compares test for a whole count below the floor, which
the register never holds, so no input reaches it; two of the four
floor-compare changes that the bench misses act there. Mutants: 29 of 30 and 19 of 20 caught, with
R45's two survivors. The own checks and the acceptance run passed.
