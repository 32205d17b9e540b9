Gangkhar-PTU integration notes
==============================

``ptu`` is the preamble-tracking and RMARKER timestamp unit of the transceiver.
It is one flat hard block in sky130hd with seven
sky130_sram_1kbyte_1rw1r_32x256_8 macros inside, and the transceiver top places
it as a macro. The top drives its four clocks and three resets at its pins,
meets the port budgets below and joins its supply straps at the west and east
edges. What the block does is in the specification, and what is seen at its
ports is in the interface notes.

Outline
-------

The outline was fixed at RTL freeze and is derived in the specification
(Budgets, Core outline). The LEF carries the same die.

=========  ===========================================================
Item       Value (um)
=========  ===========================================================
Die        2,734.70 x 1,379.04
Core       2,714.46 x 1,357.28, with its origin at (10.12, 10.88)
Margins    10.12 on the west and east (22 sites), 10.88 on the south and
           north (4 rows)
=========  ===========================================================

Signals are routed on met1 to met4 and the supply on met4 and met5. The LEF
blocks met1 to met4 over the whole die, so the top routes nothing across the
block below met5. Between our supply straps met5 is left open, but a wire that
the top puts there is missing from our parasitics.

Pins
----

The coordinates below are the centres of the pin shapes in ``handoff/ptu.lef``,
in um from the lower-left corner of the die. Pins on the west and east edges
are met3 shapes of 0.80 by 0.30 um, and pins on the north and south edges are
met2 shapes of 0.14 by 0.48 um. The bits of a bus are not in order along the
edge, so the LEF is the reference for each bit.

=====  =====  ===============================================  ====  ===================
Side   Layer  Ports                                            Pins  Along the edge (um)
=====  =====  ===============================================  ====  ===================
west   met3   ``smp_rst_n``                                    1     y 48.62
west   met3   ``smp_clk``                                      1     y 49.98
west   met3   ``fe_i``, ``fe_q``, ``fe_valid``                 73    y 536.86 to 765.34
north  met2   ``fr_time``                                      40    x 469.43 to 505.31
north  met2   ``fr_rmarker``, ``fr_delim``                     2     x 506.23, 507.15
north  met2   ``fr_chip``                                      3     x 508.07 to 509.91
east   met3   ``cfg_data``                                     32    y 811.58 to 853.74
east   met3   ``cfg_ready``, ``cfg_valid``                     2     y 855.10, 856.46
east   met3   ``res_data``                                     32    y 857.82 to 899.98
east   met3   ``res_ready``, ``res_valid``                     2     y 901.34, 902.70
east   met3   ``sys_clk``, ``sys_rst_n``                       2     y 904.06, 905.42
south  met2   ``ref_clk``, ``por_n``, ``pm_stop_req``,         5     x 506.23 to 509.91
              ``pm_stop_ack``, ``pm_lock``
south  met2   ``scan_en``                                      1     x 530.15
south  met2   ``test_mode``, ``test_clk``                      2     x 608.35, 609.27
south  met2   ``scan_in``, ``scan_out``                        32    x 693.45 to 2,586.35
=====  =====  ===============================================  ====  ===================

Each ``scan_in[k]`` stands 4.6 um west of its ``scan_out[k]``, with a pair
about every 126 um. VDD and VSS are met5 pins (Supply).

Hand-off views
--------------

``make handoff`` writes the views from the routed database of release 1.2
(``build/flow``) into ``build/handoff``, one session per view, and ``make
signoff`` builds them before it runs the sign-off command. Release 1.1 took its
views from the routed database of ECO 1, and release 1.0 from that of its own
layout flow. The LEF, both Liberty views and both SDC files are committed in
``handoff/``. Sign-off compares each committed file with the one just built, so
a view that was not renewed after a layout change fails it. The GDS, the
netlists and the SPEF are built only, because the repository keeps no layout
data.

========  ==================  ========================  ==========  ============================================
View      File                Corner                    Kept        Made from the routed layout as
========  ==================  ========================  ==========  ============================================
GDS       ``ptu.gds``                                   built only  the layout with the drawn standard cells and
                                                                    SRAMs merged in, each pin shape drawn on its
                                                                    metal as well as on the pin datatype
LEF       ``ptu.lef``                                   committed   an abstract with each signal pin on its side
                                                                    and layer, met1 to met4 blocked over the die
                                                                    and VDD and VSS as met5 pins
Liberty   ``ptu_ss.lib``      ss, 100 C, 1.60 V,        committed   a timing model from the ss SPEF, with the
                              maximum RC                            insertion of each clock pin, setup and hold
                                                                    checks at each input and early and late arcs
                                                                    at each output
Liberty   ``ptu_ff.lib``      ff, -40 C, 1.95 V,        committed   the same from the ff SPEF
                              minimum RC
netlist   ``ptu.v``                                     built only  the routed netlist with its scan chains,
                                                                    without supply ports
netlist   ``ptu_power.v``                               built only  the same with VDD and VSS ports
SPEF      ``ptu_ss.spef``     maximum RC                built only  extraction with the kit's maximum RC rules
SPEF      ``ptu_ff.spef``     minimum RC                built only  extraction with the kit's minimum RC rules
SDC       ``ptu_func.sdc``    ss and ff                 committed   the functional constraints, read against the
                                                                    layout and written back resolved
SDC       ``ptu_shift.sdc``   ss and ff                 committed   the shift constraints, resolved the same way
========  ==================  ========================  ==========  ============================================

These are the two RC corners that sign-off times, ss with the kit's maximum RC
rules and ff with its minimum ones. The SRAM has only a typical view (TT,
1.8 V, 25 C), which both corners use with a 10% derate.

The SDC files are for timing our netlist with its SPEF, for instance in a flat
timing run of the top. They are written per bit, with propagated clocks, the
port drivers and loads, the case values of the mode and the derates. The shift
budgets, which count from the mean arrival of ``test_clk``, are written
against the clock pin of one register, and the false paths of shift mode to D
and DE list each pin. The Liberty models already hold these constraints in
their arcs, so the SDC files do not go with them.

Each Liberty model holds both modes, so that every port has arcs. For the
functional mode the top should hold ``test_mode``, ``scan_en`` and ``scan_in``
at 0 by case analysis, as our functional constraints do, because the model also
carries their shift checks against the functional clocks (``scan_in`` has a
3.3 ns hold against ``smp_clk`` at ss). For shift mode it holds ``test_mode``
and ``scan_en`` at 1 and leaves the functional ports untimed, as our shift
constraints do. The early arc of each output is the one marked with an
``sdf_cond``.

Changes in release 1.10
-----------------------

Release 1.10 gives every reception cut by a loss of lock a failed result of
its own and writes failed results in the order of their restarts, a change in
the RTL of ``config_regs`` and ``timestamp``, and lays the block out anew
(specification, Release 1.10). The ports and their budgets are those of 1.9.
The figures are from ``make signoff`` at aaede96 in a clean clone (run notes on
release 1.10).

Function
~~~~~~~~

- After a loss of lock, each reception between its word 0 and its written
  result ends with a failed receive result, two of them where ``first_path``
  held the result of one while the next was open (1.9: one for both). Each TX
  still ends with a failed transmit result of its own.
- Failed results leave in the order of the restarts that formed them, those
  of one restart receive results first, whether or not ``sys_clk`` ran in
  between (interface notes, Stops and restarts).
- While four failed receive results wait for room, an ARM waits in the FIFO
  until one has been written (interface notes, Where requests meet). Only a
  MAC that holds ``res_ready`` low, or stops ``sys_clk``, across several
  losses of lock meets this.
- The result latency in the workload run is 2,131 cycles (bound 2,233), and
  the loop update 9 cycles (bound 11), as in 1.9.

Pins, outline and views
~~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of 1.4 to 1.9, and sign-off's
frozen check finds no change against the routed layout of 1.4 rebuilt from its
commit. Every view was written anew. The LEF differs from that of 1.9 only in
the antenna lines of 168 of its 232 pins. The functional SDC is that of
1.9, and the shift SDC names the scan flops of the new netlist.

Scan
~~~~

Scan patterns and the chain table (``handoff/ptu_scan_chains.tsv``) must come
from the 1.10 netlist. The 16 chains hold 7,890 flops (1.9: 7,881), 493 on 14
ports and 494 on two, so a load takes 494 ``test`` cycles. The ``ref`` chain
that passes into ``smp`` is port 4, with ``scan_lockup_4`` after its flop 108,
and the ``sys`` chain that passes into ``smp`` is port 14, with
``scan_lockup_14`` after its flop 436.

Clock pins
~~~~~~~~~~

The tree check gives ``smp`` 3.270 to 3.914 ns at ss (skew 0.644 ns) and 1.192
to 1.393 ns at ff, ``sys`` 1.856 to 1.983 ns and ``ref`` 1.890 to 1.928 ns at
ss. The minimum periods of the views are ``smp`` 11.807 ns at ss and 4.022 ns
at ff, ``sys`` 12.299 and 4.085 ns, ``ref`` 12.825 and 4.362 ns. Sign-off's
own extraction gives 0.131 ns of setup slack on the whole block.

Power
~~~~~

The block draws 97.84 mW at ss on the workload, against 98.74 mW in 1.9. The
static IR drop is 5.16 mV (0.32%) on VDD. The cell area is 466,303 um² (1.9:
469,399) with 36,970 placed cells; the outline is unchanged.

Changes in release 1.9
----------------------

Release 1.9 writes the failed results of a restart ahead of every result
formed after it, a change in the RTL of ``timestamp``, and lays the block out
anew (specification, Release 1.9). The ports and their budgets are those of
1.8. The figures are from ``make signoff`` at f73895a in a clean clone (run
notes on release 1.9).

Function
~~~~~~~~

- After a loss of lock, the failed results of the exchanges that it cut
  leave first, numbered from 0, and then the results of TXs that ran after
  the restart, whether or not ``sys_clk`` ran in between (interface notes,
  Result packets). A TX is still taken 4 ``smp`` cycles after the strobe of
  the one ahead of it while those failed results wait.
- The result latency in the workload run is 2,131 cycles (bound 2,233), and
  the loop update 9 cycles (bound 11), as in 1.8.

Pins, outline and views
~~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of 1.4 to 1.8, and sign-off's
frozen check finds no change against the routed layout of 1.4 rebuilt from its
commit. Every view was written anew. The LEF differs from that of 1.8 only in
the antenna lines of 153 of its 232 pins. The functional SDC is that of 1.8,
and the shift SDC names the scan flops of the new netlist.

Scan
~~~~

Scan patterns and the chain table (``handoff/ptu_scan_chains.tsv``) must come
from the 1.9 netlist. The 16 chains hold 7,881 flops (1.8: 7,889), 493 on nine
ports and 492 on seven, so a load takes 493 ``test`` cycles. The ``ref`` chain
that passes into ``smp`` is now port 4, with ``scan_lockup_4`` after its flop
108, and the ``sys`` chain that passes into ``smp`` is port 14, with
``scan_lockup_14`` after its flop 437.

Clock pins
~~~~~~~~~~

The tree check gives ``smp`` 3.237 to 3.796 ns at ss (skew 0.558 ns) and 1.137
to 1.353 ns at ff, ``sys`` 1.881 to 2.023 ns and ``ref`` 1.959 to 1.997 ns at
ss. ``ref`` arrives about 0.2 ns earlier than in 1.8. The minimum periods of
the views are ``smp`` 11.760 ns at ss and 3.872 ns at ff, ``sys`` 11.385 and
3.924 ns, ``ref`` 12.441 and 4.278 ns. Sign-off's own extraction gives 0.294
ns of setup slack on the whole block.

Power
~~~~~

The block draws 98.74 mW at ss on the workload, against 98.05 mW in 1.8. The
static IR drop is 5.15 mV (0.32%) on VDD. The cell area is 469,399 um² (1.8: 470,649)
with 36,239 placed cells; the outline is unchanged.

Changes in release 1.8
----------------------

Release 1.8 fixes two faults of the result path in the RTL and lays the block
out anew (specification, Release 1.8). The ports and their budgets are those of
1.7. The figures are from ``make signoff`` at 46a265c in a clean clone (run
notes on release 1.8).

Function
~~~~~~~~

- A second TX is taken 4 ``smp`` cycles after the strobe of the first, or
  after the word in which the first is found late, whatever the room in the
  result FIFO. In 1.7 it waited until the first result had been written, and a
  MAC that held ``res_ready`` low lost it as late. Two transmit results may
  wait for room; a third TX waits for the first to be written (interface notes,
  Where requests meet).
- A loss of lock ends every TX that was taken and whose result is not yet
  written with a failed transmit result, one each (1.7: one at most). Status
  bit 3 reads 1 from the execution of a TX until its result is written.
- Each FIFO reader takes a word two of its cycles later than in 1.7, and never
  a word that its writer's reset met or followed within a cycle (interface
  notes, Resets). A command with nothing ahead of it is executed within 6
  ``smp`` cycles of the ``sys`` edge that accepts its last word, and a result
  reaches ``res_`` two ``sys`` cycles later than in 1.7. The result latency in
  the workload run is 2,131 cycles (1.7: 2,128; bound 2,233).

Pins, outline and views
~~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of 1.4 to 1.7, and sign-off's
frozen check finds no change against the routed layout of 1.4 rebuilt from its
commit. Every view was written anew. The LEF differs from that of 1.7 only in
the antenna lines of 128 of its 232 pins. The functional SDC is that of 1.7,
and the shift SDC names the new scan flops.

Scan
~~~~

Scan patterns and the chain table (``handoff/ptu_scan_chains.tsv``) must come
from the 1.8 netlist. The 16 chains hold 7,889 flops (1.7: 7,865), 493 each
and 494 on port 3, so a load takes 494 ``test`` cycles. The ``sys`` chain that
passes into ``smp`` is now port 15, with ``scan_lockup_15`` after its flop
437, and ``scan_lockup_3`` follows flop 108 of port 3.

Clock pins
~~~~~~~~~~

The tree check gives ``smp`` 3.262 to 3.893 ns at ss (skew 0.631 ns) and 1.180
to 1.400 ns at ff, ``sys`` 1.841 to 1.984 ns and ``ref`` 2.161 to 2.224 ns at
ss. ``sys`` arrives about 0.1 ns earlier than in 1.7 and ``ref`` about 0.17 ns
later. The minimum periods of the views are ``smp`` 11.898 ns at ss and
4.018 ns at ff, ``sys`` 11.354 and 4.079 ns, ``ref`` 12.403 and 4.310 ns.
Sign-off's own extraction gives 0.143 ns of setup slack on the whole block, at
the ``fr_chip[1]`` output, and 0.690 ns at ``cfg_ready``.

Power
~~~~~

The block draws 98.05 mW at ss on the workload, against 98.36 mW in 1.7. The
static IR drop is 5.20 mV (0.325%) on VDD. The cell area is 470,649 um² (1.7:
469,354) with 36,635 placed cells; the outline is unchanged.

Changes in release 1.7
----------------------

Release 1.7 keeps the function and clock gating of release 1.6 in a new layout
with fewer cells (specification, Release 1.7). The function, the ports and
their budgets are those of 1.5. The figures are from ``make signoff`` at
3bedeb1 in a clean clone (run notes on release 1.7).

Pins, outline and views
~~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of 1.4, 1.5 and 1.6, and
sign-off's frozen check finds no change against the routed layout of 1.4
rebuilt from its commit. Every view was written anew. The LEF differs from that
of 1.5 only in the antenna lines of 143 of its 232 pins; no pin shape, layer,
place or obstruction changed. The functional SDC is unchanged, and the shift
SDC names the new scan flops.

Scan
~~~~

The netlist is new (synthesis at high effort, and the hold logic of 413 gated
registers rebuilt), so scan patterns and the chain table
(``handoff/ptu_scan_chains.tsv``) must come from the 1.7 netlist. There are
still 16 chains of 491 or 492 flops. The ``sys`` lockup latch is
``scan_lockup_14`` after flop 428 of port 14, and ``scan_lockup_3`` follows
flop 108 of port 3. In capture with ``scan_en`` low, a gated register takes D
only when its gate opens, as in functional mode, so a rebuilt register
captures the same value as before wherever it captures at all.

Clock pins
~~~~~~~~~~

The tree check gives ``smp`` 3.316 to 3.841 ns at ss (skew 0.525 ns) and 1.189
to 1.373 ns at ff, ``sys`` 1.944 to 2.064 ns and ``ref`` 1.991 to 2.032 ns at
ss. ``sys`` arrives about 0.43 ns earlier than in 1.6, as its root buffers now
stand beside its multiplexer, and ``ref`` about 0.08 ns later. The minimum
periods of the views are ``smp`` 11.864 ns at ss and 4.150 ns at ff, ``sys``
11.131 and 3.963 ns, ``ref`` 12.603 and 4.304 ns. We traced the ``smp`` figure
with the hand-off netlist, the ss SPEF and the functional SDC of the views in
OpenSTA: the worst internal ``smp`` path runs from
``u_derotator.phase_advance[1]`` to ``u_derotator.phase_advance[23]`` with
0.154 ns of slack, which is 11.865 ns. Sign-off's own extraction gives 0.172 ns
of setup slack on the whole block, at the ``fr_chip[2]`` output, and 0.283 ns
at ``cfg_ready`` (1.6: 0.084 ns).

Power
~~~~~

The block draws 98.36 mW at ss on the workload, against 98.37 mW in 1.6. The
static IR drop is 5.20 mV (0.325%) on VDD. The cell area is 469,354 um² (1.6:
476,230) with 35,858 placed cells; the outline is unchanged.

Changes in release 1.6
----------------------

Release 1.6 gates the clocks of the registers that hold their value in logic
beside an asynchronous reset, in a new layout of the RTL of 1.5 (specification,
Release 1.6). The function, the ports and their budgets are those of 1.5. The
figures are from ``make signoff`` at af3678a in a clean clone (run notes on
release 1.6).

Pins, outline and views
~~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of 1.5, and sign-off's frozen
check finds no change against the routed layout of 1.5 rebuilt from its
commit. Every view was written anew from the new layout. The LEF differs from
that of 1.5 only in the antenna lines of 123 of its 232 pins
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``, the partial metal and cut areas and
the maximum ratios), since the port buffers behind them were placed and
routed anew; no pin shape, layer, place or obstruction changed. The
functional SDC is unchanged, and the shift SDC names the new scan flops.

Scan
~~~~

The chains were stitched anew, so scan patterns and the chain table
(``handoff/ptu_scan_chains.tsv``) must come from the 1.6 netlist (``ptu.v`` of
``make handoff``). There are still 16 chains of 491 or 492 flops. The ``sys``
chains are now at ports 13 and 15, with the lockup latch ``scan_lockup_15``
after flop 428 of port 15 (1.5: port 14), and ``scan_lockup_3`` after flop
108 of port 3 as before. ``run_mark`` is a scan flop on a chain like any other
register, and ``u_timestamp.tx_distance[40]`` is gone. The new clock gates take
``scan_en`` on their test enables, so every register shifts.

Clock pins
~~~~~~~~~~

The tree check gives ``smp`` 3.231 to 3.838 ns at ss (skew 0.607 ns) and 1.147
to 1.364 ns at ff, ``sys`` 2.387 to 2.488 ns and ``ref`` 1.915 to 1.956 ns at ss.
``smp`` arrives about 0.19 ns later than in 1.5 at its latest registers, which
are now behind gates, and ``ref`` 0.2 ns later. The minimum periods of the
views are ``smp`` 11.996 ns at ss and 3.990 ns at ff, ``sys`` 10.917 and 3.998
ns, ``ref`` 12.727 and 4.381 ns. We traced the ``smp`` figure with the hand-off
netlist, the ss SPEF and the functional SDC of the views in OpenSTA: the worst
internal ``smp`` path runs from ``u_derotator.phase_advance[1]`` to
``u_derotator.lane_phase[4][21]``, a register behind a gate of release 1.3,
with 0.023 ns of slack, which is 11.996 ns. Sign-off's own extraction gives
0.084 ns on the same block.

Power
~~~~~

The block draws 98.37 mW at ss on the workload, against 103.32 mW in 1.5: the
flip-flops draw 15.66 mW (19.24) and the clock trees 11.24 mW (12.23). The
static IR drop is 5.21 mV (0.325%) on VDD. The cell area is 476,230 um² (1.5:
473,318), over the goal, with 37,453 placed cells; the outline is unchanged.

Changes in release 1.5
----------------------

Release 1.5 fixes two faults that the top sees at the ports, by a metal-only
ECO on the spare cells of release 1.4 (specification, Release 1.5: functional
ECO on the spares). The cells, their places, the fill, the pins, the outline,
met4, via3, via4 and met5 are those of 1.4; only wires and vias on met1 to
met3 changed. The figures are from ``make signoff`` at aef6942 in a clean
clone (run notes on release 1.5).

Function
~~~~~~~~

- T_start and T_tx are ordered against system time modulo 2^40 (the half-range
  rule of the specification, Time order). A transmit or start time up to 8.6 s
  ahead is in the future across the wrap of system time, which comes every
  17.2 s. MAC software must give times within 8.6 s of system time. An ARM
  with a start time more than 8.6 s in the past now waits, where 1.4 started
  it at once (interface notes, Configuration packets).
- Time valid (STATUS state bit 4) reads low from the first ``smp`` edge after
  every restart until the reload, so an ARM or TX sent during a stop is
  executed on the reloaded time. The MAC must not stop ``smp`` while an ARM or
  TX waits for its time (interface notes, Stops and restarts).

Pins, outline and views
~~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of 1.4, and sign-off's frozen
check finds no change against the routed layout of 1.4 rebuilt from its
commit. The LEF, the functional SDC and the chain table are equal to those of
1.4. The Liberty views, the SPEF and the shift SDC were written anew from the
ECO's layout.

Scan
~~~~

The chains, their order and their lockup latches are those of 1.4, and
``handoff/ptu_scan_chains.tsv`` is unchanged. The capture logic changed, so
scan patterns must be generated from the routed netlist of 1.5 (``ptu.v`` of
``make handoff``); patterns from 1.4 fail good parts. ``run_mark``
(``spare_6_3_dfrtp_0``) is a plain register off the chains. In shift mode its
clear is held high and its data is tied high, so it reads 1 from the first
``test_clk`` edge on; the pattern generator must model it as such, not as an
unknown. ``u_timestamp.tx_distance[40]`` no longer reaches any function but
stays on chain 10 with its own next-state logic.

Clock pins
~~~~~~~~~~

The tree check finds the insertion of 1.4 on every domain: ``smp`` 3.091 to
3.653 ns at ss and 1.108 to 1.347 ns at ff, ``sys`` 2.288 to 2.415 ns and
``ref`` 1.685 to 1.762 ns at ss. The minimum periods of the views are those of
1.4 to within 4 ps: ``smp`` 11.924 ns at ss and 4.150 ns at ff, ``sys`` 12.382
and 4.219 ns, ``ref`` 12.856 and 4.423 ns. We traced the ``smp`` figure again
with the hand-off netlist, the ss SPEF and the functional SDC of the views in
OpenSTA: the worst internal ``smp`` path still runs from
``u_derotator.g_lane[5].cosine[0]`` to ``u_derotator.derotated_q[47]``, with
0.096 ns of slack. The patch's own worst path, through the start compare, has
0.140 ns at ss there (``make eco-paths``).

Power
~~~~~

The block draws 103.32 mW at ss on the workload, against 103.31 mW in 1.4, and
the static IR drop stays 5.27 mV (0.329%) on VDD. The cell area (473,318 um²)
and the placed cells are those of 1.4.

Changes in release 1.4
----------------------

Release 1.4 rebalances the scan chains of the gated netlist and its ``sys``
and ``ref`` trees (specification, Release 1.4: balanced scan chains). The RTL,
constraints, floorplan, power grid, pins and port budgets are those of 1.3.
What the top sees of the change follows. The figures are from ``make signoff``
at 3e7f4f8 in a clean clone (run notes on release 1.4).

Pins and outline
~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of release 1.3, which kept those
of 1.2. Sign-off's frozen check finds no change against the routed layout of
1.3, rebuilt from its commit.

Scan chains
~~~~~~~~~~~

The 16 chains now hold 491 or 492 flops each, so a load takes 492 ``test``
cycles (19.7 us at 25 MHz) instead of 920. Two chains pass from one domain to
another through a lockup latch, which adds no shift cycle. The chains were
stitched anew on the 1.4 placement, so scan patterns must be generated from
the routed netlist of 1.4 (``ptu.v`` of ``make handoff``), and the chain table
goes with the views as ``handoff/ptu_scan_chains.tsv`` (port, flops, domains,
the flop after which a latch sits, first and last flop), written from the
routed netlist by the scan trace.

=================  ==================================  =====  ===================
Ports (k)          Domains from ``scan_in[k]``         Flops  Lockup latch
=================  ==================================  =====  ===================
0, 1, 4, 6, 8, 10  ``smp``                             491    none
and 12
2, 5, 7, 9, 11     ``smp``                             492    none
and 15
3                  ``ref`` 108, then ``smp`` 384       492    after flop 108
13                 ``sys``                             492    none
14                 ``sys`` 428, then ``smp`` 64        492    after flop 428
=================  ==================================  =====  ===================

The latches (``scan_lockup_3`` and ``scan_lockup_14``, ``dlxtn``) are open
while the launching domain's clock is low, so the bit crosses half a
``test_clk`` period after its launch, and they need ``test_clk`` high for at
least 18 ns of its 40 ns. In functional mode they drive only scan inputs,
which ``scan_en`` low blocks. Each chain still ends on a register that is
known from reset, so ``scan_out`` is known in functional mode.

Clock pins
~~~~~~~~~~

==========  ==============  ==============  ==============
Pin         Insertion at    Insertion at    Minimum period
            ss (ns)         ff (ns)         at ss, ff (ns)
==========  ==============  ==============  ==============
``smp``     3.091 to 3.653  1.108 to 1.347  11.924, 4.150
``sys``     2.288 to 2.415  0.803 to 0.857  12.382, 4.219
``ref``     1.685 to 1.761  0.612 to 0.644  12.856, 4.423
==========  ==============  ==============  ==============

The insertion is that of the tree check on the routed layout, and the minimum
periods are those of the committed views. The ``sys`` gated registers no
longer come last, so ``sys`` spans 0.12 ns at ss instead of 0.48 ns, and the
views were written anew. The ss model gives ``smp`` a minimum period of 11.924
ns (1.3: 11.883 ns). We traced it as before, timing the routed layout with the
hand-off SPEF and the model's own constraints: the worst internal ``smp`` path
runs from ``u_derotator.g_lane[5].cosine[0]`` to ``u_derotator.derotated_q[47]``
with 0.095 ns of slack, which is 11.924 ns.

Power
~~~~~

The block draws 103.31 mW at ss on the workload, against 103.17 mW in 1.3
(run notes on release 1.4, with the split by class). Static IR drop is 5.27 mV
(0.329%) on VDD, against 5.26 mV in 1.3.

Changes in release 1.3
----------------------

Release 1.3 adds clock gates to the netlist of release 1.2 (specification,
Release 1.3: clock gates). Synthesis, the floorplan, the power grid and the
pins are those of 1.2, and so are the port budgets, the clocks, the resets,
the stop handshake and the supply straps. What the top sees of the change
follows. The figures are from ``make signoff`` at b16852a in a clean clone,
whose layout scripts the later commits leave unchanged (run notes on release
1.3).

Pins and outline
~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of release 1.2. The floorplan
places every pin from a table made from the routed layout of 1.2, and
sign-off's frozen check finds no change against that layout, rebuilt from its
commit. The LEF differs from 1.2's only in the antenna figures of the signal
pins, and the functional SDC is unchanged.

Clock gates
~~~~~~~~~~~

55 latch-based gates (``sky130_fd_sc_hd__sdlclkp``), placed as 82 copies,
hold the clocks of 2,102 registers: 1,564 in ``smp``, 528 in ``sys`` (the
configuration FIFO's words) and 10 in ``ref``. They sit inside the block, on
the trees of its own clocks, and need nothing from the top. Their test enables
are on ``scan_en``, so every register shifts in shift mode, and they follow
their enables in functional mode, where ``scan_en`` is low.

Timing arcs
~~~~~~~~~~~

Both Liberty views were written anew. The table gives the worst bit of each
port group in the views of 1.2 and 1.3, read at 0.08 ns slew and 20 fF. The
setup of an input is counted at our pin against the rising edge at our clock
pin, and an output's figure is its clock-to-output.

=================================================  ==============  ==============  =============
Ports                                              1.2, ss (ns)    1.3, ss (ns)    1.3, ff (ns)
=================================================  ==============  ==============  =============
Inputs                                             setup, hold     setup, hold     setup, hold
``fe_valid``, ``fe_i``, ``fe_q``                   1.25, 0.33      3.50, 0.36      1.10, 0.19
``fr_delim``                                       3.64, -1.85     3.93, -2.07     1.07, -0.67
``cfg_valid``, ``cfg_data``, ``res_ready``         7.42, -1.62     9.20, -1.49     2.92, -0.52
``pm_lock``, ``pm_stop_req``                       1.96, -1.01     2.45, -1.35     0.66, -0.41
``scan_in``                                        -2.76, 4.81     -2.93, 4.72     -1.10, 1.68
Outputs                                            early, late     early, late     early, late
``fr_time``, ``fr_rmarker``, ``fr_chip``           4.51, 4.73      4.48, 4.63      1.60, 1.65
``cfg_ready``, ``res_valid``, ``res_data``         3.45, 6.76      3.42, 7.69      1.20, 2.46
``pm_stop_ack``                                    2.76, 2.80      3.12, 3.22      1.08, 1.14
``scan_out``                                       6.39, 8.07      6.39, 8.97      2.30, 3.13
=================================================  ==============  ==============  =============

The setup of the ``fe_`` inputs rises from 1.25 to 3.50 ns at ss
(``fe_q[10]``), and that of the ``cfg_`` inputs from 7.42 to 9.20 ns
(``cfg_data[18]``). These inputs now also reach the enables of clock gates,
and a gate's enable is checked against the gate's clock, which comes before
the registers' clock by the gate and the tree behind it. Both stay inside their
budgets: 4.8 ns of input delay leaves 6.86 ns of the ``smp`` period after the
uncertainty, and 9.0 ns leaves 10.40 ns of the ``sys`` period. ``cfg_ready``
is valid 0.93 ns later (7.69 ns, against 8.40 ns that the 11.0 ns output delay
leaves), and ``pm_stop_ack`` 0.42 ns later, as the gated registers of ``sys``
and ``ref`` come last in their trees. The ``fr_`` outputs are valid 0.10 ns
earlier.

Clock pins
~~~~~~~~~~

==========  ==============  ==============  ==============
Pin         Insertion at    Insertion at    Minimum period
            ss (ns)         ff (ns)         at ss, ff (ns)
==========  ==============  ==============  ==============
``smp``     3.195 to 3.704  1.161 to 1.346  11.883, 4.031
``sys``     2.208 to 2.683  0.788 to 0.941  12.876, 4.379
``ref``     1.556 to 1.841  0.572 to 0.644  12.572, 4.319
==========  ==============  ==============  ==============

The insertion is that of the tree check on the routed layout, and the minimum
periods are those of the committed views. The ss model gives ``smp`` a
minimum period of 11.883 ns against 11.999 ns for 1.2. We traced it as for
1.2, timing the routed layout with the hand-off SPEF and the model's own
constraints: the worst internal ``smp`` path runs from
``u_bank_writer.bank_read1[129]`` to ``u_window_correlator.slot_i[6][16]``
with 0.136 ns of slack, which is 11.883 ns. The ``sys`` figure rose from
11.41 to 12.876 ns, which we did not trace. It lies far from the 20 ns period.

Power
~~~~~

``make signoff`` at ss (1.60 V, 100 C) with the activity of the testbench's
workload run, split by class with ``make power-classes``.

======================  ==========  ==========
Class                   1.2 (mW)    1.3 (mW)
======================  ==========  ==========
Total                   109.43      103.17
SRAMs, as charged       57.54       57.55
Flip-flops              24.43       19.29
Clock trees and gates   14.00       12.76
Repeaters, logic and    13.46       13.57
spare cells
======================  ==========  ==========

Static IR drop is 5.26 mV (0.328%) on VDD, against 5.34 mV in 1.2.

Scan
~~~~

The 16 chains keep their ports, domains and lengths, and were stitched anew on
the 1.3 placement, so scan patterns must be generated from the routed netlist
of 1.3 (``ptu.v`` of ``make handoff``). No chain ends on a register behind a
clock gate. ``scan_en`` drives a planned tree of 137 cells that now also
reaches the 82 gates' test enables, and its last pin 4.28 ns after our pin at
ss, so a change of ``scan_en`` a whole ``test_clk`` period before the first
shift edge is still enough.

Changes in release 1.2
----------------------

Release 1.2 is a new layout of the RTL of release 1.1 (specification, Release
1.2: power and area recovery). Synthesis, the floorplan and the power grid are
those of 1.1. The new layout scripts place by wire length with one repair
after it, put each port buffer at its pin, build planned ``scan_en`` and
``test_mode`` trees, add 38 clusters of spare cells and stitch the scan chains
anew. The port budgets, the clocks, the resets, the stop handshake and the
supply straps stay as they were. What the top sees of the change follows.

Pins and outline
~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of release 1.1. Sign-off's frozen
check compares them with the routed layout of 1.1, rebuilt from its commit,
and finds no change in any of the four. The LEF differs from that of 1.1 only
in the antenna figures of the signal pins: with the ``ANTENNA`` lines taken out
of both files, the two are equal line for line. A top that checks antennas
must therefore read the new LEF. The functional SDC is unchanged. The shift SDC
now writes the scan budgets against the clock pin of
``u_channel_estimator.u_window_correlator.capture_q[4][2]`` and lists the D
pins of the spare flip-flops among the false paths of shift mode.

Timing arcs
~~~~~~~~~~~

Both Liberty views were written anew from the 1.2 layout. The table gives, for
each port group, the change of the bit that moved most against the views of
1.1 (committed at 3cf75e7), both read as under As built (0.08 ns slew, 20 fF on
each output). A negative change is an earlier check or an earlier output.

=================================================  ================  ================  ===============================
Ports                                              Change at ss      Change at ff      Bit that moved most at ss
                                                   (ns)              (ns)
=================================================  ================  ================  ===============================
Inputs                                             setup, hold       setup, hold
``fe_valid``, ``fe_i``, ``fe_q``                   -3.15, +2.73      -1.11, +0.96      ``fe_i[27]``
``fr_delim``                                       -0.20, +0.23      -0.07, +0.08
``cfg_valid``, ``cfg_data``, ``res_ready``         -3.20, -0.55      -1.04, -0.18      ``cfg_data[25]``, ``cfg_data[7]``
``pm_lock``, ``pm_stop_req``                       +0.03, -0.10      +0.00, -0.03
``scan_in``                                        -1.32, +1.35      -0.48, +0.48      ``scan_in[4]``
Outputs                                            early, late       early, late
``fr_time``, ``fr_rmarker``, ``fr_chip``           +0.48, +0.49      +0.17, +0.17      ``fr_chip[0]``
``cfg_ready``, ``res_valid``, ``res_data``         +0.41, +0.59      -0.11, +0.12      ``res_data[1]``, ``res_data[6]``
``pm_stop_ack``                                    +0.29, +0.27      +0.08, +0.10
``scan_out``                                       +1.69, +1.91      +0.60, +0.67      ``scan_out[2]``
Clock pins, insertion                              earliest, latest  earliest, latest
``smp_clk``                                        +0.09, +0.18      +0.06, +0.06
``sys_clk``                                        -0.08, -0.07      -0.03, -0.04
``ref_clk``                                        -0.04, -0.03      -0.01, -0.01
``test_clk``                                       +0.83, +0.36      +0.29, +0.17
=================================================  ================  ================  ===============================

The largest changes are at single bits. ``fe_i[27]`` had a setup of 3.83 ns
and a hold of -2.42 ns at ss, and now has 0.68 and 0.31 ns. The worst bit of
each group, which the top budgets against, moved less. At ss the ``fe_`` setup
fell from 3.83 to 1.24 ns and its hold from 0.40 to 0.33 ns, the ``cfg_`` setup rose from 7.40 to 7.42 ns, and the ``fr_``
outputs are valid 0.25 ns later (4.74 ns against 4.49 ns), which leaves 0.66 ns
of their 5.4 ns budget. ``test_clk`` reaches the registers 0.80 ns later than
in 1.1, which moves the scan budgets and the arcs of ``scan_in`` and
``scan_out`` with it. The chains behind those ports changed as well (Chain
order below), so no ``scan_in`` or ``scan_out`` figure of 1.1 applies to 1.2.

Power
~~~~~

``make signoff`` at 3cf75e7 for release 1.1 and at 3e1c582 for 1.2, at ss
(1.60 V, 100 C) with the activity of the testbench's workload run. Other logic
is the total less the clock and the SRAMs.

===========  ===========  ===========
Item         1.1 (mW)     1.2 (mW)
===========  ===========  ===========
Total        108.6        109.4
Clock        13.7         13.9
SRAMs        57.7         57.5
Other logic  37.2         37.9
===========  ===========  ===========

Release 1.2 draws 0.85 mW more than 1.1 and misses its goal of 105.0 mW, which
stands as pending. The specification (Release 1.2, As built) gives the cause.
The clock figure includes the clock pins of the spare flip-flops.

Spare cells
~~~~~~~~~~~

The layout holds 38 clusters of spare cells for metal-only changes of the
block. They stand on a grid of 226.2 um centred on the core, 12 columns by 6
rows, wherever a box of 40 by 16 um around the point is clear of the SRAMs
(with a 10 um halo) and of the channels. Grid point (c, r) lies at x = 123.25 +
226.2 c and y = 124.02 + 226.2 r um from the lower-left corner of the die, and
its cells are placed within a few rows of it. No register lies farther than
299.9 um from the centre of a cluster, counted along x and y. Each cluster
holds these cells:

==========  ===========  ======  ======================================
Cell        Per cluster  In all  For
==========  ===========  ======  ======================================
inv_2       2            76      polarity, small delay
buf_2       1            38      a repeater or hold delay
nand2_1     2            76      gating, decode
nor2_1      1            38      gating, decode
a21oi_1     1            38      an and-or term
mux2_1      1            38      a select
xor2_1      1            38      a compare or parity bit
dfrtp_1     1            38      a register with reset
conb_1      1            38      the tie of the cluster
==========  ===========  ======  ======================================

That is 380 gates and 38 ties, 418 cells in all. By region, from the spare
report of ``make signoff``:

==========================  ========  ====================================  =======================================
Region                      Clusters  Grid points (column, row)             Clock of the flip-flop
==========================  ========  ====================================  =======================================
west band                   12        columns 0 and 1, rows 0 to 5          ``smp``, but ``ref`` at (1, 0)
spine between the SRAM      19        rows 2 and 3, columns 2 to 10, and    ``smp``, but ``sys`` at (8, 3) and
rows                                  (11, 2)                               (9, 3) and ``ref`` at (2, 3)
east of the north row       1         (9, 4)                                ``smp``
``sys`` corner fence        6         (9, 5), (10, 4), (10, 5), (11, 3),    ``sys``
                                      (11, 4), (11, 5)
==========================  ========  ====================================  =======================================

The cells of a cluster are named ``spare_<column>_<row>_<kind>_<n>`` (for
example ``spare_9_4_nand2_1``), and its tie is ``spare_<column>_<row>_tie``.
The tie's low output drives the net ``spare_<column>_<row>_low``, which holds
every input but the flip-flop's clock, so each spare flip-flop sits in reset.
Each flip-flop is clocked by the tree of the nearest registers' domain (28 on
``smp``, 8 on ``sys`` and 2 on ``ref``), so it counts among the sinks under As
built and takes ``test_clk`` in shift mode like any register. No spare is on a
scan chain. Every spare and tie is dont_touch. An ECO that uses a spare clears
its dont_touch, takes its inputs off the low net and connects them, and a
spare flip-flop holds a value only once its ``RESET_B`` is connected too. Such
an ECO keeps the outline, the pins and the base layers, and the top then takes
the views that it renews.

Chain order
~~~~~~~~~~~

The chains were stitched anew on the 1.2 placement. The 16 chains keep the
ports, domains and lengths of 1.1 (As built, Scan chains): the ``ref`` chain is
still ``scan_in[4]`` to ``scan_out[4]`` and the ``sys`` chain ``scan_in[14]``
to ``scan_out[14]``. Against the routed netlist of 1.1 that ``make signoff``
rebuilds, no chain keeps its order, the 14 ``smp`` chains share 361 to 459 of
their registers with the chain of the same port, and six chains (0, 2, 3, 4, 5
and 7) end on another register. Scan patterns of 1.1 therefore do not apply,
and they must be generated from the routed netlist of 1.2 (``ptu.v`` of ``make
handoff``). Each chain still ends on a register with an asynchronous reset that
stays known from reset (Resets).

``scan_en`` now drives a planned tree of 130 cells in 6 levels, which reaches
its last SCE pin 3.76 ns after our pin at ss, and ``test_mode`` a tree of 8
cells (2.14 ns). A change of ``scan_en`` a whole ``test_clk`` period before the
first shift edge is therefore enough.

Clocks
------

Each clock enters at its pin and is distributed inside the block. Each
budget counts from the clock at our pin, so our insertion delay is already
inside it, and the top balances its trees to our pins, not to our registers.

=============  =====  ======  ===================  ===============================================
Pin            Side   Period  Source               What the top must provide
                      (ns)
=============  =====  ======  ===================  ===============================================
``smp_clk``    west   12.019  synthesizer divider  83.2 MHz, stopped only through the stop
                                                   handshake or on a loss of lock, and free of
                                                   runt pulses where the handshake asks
``sys_clk``    east   20.000  MAC                  50 MHz, which may stop at any phase
``ref_clk``    south  26.042  crystal              38.4 MHz, always on, and running whenever a
                                                   reset is to be released
``test_clk``   south  40.000  test pin             25 MHz, in shift mode only
=============  =====  ======  ===================  ===============================================

The four clocks are asynchronous to each other for timing. ``smp`` is locked to
``ref`` at 13:6, but its phase after each restart is unknown. Sign-off used a
setup uncertainty of 3% of each period and a hold uncertainty of 50 ps, and
each clock pin takes a slew of up to 0.75 ns. The insertion, pulse width and
minimum period of each clock pin are given under As built.

``smp`` is a divided clock, so the front end and the framer must run on that
same divided clock. The top defines ``smp`` as a generated clock at the
divider and times the ``fe_`` and ``fr_`` ports against its arrival at our
``smp_clk`` pin, not against the synthesizer's undivided output.

Port budgets
------------

These are the specification's budgets (Port timing), to which sign-off held the
block. An input may change only inside its window after the clock at our pin.
An output is valid by the stated time and holds until the next clock at our
pin.

==============================================  =====  =============  ============
Ports                                           Clock  Input changes  Output valid
                                                       (ns)           (ns)
==============================================  =====  =============  ============
``fe_valid``, ``fe_i``, ``fe_q``                smp    0.8 to 4.8
``fr_delim``                                    smp    0 to 6.0
``fr_time``, ``fr_rmarker``, ``fr_chip``        smp                   5.4
``cfg_valid``, ``cfg_data``, ``res_ready``      sys    0 to 9.0
``cfg_ready``, ``res_valid``, ``res_data``      sys                   9.0
``pm_lock``, ``pm_stop_req``                    ref    0 to 10.4
``pm_stop_ack``                                 ref                   10.4
``scan_in``                                     test   18 to 22
``scan_out``                                    test                  15
==============================================  =====  =============  ============

The scan budgets are the exception. They count from the mean arrival of
``test_clk`` at our registers, about 5 ns after our pin (As built), because
the tester changes ``scan_in`` at the falling edge of ``test_clk`` and samples
``scan_out`` before it. In shift mode the other ports carry the same budgets as
the scan ports.

Sign-off drove each input with a sky130_fd_sc_hd__buf_4 at the pin and loaded
each output with 20 fF. A longer wire on the top needs a buffer of its own next to
our pin, or a timing run with the Liberty model and the real driver and load.
``pm_lock`` and ``pm_stop_req`` are synchronized inside as well, so a change
outside their window costs at most one ``ref`` cycle of response and never a
wrong state. ``test_mode`` and ``scan_en`` are static within a mode and have no
budget. The reset pins have none either (Resets).

Supply
------

VDD and VSS reach the block only through its met5 straps, which are the supply
pins of the LEF. Each strap is 3.2 um wide and runs the full width of the die.
Each net has its straps at a 27.2 um pitch, and the two nets alternate every
13.6 um. The top must join every strap at both of its ends, on the west and the
east edge, with its met5. Sign-off fed the grid at those points, 1.0 um
inside each edge, as listed in the ``[power]`` table of the sign-off
configuration, and at no point along a strap.

=====  ======  ===========  ===================  ====================
Net    Straps  Feed points  x (um)               Strap centres, y (um)
=====  ======  ===========  ===================  ====================
VDD    49      98           1.00 and 2,733.70    38.08 to 1,343.68
VSS    50      100          1.00 and 2,733.70    24.48 to 1,357.28
=====  ======  ===========  ===================  ====================

The static drops of the block and the top add, and the requirement of 2.5% per
rail at ss (40 mV at 1.60 V) covers both. Sign-off held the block alone to the
whole 2.5%, counted from the strap ends. The specification plans 1.5% for the
block (Power and IR drop), which leaves the top 1.0% (16 mV) from its supply to
our strap ends. The block as built drops much less (As built), so the top can
claim the difference once the release figure stands.

Resets
------

Each functional domain has a reset pin, active low. A reset is asserted
as soon as its pin falls and is released inside the block after two edges of the
domain's own clock. ``smp`` and ``sys`` stay in reset until ``ref`` is out, so
the block orders the releases itself, and the top may release the pins in any
order or together.

=============  ======  ==================================================================
Pin            Domain  Use
=============  ======  ==================================================================
``por_n``      ref     asserted at power-up, resets the whole block, and needs
                       ``ref_clk`` running to be released
``smp_rst_n``  smp     may be asserted alone at any time. A release while ``smp`` is
                       stopped takes effect after the restart, and the banks are then
                       cleared for 254 ``smp`` cycles
``sys_rst_n``  sys     may be asserted alone at any time, and needs ``sys_clk`` running
                       to be released
=============  ======  ==================================================================

A reset pin has no timing relation to any clock. Our constraints bound only the
wire from the pin to its synchronizer (10 ns) and check no hold, and the
Liberty model turns that bound into a setup arc with no hold check. A reset pin
must be free of glitches, because even a short pulse can reset part of a
domain. In shift mode ``test_mode`` holds every internal reset inactive.

No port accepts a transfer while the logic of its own domain behind it is in
reset. ``cfg_ready`` is low while the ``sys`` side of the configuration FIFO is
in reset or closed, and falls within 3 ``sys`` edges of ``smp_rst_n`` (4 if it
falls just after an edge). ``res_valid`` is low while ``packet_tx`` is in reset.
What a reset of one domain does to packets in flight, and how the lost ones are
counted, is in the interface notes (Resets).

In a four-state simulation of the routed netlist from unknown register values,
every output but ``res_data`` is known from two ``ref`` cycles after the
resets are asserted in releases 1.1 and 1.2, and ``res_data`` whenever
``res_valid`` is high. In release 1.0 the same holds except that 14 of the 16
``scan_out`` ports stay unknown until their chain's last register is first
written. The run follows the power-up order with ``smp`` stopped until the
lock, then a reset of each side alone and a loss of lock (verification notes,
Four-state reset). The FIFO pointers have no reset in any release and are
cleared by the closing handshake before either side opens.

Stop and lock handshake
-----------------------

The power manager stops ``smp`` between exchanges with a four-phase handshake
in the ``ref`` domain:

1. It raises ``pm_stop_req``.
2. The block closes its stop gate on a low phase of ``smp``, clears the gate's
   enable flops and raises ``pm_stop_ack``.
3. The synthesizer may then stop, relock or give runt pulses, and ``pm_lock``
   may fall.
4. The power manager lowers ``pm_stop_req``. Once ``pm_lock`` is high, the
   block counts 16 ``ref`` cycles, opens the gate and lowers ``pm_stop_ack``
   when ``smp`` runs.

The first ``smp`` edge reaches the registers within 64 ``ref`` cycles of the
later of ``pm_lock`` rising and ``pm_stop_req`` falling. ``smp_clk`` must be
free of runt pulses from 16 ``ref`` cycles after that point, before the block
starts to open its gate. A stop request during a restart, before ``smp`` has
reached the registers, ends the restart and is acknowledged as a stop. All
``smp`` state holds through a stop, and after each restart ``fr_time`` jumps by
the length of the stop.

A fall of ``pm_lock`` while ``smp`` runs is a loss of lock. The block then
closes its gate by itself, holds the ``smp`` core in reset, fails the open
exchange (receive status bit 1) and restarts when ``pm_lock`` returns, without
answering on ``pm_stop_ack``. For 12 ``ref`` cycles after ``pm_lock`` falls,
``smp_clk`` must give no runt pulse, and no high or low phase may be shorter
than the nominal half period less 5%. The MAC may stop ``sys_clk`` at any phase
without a handshake. The interface notes (Stops and restarts) give the full
behaviour.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Each stays
within one clock domain, so no lockup latch is needed. In shift mode
``test_mode`` and ``scan_en`` are high and ``test_clk`` runs at 25 MHz.
``test_mode`` then clocks all registers from ``test_clk`` through the tree of
their domain, holds the clock gates open and holds the internal resets
inactive. The tester changes ``scan_in`` at the falling edge of ``test_clk``
and samples ``scan_out`` before the next falling edge. Capture is not a mode,
and the SRAMs are not scanned. In functional mode the top must hold
``test_mode`` and ``scan_en`` low. A load takes as many ``test`` cycles as the
longest chain has flops (As built).

In functional mode each ``scan_out[k]`` follows the last register of chain k
and carries no function, so the top must not use it. From release 1.1 that
register has an asynchronous reset. Each release orders its chains in its own
way (release 1.2 stitched them anew, see Chain order), so scan patterns must be
generated from the netlist of the release that is built.

As built
--------

This section gives the figures of release 1.2, and those of release 1.3 that
differ stand under Changes in release 1.3. Every figure in this section comes
from a run or from the views. The run figures are from ``make signoff`` at
3e1c582 (run notes on release 1.2), with
the layout scripts of that commit, which the later commits up to ec2b4cd leave
unchanged. That run ended with ``SIGNOFF FAIL ptu_1_2 (not signed off): 30
passed; failed: rebuilt, goals``. The rebuilt check failed because the
hand-off views that the run wrote were committed only after it (39bf67b). The
committed views equal them file for file, and the check passed when it was run
again (run notes on release 1.2). The goals check failed on power alone
(109.43 mW against the goal of 105.0 mW), which stands in ``signoff/pending``.
Every other check and every own check passed, so power is the one open item of
release 1.2. The Liberty tables were read from the committed views.

Clock trees
~~~~~~~~~~~

Tree check of ``make signoff`` at 3e1c582, on the routed DEF with the kit's
maximum RC rules at ss and minimum ones at ff and without derates. The mean
register arrival is from the same run's sign-off timing. The 14 SRAM clock pins
in ``smp`` are estimates. The sinks include the spare flip-flops (28 in
``smp``, 8 in ``sys`` and 2 in ``ref``).

=====  ======  =====  ==============  =========  ============  =====================
Clock  Corner  Sinks  Insertion (ns)  Skew (ns)  Mean at the   Limit, insertion and
                                                 registers     skew (ns)
                                                 (ns)
=====  ======  =====  ==============  =========  ============  =====================
smp    ss      6,893  3.271 to 3.705  0.435      3.488         4.0, 0.7
sys    ss      928    2.216 to 2.297  0.081      2.278         3.5, 0.6
ref    ss      110    1.535 to 1.550  0.015      1.583         3.5, 0.6
smp    ff      6,893  1.228 to 1.385  0.156      1.317         4.0, 0.7
sys    ff      928    0.795 to 0.828  0.033      0.833         3.5, 0.6
ref    ff      110    0.565 to 0.580  0.015      0.593         3.5, 0.6
=====  ======  =====  ==============  =========  ============  =====================

The port registers of each clock lie within 0.22 ns of its mean at ss (the
farthest is ``u_sample_path.u_fe_capture.input_delim`` in ``smp``), and the
``scan_in`` and ``scan_out`` registers within 0.25 ns of the mean of
``test_clk`` (5.004 ns at ss).

Clock pins in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Committed views of release 1.2, rising edge, 0.08 ns slew at the pin.

============  ==============  ==============  ===========  ==============
Pin           Insertion at    Insertion at    Minimum      Minimum period
              ss (ns)         ff (ns)         pulse width  at ss, ff (ns)
                                              at ss (ns)
============  ==============  ==============  ===========  ==============
``smp_clk``   3.263 to 3.700  1.237 to 1.394  1.61         11.999, 4.18
``sys_clk``   2.206 to 2.286  0.802 to 0.835  1.61         11.41, 3.94
``ref_clk``   1.524 to 1.541  0.573 to 0.588  0.95         12.65, 4.36
``test_clk``  4.720 to 5.156  1.720 to 1.877  2.19         13.07, 5.69
============  ==============  ==============  ===========  ==============

The ss model gives ``smp`` a minimum period of 11.999 ns, 0.020 ns under its
period, where release 1.1 gave 11.90 ns. We traced it as for 1.1. The model
takes the period less the worst slack of any internal ``smp`` path, rise to
rise and fall to fall, with the setup uncertainty of 0.361 ns, the derates and
the common path pessimism removal kept in, and paths to or from ports left out.
We timed the routed layout with the hand-off SPEF and the model's own
constraints, in a session set up as the one that writes the model. The worst
such path runs from ``u_sample_path.u_derotator.frequency[0]`` to
``frequency[23]``, the 24-bit add of the carrier NCO's frequency, through five
full adders and 29 cells in all, with 0.0199 ns of slack, which is 11.999 ns to
the picosecond. The same rule gives the ``sys`` and ``ref`` figures of both
views to 1 ps. Sign-off times the same path at 0.334 ns and its worst
internal ``smp`` path (``u_first_path.product_high[3]`` to ``threshold[16]``)
at 0.298 ns, which is a minimum period of 11.72 ns. Its worst setup slack of
0.081 ns is at the ``fr_time[25]`` output, a port path that the minimum period
does not count.

The gap lies in the parasitics, as in 1.1. The hand-off SPEF comes from the
layout tool's own extractor, which reads the same maximum rules but gives
477 pF of net capacitance in all against 434 pF in sign-off's extraction, with
the median net 24% heavier. That adds 0.31 ns to the path above. The top
therefore meets 12.019 ns with the model, with 0.020 ns to spare, the
uncertainty and derates included, and the figure is about 0.28 ns pessimistic
against sign-off's parasitics. The SPEF is not heavier everywhere:
``fr_time[25]`` has 0.100 ns of slack on it against 0.081 ns in sign-off, so the
model's clock-to-output of that pin at ss is about 0.02 ns optimistic.

We could not trace the ff figure. The ff model states 4.18 ns, which would need
an internal ``smp`` path with 7.84 ns of slack, and no path in the same session
at ff has a setup slack between 7.80 and 7.87 ns. The worst internal path
launched and captured on the rising edge is ``u_config_fifo.read_binary[1]`` to
``u_config_regs.err[6]`` with 8.07 ns (3.94 ns), which sign-off times at
8.11 ns, and the read of ``u_bank_5`` on the falling edge to
``u_bank_writer.bank_read1[161]`` has 4.11 ns of slack over its half period.
Neither gives 4.18 ns, but whatever sets it, the figure is far from the
period. Pulse width
(1.41 ns needed at ss) and the SRAM's own limit (1.79 ns in its typical view)
are far from binding too.

Ports in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Committed views of release 1.2, worst bit of each group, 0.08 ns slew on data
and clock and 20 fF on each output. The output tables are read at 20 fF plus
the output's own pin capacitance in the model, because their load axis is the
total capacitance of the net. Setup and hold are counted at our pins against
the rising edge at our clock pin. The margin is the smallest against the
budget, before the top's uncertainty.

==============================================  =====  ============  ============  ===========  =============
Ports                                           Clock  ss (ns)       ff (ns)       Margin at    Input
                                                                                   ss, ff (ns)  capacitance
                                                                                                at ss (fF)
==============================================  =====  ============  ============  ===========  =============
Inputs                                                 setup, hold   setup, hold
``fe_valid``, ``fe_i``, ``fe_q``                smp    1.24, 0.33    0.22, 0.18    0.47, 0.62   4
``fr_delim``                                    smp    3.64, -1.85   0.97, -0.58   1.85, 0.58   4
``cfg_valid``, ``cfg_data``, ``res_ready``      sys    7.42, -1.62   2.33, -0.49   1.62, 0.49   11
``pm_lock``, ``pm_stop_req``                    ref    1.96, -1.01   0.52, -0.29   1.01, 0.29   4
``scan_in``                                     test   -2.76, 4.81   -1.00, 1.76                98
Outputs                                                early, late   early, late
``fr_time``, ``fr_rmarker``, ``fr_chip``        smp    4.52, 4.74    1.64, 1.70    0.66, 3.70
``cfg_ready``, ``res_valid``, ``res_data``      sys    3.48, 6.76    1.22, 2.33    2.24, 6.67
``pm_stop_ack``                                 ref    2.78, 2.83    0.97, 1.01    7.57, 9.39
``scan_out``                                    test   6.40, 8.09    2.26, 2.86
==============================================  =====  ============  ============  ===========  =============

The closest margins are the hold of the ``pm_`` inputs at ff, the hold of the
``fe_`` inputs at ss and that of the ``cfg_`` inputs at ff. The functional data
inputs take 4 to 11 fF at ss, and the scan inputs 4 to 98 fF
(``scan_in[8]``). The largest input capacitance of a reset pin is 12 fF
(``sys_rst_n``), that of ``test_mode`` 20 fF and that of a clock pin 29 fF
(``test_clk``, where 1.1 had 7 fF). The functional clock pins take 5 fF at
most.

Power and IR drop
~~~~~~~~~~~~~~~~~

``make signoff`` at 3e1c582, at ss (1.60 V, 100 C) with the activity of the
testbench's workload run. The split of the power by class, against release
1.1, is under Changes in release 1.2.

========================  ============================  ==========================================
Item                      Figure                        Rests on
========================  ============================  ==========================================
Total power               109.4 mW, 68.4 mA a rail
SRAMs                     57.5 mW, 53% of the total     the SRAM's typical view and the 5 mW that
                                                        the limits charge each SRAM
Static IR drop, VDD       5.34 mV, 0.334%               the SRAM power, worst at ``u_bank_1``
Static IR drop, VSS       5.30 mV, 0.332%               the SRAM power, worst at ``u_bank_1``
========================  ============================  ==========================================

Bench figures at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the testbench runs of ``make signoff`` at 3e1c582.

==================================================================  ==========  ==========
Figure                                                              Measured    Limit
==================================================================  ==========  ==========
First ``smp`` edge after lock, in ``ref`` cycles                    23          64
First result word after the delimiter, in ``smp`` cycles at L = 12  2,128       2,233
==================================================================  ==========  ==========

Scan chains
~~~~~~~~~~~

Scan shift simulation of ``make signoff`` at 3e1c582 on the routed netlist of
release 1.2, with no mismatch. The lengths and ports are those of release 1.1,
in a new order (Changes in release 1.2). A load takes 920 ``test`` cycles,
36.8 us at 25 MHz.

==========  ======  ==================  ======================
Chains      Domain  Flops in each       Ports
==========  ======  ==================  ======================
14          smp     488 or 489          ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 3, 5 to 13 and 15
1           ref     108                 ``scan_in[4]``, ``scan_out[4]``
1           sys     920                 ``scan_in[14]``, ``scan_out[14]``
==========  ======  ==================  ======================

The 16 chains hold 7,865 flops in all, and the 38 spare flip-flops are on none
of them.
