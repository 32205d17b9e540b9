Release 1.1
===========

We cloned the repository at d64bfef into two empty folders, each with an empty
home folder and an empty build folder, and ran in one ``make signoff
THREADS=8`` and in the other ``make gds handoff THREADS=8``, the sign-off
command with its release bars on the ECO's configuration
(``signoff run signoff/ptu_eco1.toml --release``) and then
``make test-checks test-powerup THREADS=8``. Each clone built every stage of
release 1.0 from synthesis to GDS, ECO 1 and every hand-off view again. The two
ran side by side on the same machine, so their times are longer than alone.

=================================  =======  ==================================================================
Step                               Time     Result
=================================  =======  ==================================================================
``make signoff``, both             52 min   ``SIGNOFF PASS ptu: 31 passed; not applicable: frozen, rebuilt, levels``
configurations                              ``SIGNOFF PASS ptu_eco1: 33 passed; not applicable: levels``
build for the release bars         2.3 min  release 1.0 to GDS, ECO 1 and the hand-off views
release bars, ECO 1                27 min   ``SIGNOFF PASS ptu_eco1: 33 passed; not applicable: levels``,
                                            with nothing open and nothing left out
``make test-checks test-powerup``  1.4 min  every own check failed on its bad input, as it must
=================================  =======  ==================================================================

``make signoff`` ran the own checks of both layouts before the sign-off
command: the tree check, trunk report and scan shift simulation of each, the
four-state runs of release 1.0 and of ECO 1's synthesized and routed netlists,
release 1.0's routed netlist failing on ``scan_out`` alone, and the power-up
runs on ECO 1's netlists. All passed.

Both clones built the same routed DEF of release 1.0 and of ECO 1 as the
working build at 3cf75e7, byte for byte, and the same LEF, Liberty and SDC
views as those committed in ``handoff/``. The record check held all 20 figures
of ``runs/signoff.csv`` for each configuration, so the figures of the run notes
on ECO 1 stand for the release. CI (``.ci/run``) passed on another clean clone
of the same commit in 8.8 min, beside these runs.

Release 1.0 stays buildable at its tag. A clean clone at ``v1.0`` (daa4e04)
and ``make signoff THREADS=8`` gave
``SIGNOFF PASS ptu: 32 passed; not applicable: frozen, levels`` in 23 minutes.

Not checked by these runs: crosstalk, density under the top's fill, and scan
patterns for the new chain order. Power, IR drop and SRAM timing rest on the
SRAM's typical-only view.
