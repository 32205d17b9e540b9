Release 1.6: clock gates on registers with a reset
==================================================

Release 1.6 gates the registers that hold their value in logic beside an
asynchronous reset (specification, Release 1.6), with the RTL, constraints and
testbench of release 1.5, in a new layout inside the ports, pins, pin order and
outline of 1.5. The gating step finds the enables in the synthesized netlist,
so the RTL does not change. 87 gates of synthesis, placed as 131, hold 3,323
registers (1.5: 52 gates as 77 and 1,983 registers).

Sign-off
--------

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
af3678a. It rebuilt release 1.5 from its commit (with release 1.4 inside its
build), synthesized and gated the RTL, laid the block out and wrote the views,
rebuilt releases 1.3 and 1.1 for failing cases, ran the own checks and then
the sign-off command::

    SIGNOFF OPEN ptu_1_6 (not signed off): 31 passed; open: goals; not applicable: levels, record

The one open item is the cell area goal, 476,230 um² against 473,318, which
``signoff/pending`` lists; the power goal passed at 98.37 mW against 99.0 mW.
``signoff run signoff/ptu_1_6.toml --release`` on the same clone, after which
only documents changed, counts a pending item as failed::

    SIGNOFF FAIL ptu_1_6 (not signed off): 32 passed; failed: goals; not applicable: levels

in 34 minutes, with the record check holding all 20 of its items.
The record check wrote the 18 main figures of ``ptu_1_6`` into
``runs/signoff.csv``. The frozen check found the ports, pins, pin order and
outline of the routed layout of 1.5 unchanged. Equivalence proved the routed
netlist equal to the gated netlist, and the rtl check matched it to the RTL
(96 of 24,183 compare points, all in the derotator, rest on random cycles, as
in 1.5). The nine faults were each caught. Every own check passed, the placed
cells aside, which ``make cell-causes-check`` prints as pending (37,453
against 37,229): the tree check and trunk report, the scan trace and shift,
the lockup timing, the spare report, the four-state and power-up runs, the
``lock_fail`` proof, the equivalence chain, ``wrap`` and ``stoptime`` on both
netlists, the ``run_mark`` clear margin and every failing case. Two earlier runs, at 6dbfc28 and 8d186bc, stopped before the sign-off
command: the build of release 1.5 could not extract release 1.4 from inside
this checkout, and the clear margin's rules named ``/ptu.v`` as their netlist.
Both are mended in the Makefile. The first of them built the layout and views
that this run built again file for file; the views of 1.5 were still
committed then, and the ``[[allow]]`` list named the lockup latch of 1.5
(``scan_lockup_14``) where the chains of 1.6 put it at port 15, so its views
and the latch's name were committed before the sign-off command first ran.

Trials
------

Every trial is a whole layout from the gated netlist, judged by the project's
tree check and cell causes and by sign-off's slack and power checks, or the
part named. Each layout takes about five minutes on 8 threads.

=======  ==============================================  ===========================================  ============================================
Trial    Netlist and flow                                Result                                       Cause and fix
=======  ==============================================  ===========================================  ============================================
1        held sets of every clock gated by the cone's    100.23 mW, setup +0.127 ns, ``sys`` skew     the ``sys`` gates of the new small sets made
         own net, no gate ahead of ``staging``           0.303 ns, 37,696 cells (260 setup repair)    the gated branch late, the plain tree was
                                                                                                      raised and ``cfg_ready`` lost slack; the
                                                                                                      step now searches ``smp`` alone
2        ``smp`` held sets only; delay cells allowed     ``sys`` skew 0.220 ns, 38,481 cells (1,047   the delays pushed the plain tree later;
         ahead of the ``sys`` gates                      setup repair)                                taken back
3        a gate ahead of ``staging``                     sign-off's power check stopped: its reader   the inverter's output net had the
                                                         refused ``enable_inverter_cover_0``          instance's name; it is ``..._out`` now
3a       the same, a second buffer among the ``sys``     gated ``sys`` branch 0.382 ns late before    the extra stage cost more than the wire it
         gates                                           the balance                                  saved; taken back
3b       the same, the flow of 1.4                       98.37 mW, setup +0.084 ns, hold +0.049 ns,   kept: this is release 1.6
                                                         ``sys`` skew 0.102 ns, 37,453 cells,
                                                         476,230 um²
4, 5     gates of the AND of every ``smp`` net that a    97.01 mW, setup +0.115 ns, ``sys`` skew      the configuration FIFO's words settled
         ``sys``-fed enable implies, in new cells        0.306 ns, 38,145 cells (606 setup repair),   160 um further west, their gates sat 0.19 ns
                                                         477,110 um²                                  late and the balance added 43 delay cells
6        trial 5, ``sys`` gates beside the multiplexer   gated branch 0.58 ns late                    a gate drove its tree's long wire; taken
                                                                                                      back
7        trial 5, leaf buffers of the ``sys`` gates'     ``sys`` skew 0.271 ns                        the branch was still 0.14 ns late and the
         own                                                                                          balance added 52 delay cells; taken back
8        trial 5, each delay cell 0.05 ns short of the   ``sys`` skew 0.242 ns                        the plain tree's own halves lay 0.15 ns
         balance target                                                                               apart; taken back
(9)      enables that free D of its logic preferred      8 cells fewer in the gated netlist           within a layout's spread; not laid out
=======  ==============================================  ===========================================  ============================================

The tighter enables of trial 5 saved 1.4 mW more, but none of four changes to
the ``sys`` tree brought that layout under 1.4's 0.15 ns skew, and the
placement of the configuration FIFO's words, which the floorplan leaves free
between their writer and their reader, decides how late their gates sit. The
release keeps the netlist of trial 3, whose layout the clean clone rebuilt
exactly (the DEF is the same file, bar its header).

The cell count and the cell area miss 1.5's figures in every trial. They come
from the gates and copies that 1.5 did not have (54 more, 1,220 um² of
sdlclkp_4), the trees behind them (the tree builder's cells rose from 747 to
937 and the balance delay cells from 73 to 110) and the hold logic that stays
on D where the step finds no net that D equals while the gate is open (930 of
the gated registers with a reset). The three attempts on them are trials 3b,
5 and 9; both targets stay pending.

Hand-off views
--------------

``make handoff`` wrote every view anew from the layout, and sign-off's rebuilt
check found the committed ones equal to them. Against the LEF of release 1.5
only antenna lines differ, in 123 of the 232 pins, and no pin shape, layer,
place, size or obstruction line changed:

==================================  ===========  ===========
Line                                1.5 (lines)  1.6 (lines)
==================================  ===========  ===========
``ANTENNAPARTIALMETALAREA``         102          104
``ANTENNAPARTIALMETALSIDEAREA``     102          104
``ANTENNAMAXAREACAR``               76           76
``ANTENNAMAXSIDEAREACAR``           76           76
``ANTENNADIFFAREA``                 48           48
``ANTENNAGATEAREA``                 23           23
``ANTENNAMAXCUTCAR``                23           23
``ANTENNAPARTIALCUTAREA``           10           12
==================================  ===========  ===========

The functional SDC is the same file; the shift SDC, both Liberty views and the
chain table changed with the new scan flops and chains.

Power
-----

By class at ss on the workload (``make power-classes`` on sign-off's power of
each instance), against the plan:

======================  ======  ========  ========  =============================================
Class (mW)              1.5     Derived   Measured  Measured less derived
======================  ======  ========  ========  =============================================
SRAMs, as charged       57.56   57.56     57.54     -0.02
Flip-flops              19.24   15.67     15.66     -0.01
Clock trees             12.23   11.49     11.24     -0.25, the leaf share and gate wires smaller
Clock gates             0.16    0.29      0.28      -0.01
Repeaters               9.81    9.81      9.37      -0.44, fewer repair cells in the new layout
Spare cells             0.09    0.09      0.09      0
Other logic             4.24    4.24      4.19      -0.05, the hold logic that moved to a data net
Total                   103.32  99.15     98.37     -0.78
======================  ======  ========  ========  =============================================

The gap to the plan is 0.78 mW, under 1 mW. Most of it is the repeaters, which
the plan held at 1.5's figure: the new layout has 3,460 slew and capacitance
repair cells against 3,484 and no setup repair, as in 1.5, while the clock
trees' share came out lower than the plan's 0.8 uW an idle bit.

Figures before and after
------------------------

==================================  ==================================  ==================================
Figure                              Release 1.5 (aef6942)               Release 1.6 (af3678a)
==================================  ==================================  ==================================
Power at ss on the workload         103.32 mW                           98.37 mW
Gates of synthesis, placed copies   52, 77                              87, 131
Registers behind gates              1,983 (smp 1,445, sys 528, ref 10)  3,323 (smp 2,784, sys 528, ref 11)
Placed cells without spares, taps   37,229                              37,453
and fill
  kept from synthesis               31,656                              31,573
  clock tree builder, balance       747, 73                             937, 110
  slew and capacitance repair       3,484                               3,460
  hold repair                       382                                 375
  antenna diodes and repeaters      108, 212                            156, 230
Cell area                           473,318 um²                         476,230 um²
Setup func ss, tt, ff (ns)          0.324, 2.460, 3.309                 0.084, 2.457, 3.312
Setup shift ss, tt, ff (ns)         9.403, 9.681, 9.782                 9.294, 9.635, 9.750
Hold func ss, tt, ff (ns)           0.271, 0.123, 0.041                 0.262, 0.122, 0.049
Hold shift ss, tt, ff (ns)          0.420, 0.150, 0.041                 0.365, 0.139, 0.049
smp at ss, skew                     3.091 to 3.653 ns, 0.562 ns         3.231 to 3.838 ns, 0.607 ns
smp at ff                           1.108 to 1.347 ns                   1.147 to 1.364 ns
sys at ss, skew                     2.288 to 2.415 ns, 0.128 ns         2.387 to 2.488 ns, 0.102 ns
ref at ss, skew                     1.685 to 1.762 ns, 0.077 ns         1.915 to 1.956 ns, 0.041 ns
Trunk edge at ss                    0.44 ns                             0.444 ns
run_mark release, assertion         44.6, 66.7 ns at ss                 48.9, 63.9 ns at ss
margins                             48.3, 64.8 ns at ff                 49.6, 63.9 ns at ff
Static IR drop on VDD               5.27 mV (0.329%)                    5.21 mV (0.325%)
Global-route overflow, DRC          none (ECO), 0                       81 edges one track over, 0
==================================  ==================================  ==================================

The worst setup path at ss moved from the derotator's lanes (0.324 ns) to the
derotator's phase update, which now runs into gated registers: the hand-off
SPEF gives 0.023 ns from ``phase_advance[1]`` to ``lane_phase[4][21]``, behind
a gate of release 1.3 whose clock now arrives with the larger ``smp`` skew. The
``run_mark`` clear now reaches its register 4.2 ns after the ``ref`` edge at ss
through 6 cells, against 8.5 ns over the 1.8 mm and seven repeaters of 1.5. Of these figures, the power and the IR drop
rest on the SRAM's typical-only view and are estimates.

What was not checked: crosstalk, scan patterns, a scan shift with delays, and
an asynchronous reset assertion against the clock-gating checks (design
review, R16-1).
