Release 1.2: power and area recovery
====================================

Release 1.2 is a new layout of the RTL of release 1.1 with its ports, pins, pin
order and outline, planned in the specification (Release 1.2). It places 37,859
cells without spares, taps and fill against 40,466 in 1.1 and the target of
38,000, adds 418 spare cells, and draws 109.43 mW against 108.58 mW in 1.1 and
the goal of 105.0 mW, which it misses.

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 3e1c582 in the
working build. It built release 1.2 to GDS, rebuilt the routed layout of 1.1
from its commit (the DEF came out equal byte for byte to the one built for the
1.1 release run), ran the own checks and then the sign-off command::

    SIGNOFF FAIL ptu_1_2 (not signed off): 30 passed; failed: rebuilt, goals;
    not applicable: levels, record

The rebuilt check failed because the hand-off views of 1.2 were not yet
committed. They were committed next (39bf67b), and ``--only lock,rebuilt`` then
passed. The goals check failed on power alone (``power_mw: 109.43 (at most
105)``); that goal is now listed in ``signoff/pending`` with its reason. The
record check wrote the 18 main figures of ``ptu_1_2`` into
``runs/signoff.csv``. Every own check passed: the tree check and trunk report
at ss and ff, the scan shift through all 16 chains, the ``scan_en`` trees, the
spare cells, the cell target, the four-state runs of the synthesized and routed
netlists and the failing one of release 1.0, the power-up runs, the
``lock_fail`` proof and the bad-input tests.

Release run from a clean clone
------------------------------

``make signoff THREADS=8`` in a fresh clone at b0c490b, whose layout scripts,
make files and configuration are those of the release, took 35 minutes from
checkout to verdict, rebuilt release 1.1 from its commit, passed every own
check and gave::

    SIGNOFF OPEN ptu_1_2 (not signed off): 32 passed; open: goals; not applicable: levels

The record check held all 20 figures of the working build, and every figure
above came out the same. ``signoff run signoff/ptu_1_2.toml --release`` on the
same clone at the release commit, whose later commits change documents and the
wording of the pending row only, counts the pending goal as failed::

    SIGNOFF FAIL ptu_1_2 (not signed off): 32 passed; failed: goals; not applicable: levels

CI (``.ci/run`` with an empty home) passed on a clean clone at b0c490b in
5 min 51 s.

Layout attempts
---------------

Each attempt was built from the floorplan of 1.1 to the routed database and
judged at the clock tree and routing stages, and by sign-off's slack,
electrical and power checks where it got that far. Cell counts are placed cells
with the SRAMs, without taps and fill, from ``count`` of the stage's DEF, and
from the attempt with spares on they include the 418 spare cells.

=====  =============================================  ========  ========  ===========================================
Try    Change from the one before                     After     Routed    Result and cause
                                                      the tree
=====  =============================================  ========  ========  ===========================================
1      timing-driven placement keeps no buffers       38,951    not       placement repair added 4,035 buffers, and
       (``-keep_resize_below_overflow 0``)                      routed    paths stood 5.06 ns late before the tree:
                                                                          the placer drops synthesis's buffers and
                                                                          spreads logic for its own estimates; setup
                                                                          repair then added 3,250 and resized 10,559
2      placement by wire length alone                 38,874    not       0.64 ns late at worst before the tree, 22
                                                                routed    endpoints; setup repair still added 2,858
                                                                          buffers, in a pass that sizes and
                                                                          rebuffers every path, most of them met
3      setup repair gives slack beyond its target     37,076    37,584    44 buffers added after the tree; sign-off
       back for area and power                                            electrical failed: the scan ports had no
                                                                          buffers
4      port buffers back, each at its pin             39,199    39,522    latest ``smp`` group at 4.05 ns (3.59 in
                                                                          1.1): registers drawn into the SRAM
                                                                          channels stretched groups across the rows,
                                                                          ``fr_`` ports 0.07 ns late after the tree
5      channels held hard until the cells are legal   37,337    37,786    latest group at 3.66 ns; sizes and pin
       and sizes and pin swaps only after the tree                        swaps alone closed the tree stage at
                                                                          +0.20 ns; sign-off slack passed and
                                                                          power read 109.35 mW, but electrical
                                                                          failed on 14 scan input pins, whose
                                                                          buffers the hard channels had pushed
                                                                          450 um from their pins
6      port buffers placed after the channels are     37,169    37,711    ``scan_en`` 130 cells instead of 678;
       freed, planned ``scan_en`` and ``test_mode``                       sign-off electrical: 21 SCD pins on the
       trees, spare cells, ``fr_`` registers and                          scan inputs' nets at 0.90 ns, an SRAM
       their hold gates beside their pins before                          output at 28.33 fF (27.56 allowed)
       stitching
7      scan inputs freed of case analysis for         37,178    37,719    electrical and slack pass; the four-state
       repair, each corner extracted with sign-off's                      run of the routed netlist failed: two
       rules before the last repair, 10% of                               chains ended on ``write_addr`` registers
       capacitance limits kept in hand                                    fed by ``add_addr``, which has no reset
8      a tail must stay known from reset on, or be    37,203    38,277    four-state, scan shift and every own check
       one of ECO 1's tails; ``fr_`` registers reach                      pass; kept
       a far chain successor through a buffer
=====  =============================================  ========  ========  ===========================================

Placement density of 0.60 and 0.70 in place of 0.50 was tried on attempt 8 and
left the tree stage 0.35 and 0.95 ns late, with more cells after routing
(38,409 and 38,185), so the density stays at 0.50.

Cells by cause
--------------

``make cell-causes`` on the routed layouts. The 1.1 column is the table in the
notes on the lag count, from 2bf537f; ECO 1 added 5 buffers to it.

====================================================  ======  ======
Cause                                                 1.1     1.2
====================================================  ======  ======
Synthesized cells kept (SRAMs included)               31,303  31,824
Placement repair (inside global placement)            5,529   0
Slew, capacitance and fanout repair                   226     3,544
Setup repair                                          1,089   674
``scan_en`` tree                                      805     130
``test_mode`` tree                                    41      8
Port buffers                                          177     209
Scan branch buffers of ``fr_`` registers              0       2
Clock trees: trunk, builder, balance delay cells      604     638
Hold repair                                           491     437
Antenna diodes                                        83      139
Antenna repeaters and loads                           65      204
Tie cells                                             53      50
Placed cells without spares, taps and fill            40,466  37,859
Spare cells and their ties (not in the count above)   0       418
====================================================  ======  ======

Placement no longer keeps repeaters of its own, and one repair on the legal
placement puts 3,544 where 1.1 had 5,755 in the first two rows. Setup repair
added 589 repeaters and rebuilt 85 logic cells, against 708 and 381. The
``scan_en`` tree fell from 805 to 130 cells. Hold repair fell by 54 cells, less
than the margin would suggest, as the plan expected. Antenna repair rose by 195
cells, because long nets that 1.1 cut with placement repeaters now run whole to
global routing.

Scan enable trees
-----------------

``make scan-tree-report`` on the routed layout, with its wires extracted at ss:

=====================================  ==================  ==================
Figure                                 ``scan_en``         ``test_mode``
=====================================  ==================  ==================
Levels from the pin                    6                   5
Cells                                  130 (8 clkbuf_16,   8 (4 clkbuf_16,
                                       122 clkinv_16)      4 clkinv_16)
Largest fanout                         79                  6
Sinks                                  7,865 SCE pins,     14, 6 of them fed
                                       all through two     inverted as
                                       inversions          synthesis wired
                                                           them
Worst slew (limit 0.75 ns)             0.573 ns            0.378 ns
Worst load                             0.527 pF of         0.203 pF of
                                       1.454 pF            1.017 pF
Latest arrival (shift period 40 ns)    3.76 ns             2.14 ns
=====================================  ==================  ==================

The repair of 1.1 built 805 and 41 cells for the same nets. Every cell of both
trees is dont_touch, and no later repair changed one.

Power
-----

Six ways were tried against the goal of 105.0 mW. Each was judged by
sign-off's power check on the same workload.

=====  ==============================================================  ==========  ======
Try    Layout                                                          Power (mW)  Cells
=====  ==============================================================  ==========  ======
A      attempt 5 above                                                 109.35      37,786
B      attempt 6, with ``repair_timing -recover_power`` on global      109.32      37,712
       routes, which resized 3,129 cells with slack
C      B with no clock buffers among the repair cells                  110.18      38,141
D      attempt 6, with placement and repair pricing power from a       109.79      37,761
       run of random inputs and 1% of area per 1% of power
E      attempt 6, with no repair buffer larger than size 8             109.71      38,023
F      attempt 8 with timing-driven placement that keeps its           109.07      41,332
       repeaters, as in 1.1
kept   attempt 8                                                       109.43      38,277
=====  ==============================================================  ==========  ======

The cells column counts the spare cells where the layout has them. By class,
from sign-off's power of each instance:

===================  ======  ======
Class (mW)           1.1     1.2
===================  ======  ======
SRAMs, as charged    57.68   57.54
Flip-flops           24.49   24.43
Clock trees          13.68   13.92
Repeaters            8.78    9.32
Other logic          3.95    4.13
Spare cells          0       0.09
Total                108.58  109.43
===================  ======  ======

Sign-off gives the clock 13.71 and 13.95 mW in its own split, which also
counts the clock pins of the spare flip-flops. The repeaters of 1.2 are fewer
but larger: the repair on the legal placement uses buffers up to size 16 where
the placement repair of 1.1 used inverter pairs. Their own (internal) power
rose from 1.45 to 2.34 mW, while the switching of the wires and pins they drive
fell from 7.26 to 6.93 mW. The
spare flip-flops and the leaves that serve them add about 0.3 mW to the clock.
Every try lay within 0.6 mW of 1.1. The flip-flops, the clock trees and the
SRAMs hold 96 mW of the total and follow the RTL, so the goal stays pending
with the kept layout's 109.43 mW.

Before and after
----------------

1.1 from ``make signoff`` at 3cf75e7 (run notes on ECO 1), 1.2 from the run
above. Slack is the worst of each mode and corner, and the tree figures are
the own tree check's.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
Placed cells, sign-off count    40,464          38,270 (418
                                                spare cells)
Cell area (um²)                 477,319         486,837
Setup, func ss (ns)             0.282           0.081
Setup, func tt (ns)             2.478           2.364
Setup, func ff (ns)             3.338           3.255
Setup, shift ss (ns)            9.098           9.262
Setup, shift tt (ns)            9.530           9.618
Setup, shift ff (ns)            9.705           9.740
Hold, func ss (ns)              0.200           0.250
Hold, func tt (ns)              0.093           0.116
Hold, func ff (ns)              0.049           0.065
Hold, shift ss (ns)             0.580           0.399
Hold, shift tt (ns)             0.234           0.202
Hold, shift ff (ns)             0.108           0.107
smp insertion, skew at ss (ns)  3.176 to 3.521  3.271 to 3.705
                                0.345           0.435
smp insertion, skew at ff (ns)  1.165 to 1.330  1.228 to 1.385
                                0.165           0.156
sys insertion, skew at ss (ns)  2.294 to 2.370  2.216 to 2.297
                                0.077           0.081
ref insertion, skew at ss (ns)  1.574 to 1.581  1.535 to 1.550
                                0.007           0.015
Slowest smp trunk edge, ss      0.472           0.491
Power (mW)                      108.58          109.43
IR drop, VDD                    5.362 mV,       5.341 mV,
                                0.335%          0.334%
Wire length (um)                2,489,468       2,448,281
Vias                            353,858         350,984
Global route overflow           none reported   17 edges by one
                                (incremental)   track each, all
                                                with free tracks
Router violations, DRC          0, 0            0, 0
==============================  ==============  ==============

The cell area rose by 2% although the count fell by 6%: sizing after the tree
trades slack for larger cells, the ``scan_en`` tree is built of size-16 cells,
and the spare cells add 2,948 um². The setup slack at ss fell from 0.282 to
0.081 ns, as setup repair now gives slack beyond its target back. The hold at
ff rose to 0.065 ns with the smaller margin, because the last repair extracts
each corner with sign-off's rules.

Not checked
-----------

- Crosstalk. The noise warning of the layout tool on ``test_mode_leaf_1_net``
  (0.91 of the supply at placement, a net that feeds gates ahead of reset
  pins, static in functional mode) was not analysed further.
- Whether a chain tail stays known in every sequence: the rule is structural
  and the four-state run covers the power-up sequence with a reset of each
  side alone and a loss of lock.
- Scan patterns for the new chains, since the project has no pattern
  generator.
- Density under the top's fill.
