Release 1.9: order of results after a restart
=============================================

Release 1.9 fixes one fault of release 1.8 that the top sees at the ports: after
a loss of lock, the result of a TX that ran after the restart could leave ahead
of the failed result of an exchange that the loss had cut, and take sequence
number 0 (specification, Release 1.9). The layout is new, inside the ports,
pins, pin order and outline of 1.4 to 1.8, and the constraints and testbench
are those of 1.8.
It has 36,239 placed cells without spares, taps and fill and 469,399 um² of
cell area (1.8: 36,635 and 470,649; targets 37,229 and 473,318), and draws
98.74 mW at ss on the workload (1.8: 98.05 mW, goal 99.0 mW).

Sign-off
--------

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
f73895a, with the locked limits beside it. It rebuilt release 1.4 from its
commit, synthesized and gated the RTL, laid the block out and wrote the views,
rebuilt releases 1.3 and 1.1 for failing cases, ran the own checks, the
sign-off command and then the lag count check, 45 minutes from checkout to
verdict::

    SIGNOFF PASS ptu_1_9: 32 passed; not applicable: levels, record

The lock check compared the locked limits, 2 of 2. Every goal passed: power
98.740 mW against 99.0 mW, cell area 469,399 um² against 473,318 um², and
setup slack 0.294 ns against 0.10 ns. The record check wrote the 18 main
figures of ``ptu_1_9`` into ``runs/signoff.csv``. The frozen check found the
ports, pins, pin order and outline of the routed layout of 1.4 unchanged.
Equivalence proved the routed netlist equal to the gated one, and the RTL
check matched it to the RTL, with 96 of 24,231 compare points on random cycles
(the derotator's next states, design review, R16-D). The 12 planted faults
were each caught, the two new ones by ``FAIL: control path lock_loss_order``.
Every own check passed: the tree check and trunk report, the scan trace and
shift, the lockup timing, the spare report, cell causes (36,239 placed cells,
333 hold cells), the overflow check, the four-state and power-up runs, the
``lock_fail`` proof, the equivalence chain and the failing case of rebuilt
hold logic, ``wrap`` and ``stoptime`` on both netlists, the ``run_mark`` clear
margin, the lag count check and every failing case. Its figures are those of
trial 12 below, to the last digit, and ``runs/layout.png`` is drawn from its
layout by ``make picture``.

``signoff run signoff/ptu_1_9.toml --release`` on the same clone at 4fb5447,
after which only documents changed, gave::

    SIGNOFF PASS ptu_1_9: 33 passed; not applicable: levels

in 25 minutes, with the lock compared, nothing pending and the record check
holding all 20 of its items.

CI (``.ci/run`` with an empty HOME) passed at 4fb5447 in 10 minutes.


The fault
---------

After a loss of lock, ``config_regs`` turns every exchange that the loss cut
into a failed result, which waits for the writer from the restart on. The
writer of release 1.8 took a held transmit result ahead of every other result,
failed ones included, and a TX could be taken while a failed result waited. A
TX that ran after the restart and strobed while the result FIFO was still
closed (``sys_clk`` stopped, or in the 28 or so ``smp`` cycles before the FIFO
opens again) therefore left first, with sequence number 0, and the MAC took
its RMARKER for that of the TX that had failed.

``make -s unit-control_path`` with the new case on the RTL of 1.8 (78596cd),
excerpt::

    FAIL: control path lock_loss_order
    MEASURE lock_loss_order transmit ahead 3000 sys stopped high: TX2 taken 16 and strobed 2705 smp cycles after the restart, result FIFO open again after 2841
    ERROR at 43413170: result with sequence 0 is the transmit result of TX2 where the failed transmit result of TX1 was due
    ERROR at 43533170: result with sequence 1 is a failed transmit result where the transmit result of TX2 was due
    case lock_loss_order transmit ahead 3000 sys stopped high: FAIL, 2 errors
    case lock_loss_order transmit ahead 3200 sys running: pass
    ERROR at 164130230: result with sequence 0 is the transmit result of the TX where the failed receive result was due
    case lock_loss_order receive ahead 1000 sys stopped high: FAIL, 2 errors
    ERROR at 227568650: result with sequence 0 is the late transmit result of the TX where the failed receive result was due
    case lock_loss_order receive ahead 20 sys running: FAIL, 2 errors
    ERROR at 289837210: result with sequence 0 is the transmit result of TX2 where the failed receive result was due
    ERROR at 290157210: result with sequence 1 is a failed receive result where the failed transmit result of TX1 was due
    case lock_loss_order receive and transmit ahead 1400 sys stopped low: FAIL, 3 errors
    FAIL: 24 errors

Ten of its 14 variants fail there; the two controls in which the TX strobes
after the FIFO has opened again, and the two with two failed transmit results,
pass. On 1.9 every variant passes, for instance::

    MEASURE lock_loss_order transmit ahead 3000 sys stopped high: sys started 99 smp cycles after the strobe, failed result of TX1 written 40 and result of TX2 44 cycles after that
    MEASURE lock_loss_order receive then two TXs spacing 300 sys stopped high: TX2 taken 4 smp cycles after the strobe of TX1, with the failed receive result and the result of TX1 waiting
    MEASURE lock_loss_order receive then two TXs spacing 300 sys stopped high: failed receive result written 35, TX1 39 and TX2 44 smp cycles after sys started

The RTL
-------

The first cut, which was not committed, held a formed transmit result in the compare
while a failed result waited, and took its number at the move, as the report
of the fault proposed. The compare then stayed busy until the failed results
had been written, so a TX behind it waited for room: the variant with two TXs
behind a failed receive result, run on that RTL in a scratch copy, reported
the second TX late. The RTL of 1.9 (948aa18) keeps the move at once, which
frees the compare, lets the writer take waiting failed results ahead of a held
transmit result, and numbers every result as the writer takes it, which drops
the 8-bit transmit sequence register. ``config_regs`` is unchanged. Sign-off
plants ``failed_result_overtaken`` (the held transmit result taken first, as in
1.8) and ``failed_result_deadlock`` (failed results waiting for a formed or
held transmit result, which waits for them), and the case fails both.

Trials
------

Every trial is a layout of the RTL of 1.9, redone from the stage that changed,
judged by the project's overflow check, tree check and cell causes, and the
last ones by sign-off's power, area and slack checks. A whole layout takes
about six minutes on 8 threads, and most trials ran two at a time.

=======  =====================================  ==============================================  ============================================
Trial    Flow                                   Result                                          Cause and fix
=======  =====================================  ==============================================  ============================================
1        flow of 1.8, density 0.50              the first global route of the route stage left  the staging registers of ``config_regs``
                                                one edge a track over the reserve at (1000.5,   spread over x 700 to 1,100 um, where the word
                                                738.3), capacity 15, demand 16; ``sys`` skew    and enable nets of the configuration FIFO
                                                0.139 ns; 469,759 um²; 99.14 mW (the clean      and their repair buffers run side by side
                                                clone at 13a2d92 stopped at the overflow
                                                check)
2        routability-driven global placement    the same placement, to the bit                  not traced
3        density 0.46                           route stage clean; one edge over in the ECO at  logic gathered at the corner where the
                                                the south-west corner of ``u_bank_3`` (538.2,   framer bus passes to its registers beside
                                                924.6), capacity 11                             the north pins
4        0.46, pin band two gcells past each    edges over at the same corner in the route      a wider band moved nothing
         corner                                 stage and every ECO round
5        density 0.44 (e2edd2e)                 no edge over; the tree check failed on ``sys``  the ECO's tree balance sized the ``sys``
                                                at 0.204 ns against 0.15; 36,293 cells          root buffer up and down 57 times until its
                                                                                                step limit: it timed only the registers
                                                                                                below the cell, while the cell's input load
                                                                                                moved the rest of the branch
6        0.44, balance judged on the whole      ``sys`` 0.106 ns by the ECO; one edge over in   as trial 3
         domain                                 the first ECO round at (517.5, 924.6) beside
                                                ``u_bank_3``
7        0.44, a band of 13.8 um along both     edges over at the ``u_bank_3`` corner           the corner's traffic passes through, it
         sides of every SRAM                                                                    does not come from cells there
8        0.44, bands of 27.6 um                 edges over in the middle band at (883.2,        the bands pushed logic into the staging
                                                772.8) and (959.1, 786.6); one ECO round at     strip
                                                -0.026 ns setup
9        0.48, balance fixed                    no edge over; ``smp`` skew 0.696 ns against     without the corner held
                                                0.70; setup 0.126 ns by the ECO
10       0.44, balance fixed, ``u_bank_3``      no edge over; skews 0.595, 0.095, 0.025 ns;     the density's cost in longer wires, repair
         corner held (cc512bb)                  474,987 um² and 99.73 mW, over both goals       and tree cells
11       0.50, balance fixed, corner held       no edge over; ``sys`` skew 0.170 ns; 470,067    the tree misses at 0.50
                                                um², 99.29 mW
12       0.48, balance fixed, corner held       no edge over; skews 0.558, 0.141, 0.038 ns;     kept: this is release 1.9
         (0b7277f)                              469,399 um², 98.74 mW, setup 0.294 ns
=======  =====================================  ==============================================  ============================================

Trial 10's figures on area and power are those of the clean clone at cf6b30d,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 47 minutes::

    FAIL  goals        8 of 10 items passed, 0 s
            fail power_mw: 99.73 (at most 99)
            fail cell_area_um2: 4.7499e+05 (at most 4.7332e+05)
    PASS  faults       12 of 12 items passed, 308 s
    SIGNOFF FAIL ptu_1_9 (not signed off): 31 passed; failed: goals; not applicable: levels, record

Every other check passed there, and all 12 planted faults were caught. The density was not swept
beyond the values in the table, and 0.48 was taken because it is the one
tried that meets every target; a later netlist can move the edges again.

Area and cells by class
-----------------------

From ``make cell-causes`` on the routed layouts of 1.8 (46a265c) and 1.9. The
classes are those of the plan; the spare cells are counted apart.

=============================================  ==============  ==============
Class                                          1.8 cells, um²  1.9 cells, um²
=============================================  ==============  ==============
Flip-flops, plain and scan                     7,409  209,624  7,401  209,398
Enable flip-flops                              480    17,543   480    17,518
Complex gates and multiplexers                 10,575 78,959   10,493 77,907
XOR, XNOR and adders                           3,271  44,312   3,311  45,260
Simple gates                                   6,795  33,446   6,602  32,509
Inverters, buffers and ties of synthesis       2,166  9,386    1,995  9,155
SRAMs                                          7      -        7      -
Clock gates and their copies                   125    2,815    131    2,950
Slew, capacitance and fanout repair            3,521  36,484   3,509  37,331
Setup repair                                   0      0        0      0
Clock tree builder                             921    21,707   921    20,869
Balance delay cells                            93     733      91     716
Hold repair                                    362    3,369    333    3,233
Scan enable and test mode trees                149    4,399    146    4,314
Port buffers, trunk, lockups, ties             338    3,012    332    3,079
Antenna diodes and repeaters                   423    1,909    487    2,212
Spare cells and their ties                     (418)  2,948    (418)  2,948
Total                                          36,635 470,649  36,239 469,399
=============================================  ==============  ==============

Synthesis keeps 414 cells fewer than in 1.8, 8 of them the transmit sequence
register; the two netlists were not compared module by module.

Power
-----

By class at ss on the workload (``scripts/power_classes.py`` on sign-off's
power of each instance):

======================  ======  ======  =========================================
Class (mW)              1.8     1.9     Change
======================  ======  ======  =========================================
SRAMs, as charged       57.57   57.57   0
Flip-flops              15.76   16.16   +0.40
Clock gates             0.28    0.31    +0.03
Clock trees             11.17   11.34   +0.17
Repeaters               9.07    9.17    +0.10
Spare cells             0.09    0.09    0
Other logic             4.12    4.10    -0.02
Total                   98.05   98.74   +0.69
======================  ======  ======  =========================================

The gates hold 3,288 registers, 22 fewer than in 1.8, and the gating step finds
83 gates where 1.8 had 81; the rest of the rise in the flip-flops was not
traced to a cause. Trials 1 and 11 at a density of 0.50 drew 99.14 and 99.29
mW, so the layout, not the density, sets most of it.
