Release 1.3: clock gates
========================

Release 1.3 gates the clocks of the registers with an enable, on the RTL,
constraints and testbench of release 1.2 and inside its ports, pins, pin order
and outline, as planned in the specification (Release 1.3). 55 gates from the
gating step, copied to 82 by placement, hold 2,102 registers. The layout draws
103.17 mW at ss on the workload against 109.43 mW in 1.2 and the goal of
104.5 mW, places 37,387 cells without spares, taps and fill against 37,859, and
has 475,238 um² of cell area against 486,837 um².

Sign-off
--------

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
b16852a, whose layout scripts, make files and configuration are those of the
release. It built release 1.3 to GDS and its hand-off views, rebuilt the routed
layouts of 1.2 and 1.1 from their commits, ran the own checks and then the
sign-off command, 27 minutes from checkout to verdict::

    SIGNOFF FAIL ptu_1_3 (not signed off): 31 passed; failed: rebuilt;
    not applicable: levels, record

The rebuilt check failed because the hand-off views of 1.3 were not yet
committed. The views that the run wrote equal those of the kept trial file for
file, and they were committed next (547014a). The record check wrote the 18
main figures of ``ptu_1_3`` into ``runs/signoff.csv``. The goals held: 103.17
mW against 104.5 mW and 475,238 um² against 486,837 um². The block's five
faults were each caught by its run, sign-off's equivalence proved the routed
netlist equal to the gated one (79 outputs, 7,866 registers, their clocks and
resets, 399 SRAM inputs) and the RTL check the gated netlist to the RTL. Every
own check passed: the tree check and trunk report at ss and ff, the scan shift
through all 16 chains, the ``scan_en`` trees, the spare cells, the cell target,
the four-state runs of the gated and routed netlists and the failing one of
release 1.0, the power-up runs, the ``lock_fail`` proof and the bad-input tests.

Release run from a clean clone
------------------------------

``make signoff THREADS=8`` in a fresh clone at d0d2113, which holds the views and
the record, took 27 minutes from checkout to verdict, built the same layout,
passed every own check and gave::

    SIGNOFF PASS ptu_1_3: 33 passed; not applicable: levels

The record check held all 20 of its items to the first run. ``signoff run
signoff/ptu_1_3.toml --release`` on the same clone at 4e1e723, after which only
documents changed, gave ``SIGNOFF PASS ptu_1_3: 33 passed; not applicable:
levels`` with nothing open, in 26 minutes. CI (``.ci/run`` with an empty home)
passed on clean clones at d0d2113 in 3 min 42 s and at 4e1e723 in 5 min 41 s.

Gates in synthesis
------------------

Synthesis's own clock gating, named on the kit's sdlclkp_1, made no gate in
the design, with the synthesis margins on and off, with and without the
register policy that keeps every register, and with gates shut in reset
(tools notes, with its messages). On small test designs the cause showed: a
register clocked through a multiplexer gets no gate, whether the multiplexer is
a kit cell, an assign or a kept module, and with the clock defined on its
output. Every register of the block is clocked through ``clock_mux``. With the
three multiplexers replaced by wires, in a trial that layout never read, it made
49 gates for 536 bits, each of which kept its multiplexer, and none for a
register with a reset, since their enables lie on the crossing paths that the
constraints relax. Yosys's clock-gating pass on the synthesized netlist took
the step over.

Layout attempts
---------------

Every attempt ran the whole layout of the working tree on 8 threads and was
judged by the tree check, the trunk report and sign-off's slack, electrical,
clock and power checks. Each change was committed once it held. Power is
sign-off's at ss on the workload.

=====  ============================================  ==========================================================
Try    Change                                        Result and cause
=====  ============================================  ==========================================================
1      47 gates of the plan's first form (every      latest group 4.30 ns, ``fr_chip`` outputs 1.09 ns late at
       edfxtp set), copies of at most 40 registers   the tree: a gate that drove its 40 registers over 0.13 to
       as sinks of the groups, sdlclkp_2             0.17 pF of wire took 0.75 to 1.0 ns
2      gate clock pins moved up their branch         latest group 4.13 ns
       through buffers
3      sdlclkp_4, and up through inverter pairs      latest group 3.90 ns, the gates still about 1.0 ns
4      a tree behind each gate, the move measured    latest group 3.67 ns; ``fr_chip[2]`` 0.25 ns late, its
       through it                                    port buffer left 600 um from the pin, as repair had made
                                                     it a bufbuf that the pin move did not know
5      bufbuf port buffers move too                  setup +0.225 ns, 102.63 mW; the whole sign-off failed
                                                     frozen: 145 pins moved, as the pin placer follows the
                                                     netlist
6      pins from the table of release 1.2            frozen passes
7      after the review: sets whose enable starts    38 gates; ``fr_chip[0]`` 0.53 ns late at the tree, its
       on another clock ungated, test enables on     port buffer again far from its pin
       ``test_mode``
8      port buffers to their pins before repair too  +0.22 ns at the tree; tree check: registers behind gates
                                                     up to 4.12 ns, a part spread over 830 um and a gate left at
                                                     a leaf
9      parts of at most 300 um, gates of the smp     registers behind gates early, skew 0.74 ns
       groups on the group net
10     gates balanced to the latest group            diverged to 5.36 ns, as each gate was delayed for its
                                                     group's delay as well
11     gates balanced to their own group             skew 0.64 ns, but 93 gates and 37,902 cells
12     parts of at most 500 um                       57 gates, skew 0.51 ns, 37,756 cells, 104.09 mW; sign-off's
                                                     comparison of layout and netlist failed on every gated
                                                     register, as it holds ``scan_en`` low and not ``test_mode``
13     test enables on ``scan_en``                   equivalence passes; the ECO left 2 pins over the slew limit
                                                     and sign-off read an SRAM output at 28.3 fF against 27.6 fF
14     ECO rounds repeated, 10% capacitance and 5%   electrical passes; clock slew 157 ps at tt on 18 ``sys``
       slew margins                                  registers, whose leaf legalization had pushed 170 um out of
                                                     the fence
15     tree cells whose loads lie in a fence join    then a ``test_mode`` region cell joined the fence and broke
       it                                            its slew; only clock cells without dont_touch join;
                                                     104.66 mW against the goal of 104.5 mW
16     registers with a reset held in an a22o        103.01 mW; ``fr_time`` 0.04 ns late at sign-off, the
       gated (356 bits)                              latest group at 3.86 ns with up to 26 gates on one group
                                                     net
17     the gates of a group on a buffer on the       the registers behind gates up to 4.12 ns
       group net
18     on an inverter beside the group's             the branches the latest groups, ``fr_`` outputs 0.04 ns
                                                     late
19     on a buffer from the feed ahead of the hub,   trunk edge 0.528 ns on the feed of hub 4
       at the gates' centre
20     that buffer beside the hub                    kept: latest group 3.64 ns, smp skew 0.51 ns, trunk 0.447
                                                     ns, setup +0.167 ns, 103.17 mW
=====  ============================================  ==========================================================

Tries 13 to 15 brought power from 104.09 to 104.66 and 104.78 mW without a
change of the gates. The repeaters and the logic moved by up to 1 mW between
these layouts (9.94 and 4.46 mW in try 15 against 9.28 and 4.20 mW in try 20),
which is the spread that release 1.2 saw between its six layouts. The goal
of 104.5 mW was met by gating more registers (try 16), which the plan had
listed for later.

Power
-----

By class at ss on the workload, split by ``make power-classes`` from
sign-off's power of each instance (1.2 from its release run, 1.3 from the kept
layout). The expected column is the plan's, with the 356 registers of try 16
added at their saving from 1.2's power and their duty: 0.72 mW of their
internal power and 0.21 mW of their leaf buffers.

======================  ======  ========  ========
Class (mW)              1.2     Expected  Measured
======================  ======  ========  ========
SRAMs, as charged       57.54   57.54     57.55
Flip-flops              24.43   19.31     19.29
Clock trees             13.99   12.64     12.56
Clock gates             0.01    0.15      0.20
Repeaters               9.27    9.27      9.28
Spare cells             0.09    0.09      0.09
Other logic             4.10    4.10      4.20
Total                   109.43  103.10    103.17
======================  ======  ========  ========

The measured total is 0.07 mW over the derived one, and every class lies
within 0.1 mW of its own. The gates draw 0.05 mW more than expected, with the
clock wire up to them. Three sets of the
timestamp's held registers (``hold_flags`` to ``hold_symbols``, 119 bits) load
on 0.998 of the edges, so their gates save nothing and cost about 0.02 mW.
The gating pass cannot know a duty, and they stay gated.

Enables of the held registers on the same run (``make enable-duty``):

=================================================  =======  =====  ==============
Registers                                          Domain   Bits   Duty
=================================================  =======  =====  ==============
``u_timestamp`` stamps, counts and load value      smp      190    0.0001-0.0004
``u_timestamp.hold_*``                             smp      119    0.998
``u_first_path`` taps, divisor, ``previous_odd``   smp      33     0.0002-0.0044
``u_window_correlator.issue_addr``                 smp      4      0.0032
``u_ref_time.time_load_value``                     ref      10     0.0003
=================================================  =======  =====  ==============

Before and after
----------------

1.2 from its release run, 1.3 from the kept layout (sign-off figures, the tree
check and the trunk report). Slack is the worst of each mode and corner.

==============================  ==============  ==============
Figure                          Release 1.2     Release 1.3
==============================  ==============  ==============
Power (mW)                      109.43          103.17
Clock gates (of synthesis,      1 (stop gate)   55, 82 placed,
placed), registers behind                       2,102 registers
Placed cells without spares,    37,859          37,387
taps and fill
Cell area (um²)                 486,837         475,238
Setup, func ss, tt, ff (ns)     0.081, 2.364,   0.167, 2.424,
                                3.255           3.291
Setup, shift ss, tt, ff (ns)    9.262, 9.618,   9.318, 9.641,
                                9.740           9.754
Hold, func ss, tt, ff (ns)      0.250, 0.116,   0.247, 0.115,
                                0.065           0.063
Hold, shift ss, tt, ff (ns)     0.399, 0.202,   0.431, 0.178,
                                0.107           0.081
smp insertion, skew at ss (ns)  3.271 to 3.705  3.195 to 3.704
                                0.435           0.509
smp insertion, skew at ff (ns)  1.228 to 1.385  1.161 to 1.346
                                0.156           0.184
sys insertion, skew at ss (ns)  2.216 to 2.297  2.208 to 2.683
                                0.081           0.475
ref insertion, skew at ss (ns)  1.535 to 1.550  1.556 to 1.841
                                0.015           0.285
Slowest smp trunk edge, ss      0.491           0.447
IR drop, VDD                    5.341 mV,       5.255 mV,
                                0.334%          0.328%
Wire length (um)                2,448,281       2,403,800
Vias                            350,984         340,962
Router violations, DRC          0, 0            0, 0
==============================  ==============  ==============

Cells by cause, from ``make cell-causes`` on the routed layouts:

====================================================  ======  ======
Cause                                                 1.2     1.3
====================================================  ======  ======
Synthesized cells kept (SRAMs included)               31,824  31,543
Clock gates of synthesis and their copies             0       82
Slew, capacitance and fanout repair                   3,544   3,357
Setup repair                                          674     85
``scan_en`` tree                                      130     137
``test_mode`` tree                                    8       8
Port buffers                                          209     209
Scan branch buffers of ``fr_`` registers              2       1
Clock trees: trunk, builder, balance delay cells      638     875
Hold repair                                           437     710
Antenna diodes                                        139     131
Antenna repeaters and loads                           204     198
Tie cells                                             50      51
Placed cells without spares, taps and fill            37,859  37,387
Spare cells and their ties (not in the count above)   418     418
====================================================  ======  ======

The 348 a22o that held the gated registers with a reset leave the netlist. The
trees gain the small trees behind the gates and the buffers of the gate
branches. The gates raise the hold cells, as registers behind a gate and plain registers
beside them now differ in clock arrival, most on shift paths between
neighbours. The ``sys`` and ``ref`` skews rose because their gated registers
come last in trees without a balance of their own. Both stay under their
limit of 0.6 ns.

Not checked
-----------

- Crosstalk, and density under the top's fill, as in 1.2.
- Scan patterns for the new netlist, since the project has no pattern
  generator.
- Runts at the gates in simulation: the netlist runs have no delays, and the
  gates' timing rests on the clock-gating checks and pulse widths of sign-off.
- The direct proof of the gated netlist against the RTL, which ended undecided;
  the chain of proofs through the synthesized netlist stands in (tools notes).
