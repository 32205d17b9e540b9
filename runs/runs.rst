Runs
====

Every run below is a whole layout of the L = 12 design, from synthesis to GDS,
judged by the sign-off command unless the stage says otherwise. WNS, TNS and
hold are sign-off's worst figures over both modes and the ss, tt and ff
corners. Overflow is the router's count of global-route edges over their
adjusted capacity after repair. All of them still had free tracks. DRC counts
the kit's deck markers on the GDS. Area is the standard-cell area without fill,
decap and taps, with the core's utilization in brackets.

=====================  =========  ==================  ========  ========  ========  ========  =====  ===================
Run                    Commit     Stage reached       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area (um²)
                                                                          (ns)
=====================  =========  ==================  ========  ========  ========  ========  =====  ===================
Builder's tree         6d02986    full sign-off,      -0.405    -16.13    0.091     7         0      475,904 (50.2%)
                                  FAIL
Hand-built smp trunk   920eb92    routed, sign-off    0.451     0         0.117     7         0 (1)  not measured
                                  timing only
Full sign-off          d39ddc5    full sign-off,      0.350     0         0.058     22        0      476,651 (50.2%)
                                  PASS
Clean clone            05de099    full sign-off,      0.350     0         0.058     22        0      476,651 (50.2%)
                                  PASS
Clean clone, docs      1531a31    full sign-off,      0.350     0         0.058     22        0      476,651 (50.2%)
                                  PASS
Frozen outline,        2bf537f    full sign-off,      0.281     0         0.049     0 (2)     0      477,210 (50.2%)
repeated trunk                    PASS
Release 1.0, clean     daa4e04    full sign-off and   0.281     0         0.049     0 (2)     0      477,210 (50.2%)
clone                             release bars, PASS
ECO 1, first attempt   ba684d0    ECO, sign-off       0.281     0         0.049     n/a (3)   0 (1)  not measured
                                  timing, routing
                                  and frozen only
ECO 1, second          not        ECO, the same       0.281     0         0.049     n/a (3)   0 (1)  not measured
attempt                committed  checks
ECO 1, full sign-off   3cf75e7    full sign-off of    0.282     0         0.049     n/a (3)   0      477,319 (50.2%)
                                  both, PASS
Release 1.1, clean     d64bfef    full sign-off of    0.282     0         0.049     n/a (3)   0      477,319 (50.2%)
clone                             both and release
                                  bars, PASS
Testbench runs after   8f5c0cb    full sign-off of    0.282     0         0.049     n/a (3)   0      477,319 (50.2%)
1.1, clean clone                  both, PASS
The same, proof in     e18ff40    full sign-off of    0.282     0         0.049     n/a (3)   0      477,319 (50.2%)
make signoff                      both, PASS
Release 1.2 trials     not        routed; sign-off    0.078     0         0.066     not read  not    not measured
(attempts 1 to 7)      committed  slack, electrical                                           run
                                  and power only
Release 1.2, working   3e1c582    full sign-off,      0.081     0         0.065     17 (4)    0      486,837 (50.5%)
build                             FAIL (views not
                                  yet committed,
                                  power goal)
Release 1.2, clean     b0c490b    full sign-off,      0.081     0         0.065     17 (4)    0      486,837 (50.5%)
clone                             OPEN (power goal
                                  pending); release
                                  bars FAIL on it
Release 1.3 trials     not        routed; sign-off    0.374     0         0.077     not read  not    not measured
(tries 1 to 19)        committed  slack, electrical,                                          run
                                  clocks and power
                                  only
Release 1.3, clean     b16852a    full sign-off,      0.167     0         0.063     26 (4)    0      475,238 (50.2%)
clone                             FAIL (views not
                                  yet committed)
Release 1.3, clean     d0d2113    full sign-off,      0.167     0         0.063     26 (4)    0      475,238 (50.2%)
clone, views                      PASS; release bars
                                  PASS
Release 1.4 trials     not        routed; sign-off    0.296     0         0.041     not read  not    not measured
(tries 1 to 16)        committed  slack, electrical,                                          run
                                  clocks and power
                                  only
Release 1.4, clean     b513b69    full sign-off,      0.382     0         0.038     33 (4)    0      476,580 (50.2%)
clone                             FAIL (views, area
                                  goal, a fault's
                                  build)
Release 1.4, clean     3e7f4f8    full sign-off,      0.324     0         0.041     31 (4)    0      473,318 (50.1%)
clone                             PASS; release bars
                                  PASS at 11a9307
Release 1.5 trials     not        the ECO, full       0.324     0         0.041     n/a (3)   0      473,318 (50.1%)
(trials 1 to 6)        all        sign-off or parts;
                       committed  FAIL until the
                                  views
Release 1.5, clean     aef6942    the ECO, full       0.324     0         0.041     n/a (3)   0      473,318 (50.1%)
clone                             sign-off, PASS;
                                  release bars PASS
                                  at 32c5ae0
Release 1.6 trials     not        routed; project's   0.084     0         0.028     not read  not    476,230 to 477,110
(trials 1 to 8)        committed  tree check and                                              run    (50.2%)
                                  cell causes,
                                  sign-off slack and
                                  power only
Release 1.6, clean     af3678a    full sign-off,      0.084     0         0.049     81 (4)    0      476,230 (50.2%)
clone                             OPEN (cell area
                                  goal pending);
                                  release bars FAIL
                                  on it
Release 1.7 trials     not        routed; project's   0.172     0         0.065     0 to 35   not    468,688 to
(trials 1 to 12)       committed  tree check, cell                                    (4)       run    474,782 (50.0 to
                                  causes and                                                           50.2%)
                                  overflow check,
                                  sign-off slack and
                                  power on trials 4
                                  and 12
Release 1.7, clean     3bedeb1    full sign-off,      0.172     0         0.065     0         0      469,354 (50.0%)
clone                             PASS; release bars
                                  PASS at 1b4dbcd
Release 1.8 trials     not        routed; project's   0.143     0         0.069     0 to 7    not    470,339 to
(trials 1 to 6)        committed  cell causes, tree                                 (4),      run    477,896 (50.1 to
                                  check, overflow                                   trials           50.9%)
                                  check on 4 to 6,                                  4 to 6
                                  sign-off slack,
                                  size and power
Release 1.8, clean     0d3b2d5    own checks, FAIL    not run   not run   not run   7 (4)     not    470,339 (50.1%)
clone                             on the overflow                                             run
                                  check
Release 1.8, clean     3b0e525    full sign-off,      0.143     0         0.069     0         0      470,649 (50.1%)
clone                             FAIL on a latch
                                  name and a planted
                                  fault
Release 1.8, clean     05cc5a0    full sign-off, cut  lost      lost      lost      0         not    lost
clone                             off before its                                              run
                                  verdict
Release 1.8, clean     46a265c    full sign-off,      0.143     0         0.069     0         0      470,649 (50.1%)
clone                             PASS; release bars
                                  PASS at 361ab68
Release 1.9 trials     not        routed; project's   0.294     0         0.058     0 or 1    not    469,399 to
(trials 1 to 12)       committed  overflow and tree                                 (4)       run    474,987 (50.0 to
                                  checks, cell                                                       50.2%)
                                  causes, sign-off
                                  power and slack
Release 1.9, clean     13a2d92    own checks, FAIL    not run   not run   not run   1 (4)     not    not measured
clone                             on the overflow                                             run
                                  check
Release 1.9, clean     cf6b30d    full sign-off,      0.244     0         0.020     0         0      474,987 (50.2%)
clone                             FAIL on the power
                                  and area goals
Release 1.9, clean     f73895a    full sign-off,      0.294     0         0.058     0         0      469,399 (50.0%)
clone                             PASS; release bars
                                  PASS at 4fb5447
Release 1.10 trials    not        routed; project's   0.131     0         0.047     0 or 1    not    465,080 to
(trials 1 to 14)       committed  overflow and tree                                 (4)       run    473,704 (49.9 to
                                  checks, cell                                                       50.1%)
                                  causes, sign-off
                                  slack, electrical,
                                  power, placement
Release 1.10, clean    d024949    full sign-off,      0.133     0         0.050     0         0      466,130 (49.9%)
clone                             FAIL, one item of
                                  the clocks check
Release 1.10, clean    53b72c9    full sign-off,      0.128     0         0.047     0         0      466,160 (49.9%)
clone                             FAIL on one net of
                                  the antenna check
Release 1.10, clean    aaede96    full sign-off,      0.131     0         0.047     0         0      466,303 (49.9%)
clone                             PASS; release bars
                                  PASS at c6d2bdd
=====================  =========  ==================  ========  ========  ========  ========  =====  ===================

(1) The router's own checker, not the deck.
(2) From the kept trial of the same layout in the clock tree notes (Trunk edges).
(3) An ECO's global route is incremental and reports no overflow.
(4) Global-route edges one track over adjusted capacity, all with free tracks.

The release 1.2 rows are a new layout of the same RTL and outline. The trials
row gives the figures of attempt 7, the last one judged by sign-off's slack,
electrical and power checks alone; attempt 8 is the working-build row. Their
record, with every attempt and the power tries, is the run notes on release
1.2. The clean-clone row is ``make signoff THREADS=8`` in a fresh clone at
b0c490b, 35 minutes from checkout to verdict, with the record check holding all
20 figures of the working build; ``--release`` then ran on the same clone at
the release commit, whose later commits change documents only.

The first row was built from 6d02986 with the RTL of 2871e57, which was in the
work tree before it was committed. Its record is in the clock tree notes,
together with the attempts that led to the second row. The third row has notes
of its own (full sign-off at d39ddc5), and its main figures are in
``runs/signoff.csv``. The last row is ``make signoff`` in a fresh clone with
an empty build folder, 50 minutes from checkout to verdict. It gave the same
layout, and its record check held all 20 figures to the third row's. The choice of L rests on the trial layouts in the lag
count notes.

The last row repeated ``make signoff THREADS=8`` from a fresh clone at 1531a31,
whose RTL, constraints and flow equal those of 05de099 (only documents had
changed). It gave the same layout and figures and ``SIGNOFF PASS ptu: 30
passed`` in 45 minutes. The overflow of that row was not read again and is
taken from 05de099.

The row at 2bf537f is the layout after the review of the first full pass, with
the outline fixed as numbers and the repeated ``smp`` trunk. It was built and
signed off in the working build and wrote ``runs/signoff.csv`` again, since
setup and hold slack moved by more than 2%. Its record, with the figures before
and after, is the run notes on the full sign-off under the frozen outline.

The last row is release 1.0, tagged ``v1.0``. Its record is the run notes on
release 1.0.

The ECO 1 rows start from the routed database of release 1.0. The first two
were judged with the sign-off command's slack, electrical, antenna, routing and
frozen checks alone and added 22 and 18 cells against the 16 planned. The
second was a working-tree change of the ECO script that the third replaced. The
third row is ``make signoff`` on both configurations, whose ECO added 5 cells.
Their record is the run notes on ECO 1.

The row of release 1.1 at d64bfef is tagged ``v1.1``. Its record is the run
notes on release 1.1, which also give the rebuild of release 1.0 at its tag.

The last two rows changed the testbench alone and rebuilt both layouts unchanged. Its record is the run notes on the testbench runs after release 1.1.

The release 1.3 rows add clock gates to the netlist of release 1.2. The trials
row gives the figures of try 15, the last one judged by sign-off's slack,
electrical, clock and power checks alone before the kept layout; the record
of every try is the run notes on release 1.3. The first clean-clone row is
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at b16852a,
27 minutes from checkout to verdict, which wrote the record of ``ptu_1_3``; its
layout equals the kept trial's file for file. The second is ``make signoff
THREADS=8`` in a fresh clone at d0d2113 with the views and the record, 27
minutes, with the record check holding all 20 of its items; ``--release`` then ran
on the same clone at 4e1e723, after which only documents changed, and passed.

The release 1.4 rows rebalance the scan chains and the ``sys`` and ``ref``
trees of the gated netlist. The trials row gives the figures of try 16, the
last one judged by sign-off's slack, electrical, clock and power checks alone
before the kept layout; the record of every try is the run notes on release
1.4. The first clean-clone row is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a fresh clone at b513b69 (try 9), which failed the area goal and a fault's
build. The second is the same at 3e7f4f8 (try 17), 27 minutes from checkout to
verdict, which wrote the record of ``ptu_1_4``; ``--release`` then ran on the
same clone at 11a9307, after which only documents changed, and passed. The edges of these rows are
counted in the router's report after repair, which gives 31 for the rebuilt
layout of release 1.3.

The release 1.5 rows are the metal-only ECO of the routed layout of release 1.4,
rebuilt from its commit; the ECO reroutes 31 nets and its slack, cell area and
violations are those of 1.4. Its trials and the clean-clone run, 45 minutes
from checkout to verdict, are in the run notes on release 1.5.

The release 1.6 rows are a new layout of the RTL of release 1.5 with more
clock gates. The trials row gives the range of the trials that sign-off's
slack and power checks judged (WNS of trial 3, the kept one, and the lowest
hold of trial 5); every trial, with its cause and fix, is in the run notes on
release 1.6. The clean-clone row is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone at af3678a, 54 minutes from checkout
to verdict, whose layout equals that of trial 3 bar the DEF's header; it wrote
the record of ``ptu_1_6``.

The release 1.7 rows are a new layout of the RTL of release 1.5 with the gates
of release 1.6, the hold logic of exact gates rebuilt and synthesis at high
effort. The trials row gives the WNS and hold of trial 12, the kept one, and
the range of the others' overflow and area; every trial is in the run notes on
release 1.7. The clean-clone row is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone at 3bedeb1, 40 minutes from checkout to verdict, whose layout
equals that of trial 12; it wrote the record of ``ptu_1_7``. ``--release`` then ran on the same clone
at 1b4dbcd, after which only documents changed, and passed.

The release 1.8 rows are a new layout of the RTL of release 1.8. The trials row
gives the WNS and hold of trial 6, the kept one; every trial is in the run
notes on release 1.8. The first clean clone, at 0d3b2d5, stopped at the
overflow check, and the second, at 3b0e525, failed sign-off's structure check
on the name of the ``sys`` lockup latch and its faults check on a planted fault
that the read guard made harmless; the layout of both is that of trials 4 and
6. The third, at 05cc5a0, had passed its own checks and every sign-off check up
to LVS when the machine was shut down, and its reports went with it. The last row is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at 46a265c, whose figures
equal those of trial 6; it wrote the record of ``ptu_1_8``, and ``--release``
then ran on the same clone at 361ab68.

The release 1.9 rows are a new layout of the RTL of release 1.9. The trials row
gives the WNS and hold of trial 12, the kept one, and the range of the others'
overflow and area; every trial is in the run notes on release 1.9. The first
clean clone, at 13a2d92, stopped at the overflow check on the layout of trial
1, and the second, at cf6b30d, failed sign-off on the power and area goals
alone on the layout of trial 10. The last row is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone at f73895a, whose figures equal those
of trial 12; it wrote the record of ``ptu_1_9``, and ``--release``
then ran on the same clone at 4fb5447.

The release 1.10 rows are a new layout of the RTL of release 1.10. The trials
row gives the WNS and hold of trial 14, the kept one, and the range of the
others' overflow and area; every trial is in the run notes on release 1.10. The
first clean clone, at d024949, failed sign-off's clocks check on the shift-mode
arrival of ``ref`` alone (the layout of trial 12), and the second, at 53b72c9,
its antenna check on one net alone (trial 13). The last row is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at aaede96, whose layout is
that of trial 14; it wrote the record of ``ptu_1_10``, and ``--release``
then ran on the same clone at c6d2bdd.
