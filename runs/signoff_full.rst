Full sign-off at d39ddc5
========================

We ran ``make signoff SIGNOFF_FLAGS=--record`` at d39ddc5, with ``FLOW_DIR``,
``SYNTH_DIR`` and ``STAMP_DIR`` pointed at a folder of their own so that no
other build could touch the layout during the run. It built every stage from
synthesis to GDS, ran the tree check, the scan shift simulation and the
four-state simulation, and then the sign-off command with every group. The
whole run took 46 minutes on four threads. The sign-off command took 43 of
them, and its DRC deck about half an hour. The verdict was::

    SIGNOFF PASS ptu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because this run wrote
``runs/signoff.csv``. Later runs are held to it.

Layout stages
-------------

==========  ======  ==================================================
Stage       Time    Result
==========  ======  ==================================================
synthesis   16 s    31,851 cells, 7,865 registers
floorplan   2 s     core 2,714.46 by 1,357.28 um
placement   17 s    16 scan chains, 7,865 scan flops
clock tree  42 s    latest group 3.52 ns at ss after balance
route       23 s    0 router violations
ECO         7 s     nothing to repair (setup 0.226 ns, hold 0.071 ns)
GDS         54 s    217 cell layouts merged
==========  ======  ==================================================

The ECO stage extracts the routed wires, and repairs and routes again only
when setup slack is under 0.02 ns, hold slack under 0.05 ns or a slew,
capacitance or fanout limit is broken. Here it found nothing. To see its
repair path work, we ran it once on the 920eb92 layout with the hold margin
raised to 0.2 ns. It added or resized 1,430 cells, routed 2,591 nets again in
20 seconds with 0 router violations, and raised the worst hold slack from
0.128 to 0.203 ns with setup unchanged at 0.451 ns.

Figures
-------

========================================  ===========  ===========  ===========
Item                                      ss           tt           ff
========================================  ===========  ===========  ===========
setup slack, func (ns)                    0.350        2.575        3.379
hold slack, func (ns)                     0.234        0.109        0.058
setup slack, shift (ns)                   9.063        9.508        9.685
hold slack, shift (ns)                    0.577        0.222        0.100
mean register clock arrival, smp (ns)     3.309        1.843        1.251
mean register clock arrival, sys (ns)     2.273        1.248        0.832
mean register clock arrival, ref (ns)     1.657        0.916        0.620
========================================  ===========  ===========  ===========

The tree check, on the routed DEF with the kit's maximum RC rules at ss and
minimum at ff and no derate, gave::

    smp    ss       6865    3.098    3.510    0.413     4.00     0.70  pass
    sys    ss        920    2.219    2.303    0.084     3.50     0.60  pass
    ref    ss        108    1.597    1.620    0.023     3.50     0.60  pass
    smp    ff       6865    1.152    1.309    0.157     4.00     0.70  pass

Other figures from the report:

- Die 2,734.70 by 1,379.04 um, core 2,714.46 by 1,357.28 um.
- 40,508 placed cells with 476,651 um² of cell area, and 50.2% utilization
  with taps and SRAMs.
- Static IR drop 0.335% on VDD (5.36 mV) and 0.332% on VSS (5.32 mV), both
  at ``u_bank_1``, against 2.5%.
- Power 108.5 mW on the workload. The SRAMs take 57.7 mW, their Liberty power
  and the 5 mW each that the limits add, and the clock 13.5 mW.
- 0 DRC markers, 10 of 10 LVS items, no antenna violation, largest clock slew
  122 ps at tt against 150 ps, port registers within 0.48 ns of their clock's
  mean.

Before and after
----------------

The run on the builder's tree (6d02986, RTL of 2871e57) failed three checks.

=============================  =========================  ===================
Check                          Builder's tree             d39ddc5
=============================  =========================  ===================
crossings                      FAIL, 31,209 unlisted      PASS
slack                          FAIL, -0.405 ns at         PASS, 0.350 ns
                               ``fr_chip[2]``
record                         ERROR, no record           written now
tree check, smp at ss          4.803 ns, skew 0.836 ns    3.510 ns, 0.413 ns
=============================  =========================  ===================

The crossings were the configuration FIFO's words and the ref time load, which
had never been listed. They are now a qualified entry and a synchroniser entry
in ``signoff/ptu.toml``. The slack fix is the hand-built smp trunk (clock tree
notes).

Left to estimates or unchecked
------------------------------

- Paths, power and IR drop that touch the SRAMs rest on its typical view and
  on the 5 mW that the limits charge each SRAM.
- DRC and LVS take the SRAMs as the kit's black boxes, and density was not
  checked.
- The RTL comparison rests on 20,000 random cycles for 175 of 24,183 compare
  points in the first path multiplier, where the proof is incomplete.
- The shift-mode false paths to D and DE rest on the scan shift simulation,
  which the constraints cite.
- The three surviving mutants belong to the bench and the RTL, not the
  layout.
