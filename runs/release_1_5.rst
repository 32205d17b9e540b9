Release 1.5: functional ECO on the spares
=========================================

Release 1.5 fixes the wrap of system time in the transmit and start compares
and time valid across a requested stop (specification, Release 1.5), and
carries the fix into the routed layout of release 1.4 by a metal-only ECO on
its spare cells. The patch uses 14 of the 380 spare gates and flip-flops and
the free output of one tie, all in place, and reroutes 31 nets on met1 to met3.
The base layers, via3, met4, via4 and met5 are those of 1.4.

Sign-off
--------

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
aef6942. It rebuilt release 1.4 from its commit with its routed netlist,
synthesized and gated the fixed RTL, derived the patch, ran the ECO and wrote
the views, rebuilt releases 1.3 and 1.1 for failing cases, ran the own checks
and then the sign-off command, 45 minutes from checkout to verdict::

    SIGNOFF PASS ptu_1_5: 32 passed; not applicable: levels, record

The record check wrote the 18 main figures of ``ptu_1_5`` into
``runs/signoff.csv``. The frozen check held the ports, pins, pin order,
outline, placement, base layers and clock tree of the routed layout of 1.4 and
its via3, met4, via4 and met5, with 0 cells added, removed, resized or moved
and 31 nets rerouted. Equivalence proved the routed netlist equal to the new
netlist at ``scan_en`` low, and the rtl check matched it to the RTL (96 of
24,183 compare points, all in the derotator, rest on random cycles). The
crossings check took the clear of ``run_mark`` under its own entry.
The nine faults were each caught, the four mutants of the changed logic by the
``wrap``, ``stoptime`` and preset runs. Every own check passed: the tree check
and trunk report (the trees of 1.4 to the picosecond), the scan trace and
shift with ``spare_6_3_dfrtp_0`` as the one functional spare off the chains,
the lockup timing, the spare report (15 spares and tie outputs used), the cell
and hold cell targets (37,229 and 382), the four-state and power-up runs, the
``lock_fail`` proof, the patch check (``0 registers and outputs differ``), the
new runs on both netlists (2 of 2 passing on each) and every failing case.
``make mask-diff`` on the same build found only mcon, met1, via, met2, via2 and
met3 changed on the flattened GDS (``MASK DIFF PASS``), and failed on release
1.3 against 1.4.

``signoff run signoff/ptu_1_5.toml --release`` on the same clone at 32c5ae0,
after which only documents changed, gave ``SIGNOFF PASS ptu_1_5: 33 passed; not
applicable: levels`` with nothing open and the record check holding all 20 of
its items to the first run, in 32 minutes.

Trials
------

Every trial ran the whole ``make signoff`` in a working clone, or the part
named. The plan's estimate came first.

=======  ========  ==================================================  ==================================================
Trial    Commit    Result                                              Cause and fix
=======  ========  ==================================================  ==================================================
plan     8c1a01a   placement estimate of the patch's paths: -0.280 ns  the xor2 of the modular term sat at cluster 6_2,
                   of setup at ss through the start compare            226 um from the gate and back; the nand2 and xor2
                                                                       of that path moved beside the gate: +1.046 ns
1        6fd5fd0   with the fixed RTL before its commit: the hand-off  the patch had moved the repeater from
                   chain table failed, ``SCAN FAIL chain 10: 0 scan    ``time_valid`` to ``scan_out[10]`` onto the new
                   links after u_timestamp.time_valid``                AND term; loads that serve only the scan path keep
                                                                       their net (643008d)
2        8678085   the own checks stopped: no rule for the ECO's SPEF  a make rule read the views' folder before it was
                   link                                                set (9a30d56)
3        9a30d56   ``test-checks`` failed: the renamed-gate case       the case ran the cell causes on the old folder
                   passed                                              (232897d)
4        232897d   ``SIGNOFF FAIL``: crossings, electrical, rebuilt,   the reset scheme wants a synchronizer behind every
                   faults, record                                      clear from ``ref``, so ``run_mark``'s clear got an
                                                                       entry of its own; 0.79 ns of slew at the ends of
                                                                       the clear's 455 um segments and 0.755 ns on
                                                                       ``arm_time[39]``: seven repeaters 230 um apart and
                                                                       an inverter beside ``arm_time[39]`` (72cdc77); the
                                                                       crossing fault's DEF went to the old folder
                                                                       (20bc58b); views and record were not yet committed
5        20bc58b   electrical failed: an xor2 at cluster 5_3 drove     the inverted sum of the top bits became a mux2
                   228 um to the gate, 2.1 ns and 68 fF at ss          beside the gate, fed by ``net1636`` (701b927)
6        701b927   ``make layout handoff`` and sign-off's electrical,  views written from this layout and committed
                   slack, crossings, frozen, equivalence, structure,   (aef6942)
                   routing and antenna checks passed; rebuilt failed
release  aef6942   ``SIGNOFF PASS ptu_1_5: 32 passed``                 none
=======  ========  ==================================================  ==================================================

The ECO stage was developed on trial patches before the first of these. Its
detailed route first swapped a filler cell for a diode to mend an antenna, so
it now mends antennas with metal alone; held nets first lost the extra spacing
of their non-default rules in the scratch session, so they are held grown by
it; and a rerouted net with met4 in its old wire is kept, with new branches
below met4, so that met4 and via3 never change.

Paths through the patch
-----------------------

``make eco-paths`` on the hand-off views, which are heavier than sign-off's
extraction, gives the worst path through each part of the patch:

==============================================  =========  ========  =========  ========
Path                                            Setup ss   Hold ss   Setup ff   Hold ff
==============================================  =========  ========  =========  ========
lower compare to ``fe_capture``                 0.140      2.753     8.065      0.795
top bits to ``fe_capture``                      2.433      2.863     8.735      0.723
``tx_distance[39]`` through moved pins          6.356      1.876     9.997      0.521
``run_mark`` and ``time_valid`` AND             4.602      1.736     9.559      0.453
stop gate clear to ``run_mark``, recovery       6.630      none      10.311     none
==============================================  =========  ========  =========  ========

The start compare's path (``time_now[0]`` to ``fe_capture.pair_count[8]``)
is the patch's slowest, 0.140 ns at ss. The worst setup slack of the block
stays 0.324 ns at ss on the derotator and the worst hold slack 0.041 ns at ff,
both away from the patch.

Before and after
----------------

Both columns are from ``make signoff`` in a clean clone: 1.4 at 3e7f4f8 and
1.5 at aef6942.

===================================  ==============  ==============
Figure                               Release 1.4     Release 1.5
===================================  ==============  ==============
Setup, func ss / tt / ff (ns)        0.324 / 2.460   0.324 / 2.460
                                     / 3.309         / 3.309
Setup, shift ss / tt / ff (ns)       9.403 / 9.681   9.403 / 9.681
                                     / 9.782         / 9.782
Hold, func ss / tt / ff (ns)         0.271 / 0.123   0.271 / 0.123
                                     / 0.041         / 0.041
Hold, shift ss / tt / ff (ns)        0.420 / 0.150   0.420 / 0.150
                                     / 0.041         / 0.041
smp, sys, ref skew at ss (ns)        0.562, 0.128,   0.562, 0.128,
                                     0.077           0.077
Power at ss on the workload (mW)     103.31          103.32
Clock power (mW)                     12.34           12.35
IR drop on VDD (mV)                  5.27            5.27
Placed cells, without spares, taps   37,229          37,229
and fill
Hold cells                           382             382
Spare cells unused                   418             403
Cell area (um²)                      473,318         473,318
Wire length (um)                     2,500,972       2,503,580
Vias                                 350,944         351,116
DRC, router violations               0, 0            0, 0
Cells added, removed, resized,       (a new layout)  0, 0, 0, 0
moved
Nets rerouted                        (a new layout)  31
Masks changed                        (a new layout)  mcon, met1, via,
                                                     met2, via2, met3
Lines and branches covered (%)       97.3, 96.3      97.6, 96.5
Mutants caught, all and control (%)  100, 95         100, 95
===================================  ==============  ==============

Power rises by 0.01 mW, the new wires and the cells that now switch. Coverage
counts the two new runs as a second set of the bench; by the twelve runs of
design.json alone it stays at 97.3% and 96.3%, the figure that binds at a
release.

What is open
------------

- The clear of ``run_mark`` runs about 1.8 mm through seven repeaters, and
  crosstalk on it, as on every net of the block, is not analysed.
- An ARM or TX that already waits when ``smp`` stops can start or strobe on the
  held time in the cycles before the reload; the interface notes forbid such a
  stop (design review, R15-3).
- ``run_mark`` and the seven repeaters are off the scan chains, so their faults
  are not reached by scan.
- Scan patterns and a scan shift simulation with delays were not run.
