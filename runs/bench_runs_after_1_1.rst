Testbench runs after release 1.1
================================

Release 1.1 left three mutants alive and two cases of its review (E1-1 and
E1-2) covered by no run. This work changed the testbench only. The RTL, the
constraints and both layouts are those of release 1.1, and no release was
tagged.

Sign-off allows twelve runs, and the testbench had ten. The ``long`` case moved
to the end of the ``paths`` run, and three runs were added, each with its own
name in ``design.json``:

- ``statuserr`` aims a stray delimiter at every cycle from one after to four
  before the cycle in which a STATUS is taken, and checks ``ERR`` against the
  rule that the interface notes now state (Result packets),
- ``smpreset`` drops ``smp_rst_n`` at 48 phases around the hand-over of a
  waiting result to ``packet_tx``, and at 24 phases of a back-to-back WRITE and
  STATUS stream (E1-1),
- ``lockpor`` gives ``por_n`` during a loss of lock, after a relock, in a
  requested stop and with ``pm_lock`` low, and loses lock while three status
  results wait behind a low ``res_ready`` (E1-2).

Mutants
-------

Sign-off's mutant check with its default draw, before and after, on both
configurations:

=============  ==============  ==================  ==================  ===========================
Configuration  Runs            All modules         Control logic       Survivors
=============  ==============  ==================  ==================  ===========================
``ptu``        eda1eb3 (1.1)   29 of 30 (96.7%)    18 of 20 (90%)      29, 91, 109
``ptu_eco1``   eda1eb3 (1.1)   29 of 30 (96.7%)    18 of 20 (90%)      29, 91, 109
``ptu``        bcb3d7a         30 of 30 (100%)     19 of 20 (95%)      91
``ptu_eco1``   bcb3d7a         30 of 30 (100%)     19 of 20 (95%)      91
=============  ==============  ==================  ==================  ===========================

Mutant 29 (``held_err`` loaded while no result is taken, so one cycle late) is
now caught by ``statuserr`` and mutant 109 (``oldest_first`` loaded in the idle
step, so one cycle early) by ``smpreset``. Mutant 91 (the reset of
``lock_fail`` lost) survives. ``lockpor`` passes on it over 20 seeds, and the
proof in ``make proof-lock-fail`` shows that it changes no output of the clock
and reset control in functional mode (PDR, about 7 s). The same proof ends with
a counterexample at step 51 on ``lock_fail`` never set, and the equivalence
checker gave no answer on the pair (``tools/``).

Each caught mutant is also a patch under ``tests/faults`` that sign-off plants
in a copy, where it must fail its run. Before they were listed, each run was
seen to fail on its patch and pass on the RTL::

    statuserr: ERR 4 in a status formed at 697984, with a stray delimiter at 697216: expected 3
    smpreset:  LOST_RES 18, expected 17 to 17

Other faults tried
------------------

Patches of our own, not committed, showed what the new runs can see:

==========================================  =============================  ===============================
Patch                                       Run                            Result
==========================================  =============================  ===============================
``cfg_ready`` without the FIFO open state   smpreset                       fails, ``cfg_ready`` high in
                                                                           reset
walk of the closing FIFO stops one word     smpreset                       fails, ``LOST_CFG`` one low
early on the write side
oldest unread word not counted on the       smpreset                       fails, ``LOST_RES`` one low
read side
oldest unread word not counted on the       smpreset, resets               passes smpreset, where a
write side                                                                 back-to-back stream never leaves
                                                                           a packet tail oldest; fails
                                                                           resets
cut packet of the write side not counted    smpreset, resets               passes smpreset, fails resets
result FIFO drops not counted               lockpor                        fails, ``LOST_RES`` 0
sequence number kept through a loss of      lockpor                        fails; every other run passes
lock
``pm_stop_ack`` not reset by ``por_n``      lockpor                        fails
==========================================  =============================  ===============================

The two that ``smpreset`` passes need a pause of the MAC inside a packet, which
the ``resets`` run has and a back-to-back stream by its nature has not.

Run time
--------

In Verilator the twelve runs take about 3 s of simulation. ``statuserr``
simulates 19 to 29 us over 20 seeds, ``smpreset`` 246 us and ``lockpor`` about
113 us, against 21 to 497 us for the other runs. CI took 7 min 18 s from a
clean clone at 8f5c0cb, the proof and its failing test included.

Sign-off
--------

``make signoff THREADS=8`` from a clean clone at 8f5c0cb rebuilt release 1.0 and
ECO 1, passed the own checks and gave, in 51 minutes::

    SIGNOFF PASS ptu: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ptu_eco1: 33 passed; not applicable: levels

=================================  ====================  ====================
Figure                             ``ptu``               ``ptu_eco1``
=================================  ====================  ====================
bench, 12 runs                     pass, 33.5 s          pass, 29.6 s
gate level, 24 items               pass, 204 s           pass, 221 s
coverage, lines and branches       97.28%, 96.28%        97.28%, 96.28%
mutants                            30 of 30, 19 of 20    30 of 30, 19 of 20
faults                             5 of 5 caught, 55 s   5 of 5 caught, 43 s
setup and hold slack (ns)          0.281, 0.049          0.282, 0.049
record                             20 of 20 held         20 of 20 held
=================================  ====================  ====================

The same command from a clean clone at e18ff40, which adds the ``lock_fail``
proof to the own checks of ``make signoff`` and changes only comments and
documents besides, gave the same two verdicts and figures in 57 minutes, the
proof passing among the own checks. CI passed there in 5 min 29 s.

The layouts and their figures are those of release 1.1, and no recorded figure
moved, so ``runs/signoff.csv`` is unchanged. Coverage rose from 97.00% and
96.07%. The faults check showed ``status_err_late`` failing the statuserr run
alone and ``oldest_first_early`` the smpreset run alone, and ``early_clear``
now fails the lockpor run as well as the lock run.

Not done
--------

- No run drives a reset of ``smp`` while the MAC pauses inside a packet at
  every phase; the ``resets`` run does it once.
- The ``lock_fail`` proof covers functional mode only. Shift mode, the real gate
  cell's pulse widths and the timing of asynchronous resets are outside it.
- The sweeps run at the bench's fixed clock ratio, so the phases that they
  reach are those of that ratio and of the random waits between trials.
