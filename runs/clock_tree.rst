smp clock tree
==============

The first routed layout at L = 12 missed the smp insertion limit of 4.0 ns at
ss, and its ``fr_`` outputs missed their 5.4 ns budget. We traced the tree,
tried the tree builder's own settings, and then built the upper levels of the
tree in ``flow/cts.tcl``. All figures are at ss unless marked, and the SRAM
clock pins are estimates, because the SRAM has only a typical view.

Cause
-----

The tree check on the routed layout (kit's maximum RC rules, no derate) gave::

    smp    ss       6863    3.967    4.803    0.836     4.00     0.70  FAIL
           behind a gate       6860 sinks, 3.967 to 4.521 ns
           ahead of the gates     3 sinks, 4.795 to 4.803 ns

and sign-off timing failed on the outputs::

    fail output_setup/func/ss_100C_1v60: -0.40506 ns (at least 0), u_timestamp.fr_chip[2]$_DFFE_PP0P_/Q to fr_chip[2]

The root cells are not the problem. The clock multiplexer's output arrives at
0.33 ns and the stop gate's at 0.65 ns, below the planned 1.2 to 1.4 ns. The
time goes in the tree. The builder's path to bank 5 had nine buffers after the
gate, and it ran east, back west and east again across the spine::

    clkbuf_0__00450_      (  27.6    51.7)  0.99
    clkbuf_2_0_0__00450_  ( 531.3   315.5)  1.41
    clkbuf_3_0_0__00450_  (1060.3   549.4)  1.86
    clkbuf_4_1_0__00450_  (1571.4   620.2)  2.19
    clkbuf_5_2_0__00450_  (1735.6   603.8)  2.59
    clkbuf_6_4_0__00450_  (1432.4   709.9)  2.99
    clkbuf_7_13_0__00450_ (1710.3   821.4)  3.41
    clkbuf_8_81__f__00450_(2052.1   870.4)  3.77
    clkbuf_leaf_387__00450_(2097.1  886.7)  4.02

Each clkbuf_8 or clkbuf_16 costs 0.35 to 0.45 ns at ss whatever it drives, so
the number of levels sets the insertion. The builder also padded the three
registers ahead of the stop gate (its enable synchronizer and stopped-state
flop) with a chain of twenty clkbuf_8 to 4.8 ns, which set the latest sink.

Attempts
--------

Each attempt started from the same placement. The figures are the latest
register at the placement stage, from the flow's own wire estimate.

- Builder settings. Clusters of 40 sinks within 150 um gave 4.38 ns, buffer
  distances of 1,000 and 1,500 um gave 4.52 and 4.57 ns, double-width clock
  wires 4.38 ns, and clkbuf_16 alone 4.45 ns. A 0.4 ns slew target gave 4.23
  ns, with 373 ps of clock slew at a register, where sign-off allows 150 ps at
  the typical corner.
- Own clkbuf_16 trunk. A root beside the gate, a centre buffer and four hubs
  fed sixteen taps, and the builder made the tree under each tap. The taps
  arrived within 0.1 ns of each other at 2.9 ns, but the builder's subtrees of
  400 to 800 registers took another 0.8 to 1.3 ns (4.31 ns). More levels made
  it worse (4.73 ns).
- Direct feeds, inverters and balance. Each hub gets its own feed from the
  root, so no stage drives a long star of wires. Roots, feeds, hubs and group
  drivers are clkinv_16, which takes about 60% of a clkbuf_16's delay at ss.
  One root inverter beside the gate drives the six feeds, because six clkinv_16
  inputs on the gate itself slowed its edge to 0.61 ns. A feed whose wire would
  be longer than 2.2 mm stands part of the way out, which holds the far hub's
  input slew near 0.5 ns. Each early group, each SRAM clock pin and the three
  registers ahead of the gate then get clock delay cells up to the latest
  group. This gave 3.09 to 3.44 ns at placement.

The third attempt is the flow's clock tree stage. The builder still makes the
leaves under each group of about 280 registers, and the sys and ref trees.

Results
-------

=========================  =====================  =====================
Tree check                 Builder's tree         Hand-built trunk
=========================  =====================  =====================
smp at ss, earliest        3.967 ns               3.018 ns
smp at ss, latest          4.803 ns (FAIL)        3.387 ns
smp at ss, skew            0.836 ns (FAIL)        0.370 ns
smp at ff, latest, skew    1.718, 0.292 ns        1.274, 0.159 ns
sys at ss, latest, skew    3.003, 0.121 ns        2.285, 0.074 ns
ref at ss, latest, skew    1.797, 0.009 ns        1.504, 0.014 ns
=========================  =====================  =====================

Sign-off timing on the new layout (``--only slack,electrical,clocks``) passed
every item. Worst setup slack is 0.451 ns (func, ss) and worst hold slack is
0.117 ns (func, ff). The largest clock slew at the typical corner is 135 ps
against 150 ps.

Not checked here
----------------

The tree is balanced at ss only. At ff the delay cells speed up more than the
inverters, and the skew there (0.16 ns) was measured, not designed. The
builder's clustering is not reproducible across tool versions, so the groups
and their delay cells may change with the placement.

Trunk edges
-----------

The trunk report (``make trunk-report``) on the routed layout of the flow at
62b6899 found slow edges at the three far hubs. Each of their feeds ran 1.7 to
2.3 mm from one inverter, and the hub nets of hubs 3 and 4 ran 2.2 mm, most of
it in the branches to their SRAM clock pins. The root, feed and hub nets were
routed at default width and spacing on met3 and met4, with 11 to 31% of their
capacitance to neighbours. The report at ss, with maximum RC and its layers
column left out, read::

    net             driver                  loads  length  rule     coupling  transition  at load
                                                     (um)                (%)        (ns)
    smp_feed_5_net  smp_feed_5 (clkinv_16)      1    2277  default      30.9       0.514  smp_hub_5/A
    smp_hub_4_net   smp_hub_4 (clkinv_16)      10    2233  default      18.7       0.619  smp_macro_u_bank_1_u_macro_clk1_delay_0_0/A

We set the trunk's target at 0.50 ns at ss (specification, Trunk transition),
which these two nets and the hub 3 net (0.578 ns) missed. Each trial below
reran the flow at THREADS=8 on the same netlist and placement, from the clock
tree stage (the third from routing, on the second's tree):

- Rule only. Double width and double spacing on the root, feed and hub nets cut
  their coupling by about a third, but made every edge 6 to 22% slower: 0.581 ns
  at hub 5 and 0.680 ns on the hub 4 net. The clkinv_16 drivers, not the wires'
  resistance, set these edges, and the wider wire adds capacitance. Global
  routing ended with one gcell edge over its adjusted capacity.
- Rule and repeaters. A clkbuf_16 halfway along each feed longer than 1.4 mm
  (feeds 3, 4 and 5) and a quarter of the way out on each SRAM branch longer
  than 0.5 mm (7 of the 14 SRAM clock pins). The far hub's edge came to 0.408 ns
  and the slowest edge to 0.527 ns (hub 4 net), but insertion rose by 0.35 ns
  and skew by 0.14 ns at ss. The tree is balanced on the clock stage's wire
  estimate at default width, and the double-width trunk routed slower than that.
- Repeaters and double spacing alone, at default width. This is the flow's
  clock tree and route stage now.

The router has no shielding command, so none of the trials shields the trunk.

====================================  =============  ===========  ============  ============
Figure                                Before         Rule only    Rule and      Kept
                                                                  repeaters
====================================  =============  ===========  ============  ============
Far hub input edge at ss (ns)         0.514          0.581        0.408         0.341
Slowest trunk edge at ss (ns)         0.619          0.680        0.527         0.471
Slowest trunk edge at ff (ns)         0.279          0.299        0.235         0.217
smp insertion at ss (ns)              3.052, 3.359   not run      3.260, 3.710  3.176, 3.521
smp skew at ss (ns)                   0.308          not run      0.450         0.345
smp insertion at ff (ns)              1.125, 1.265   not run      1.201, 1.393  1.165, 1.330
smp skew at ff (ns)                   0.140          not run      0.192         0.165
Setup WNS, func at ss (ns)            0.239          not run      0.262         0.281
Hold WNS, func at ff (ns)             0.099          not run      0.109         0.108
Clock power, typical (mW)             13.54          not run      13.73         13.71
Global route overflow                 0              1            0             0
====================================  =============  ===========  ============  ============

Insertion is the earliest and latest sink from the tree check (``make
tree-check``). Setup, hold and clock power are from sign-off's timing, clocks,
electrical and power checks (``--only timing,power``), which passed every item
on the before, second and kept layouts. The setup figure is the ``fr_time[8]``
output in each of them. The worst removal slack, on a ``ref`` reset path, stayed
at 0.049 to 0.050 ns. Overflow counts the gcell edges over their adjusted
capacity after repair, and every such edge still had free tracks.

We kept the third change. It brings every trunk edge under the target, and every
sign-off figure above holds, at 0.16 ns more insertion, 0.04 ns more skew at ss
and 0.17 mW more clock power. The kept layout also passed sign-off's placement,
antenna and routing checks. Its trunk report at ss reads, without the layers
column::

    smp_feed_5_repeat_net  smp_feed_5_repeat (clkbuf_16)   1    1090  smp_trunk  19.3  0.341  smp_hub_5/A
    smp_hub_4_net          smp_hub_4 (clkinv_16)          10    1217  smp_trunk  20.6  0.471  smp_group_4_4/A
    worst trunk transition at ss: 0.471 ns on smp_hub_4_net

The report is shown failing on a bad input by ``make trunk-report-test``, which
reads the six-hub layout as one of seven hubs and expects
``TRUNK FAIL smp_feed_6_net is missing``. On the layout before the change it
fails at ss on its three slow nets.

Not checked here
~~~~~~~~~~~~~~~~

DRC, LVS, IR drop and the gate-level simulations were not run on the kept
layout. The router kept the rule's spacing off 1.05 mm of trunk wire near pins,
most of it on two SRAM branches (bank 0 and the tap buffer), whose edges are
0.20 ns. Crosstalk itself is not timed, only bounded by the target. The hub
nets of hubs 3 and 4 (0.44 and 0.47 ns) are the closest to it.
