Release 1.8: two faults of the result path
==========================================

Release 1.8 fixes two faults of release 1.7 on the path from ``timestamp``
through the result FIFO to ``res_`` (specification, Release 1.8), in a new
layout inside the ports, pins, pin order and outline of 1.4 to 1.7. The
constraints and testbench are those of 1.7. It has 36,635 placed cells
without spares, taps and fill and 470,649 um² of cell area (1.7: 35,858 and
469,354; targets 37,229 and 473,318), and draws 98.05 mW at ss on the
workload (1.7: 98.36 mW, goal 99.0 mW).

Sign-off
--------

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
46a265c. It rebuilt release 1.4 from its commit, synthesized and gated the
RTL, laid the block out and wrote the views, rebuilt releases 1.3 and 1.1 for
failing cases, ran the own checks, the sign-off command and then the lag count
check, 51 minutes from checkout to verdict::

    SIGNOFF PASS ptu_1_8: 31 passed; not applicable: lock, levels, record

The clone had no locked limits beside it, so the lock check compared nothing;
the release run below compares them. Every goal passed: power 98.053 mW
against 99.0 mW, cell area 470,649 um² against 473,318 um², and setup slack
0.143 ns against 0.10 ns. The record check wrote the 18 main figures of
``ptu_1_8`` into ``runs/signoff.csv``. The frozen check found the ports, pins,
pin order and outline of the routed layout of 1.4 unchanged. Equivalence
proved the routed netlist equal to the gated one, and the RTL check matched it
to the RTL, with the same 96 derotator next states on random cycles as before
(design review, R16-D). The ten faults were each caught, the two new ones by
``FAIL: control path`` and ``FAIL: +case=last_word_reset``. Every own check
passed: the tree check and trunk report, the scan trace and shift, the lockup
timing, the spare report, cell causes (36,635 placed cells, 362 hold cells),
the overflow check, the four-state and power-up runs, the ``lock_fail``
proof, the equivalence chain and the failing case of rebuilt hold logic,
``wrap`` and ``stoptime`` on both netlists, the ``run_mark`` clear margin, the
lag count check and every failing case. Its figures are those of trial 6
below, to the last digit, and the layout picture that it draws is the same
file.

``signoff run signoff/ptu_1_8.toml --release`` on the same clone at 361ab68,
after which only documents changed, with the locked limits beside it, gave::

    SIGNOFF PASS ptu_1_8: 33 passed; not applicable: levels

in 26 minutes, with the lock compared, nothing pending and the record check
holding all 20 of its items.

CI (``.ci/run`` with an empty HOME) passed at 46a265c in 12 minutes and at 361ab68 in
12.

The faults
----------

Each fault has cases in the unit benches (verification notes, Release 1.8
checks). The benches connect the ports of 1.8, so for the runs on 1.7 its RTL
at 20d6848 was taken with two changes that keep its behaviour: ``timestamp``
also gives out its ``tx_done`` as ``tx_compared``, which ``config_regs`` takes
and does not use, and ``async_fifo`` takes an unused ``GUARD`` parameter.

F3, a transmit result that waits for room holds the next TX. ``make -s
unit-control_path`` on 1.7 (excerpt)::

    FAIL: control path transmit_wait
    ERROR at 28217370: TX2 reported late
    ERROR at 28217370: 1 strobes for two TXs
    ERROR at 28217370: no strobe for TX2 at 590720
    MEASURE transmit_wait statuses 5 spacing 150: TX2 taken 1668 smp cycles after the strobe of TX1
    case transmit_wait statuses 5 spacing 150: FAIL, 3 errors
    MEASURE transmit_wait statuses 4 spacing 150: TX2 taken 8 smp cycles after the strobe of TX1
    case transmit_wait statuses 4 spacing 150: pass
    FAIL: control path late_transmit_wait
    MEASURE late_transmit_wait ahead 300: TX2 taken 2020 smp cycles after the word of T_e of the late TX1 (2023 after its take)
    case late_transmit_wait ahead 300: FAIL, 3 errors

``third_transmit``, ``transmit_lock_loss`` and ``command_cut`` fail on 1.7
too; ``result_cut``, ``transmit_pending_bit`` and ``status_meets_transmit``
pass on it. On 1.8 every case passes and TX2 is taken 4 ``smp`` cycles after
the strobe of TX1.

F4, a word written as its writer's reset asserts can be read. ``make -s
unit-async_fifo`` on 1.7 (excerpt; every ``last_word_reset`` run fails in the
same way, and the random runs pass)::

    FAIL: +case=last_word_reset +writer=fast +seed=1, build obj
    case last_word_reset writer fast guard 2: 40 cuts (7 of one word), 40 of them delivered, reader counted 0: FAIL

On 1.8 no cut packet is delivered and the reader counts all 40.

The RTL
-------

The first way to F4 that was tried published the write pointer one writer
cycle after the write, from a registered copy of the push that the writer's
reset clears. It failed the ``sysstop`` run of the bench: a word accepted at
the last ``sys`` edge before the MAC stops ``sys_clk`` waited in the FIFO for
the restart. The reader's guard was taken instead. Three cuts of the RTL were
laid out:

- 44716dd, the first cut: the transmit result register beside a report
  register of the compare, and a guard of three reader stages with a reset.
  Result latency 2,132 cycles in the workload run.
- 12fcc16: the report is added from the compare's chip time and antenna delay
  as the result moves to its register, so one 40-bit register serves, and the
  guard stages have no reset: 70 flip-flops fewer.
- e19dc7c: a guard of two stages, which covers a reset on the write edge and
  one anywhere in the writer cycle after the write at the block's clocks (20
  ns ``sys`` over 12.02 ns ``smp`` rounds up to 2), and the report register
  without a reset: 10 flip-flops fewer. This is the RTL of 1.8; against 1.7 it
  adds 24 scan flops (7,889).

Trials
------

Every trial is a whole layout from the netlist named, judged by the project's
tree check, cell causes and overflow check, and by sign-off's slack and power
checks. A layout takes about ten minutes on 8 threads.

=======  =====================================  ==============================================  ============================================
Trial    Netlist and flow                       Result                                          Cause and fix
=======  =====================================  ==============================================  ============================================
1        44716dd, flow of 1.7                   36,909 cells, 477,896 um², 99.31 mW, setup      the first cut's registers and their load
                                                0.261 ns, hold 0.052 ns                         logic; two smaller cuts of the RTL
2        12fcc16                                36,737 cells, 474,604 um², 99.24 mW, setup      still 1,286 um² over the area goal and
                                                0.159 ns, hold 0.036 ns                         0.24 mW over the power goal; guard of two
3        e19dc7c                                36,654 cells, 470,444 um², 98.36 mW, setup      the chain plan gave three chains 494 and
                                                0.178 ns, hold 0.052 ns; the scan trace         two 492; shared out to within one
                                                failed on chains of 492 to 494
4        b123593, chains within one             36,615 cells, 470,339 um², 98.44 mW, setup      the first clean clone on this layout
                                                0.154 ns, hold 0.079 ns                         (0d3b2d5) left 3 and 2 edges over the
                                                                                                reserve in the route stage and 7 and 6 in
                                                                                                the ECO above ``u_bank_1``'s pin corner
5        a band of four gcells held free along  36,681 cells, 471,634 um², 98.65 mW, setup      1 edge over at the corner of ``u_bank_3``;
         each SRAM's pin edge                   0.338 ns, hold 0.056 ns                         the band now runs one gcell past each
                                                                                                corner
6        4e05099, band past the corners         36,635 cells, 470,649 um², 98.05 mW, setup      kept: this is release 1.8
                                                0.143 ns, hold 0.069 ns; ``smp`` skew 0.631,
                                                ``sys`` 0.143, ``ref`` 0.063 ns; no edge over
=======  =====================================  ==============================================  ============================================

The edges of trial 4 lay above the top-left corner of ``u_bank_1``, where 155
cells, the window correlator's issue address registers and their logic drawn
to the address pins, stood in 50 by 70 um (36 in 1.7). Global routes alone on
that layout, which take seconds, tried the router's settings before the
placement changed: 100 iterations in place of the flow's number changed
nothing; a ``met3`` reserve of 0.0 cleared the route stage but left 1 edge in
the ECO; a ``met1`` reserve of 0.20 left 3, and both together 1 and 1; and
routability-driven global placement gave the same placement. The band in
placement removed the cause.

Area and cells by class
-----------------------

From ``make cell-causes`` on the routed layouts of 1.7 (3bedeb1) and 1.8. The
classes are those of the plan; the spare cells are counted apart.

=============================================  ==============  ==============
Class                                          1.7 cells, um²  1.8 cells, um²
=============================================  ==============  ==============
Flip-flops, plain and scan                     7,385  209,331  7,409  209,624
Enable flip-flops                              480    17,519   480    17,543
Complex gates and multiplexers                 10,448 78,265   10,575 78,959
XOR, XNOR and adders                           3,282  45,989   3,271  44,312
Simple gates                                   6,428  32,100   6,795  33,446
Inverters, buffers and ties of synthesis       2,095  9,282    2,166  9,386
SRAMs                                          7      -        7      -
Clock gates and their copies                   130    2,928    125    2,815
Slew, capacitance and fanout repair            3,339  36,546   3,521  36,484
Setup repair                                   0      0        0      0
Clock tree builder                             902    21,035   921    21,707
Balance delay cells                            100    791      93     733
Hold repair                                    400    3,446    362    3,369
Scan enable and test mode trees                140    4,139    149    4,399
Port buffers, trunk, lockups, ties             335    3,105    338    3,012
Antenna diodes and repeaters                   387    1,929    423    1,909
Spare cells and their ties                     (418)  2,948    (418)  2,948
Total                                          35,858 469,354  36,635 470,649
=============================================  ==============  ==============

Synthesis keeps 578 cells and 784 um² more than in 1.7, 24 of them the new
flip-flops, the rest the load, compare and guard logic of the changed modules
and the way synthesis maps them; the two netlists were not compared module by
module. Slew repair adds 182 cells with 62 um² less, and the hold repair
needs 38 cells fewer.

Power
-----

By class at ss on the workload (``make power-classes`` on sign-off's power of
each instance):

======================  ======  ======  =========================================
Class (mW)              1.7     1.8     Change
======================  ======  ======  =========================================
SRAMs, as charged       57.55   57.57   +0.02
Flip-flops              15.97   15.76   -0.21, below
Clock gates             0.30    0.28    -0.02
Clock trees             11.40   11.17   -0.23
Repeaters               9.03    9.07    +0.04
Spare cells             0.09    0.09    0
Other logic             4.04    4.12    +0.08, the new registers' logic
Total                   98.36   98.05   -0.31
======================  ======  ======  =========================================

The gates hold 3,310 registers, 76 more than in 1.7, which at 3.8 uW an idle
bit (specification, Release 1.4, Gates) is about the fall of the flip-flops.

Figures before and after
------------------------

==================================  ==================================  ==================================
Figure                              Release 1.7 (3bedeb1)               Release 1.8 (46a265c)
==================================  ==================================  ==================================
Power at ss on the workload         98.36 mW                            98.05 mW
Scan flops                          7,865                               7,889
Gates of synthesis, placed copies   82, 130                             81, 125
Registers behind gates              3,234                               3,310
Held registers rebuilt, kept        413, 851                            391, 908
Placed cells without spares, taps   35,858                              36,635
and fill
Hold repair cells                   400                                 362
Cell area                           469,354 um²                         470,649 um²
Setup func ss, tt, ff (ns)          0.172, 2.395, 3.271                 0.143, 2.410, 3.284
Setup shift ss, tt, ff (ns)         9.341, 9.656, 9.764                 9.377, 9.679, 9.782
Hold func ss, tt, ff (ns)           0.261, 0.120, 0.065                 0.252, 0.131, 0.069
Hold shift ss, tt, ff (ns)          0.512, 0.192, 0.073                 0.484, 0.190, 0.078
smp at ss, skew                     3.316 to 3.841 ns, 0.525 ns         3.262 to 3.893 ns, 0.631 ns
smp at ff                           1.189 to 1.373 ns                   1.180 to 1.400 ns
sys at ss, skew                     1.944 to 2.064 ns, 0.121 ns         1.841 to 1.984 ns, 0.143 ns
ref at ss, skew                     1.991 to 2.032 ns, 0.041 ns         2.161 to 2.224 ns, 0.063 ns
Trunk edge at ss                    0.460 ns                            0.384 ns
run_mark release, assertion         49.2, 63.4 ns at ss                 49.4, 63.6 ns at ss
margins                             49.7, 63.8 ns at ff                 49.8, 63.8 ns at ff
Static IR drop on VDD               5.20 mV (0.325%)                    5.20 mV (0.325%)
Global-route edges over the         0 (route stage and ECO)             0 (route stage and ECO)
reserve
Result latency, workload run        2,128 cycles                        2,131 cycles
Sampling resumed after lock,        23 ref cycles                       22 ref cycles (at most 23 over
recorded figure                                                         the runs)
DRC                                 0                                   0
==================================  ==================================  ==================================

The worst setup path at ss is the ``fr_chip[1]`` output, 0.143 ns, whose
budget runs from the ``smp`` pin (1.7: ``fr_chip[2]``, 0.172 ns). Of these figures, the power and the IR drop rest on the SRAM's
typical-only view and are estimates.

What was not checked: a word stored in part, which zero-delay simulation
cannot make; the arrival of the writer's closing flag within a reader cycle of
the pointer, which the guard assumes and no check times; crosstalk, scan
patterns, a scan shift with delays, and an asynchronous reset assertion
against the clock-gating checks (design review, R16-1 and R17-1).
