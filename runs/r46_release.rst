R46: release run of release 1.3
===============================

``signoff run signoff/bayberry_bwp.toml --release --out
build/signoff/release -j 8`` on R45's clean clone and build, at ``3af0a48``:
the bench fix of ``9c2477f``, the test patch of ``6b95f75``, the renewed
record of R45 and the corrected reason of the reset crossing, with R44's
layout and hand-off views unchanged. The release run makes every check of
the whole sign-off, with the release bars and the record check against
R45's figures.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1904 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bayberry_bwp: 30 passed; not applicable: frozen, antenna,
   levels, faults

The gate-level runs that failed in R45 passed, 24 of 24: the synthesized
and the routed netlist, twelve runs each, from every start state that
sign-off draws. Every other figure equals R45's (setup +93.0 ps at SS in
func, hold +9.4 ps at FF in shift, 99.81 mW, IR drop 2.13% and 2.12%, die
33,639 um2). The own checks and the acceptance run were not repeated: the
changes since R45 touch the bench, the test copy's patch and the
configuration's text, not the layout, and R45's make with the runs after
``6b95f75`` covers them on the same layout (``runs/r45_signoff.rst``).
