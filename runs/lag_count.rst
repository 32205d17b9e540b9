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

Why the design is above 38,000
-------------------------------

The synthesized netlist at L = 12 holds 31,896 cells, about 8,000 of them
registers that are kept one for one from the RTL, so that the sign-off's
register comparison and scan see every one. Scan replaces flip-flops and adds
no cells. Comparing the synthesized netlist with the routed L = 12 layout, the
flow adds 5,393 buffers and 4,640 inverters (timing repair, port buffers and the
buffer trees of ``scan_en`` and ``test_mode``), 2,834 clock buffers and
inverters for the four trees, 342 hold delay cells and 284 antenna diodes, about
13,500 cells in all. We neither pad nor cut function to move this figure. The
counts are estimates from trial layouts of one flow version, and the repair's
share is the first place to look when the count matters.
