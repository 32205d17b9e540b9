Release 1.10: a failed result for each cut reception
====================================================

Release 1.10 fixes two faults of release 1.9 that the top sees at the ports,
both in the failed results that a loss of lock leaves (specification, Release
1.10). A reception opened while ``first_path`` held the result of the one
before it got no failed result of its own, and failed results formed at two
restarts left by kind, receive results first, not in the order of their
restarts. The layout is new, inside the ports, pins, pin order and outline of
1.4 to 1.9, and the constraints and testbench are those of 1.9.
It has 36,970 placed cells without spares, taps and fill and 466,303 um² of
cell area (1.9: 36,239 and 469,399; targets 37,229 and 473,318), and draws
97.84 mW at ss on the workload (1.9: 98.74 mW, goal 99.0 mW).

Sign-off
--------

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
aaede96, with the locked limits beside it. It rebuilt release 1.4 from its
commit, synthesized and gated the RTL, laid the block out and wrote the views,
rebuilt releases 1.3 and 1.1 for failing cases, ran the own checks, the
sign-off command and then the lag count check, 46 minutes from checkout to
verdict::

    SIGNOFF PASS ptu_1_10: 32 passed; not applicable: levels, record

The lock check compared the locked limits, 2 of 2. Every goal passed: power
97.836 mW against 99.0 mW, cell area 466,303 um² against 473,318 um², and
setup slack 0.131 ns against 0.10 ns. The record check wrote the 18 main
figures of ``ptu_1_10`` into ``runs/signoff.csv``. The frozen check found the
ports, pins, pin order and outline of the routed layout of 1.4 unchanged. The
14 planted faults were each caught, the two new ones by ``FAIL: control path
lock_loss_receptions`` and ``FAIL: control path lock_loss_restarts``. Coverage
by the block's own testbench is 97.3% of lines and 96.0% of branches, and the
mutants check caught 100% of all and 85% in control logic; its survivors are
91 (the lost reset of ``lock_fail``), 110 (a constant in the ``SETTLE`` step of
the result FIFO's read handshake) and 107, bit 2 of the count of failed
receive results ahead of a failed transmit result stuck at 1 when a restart
sets it. The block's testbench has no TX cut by a loss of lock; the
control-path bench, run by hand on that mutant in a scratch copy, fails
``transmit_lock_loss``, ``lock_loss_order``, ``lock_loss_receptions`` and
``lock_loss_restarts`` with assertions and without. Every own check passed:
the tree check and trunk report, the scan trace and shift, the lockup timing,
the spare report, cell causes (36,970 placed cells, 351 hold cells), the
overflow check, the four-state and power-up runs, the ``lock_fail`` proof, the
equivalence chain and the failing case of rebuilt hold logic, ``wrap`` and
``stoptime`` on both netlists, the ``run_mark`` clear margin (49.8 ns release,
63.0 ns assertion at ss), the lag count check and every failing case. Its
layout is that of trial 14 below, the same DEF, and ``runs/layout.png``
is drawn from its layout by ``make picture``.

``signoff run signoff/ptu_1_10.toml --release`` on the same clone at c6d2bdd,
after which only documents changed, gave::

    SIGNOFF PASS ptu_1_10: 33 passed; not applicable: levels

in 25 minutes, with the lock compared, nothing pending and the record check
holding all 20 of its items.

CI (``.ci/run`` with an empty HOME) passed at c6d2bdd in 11 minutes.


The faults
----------

``config_regs`` of 1.9 marked a reception from word 0 until its result was
written with a single flag, ``rx_exchange``, and a failed receive result with
another, ``fail_rx_valid``. A reception can open while ``first_path`` holds the
result of the one before it, so the second ``arm_taken`` set a flag that was
already set, the first ``rx_done`` cleared it while the second reception was
still open, and two cut receptions merged into one failed result. The writer
of ``timestamp`` took a waiting failed receive result ahead of a waiting failed
transmit result whatever the restart that formed each, so a TX cut by a first
loss of lock and a reception cut by a second, with ``sys_clk`` stopped across
both, left with the receive result numbered 0.

``tests/units/run_control_path.sh`` with the two new cases on the RTL of 1.9
(2003180), excerpt::

    FAIL: control path lock_loss_receptions
    ERROR at 70421230: no failed receive result for R2
    ERROR at 70421230: 1 failed receive and 0 failed transmit results written, expected 2 and 0
    case lock_loss_receptions R1 held, R2 open sys running: FAIL, 3 errors
    ERROR at 143653730: no failed receive result for R2
    ERROR at 143653730: 0 failed receive and 0 failed transmit results written, expected 1 and 0
    case lock_loss_receptions R1 written, R2 open sys running: FAIL, 3 errors
    ERROR at 343650950: result with sequence 1 is a failed transmit result where the failed receive result of R2 was due
    case lock_loss_receptions R1 held, R2 open, TX waiting sys running: FAIL, 4 errors
    ERROR at 531614550: R5 was executed while four failed receive results waited
    case lock_loss_receptions ARM behind four failed receive results sys stopped low: FAIL, 12 errors
    FAIL: control path lock_loss_restarts
    ERROR at 25523070: result with sequence 0 is a failed receive result where the failed transmit result of TX1 was due
    ERROR at 25643070: result with sequence 1 is a failed transmit result where the failed receive result of the reception was due
    case lock_loss_restarts TX then reception sys stopped high: FAIL, 2 errors
    case lock_loss_restarts reception then TX sys stopped high: pass
    ERROR at 116573290: no failed receive result for Rc
    case lock_loss_restarts receive, transmit, receive sys stopped low: FAIL, 3 errors
    FAIL: 12 errors

All 8 variants of ``lock_loss_receptions`` and 5 of the 6 of
``lock_loss_restarts`` fail there; the control, a reception cut by the first
loss and a TX by the second, passes, as the fixed order of kinds happens to be
right for it. Every earlier case passes on 1.9 and on 1.10.

The RTL
-------

The RTL of 1.10 (912a9f9) counts the receptions between word 0 and their
written result (at most three: one in the writer, one in ``first_path``, one
open) and the failed receive results, and records for each of the two failed
transmit results that may wait how many failed receive results were formed
before it. ``config_regs`` offers only the oldest failed result, so the
writer's order of kinds no longer decides anything; ``timestamp`` takes what
it is offered and asserts that it is never offered two. Receive results of one
restart go ahead of its transmit results, as in 1.9. The fix that the report
of the faults proposed, one count of the failed transmit results ahead of all
waiting failed receive results, orders the two faults' cases but not three
losses in the order receive, transmit, receive, which the variant
``receive, transmit, receive`` of ``lock_loss_restarts`` covers.

A count needs a bound. With ``res_ready`` low and repeated losses of lock, the
receptions cut at each restart can outrun the failed results that the emptied
result FIFO takes, so an ARM now waits while four failed receive results wait.
A restart adds at most three and an ARM executed before it one more, so the
count stays below eight. The rule is in the interface notes (Where requests
meet).

Sign-off plants ``failed_receive_merged`` (one flag, as in 1.9) and
``failed_results_by_kind`` (receive results always first), and the new cases
fail each: the first by the bench's checks, the second by the assertion in
``config_regs`` that no failed transmit result counts more receive results
ahead of it than wait. With assertions off the second fails
5 of the 6 variants of ``lock_loss_restarts`` on the bench's own order checks.

Trials
------

Every trial is a layout of the RTL of 1.10, redone from the stage that
changed, judged by the project's overflow check, tree check and cell causes,
and the later ones by sign-off's slack, electrical, power and placement
checks. A whole layout takes about six minutes on 8 threads; the ECO and the
stages after it take about two. Trials with the same settings repeat exactly
on 4 and on 8 threads.

=======  =====================================  ==============================================  ============================================
Trial    Flow                                   Result                                          Cause and fix
=======  =====================================  ==============================================  ============================================
1        flow of 1.9                            route stage clean; the first ECO round's        12 nets cross the gcell at the corner, where
                                                global route left one vertical edge a track     a 1.6 um met4 strap at x = 540.52 and its
                                                over at (538.2, 924.6), the south-west corner   vias leave 11 tracks: eight repair buffers of
                                                of ``u_bank_3``; 473,704 um², 386 over the      the stamp nets from ``timestamp`` cells at x
                                                goal; setup 0.134 ns, hold 0.047 ns             529 to 539, beside the macro's west edge, to
                                                                                                ``fe_capture`` in the middle band, two
                                                                                                ``timestamp`` nets and two address nets of
                                                                                                the bank
2        corner strip reaching 8 gcells above   edges over in the middle band at (945.3,        logic pushed out of the strip crowded the
         the corner                             772.8) and (883.2, 834.9) in the route stage    staging strip of ``config_regs``
3        a band of 13.8 um along the west side  route stage edge over at (1000.5, 738.3), ECO   as 1.9's trial 7: the corner's traffic
         of ``u_bank_3``                        edge at the corner; tree check failed           passes through, it does not start there
4        ECO global route with 100 rounds       the router stopped on the same edge after 5     not a matter of rounds
         against congestion                     extra rounds
5        no pin-access reserve on met1 and      the region's border edges lost capacity: 7      a region adjustment cuts, it does not give
         met2 over the held corner strip        edges 20 tracks over                            back
6        ECO routes only the touched nets       no edge over; 473,704 um², 98.27 mW; setup      the area goal is missed by synthesis (436
                                                0.125 ns, hold 0.049 ns                         more cells than 1.9) and the tree builder
                                                                                                (2,481 um² more), not by the ECO
7        6, and the ECO gives the slack beyond  465,080 um², 97.69 mW, setup 0.117 ns;          the new routes of the resized cells' nets
         0.3 ns back for area and power         electrical FAIL, ``u_bank_5`` ``dout1[1]``      ran beside the SRAM output's wire (coupling
                                                27.82 fF against 27.56                          14.5 fF against 5.2); the ECO's own
                                                                                                extraction held it at 22.2 fF, inside its
                                                                                                10% margin
8        6, recovery beyond 0.2 ns              the recovery took its sizes back at its last    not traced
                                                step; nothing changed
9        recovery in the route stage, on        nothing resized; 28 cells moved off sagging     not traced
         global routes                          rails; 473,210 um²
10       7, capacitance margin 20%              electrical passes; the first ECO round's        routing among existing wires leaves the
                                                route of the touched nets left an edge over     touched nets fewer ways
                                                among the result FIFO's words (capacity 3)
11       every net routed again, recovery,      no edge over; electrical FAIL, slew at          the wider margin moved buffers, not a cure
         margin 20%                             ``u_bank_4`` ``csb1`` 0.807 ns against 0.75
12       every net routed again, recovery,      no edge over; electrical passes; 466,130 um²,   the recovery sized the three clkdlybuf4s50_1
         margin 10% (32fb54e)                   97.83 mW, setup 0.133 ns; the clean clone at    cells on ``test_clk`` ahead of the ``ref``
                                                d024949 failed on one item of the clocks        multiplexer down to clkbuf_1, since
                                                check, ``ref``'s port registers 1.65 ns ahead   functional timing does not see them
                                                of the mean test clock arrival in shift mode
                                                (limit 1.2)
13       12, the delay cells held (5cf30f3)     clocks pass; 466,160 um², 97.85 mW, setup       detailed routing laid an address net of
                                                0.128 ns, hold 0.047 ns; the clean clone at     ``u_bank_2`` 213 um on met3 into a via to its
                                                53b72c9 failed sign-off's antenna check on one  pin on met4, a ratio of 2,780 against 400;
                                                net alone                                       the router's check allowed 2,918 there, and
                                                                                                the repair on global routes saw no fault
14       13, antennas repaired again on the     no edge over; skews 0.644, 0.127, 0.038 ns;     
                                                466,303 um², 97.84 mW, setup 0.131 ns                                           kept: this is release 1.10
         detailed routes (7066f71)
=======  =====================================  ==============================================  ============================================

The clean clones of trials 12 and 13, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at d024949 (46 minutes) and 53b72c9 (44 minutes),
each failed one check and passed every other, with all 14 planted faults
caught and the goals met::

    FAIL  clocks       15 of 16 items passed, 326 s
            fail port_skew/shift/ss_100C_1v60/test: 1.6455 ns (at most 1.2), u_clock_control.u_stop_sync.stage_1$_DFF_PP0_/CLK at 3.378, mean 5.023; 1 of 32 port registers over
    SIGNOFF FAIL ptu_1_10 (not signed off): 31 passed; failed: clocks; not applicable: levels, record

    FAIL  antenna      0 of 1 items passed, 115 s
            fail nets: 1 nets break an antenna rule: net2453 on met4 at u_bank_2.u_macro/addr0[0] (ratio 2780.53, at most 400.00)
    SIGNOFF FAIL ptu_1_10 (not signed off): 31 passed; failed: antenna; not applicable: levels, record

The ECO's rounds after the first run because its setup margin of 0.12 ns is
not met at the ``fr_chip[2]`` output (0.111 to 0.112 ns on the ECO's
extraction, about 0.13 ns at sign-off), and each routes every net again. In
trial 13 the last of them left six pins of two repair nets at 0.80 ns of slew
against 0.75 on the ECO's extraction, which sign-off's electrical check
passed; in trial 14 none is left. The margin was not changed.

Area and cells by class
-----------------------

From ``make cell-causes`` on the routed layouts of 1.9 (f73895a) and 1.10. The
classes are those of the plan; the spare cells are counted apart.

=============================================  ==============  ==============
Class                                          1.9 cells, um²  1.10 cells, um²
=============================================  ==============  ==============
Flip-flops, plain and scan                     7,401  209,398  7,410  209,486
Enable flip-flops                              480    17,518   480    17,519
Complex gates and multiplexers                 10,493 77,907   10,462 77,574
XOR, XNOR and adders                           3,311  45,260   3,314  45,212
Simple gates                                   6,602  32,509   6,824  33,408
Inverters, buffers and ties of synthesis       1,995  9,155    2,227  9,421
SRAMs                                          7      -        7      -
Clock gates and their copies                   131    2,950    135    3,041
Slew, capacitance and fanout repair            3,509  37,331   3,580  30,503
Setup repair                                   0      0        0      0
Clock tree builder                             921    20,869   1,000  23,350
Balance delay cells                            91     716      110    832
Hold repair                                    333    3,233    351    3,257
Scan enable and test mode trees                146    4,314    147    4,339
Port buffers, trunk, lockups, ties             332    3,079    335    3,054
Antenna diodes and repeaters                   487    2,212    588    2,358
Spare cells and their ties                     (418)  2,948    (418)  2,948
Total                                          36,239 469,399  36,970 466,303
=============================================  ==============  ==============

Synthesis keeps 436 cells more than in 1.9 for 9 more flip-flops, most of them
inverters and simple gates; the two netlists were not compared module by
module. Against trial 1, the same layout without it, the ECO's recovery takes
6,994 um² off the slew repair's buffers and 1,184 um² off the cells kept from
synthesis.

Power
-----

By class at ss on the workload (``make power-classes`` on sign-off's power of
each instance):

======================  ======  ======  =========================================
Class (mW)              1.9     1.10    Change
======================  ======  ======  =========================================
SRAMs, as charged       57.57   57.54   -0.03
Flip-flops              16.16   15.65   -0.51
Clock gates             0.31    0.29    -0.02
Clock trees             11.34   11.45   +0.11
Repeaters               9.17    8.79    -0.38
Spare cells             0.09    0.09    0
Other logic             4.10    4.02    -0.08
Total                   98.74   97.84   -0.90
======================  ======  ======  =========================================

The flip-flops and repeaters draw less after the ECO's recovery, which sizes
down the drivers of paths with slack to spare; the flip-flops' share of it was
not traced cell by cell.

