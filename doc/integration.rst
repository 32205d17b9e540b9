Gangkhar-PTU integration notes
==============================

``ptu`` is one flat hard block in sky130hd, with seven SRAMs inside, that the
transceiver top places as a macro. Its core is a rectangle twice as wide as
tall, 2,714.46 by 1,357.28 um inside a die of 2,734.70 by 1,379.04 um, fixed at
RTL freeze. The LEF gives the final outline. Signals use met1 to met4 and power
uses met4 and met5 across the whole block, so the top cannot route over it.
How the block is built and why is in the specification. What is seen at its
ports is in the interface notes.

Views
-----

The Makefile builds every view from a clean checkout.

==============  ==================================================================
View            Content
==============  ==================================================================
GDS             the routed block, with the SRAMs and standard cells merged in
LEF             outline, pins, obstructions on met1 to met5, supply pins on met5
Liberty         one view at ss (100 C, 1.60 V) and one at ff (-40 C, 1.95 V)
netlist         the routed netlist with scan chains stitched
SPEF            routed parasitics at the slow and the fast extraction corner
SDC             one file for each mode, ``func`` and ``shift``
==============  ==================================================================

The SRAMs have only a typical timing view, which sign-off derates by 10%.
Margins on paths into and out of them are estimates. No port path passes
through an SRAM, so the port arcs of the block's Liberty do not rest on that
view.

Pins and sides
--------------

- West: ``smp_clk`` and ``smp_rst_n`` near the south-west corner, then the
  front-end samples ``fe_valid``, ``fe_i`` and ``fe_q``.
- North, in the western part: the framer ports ``fr_delim``, ``fr_time``,
  ``fr_rmarker`` and ``fr_chip``.
- East, in the northern part: ``sys_clk``, ``sys_rst_n`` and the packet streams
  ``cfg_`` and ``res_``.
- South, in the western part: ``ref_clk``, ``por_n`` and the power manager's
  ``pm_`` ports. Further east along the south edge: ``test_clk``,
  ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

The positions and layers are given in the specification (Floorplan, Pins).

Clocks
------

Each clock enters at its own pin and is distributed inside the block. The top
delivers it to the pin and needs no balancing into the block.

======  ==========  ===============  ==================================================
Clock   Pin edge    Insertion, plan  Behaviour the top must provide
======  ==========  ===============  ==================================================
smp     west        3.6 ns           83.2 MHz from the synthesizer divider, stopped only
                                     through the stop handshake or on a loss of lock
sys     east        2.0 ns           50 MHz from the MAC, may stop at any phase
ref     south       2.0 ns           38.4 MHz from the crystal, always on
test    south       about 4 ns       25 MHz, in shift mode only
======  ==========  ===============  ==================================================

``smp`` is a divided clock, so the front end and the framer must run on that
same divided clock. The top defines ``smp`` as a generated clock at the
divider and times the ``fe_`` and ``fr_`` ports against its arrival at our
``smp_clk`` pin, not against the synthesizer's undivided output. The four
clocks are asynchronous to each other for timing.

Port budgets
------------

Every budget counts from the clock at our pin, so the block's own insertion is
already inside it. The top must meet the input windows and may rely on the
output times.

==============================================  =====  =====================================================
Ports                                           Clock  What the top must meet, or gets
==============================================  =====  =====================================================
``fe_valid``, ``fe_i``, ``fe_q``                smp    changes only between 0.8 and 4.8 ns after the pin clock
``fr_delim``                                    smp    changes only between 0 and 6.0 ns after the pin clock
``fr_time``, ``fr_rmarker``, ``fr_chip``        smp    valid 5.4 ns after the pin clock, held past the next one
``cfg_valid``, ``cfg_data``, ``res_ready``      sys    changes only between 0 and 9.0 ns after the pin clock
``cfg_ready``, ``res_valid``, ``res_data``      sys    valid 9.0 ns after the pin clock, held past the next one
``pm_lock``, ``pm_stop_req``                    ref    changes only between 0 and 10.4 ns after the pin clock
``pm_stop_ack``                                 ref    valid 10.4 ns after the pin clock, held past the next one
``scan_in``                                     test   changes only between 18 and 22 ns after the clock
``scan_out``                                    test   valid 15 ns after the clock, held past the next one
==============================================  =====  =====================================================

The scan budgets are the exception. They count from the mean arrival of
``test_clk`` at the block's registers, about 4 ns after our pin.

The block's figures assume that every input is driven by the equivalent of a
sky130_fd_sc_hd__buf_4 at the pin and that no output drives more than 20 fF. A
longer wire on the top needs its own buffer next to our pin. The power manager
drives ``pm_lock`` and ``pm_stop_req`` from ``ref``. They are synchronized inside
as well, so a change outside the window costs at most one ``ref`` cycle of
response and never a wrong state.
``test_mode`` and ``scan_en`` are static within a mode and have no budget.

Power
-----

VDD and VSS reach the block only through its met5 straps, which run the full
width of the block, about 51 for each net. The top must join every strap at
both of its ends, on the west and the east edge, and at no other point. These
ends are the feed points for which the block's IR drop is signed off.

Drops of the block and the top add. The requirements allow 2.5% static drop per
rail, 40 mV at ss and 1.60 V, and that whole figure is the block's share,
counted from the strap ends. The top must therefore hold the drop from its
supply to our strap ends within what the transceiver's own budget leaves after
those 40 mV. Our estimate for the block is about 4 mV per rail, which rests on
5 mW charged to each SRAM and an estimated 25 mW of logic. The top may plan
with the signed-off figure once there is one. The block draws about 60 mW,
37.5 mA per rail.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, each
within one clock domain. Shift mode has ``test_mode`` and ``scan_en`` high and
``test_clk`` running at 25 MHz. The tester changes ``scan_in`` at the falling
edge of ``test_clk`` and samples ``scan_out`` before the next falling edge.
Capture is not supported. In functional mode the top must hold ``test_mode``
and ``scan_en`` low. The number of shift cycles for a load is the length of the
longest chain in the netlist.

Resets
------

``por_n`` resets the whole block and must be asserted at power-up.
``smp_rst_n`` and ``sys_rst_n`` reset their own domains and may be asserted
alone, at any time and in any order. The block asserts each reset as soon as
its pin falls and releases it on its own clock, so the top may release a reset
at any time. The
``smp`` and ``sys`` domains stay in reset until the ``ref`` domain is out, and a
release of ``smp_rst_n`` while ``smp`` is stopped takes effect after the
restart. A reset pin must be free of glitches, because even a short pulse can
reset part of a domain. In shift mode ``test_mode`` holds every reset inside inactive.

What a reset of one domain does to the packet streams is specified in the
interface notes (Resets). No port accepts a transfer while the logic behind it
is in reset.

Stop handshake
--------------

The power manager stops ``smp`` between exchanges with a four-phase handshake:

1. It raises ``pm_stop_req``.
2. The block closes its stop gate and raises ``pm_stop_ack``.
3. The synthesizer may then stop, relock or emit runt pulses. ``pm_lock`` may
   fall.
4. The power manager lowers ``pm_stop_req``, and the block lowers
   ``pm_stop_ack`` once ``smp`` runs again.

The first ``smp`` edge reaches the registers within 64 ``ref`` cycles of the
later of ``pm_lock`` rising and ``pm_stop_req`` falling. ``smp_clk`` must be
free of runt pulses from 16 ``ref`` cycles after that point, before the block
starts to open its gate. A fall of ``pm_lock`` while ``smp`` runs is a loss of lock. The
block then closes its stop gate by itself, fails the open exchange and restarts when
``pm_lock`` returns, without answering on ``pm_stop_ack``. The MAC may stop
``sys`` at any phase without a handshake.

Status
------

The block passed sign-off from a clean checkout at the commit that the README
names. The README lists the targets against the measured results. Figures that
rest on the SRAM's typical-only view (its timing, the power and the IR drop)
are estimates.
