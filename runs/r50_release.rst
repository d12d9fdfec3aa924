R50: release run with the bucket floor case
===========================================

``signoff run signoff/bayberry_bwp.toml --release --out
build/signoff/release -j 8`` on R49's build at ``145508e``, 70 minutes. The
release run makes every check of the whole sign-off, with the release bars
and the record check against R45's figures.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1669 s
   PASS  gatesim      24 of 24 items passed, 2056 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bayberry_bwp: 30 passed; not applicable: frozen, antenna,
   levels, faults

Every figure equals R49's. The own checks and the acceptance run were not
repeated here; R49's make ran them on the same build.
