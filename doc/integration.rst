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

``make handoff`` writes the views from the routed database of ECO 1 (from
release 1.1, and from that of the layout flow in release 1.0) into
``build/handoff``, one session per view, and ``make signoff`` builds them
before it runs the sign-off command. The LEF, both Liberty views and both SDC
files are committed in ``handoff/``. Sign-off compares each committed file with
the one just built, so a view that was not renewed after a layout change fails
it. The GDS, the netlists and the SPEF are built only, because the repository
keeps no layout data.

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
3.0 ns hold against ``smp_clk`` at ss). For shift mode it holds ``test_mode``
and ``scan_en`` at 1 and leaves the functional ports untimed, as our shift
constraints do. The early arc of each output is the one marked with an
``sdf_cond``.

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
``test_clk`` at our registers, about 4 ns after our pin, because the tester
changes ``scan_in`` at the falling edge of ``test_clk`` and samples
``scan_out`` before it. In shift mode the other ports carry the same budgets as
the scan ports.

Each input was signed off driven by a sky130_fd_sc_hd__buf_4 at the pin, and
each output into 20 fF. A longer wire on the top needs a buffer of its own next to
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
our strap ends. The block as signed off drops much less (As built), so the top
can claim the difference once the release figure stands.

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
resets are asserted in release 1.1, and ``res_data`` whenever ``res_valid`` is
high. In release 1.0 the same holds except that 14 of the 16 ``scan_out`` ports
stay unknown until their chain's last register is first written. The run follows the power-up order with ``smp`` stopped until the lock,
then a reset of each side alone and a loss of lock (verification notes,
Four-state reset). The FIFO pointers have no reset in either release and are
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
register has an asynchronous reset (ECO 1). ECO 1 changed the order of 14
chains, but not their lengths, so scan patterns must be generated from the
netlist of the release that is built.

As built
--------

Every figure in this section comes from a run or from the views. The run
figures of release 1.1 are from ``make signoff`` at 3cf75e7 (run notes on
ECO 1), which ended with ``SIGNOFF PASS ptu_eco1: 32 passed``. Where release
1.0 differs, its figure is from the full sign-off at 2bf537f (run notes on the
full sign-off under the frozen outline). The Liberty tables were read from the
views of release 1.0, written at d8d070a. We compared the views of 1.1 with
them arc by arc: at every port but ``scan_out`` the arcs moved by at most
0.054 ns at ss (``res_data[4]``) and 0.016 ns at ff, within the rounding of
the tables below but for that one bit. The arcs of ``scan_out`` now start at the
new chain tails and changed by more, so its row holds for release 1.0 only,
and the top reads 1.1's from ``handoff/ptu_ss.lib`` and ``handoff/ptu_ff.lib``.

Clock trees
~~~~~~~~~~~

Tree check of the full sign-off at 2bf537f, on the routed DEF with the kit's
maximum RC rules at ss and minimum ones at ff and without derates. The mean
register arrival is from the same run's sign-off timing. The 14 SRAM clock pins
in ``smp`` are estimates. The tree check of ECO 1 at 3cf75e7 gave the same
figures to within 0.002 ns (run notes on ECO 1), since the ECO changed no clock
net.

=====  ======  =====  ==============  =========  ============  =====================
Clock  Corner  Sinks  Insertion (ns)  Skew (ns)  Mean at the   Limit, insertion and
                                                 registers     skew (ns)
                                                 (ns)
=====  ======  =====  ==============  =========  ============  =====================
smp    ss      6,865  3.176 to 3.521  0.345      3.379         4.0, 0.7
sys    ss      920    2.292 to 2.369  0.076      2.335         3.5, 0.6
ref    ss      108    1.573 to 1.580  0.008      1.635         3.5, 0.6
smp    ff      6,865  1.165 to 1.330  0.165      1.278         4.0, 0.7
sys    ff      920    0.829 to 0.863  0.034      0.856         3.5, 0.6
ref    ff      108    0.577 to 0.585  0.008      0.614         3.5, 0.6
=====  ======  =====  ==============  =========  ============  =====================

The port registers of each clock lie within 0.15 ns of its mean at ss, and the
``scan_in`` and ``scan_out`` registers within 0.44 ns of the mean of
``test_clk`` (4.199 ns at ss).

Clock pins in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Committed views, rising edge, 0.08 ns slew at the pin.

============  ==============  ==============  ===========  ==============
Pin           Insertion at    Insertion at    Minimum      Minimum period
              ss (ns)         ff (ns)         pulse width  at ss, ff (ns)
                                              at ss (ns)
============  ==============  ==============  ===========  ==============
``smp_clk``   3.169 to 3.516  1.174 to 1.339  1.71         11.91, 3.81 (1.1: 11.90)
``sys_clk``   2.280 to 2.357  0.836 to 0.870  1.36         12.14, 4.18
``ref_clk``   1.563 to 1.573  0.586 to 0.594  0.92         12.63, 4.36
``test_clk``  3.893 to 4.791  1.427 to 1.707  1.77         13.05, 5.45
============  ==============  ==============  ===========  ==============

The ss model gives ``smp`` a minimum period of 11.90 ns, 0.12 ns under its
period. It is an ordinary setup check between two ``smp`` registers. The model
takes the period less the worst slack of any internal ``smp`` path, rise to
rise and fall to fall, with the setup uncertainty of 0.361 ns, the derates and
the common path pessimism removal kept in, and paths to or from ports left
out. That path runs from ``u_window_correlator.slot_mac`` to
``u_window_correlator.acc_i[1][23]`` through two full-adder carries and about
20 gates, with 0.12 ns of slack on the hand-off SPEF. Sign-off times the same
path at 0.51 ns and its worst internal ``smp`` path (``late_magnitude[15]`` of
the code loop) at 0.40 ns, which is a minimum period of 11.62 ns. Its worst
setup slack of 0.281 ns is at the ``fr_time[8]`` output, a port path that the
minimum period does not count.

The gap lies in the parasitics. The hand-off SPEF comes from the layout tool's
own extractor, which reads the same maximum rules but gives 475 pF of net
capacitance in all against 431 pF in sign-off's extraction, with the median net
21% heavier. That adds 0.33 ns to the path above. The top therefore meets
12.019 ns with the model, with 0.12 ns to spare, the uncertainty and derates
included, and the figure is about 0.29 ns pessimistic against sign-off's
parasitics. The SPEF is not heavier everywhere: ``fr_time[8]`` has 0.31 ns of
slack on it against 0.28 ns in sign-off, so the model's clock-to-output of that
pin at ss is about 0.03 ns optimistic. The ff figure (3.81 ns) comes from
``u_config_fifo.read_binary[1]`` to ``u_config_regs.err[6]``, and sign-off's
parasitics give 3.77 ns there. Pulse width (1.42 ns needed at ss) and the
SRAM's own limit (1.79 ns in its typical view) are far from binding. We traced
the figures on the release 1.0 views (11.91 ns) and checked that the path is the
same on those of 1.1.

Ports in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Committed views, worst bit of each group, 0.08 ns slew on data and clock and
20 fF on each output. The output tables are read at 20 fF plus the output's
own pin capacitance in the model, because their load axis is the total
capacitance of the net. Setup and hold are counted at our pins against the
rising edge at our clock pin. The margin is the smallest against the budget,
before the top's uncertainty.

==============================================  =====  ============  ============  ===========  =============
Ports                                           Clock  ss (ns)       ff (ns)       Margin at    Input
                                                                                   ss, ff (ns)  capacitance
                                                                                                at ss (fF)
==============================================  =====  ============  ============  ===========  =============
Inputs                                                 setup, hold   setup, hold
``fe_valid``, ``fe_i``, ``fe_q``                smp    3.83, 0.40    1.20, 0.19    0.40, 0.61   25
``fr_delim``                                    smp    3.85, -2.08   1.04, -0.66   2.08, 0.66   25
``cfg_valid``, ``cfg_data``, ``res_ready``      sys    7.40, -1.59   2.38, -0.48   1.59, 0.48   38
``pm_lock``, ``pm_stop_req``                    ref    1.94, -0.91   0.52, -0.27   0.91, 0.27   16
``scan_in``                                     test   -2.16, 4.26   -0.88, 1.53                76
Outputs                                                early, late   early, late
``fr_time``, ``fr_rmarker``, ``fr_chip``        smp    4.12, 4.49    1.48, 1.60    0.91, 3.80
``cfg_ready``, ``res_valid``, ``res_data``      sys    3.44, 7.11    1.23, 2.32    1.89, 6.68
``pm_stop_ack``                                 ref    2.49, 2.56    0.89, 0.91    7.84, 9.49
``scan_out``                                    test   5.42, 6.85    1.98, 2.36
==============================================  =====  ============  ============  ===========  =============

The closest margins are the hold of the ``pm_`` inputs at ff and the hold of
the ``fe_`` inputs at ss. The largest input capacitance of a reset pin is
50 fF (``smp_rst_n``) and that of a clock pin 7 fF.

Power and IR drop
~~~~~~~~~~~~~~~~~

Full sign-off at 2bf537f, at ss (1.60 V, 100 C) with the activity of the
testbench's workload run. ECO 1 at 3cf75e7 gave 108.58 mW in all, 13.71 mW in
the clock and 5.362 mV (0.335%) of drop on VDD.

========================  ============================  ==========================================
Item                      Figure                        Rests on
========================  ============================  ==========================================
Total power               108.6 mW, 67.9 mA a rail
SRAMs                     57.7 mW, 53% of the total     the SRAM's typical view and the 5 mW that
                                                        the limits charge each SRAM
Clock                     13.7 mW
Other logic               37.2 mW                       the total less the two rows above
Static IR drop, VDD       5.37 mV, 0.335%               the SRAM power, worst at ``u_bank_1``
Static IR drop, VSS       5.32 mV, 0.333%               the SRAM power, worst at ``u_bank_1``
========================  ============================  ==========================================

Bench figures at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the testbench runs of the full sign-off at 2bf537f.

==================================================================  ==========  ==========
Figure                                                              Measured    Limit
==================================================================  ==========  ==========
First ``smp`` edge after lock, in ``ref`` cycles                    23          64
First result word after the delimiter, in ``smp`` cycles at L = 12  2,128       2,233
==================================================================  ==========  ==========

Scan chains
~~~~~~~~~~~

Scan shift simulation of the full sign-off at 2bf537f on the routed netlist,
with no mismatch, and the same on ECO 1's at 3cf75e7 with the same lengths. A load takes 920 ``test`` cycles, 36.8 us at 25 MHz.

==========  ======  ==================  ======================
Chains      Domain  Flops in each       Ports
==========  ======  ==================  ======================
14          smp     488 or 489          ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 3, 5 to 13 and 15
1           ref     108                 ``scan_in[4]``, ``scan_out[4]``
1           sys     920                 ``scan_in[14]``, ``scan_out[14]``
==========  ======  ==================  ======================

The 16 chains hold 7,865 flops in all.
