ECO 1 on the routed database
============================

ECO 1 ends every scan chain on a register with an asynchronous reset, so that
the routed netlist leaves reset with every output known in a four-state
simulation (run record on the ECO 1 cause). ``make eco1`` reads the routed
database of release 1.0 as make rebuilds it, changes the scan connections of 14
chains, repairs only the nets it changed and writes the ECO's database, DEF and
GDS into ``build/eco1``. The script takes about 5 s on 8 threads. No RTL
changes, so there is nothing to synthesize again and no fan-in cone to copy,
and the ECO's synthesized netlist is the release's.

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 3cf75e7 in the
working build. It rebuilt nothing of the release, ran the release's own checks
and those of the ECO, and then the sign-off command on both configurations::

    SIGNOFF PASS ptu: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ptu_eco1: 32 passed; not applicable: levels, record

The record check was not applicable because the run wrote ``runs/signoff.csv``.
The release's rows came out unchanged, and the ECO's were added.

Three attempts
--------------

The specification planned at most 16 added cells before the first run. Each
attempt was judged with the tool on the whole ECO, scan shift and four-state
runs included.

=======  ==============================================  =====  =======  ==========
Attempt  Tail choice                                     Added  Resized  Rerouted
=======  ==============================================  =====  =======  ==========
1        a reset register of the chain itself near its   22     0        72
         end, joined at the port path's first repeater;
         chains 0 and 15 swap with a neighbour
2        per chain, the candidate whose change alone     18     0        73
         needed the fewest repair buffers, moved or
         swapped from any chain of the clock
3        as 2, and a register that drives a new branch   5      19       102
         over 150 um takes a stronger size where its
         row has room
=======  ==============================================  =====  =======  ==========

The first two missed the plan because six chains (0, 1, 2, 7, 10 and 11) hold
no suitable register within about 300 um of their tail or of their port path, so
their new branches ran 300 to 1,100 um from size-1 drivers, and repair buffered
each. We checked a third way before the stronger sizes, a register taken from a
chain of 489 into one of 488 near the port, and found no suitable register
nearer than 285 um to the first repeater of the port path of those six chains
either. The kept attempt
resizes 19 registers in place (sdfrtp_1 or sdfxtp_1 and _2 to _4, one to _2).
Each kept its origin, and sign-off counts no moved cell.

ECO size
--------

=========================================  ===========  ==========
Figure                                     Planned      Came to
=========================================  ===========  ==========
cells added                                16 at most   5
cells removed                              0            0
cells resized                              0            19
cells moved                                0            0
nets whose pins change                     42           49
nets rerouted                              300 at most  102
=========================================  ===========  ==========

The goals of the ECO's configuration hold the planned bounds on cells added,
removed and moved and on nets rerouted. The router joined six nets through
jumpers for antennas and added no diode. The added cells are five buffers on
new branches: from the new tails of chains 5, 7 and 10 to their port paths, from
the old tail's predecessor to the new tail of chain 1, and from the old tail of
chain 15 to its new successor in chain 13.

Before and after
----------------

Both columns are from the same ``make signoff`` run. Slack is the worst over
every path class of the mode and corner.

==============================  ==============  ==============
Figure                          Release 1.0     ECO 1
==============================  ==============  ==============
Setup, func ss (ns)             0.281           0.282
Setup, func tt (ns)             2.478           2.478
Setup, func ff (ns)             3.338           3.338
Setup, shift ss (ns)            9.107           9.098
Setup, shift tt (ns)            9.535           9.530
Setup, shift ff (ns)            9.707           9.705
Hold, func ss (ns)              0.200           0.200
Hold, func tt (ns)              0.093           0.093
Hold, func ff (ns)              0.049           0.049
Hold, shift ss (ns)             0.581           0.580
Hold, shift tt (ns)             0.234           0.234
Hold, shift ff (ns)             0.108           0.108
smp insertion, skew at ss (ns)  3.176 to 3.521  3.176 to 3.521
                                0.345           0.345
smp insertion, skew at ff (ns)  1.165 to 1.330  1.165 to 1.330
                                0.165           0.165
sys insertion, skew at ss (ns)  2.292 to 2.369  2.294 to 2.370
                                0.076           0.077
ref insertion, skew at ss (ns)  1.573 to 1.580  1.574 to 1.581
                                0.008           0.007
Slowest smp trunk edge, ss      0.471           0.472
Power (mW)                      108.62          108.58
Clock power (mW)                13.71           13.71
IR drop, VDD (mV)               5.365           5.362
Placed cells                    40,459          40,464
Cell area (um²)                 477,210         477,319
Wire length (um)                2,481,583       2,489,468
Vias                            353,596         353,858
Router violations, DRC          0, 0            0, 0
==============================  ==============  ==============

The tree figures come from ``make tree-check`` and ``make eco1-tree-check`` and
the trunk edge from the trunk reports of the same run. The ECO's global route
was incremental and reported no overflow figure; the detailed route and the
sign-off routing check found no violation. Power and IR drop rest on the SRAM's
typical-only view, as in the release.

Own checks of the ECO
---------------------

- Scan shift through all 16 chains of the ECO's routed netlist, lengths
  unchanged (488 or 489 in ``smp``, 108 in ``ref``, 920 in ``sys``): pass.
- Four-state run with the ECO's testbench (power-up with ``smp`` stopped until
  the lock, then a reset of each side alone and a loss of lock): pass on the
  synthesized and routed netlists, 614 samples and 16 status words each. The
  release's routed netlist fails it on ``scan_out`` alone, as it must.
- Power-up from chosen start values, eight cases on the synthesized and routed
  netlists: pass.
- Tree check and trunk report on the ECO's layout: pass.

Not checked
-----------

- The new tails were chosen among registers that stayed known in a four-state
  run of two sequences. That a tail stays known in every sequence is not
  proved.
- Scan patterns for the new chain order were not generated, since the project
  has no pattern generator. The shift simulation covers the chain order.
