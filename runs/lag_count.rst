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

The routed layout at L = 12 places 40,466 cells without taps and fill. Synthesis
gives 31,894 instances, seven of them SRAMs, and every register is kept one for
one from the RTL so that the sign-off's register comparison and scan see each
one. Scan replaces flip-flops under their own names and adds no cells. Layout
then adds 9,163 cells and repair removes or rebuilds 591 of the synthesized ones.

The breakdown was made by ``make cell-causes THREADS=8`` on the routed layout
of the full sign-off at 2bf537f, with the repeated and double-spaced smp trunk.
The script reads
every stage database from floorplan to final, takes the stage at which each
instance name first appears and the name that the step gives it, and follows
each repair buffer or inverter back through the tree to the pin or port that
drives it. It left no cell unclassified.

====================================================  =======  =========  ======  ======
Cause                                                 Buffers  Inverters  Other   Total
====================================================  =======  =========  ======  ======
Synthesized cells kept (SRAMs included)               16       2,082      29,205  31,303
Placement repair (timing-driven global placement)     2,769    2,760      0       5,529
``scan_en`` tree                                      364      441        0       805
``test_mode`` tree                                    38       3          0       41
Slew, capacitance and fanout repair                   226      0          0       226
Setup repair (381 rebuilt logic cells)                309      399        381     1,089
Port buffers                                          177      0          0       177
Clock trees: smp trunk, tree builder, balance delays  254      350        0       604
Hold repair                                           491      0          0       491
Antenna diodes                                        0        0          83      83
Antenna repeaters and loads                           59       6          0       65
Tie cells                                             0        0          53      53
Unclassified                                          0        0          0       0
Added after synthesis                                 4,687    3,959      517     9,163
Placed cells                                                                      40,466
Tap cells (not counted)                                                           30,590
====================================================  =======  =========  ======  ======

The clock row holds 65 trunk cells (ten of them the repeaters on long feeds and
SRAM branches), 495 from the tree builder and 44 balance delay cells. By stage
the placed count runs 31,894 after the floorplan, 40,074 after placement,
40,169 after the clock tree and 40,466 after routing. The ECO
step found nothing to repair. The earlier figure of about 13,500 added cells came
from an older layout and is replaced by this table.

Repair buffers mostly sit on single nets. Of the 6,463 placement, slew and
setup repair buffers and inverters, 5,549 lie in 3,702 trees of fewer than 64
loads, one or two repeaters a net, which points to slew and wire-length repair
rather than to fanout. Only 914 lie in the 52 trees of 64 loads or more:

- 172 and 100 on the two smp reset nets from their synchronizers, which reach
  1,546 and 946 reset pins,
- select and enable nets that synthesis leaves to layout to buffer, such as
  ``mac_last`` of the window correlator and ``rx_end`` of the code correlator,
  up to 679 loads each.

By what drives the tree, 3,239 of those buffers and inverters follow logic
outputs, 2,300 register outputs, 775 SRAM outputs and 149 ports.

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
  input delay, so its tree of 805 cells over 7,866 scan-enable pins is sized by
  the slew limit alone. Some tree is needed for shift, but at about ten loads a
  repeater, half of them inverter pairs, it is larger than a planned one.
- Port buffers come from ``buffer_ports -inputs -outputs``, a buffer on every
  port, and from the 16 scan input buffers of the placement script. Repair
  removed 34 of the 211 again.
- Hold repair fixes to ``-hold_margin 0.05`` on top of the 50 ps hold
  uncertainty of the constraints, 100 ps in all, in the clock tree and route
  scripts (391 and 100 cells).
- Antenna repair works with ``-ratio_margin 30``.

Setup repair, the clock trees (the skew and insertion targets), the reset trees,
the SRAM output buffers and the tie cells beside the SRAM pins are needs of the
design. Taps follow the kit's rule at ``tapcell -distance 14`` and are not in
the placed count.

We changed neither the design nor the flow to move the count. The script counts
cells, so it says nothing about area, and the share of each setting above was
not measured by a trial layout.
