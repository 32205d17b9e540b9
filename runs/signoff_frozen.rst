Full sign-off under the frozen outline
======================================

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 2bf537f in the
working build, after the changes of the review of the first full pass: the
outline fixed as numbers in the floorplan script, the window correlator's
padded captures, the repeated and double-spaced ``smp`` trunk, the hand-off
views at their own corners and the block's faults in the configuration. It
rebuilt the stages from the clock tree on, ran the tree check, the trunk
report, the scan shift simulation and the four-state simulation, and then the
sign-off command with every group. The verdict was::

    SIGNOFF PASS ptu: 31 passed; not applicable: frozen, levels, record

The record check was not applicable because this run wrote
``runs/signoff.csv`` again. The sign-off command took about 27 minutes, most of
them in the DRC deck (26 minutes).

The same checks had run once before on the layout without the trunk change
(a2916c8, scan chain tracer fixed at 23cfc9c). Every check passed but the
record, which failed on the setup and hold slack, so the record was written
only after the trunk change.

Figures that moved
------------------

=========================  ==========  ==============  ==========
Figure                     1531a31     a2916c8, no     2bf537f
                                       trunk change
=========================  ==========  ==============  ==========
Setup slack (ns)           0.350       0.239           0.281
Hold slack (ns)            0.058       0.050           0.049
Synthesized cells          31,851      31,887          31,887
Cell area (um²)            476,651     478,344         477,210
Wire length (um)           2,468,980   2,478,365       2,481,583
Power (mW)                 108.46      108.54          108.62
Placed cells               40,508      40,734          40,459
=========================  ==========  ==============  ==========

Only the two slack figures moved by more than the record check's 2%. Setup
and hold are the worst over both modes and the three corners. The setup figure
is the ``fr_time[8]`` output at ss in the last two runs, and the hold figure
is the removal check of ``u_ref_time.time_load_toggle`` behind the ``ref``
core reset synchronizer at ff.

- The padded window correlator adds 36 cells to synthesis, so placement and
  every later stage moved. The ``fr_time[8]`` output lost 0.11 ns of its margin
  in that layout. We did not trace which part of the path moved; the output
  budget still holds with 0.24 ns to spare.
- The trunk repeaters and the double-spacing rule gave 0.04 ns of it back,
  with the ``smp`` insertion at 3.18 to 3.52 ns at ss against 3.05 to 3.36 ns
  (clock tree notes, Trunk edges). The placed count fell by 275, which we did
  not break down by cause.
- The removal slack of the ``ref`` reset path is set by the ``ref`` tree and
  hold repair, and moved by 0.009 ns with the new placement.

Other figures of the run
------------------------

============================================  ================================
Figure                                        Value
============================================  ================================
``smp`` tree at ss, ff (ns)                   3.176 to 3.521, 1.165 to 1.330
``sys`` tree at ss, ff (ns)                   2.292 to 2.369, 0.829 to 0.863
``ref`` tree at ss, ff (ns)                   1.573 to 1.580, 0.577 to 0.585
Slowest ``smp`` trunk edge at ss (ns)         0.471
Static IR drop, VDD and VSS                   5.37 mV (0.335%), 5.32 mV (0.333%)
Power: SRAMs, clock (mW)                      57.7, 13.7
Scan chains                                   16, 7,865 flops, longest 920
Mutants caught                                29 of 30, 18 of 20
Coverage, lines and branches                  97.0%, 96.1%
Faults of the block                           3 of 3 caught
============================================  ================================

Nothing was waived. The power and IR figures rest on the SRAM's typical-only
view, as before, and crosstalk is not checked.
