Release 1.0
===========

We cloned the repository at daa4e04 into an empty folder with an empty home
folder and ran, in this order, ``make signoff THREADS=8``, the sign-off
command with its release bars (``signoff run signoff/ptu.toml --release``) and
``make test-checks THREADS=8``. The clone's build folder started empty, so
every stage from synthesis to GDS and every hand-off view was built again.

======================  =======  ================================================================
Step                    Time     Result
======================  =======  ================================================================
``make signoff``        19 min   ``SIGNOFF PASS ptu: 32 passed; not applicable: frozen, levels``
release bars            19 min   ``SIGNOFF PASS ptu: 32 passed; not applicable: frozen, levels``,
                                 with nothing open and nothing left out
``make test-checks``    1.3 min  every own check failed on its bad input, as it must
======================  =======  ================================================================

The clone built the same routed DEF as the full sign-off at 2bf537f, byte for
byte, and the same LEF, Liberty and SDC views as those committed in
``handoff/``. The record check held all 20 figures of ``runs/signoff.csv``, so
the figures of that run stand for the release (run notes on the full sign-off
under the frozen outline). CI (``.ci/run``) passed on another clean clone of
the same commit in 283 s.

The same three steps had passed at 36ad970 with the same verdicts. The
release commit differs from it in the GDS writer and in documents: every pin shape of the
block is now drawn on its metal as well as on the pin datatype, because the
block's wires had covered each of the 230 signal pins only in part. The DRC
deck and LVS passed on the new GDS. The GDS file itself differs from one build
to the next in its header's date, while the routed DEF is the same.

Not checked by either run: crosstalk, and density under the top's fill. Power,
IR drop and SRAM timing rest on the SRAM's typical-only view.
