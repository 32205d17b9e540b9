Choice of the lag accumulator count
===================================

The window correlator's lag count L sets the result latency and about 350
cells an accumulator. Only L = 8, 12, 16, 24 and 32 fill every batch, so the
choice is among those five. We built L = 8, 12, 16 and 24 from the same RTL and
flow, changing only the top's ``LAGS`` value in a build copy, and counted the
placed cells (standard cells and macros, without taps and fill).

Counts
------

==  ===========  ===============  ==============  =============  =======================
L   Synthesized  After placement  After the tree  After routing  Routed setup WNS at ss
==  ===========  ===============  ==============  =============  =======================
8   30,790       45,561           44,685          not routed     global route overflowed
12  31,896       46,380           44,433          45,773         -0.33 ns
16  32,738       47,276           45,539          46,896         -0.20 ns
24  34,756       50,476           48,244          not run
==  ===========  ===============  ==============  =============  =======================

The L = 32 build was not run, since every step up adds cells.

Decision
--------

Every count lies well above the planned 38,000, so the smallest count is the
nearest. L = 8 and L = 12 differ by under 2% at each stage, which is within the
spread of placement and repair, and L = 8 overflowed in global routing in this
trial while L = 12 routed. We set L = 12. Its result bound is 24,400/12 + 200 =
2,233 cycles, and the window pass takes 16 batches of 128 steps.

Where the placed cells come from
--------------------------------

The routed layout at L = 12 places 40,775 cells without taps and fill. Synthesis
gives 31,894 instances, seven of them SRAMs, and every register is kept one for
one from the RTL so that the sign-off's register comparison and scan see each
one. Scan replaces flip-flops under their own names and adds no cells. Layout
then adds 9,348 cells and repair removes or rebuilds 467 of the synthesized ones.

The breakdown was made by ``make cell-causes CHECK_DIR=build/e THREADS=4`` on
the base layout that ``make gds THREADS=4`` built in build/flow from the
checkout at 57eaa4d. That checkout also held a routing rule for the smp trunk
in the route script, not yet committed, which adds no cells. The script reads
every stage database from floorplan to final, takes the stage at which each
instance name first appears and the name that the step gives it, and follows
each repair buffer or inverter back through the tree to the pin or port that
drives it. It left no cell unclassified.

====================================================  =======  =========  ======  ======
Cause                                                 Buffers  Inverters  Other   Total
====================================================  =======  =========  ======  ======
Synthesized cells kept (SRAMs included)               16       2,097      29,314  31,427
Placement repair (timing-driven global placement)     2,849    2,773      0       5,622
``scan_en`` tree                                      362      437        0       799
``test_mode`` tree                                    33       5          0       38
Slew, capacitance and fanout repair                   240      0          0       240
Setup repair (289 rebuilt logic cells)                301      390        289     980
Port buffers                                          179      0          0       179
Clock trees: smp trunk, tree builder, balance delays  243      350        0       593
Hold repair                                           695      0          0       695
Antenna diodes                                        0        0          86      86
Antenna repeaters and loads                           63       0          0       63
Tie cells                                             0        0          53      53
Unclassified                                          0        0          0       0
Added after synthesis                                 4,965    3,955      428     9,348
Placed cells                                                                      40,775
Tap cells (not counted)                                                           30,590
====================================================  =======  =========  ======  ======

The clock row holds 55 trunk cells, 495 from the tree builder and 43 balance
delay cells. By stage the placed count runs 31,894 after the floorplan, 40,074
after placement, 40,264 after the clock tree and 40,775 after routing. The ECO
step found nothing to repair. The earlier figure of about 13,500 added cells came
from an older layout and is replaced by this table.

Repair buffers mostly sit on single nets. Of the 6,553 placement, slew and
setup repair buffers and inverters, 5,645 lie in 3,780 trees of fewer than 64
loads, one or two repeaters a net, which points to slew and wire-length repair
rather than to fanout. Only 908 lie in the 52 trees of 64 loads or more:

- 160 and 105 on the two smp reset nets from their synchronizers, which reach
  1,546 and 946 reset pins,
- select and enable nets that synthesis leaves to layout to buffer, such as
  ``mac_last`` of the window correlator and ``rx_end`` of the code correlator,
  up to 679 loads each.

By what drives the tree, 3,303 of those buffers and inverters follow logic
outputs, 2,315 register outputs, 785 SRAM outputs and 149 ports.

Settings behind the counts
--------------------------

Several classes follow a setting of the flow rather than a need of the design:

- Placement repair runs inside ``global_placement -timing_driven`` in the
  placement script, which keeps the buffers it adds (the log reports a delta
  area of +12.69% in its first pass and +13.67% in all). It repairs the same
  limits that ``repair_design`` repairs after it.
- Every repair class works to ``set_max_transition 0.75`` in the functional
  constraints, half the library's default of 1.5 ns. We did not measure how many
  buffers the tighter limit costs.
- The ``scan_en`` and ``test_mode`` trees exist because the layout scripts set
  ``::test_signals_free``, so both nets are left to repair. ``scan_en`` has no
  input delay, so its tree of 799 cells over 7,866 scan-enable pins is sized by
  the slew limit alone. Some tree is needed for shift, but at about ten loads a
  repeater, half of them inverter pairs, it is larger than a planned one.
- Port buffers come from ``buffer_ports -inputs -outputs``, a buffer on every
  port, and from the 16 scan input buffers of the placement script. Repair
  removed 32 of the 211 again.
- Hold repair fixes to ``-hold_margin 0.05`` on top of the 50 ps hold
  uncertainty of the constraints, 100 ps in all, in the clock tree and route
  scripts (385 and 310 cells).
- Antenna repair works with ``-ratio_margin 30``.

Setup repair, the clock trees (the skew and insertion targets), the reset trees,
the SRAM output buffers and the tie cells beside the SRAM pins are needs of the
design. Taps follow the kit's rule at ``tapcell -distance 14`` and are not in
the placed count.

We changed neither the design nor the flow to move the count. The script counts
cells, so it says nothing about area, and the share of each setting above was
not measured by a trial layout.
