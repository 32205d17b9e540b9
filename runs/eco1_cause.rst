ECO 1 cause
===========

The verification notes recorded, at 1e9b929, that the four-state simulation of
the synthesized netlist left ``cfg_ready``, ``res_valid``, ``fr_rmarker`` and
``fr_chip`` unknown after reset. Commit 998468d made that run pass, and release
1.0 still fails it on the routed netlist, on ``scan_out`` alone. We traced the
old failure, checked why 998468d removed it, and then ran the release netlists
in two states from chosen start values, to find out whether the FIFO pointers
without reset can lose, repeat or invent a packet, or hang, at power-up.

The recorded failure
--------------------

We synthesized the RTL of 1e9b929 with its own synthesis script into a scratch
folder and ran its four-state testbench on it with ``-nospecify``. In that
testbench ``pm_lock`` rises before ``sys_rst_n`` and ``smp_rst_n`` are
released. The run failed as recorded::

    FOURSTATE ERROR at 937.5 ns: cfg_ready is x
    FOURSTATE ERROR at 963.6 ns: res_valid is x
    FOURSTATE ERROR at 1015.6 ns: fr_rmarker is x
    FOURSTATE ERROR at 1015.6 ns: fr_chip is xxx
    FOURSTATE 3220 samples, 0 status words, 12738 unknown outputs

``cfg_ready`` is unknown from 930 ns, before the 1,016 ns that the notes give
for all four. We dumped the netlist to a VCD file up to 1.3 us and traced each
unknown net back through its driving cell to the register that turned unknown
first. The times are the edges at which each register changed.

================  ==============================================================
Time (ns)         Event
================  ==============================================================
1.0               all resets asserted
247.4             ``sys_rst_n`` and ``smp_rst_n`` released, ``smp`` still stopped
270.0             ``sys_core_rst_n`` released
290.0             ``u_result_fifo.u_write_gray_sync.stage_1`` and
                  ``u_config_fifo.u_read_gray_sync.stage_1`` (dfrtp_1) take the
                  ``smp`` pointers ``write_gray`` and ``read_gray`` (dfxtp_1, no
                  reset, no ``smp`` edge yet), which are unknown
310.0             the same synchronizers' ``q`` turn unknown
350.0             ``walk_index``, ``range_empty`` and ``oldest_first`` of the
                  ``sys`` sides (``u_result_fifo.u_read_handshake``,
                  ``u_config_fifo.u_write_handshake``) load unknown pointers
370.0             ``echo[1]``, ``walk_state[1]`` and ``walk_oldest`` turn unknown
390.0             ``walk_state[0]`` turns unknown
691.2             first edge of the gated ``smp`` clock (``u_stop_gate.u_cell``,
                  sdlclkp_4)
715.2             ``u_config_fifo.u_write_gray_sync.stage_1`` takes the ``sys``
                  write pointer, which the unknown handshake never cleared
930.0             ``u_config_fifo.u_write_handshake.open`` and ``cfg_ready``
950.0             ``u_packet_tx.res_valid``
1,003.7           ``u_timestamp.fr_rmarker`` and ``fr_chip``
================  ==============================================================

The path into ``echo[1]`` of the result FIFO's ``sys`` side, from the trace::

    u_result_fifo.u_read_handshake.echo[1]  x from 370.000 ns  dfrtp_1
      _24505_  x from 350.000 ns  o2111ai_1 _48545_
        _24499_  x from 350.000 ns  nand3_1 _48539_
          _24495_  x from 310.000 ns  a211oi_1 _48535_
            _24494_  x from 310.000 ns  nor2_1 _48534_
              _01069_  x from 310.000 ns  xor2_1 _26289_
                _01065_  x from 310.000 ns  xor2_1 _26285_
                  _01064_  x from 310.000 ns  inv_1 _26284_
                    _01063_  x from 310.000 ns  xnor2_1 _26283_
                      _01062_  x from 310.000 ns  inv_1 _26282_
                        _01061_  x from 310.000 ns  xor2_1 _26281_
                          u_result_fifo.u_write_gray_sync.q[4]  x from 310.000 ns  dfrtp_1

The xor chain is the Gray-to-binary conversion of the synchronized pointer,
and the and-or cells compare it with ``walk_index``. ``walk_index[0]`` also
takes the ``sys`` side's own ``read_binary[0]`` (dfxtp_1), which is unknown from
time 0, through ``inv_1 _26054_`` and ``o22ai_1 _48611_``. The unknown then goes
round the closing handshake, ``echo`` to the peer's ``u_peer_sync``, ``clear``,
``reopen`` and ``close``, and reaches ``open``. From the ``smp`` side's
``open`` it passes ``u_config_regs.opcode[0]``, ``tx_valid``,
``u_timestamp.tx_chip[21]`` and ``tx_distance[29]`` to ``fr_rmarker``.

The only other register that turned unknown in that time is
``u_window_correlator.tap_write_data`` at 715.2 ns, which was mended separately
(design review, window correlator x source). None of the four outputs traced
back to it.

Why 998468d removed it
----------------------

Each handshake side already had a ``counting`` flag, reset to 0 and set once
the side has been open, and every ``lost`` pulse was gated by it. Before
998468d a side in ``IDLE`` still entered ``SETTLE`` and walked from its read
pointer to its write pointer whenever the peer showed the closing state. At
power-up both pointers are unknown, so the walk's end test
(``walk_index != write_pointer``) was unknown, and ``walk_state`` and ``echo``
with it. Commit 998468d answers at once with ``echo`` 10 while ``counting`` is 0,
so the walk registers never load a pointer. In the release netlist the term that
moves ``walk_state[0]`` from ``IDLE`` to ``SETTLE`` on the result FIFO's ``sys``
side is ``o21a_1 _48452_``, whose A2 input is ``counting`` and whose output
feeds ``a32o_1 _48875_`` into ``walk_state[0]``. With ``counting`` known 0 the
unknown synchronizer values (still x from 290 to 750 ns at 998468d) stop at
that gate. The handshake then clears both pointers before ``open`` rises.

Four-state results
------------------

==================================  ==============================  =======================================
Netlist                             Power-up sequence               Result
==================================  ==============================  =======================================
1e9b929, synthesized here           lock, then release              FAIL, 12,738 unknown samples
998468d, synthesized here           lock, then release              pass, 158 samples, 4 status words
1.0 synthesized (build/synth)       lock, then release              pass, 158 samples, 4 status words
1.0 synthesized (build/synth)       release, lock 1 us later        pass, 196 samples, 4 status words
1.0 routed (build/handoff)          lock, then release              FAIL on ``scan_out`` alone, 158 samples
1.0 routed (build/handoff)          release, lock 1 us later        FAIL on ``scan_out`` alone, 196 samples
==================================  ==============================  =======================================

The second sequence is that of ECO 1's four-state testbench, which releases
``smp`` and ``sys`` while ``smp`` is stopped. Every unknown sample of the routed
runs is ``scan_out``, one a sample.

The synthesized netlist of 998468d is not the release's, because 1.0 adds the
assertions of 8242e08 and the padded window correlator. A fresh synthesis of
1.0 gave a netlist equal byte for byte to ``build/synth/ptu.v``. On the routed
netlist 14 bits of ``scan_out`` are unknown at every sample (``xxxxxxxxxxx10xxx``
once ``ref`` is out of reset). The two known bits are chains 3 and 4, which end on ``u_clock_control.running_smp`` and
``u_reset_control.u_ref_reset.stage_2`` (sdfrtp_1). The other 14 chains end on
registers without reset (sdfxtp or sedfxtp), for example chain 14 on
``u_packet_tx.buffer[4][14]``.

Power-up from chosen start values
---------------------------------

Four-state runs cannot say what silicon does from real start values, so
``make powerup`` runs the sequence in two states. A script rewrites a copy of
the netlist so that every register without reset (dfxtp, edfxtp, and in the
routed netlist sdfxtp and sedfxtp, 5,144 in both) is an own model that starts at
a value given by a case table, keyed by register name. Registers with a reset
keep the kit's models. The testbench asserts the three resets, releases
``por_n``, releases ``sys_rst_n`` and ``smp_rst_n`` with ``smp`` still stopped,
raises ``pm_lock`` 5 us later, waits for ``cfg_ready``, waits 300 ``sys``
cycles for the bank clear and time load, and sends two STATUS packets. A run
fails on any of:

- ``cfg_ready`` high before ``pm_lock``, or not high within 128 ``ref`` cycles
  after it (64 for the restart, the rest for the reset release and the
  handshake),
- ``res_valid`` high before the first request,
- a status result other than exactly ``8303_00nn`` with ``nn`` 0 then 1, word 1
  at 0 (``ERR``, ``LOST_RES``, ``LOST_CFG``), word 2 at ``0x10`` and a time that
  advances,
- a result word missing within 500 ``sys`` cycles, or any ninth word in the
  1,000 ``sys`` cycles after the second result,
- an unknown control output or result word.

=============  ==================================================================================
Case           Start values
=============  ==================================================================================
fifo_unread    Result FIFO: ``smp`` write pointer 8, ``sys`` read pointer 3, with a status
               result and a receive header in words 3 to 7. Configuration FIFO: ``sys`` write
               pointer 13, ``smp`` read pointer 9, with STATUS, WRITE and STATUS in words 9 to
               12. Every other register 0.
zeros          every register 0
ones           every register 1
random         each bit drawn from the seed and the register name, seeds 1 to 5
=============  ==================================================================================

Every case passed on both release netlists. Each gave the same words::

    POWERUP cfg_ready 874.7 ns after pm_lock
    POWERUP status 0: 83030000 00000000 00000010 000bb280
    POWERUP status 1: 83030001 00000000 00000010 000bfd80
    POWERUP 8 result words, 0 errors

A dump of the ``fifo_unread`` run shows the chosen values in place. The
``sys`` sides see the unread ranges from 270 ns and answer ``echo`` 10 at 290 ns
without a walk. The ``smp`` pointers are cleared at 5.76 us and the ``sys``
pointers at 5.81 us, and ``open`` rises at 6.02 us (``smp``) and 6.07 us
(``sys``), with ``pm_lock`` at 5.20 us. As a check of the own models, the unchanged synthesized netlist with
the kit's models, started by the simulator at all 0, all 1 and random seed 1,
gave the same words.

The netlist of 1e9b929 also passed all eight cases in two states, with
``cfg_ready`` 914.7 ns after ``pm_lock`` from zeros and 1,314.7 ns from the
others, where the walk covered a range. Its ``lost`` gate kept the walk from
counting, so the recorded failure was an unknown of the simulation, not a fault
that silicon could show.

The harness fails
-----------------

``make test-powerup`` runs every case on a copy of the synthesized netlist in
which the four ``counting`` flags are set instead of cleared by reset
(sdfstp or dfstp in place of the reset cell), so the power-up walk counts.
Equal pointers give the walk nothing, so the zeros case starts the result
FIFO's ``smp`` write pointer at 1 in this run. Every case failed, on the
lost-packet counters alone:

=============  ========  ========
Case           LOST_RES  LOST_CFG
=============  ========  ========
fifo_unread    2         3
zeros          1         0
ones           22        10
random 1       17        2
random 2       14        15
random 3       2         0
random 4       2         1
random 5       9         10
=============  ========  ========

The ``fifo_unread`` figures are the first-word flags in each unread range (words
3 and 7, and words 9, 10 and 12). The same broken copy of the routed netlist
failed the ``fifo_unread`` case with the same counts.

Conclusion
----------

In every run release 1.0 powered up with no packet lost, repeated or invented,
and without a hang. The pointers without reset stay as they are and need no
reset. A side that has never been open neither walks nor counts, ``open`` forces
the FIFO empty and full until the handshake has cleared both pointers, and so no
word of a random range is read or written. ECO 1 therefore changes only the
scan chain tails.

Runs
----

All runs are on the release RTL, which is unchanged up to 891a2d9, with the
netlists in ``build/synth`` and ``build/handoff`` of cb0fff6, on three threads:

- ``git worktree add`` of 1e9b929 and of 998468d, each synthesized with its own
  synthesis script and the arguments of the Makefile's synthesis rule, and
  ``tools/fourstate.sh netlist OUT ptu.v`` run from that worktree,
- ``tools/fourstate.sh netlist OUT build/synth/ptu.v`` and the same on
  ``build/handoff/ptu.v``, with the testbench of 891a2d9 and with that of
  a12d4f4, which has the second sequence,
- ``make powerup test-powerup`` with ``POWERUP_DIR``, ``SYNTH_DIR``,
  ``STAMP_DIR`` and ``FLOW_DIR`` in a scratch folder, which synthesized 1.0
  afresh, and the eight cases on the 1e9b929 and 998468d netlists by
  ``tools/powerup.sh``,
- the VCD traces of the 1e9b929 and 998468d runs up to 1.3 us, and of the
  ``fifo_unread`` run up to 8 us.

Not checked here
----------------

- Synchronizers always resolve in two edges. Metastability, and a flag that
  arrives one cycle before or after its pointer, are not simulated.
- One phase relation of the three clocks, one lock delay (5 us), and ``sys``
  and ``smp`` released together. A reset of one domain later on is not part of
  these runs.
- The SRAM contents and the stop gate's latch start unknown in the kit's
  models, not from chosen values. No unknown reached an output.
- The netlists ran without delays. No SDF was used.
- Only five random seeds were run. The routed netlist's broken copy was run on
  one case only.
