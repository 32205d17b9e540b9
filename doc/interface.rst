Gangkhar-PTU interface
======================

This note specifies what is seen at the ports of ``ptu``: the signals, the
configuration packets, the registers, the result packets, and what happens when
requests meet on one resource or a domain is reset. Arithmetic and the meaning
of each time are given in the specification.

Ports
-----

=====================  ===  ====  =====  =====================================
Port                   Dir  Bits  Clock  Function
=====================  ===  ====  =====  =====================================
``smp_clk``            in   1            sample clock, 83.2 MHz, stops between exchanges
``smp_rst_n``          in   1     async  ``smp`` reset, active low
``fe_valid``           in   1     smp    sample word valid
``fe_i``, ``fe_q``     in   36    smp    six 6-bit samples, lane j in bits 6j+5:6j
``fr_delim``           in   1     smp    delimiter event, one cycle
``fr_time``            out  40    smp    system time of the current word (``smp`` copy)
``fr_rmarker``         out  1     smp    transmit RMARKER strobe, one cycle
``fr_chip``            out  3     smp    chip of the strobe's cycle that holds the RMARKER
``sys_clk``            in   1            MAC clock, 50 MHz, may stop at any phase
``sys_rst_n``          in   1     async  ``sys`` reset, active low
``cfg_valid``          in   1     sys    configuration word valid
``cfg_data``           in   32    sys    configuration word
``cfg_ready``          out  1     sys    configuration word accepted when high with ``cfg_valid``
``res_valid``          out  1     sys    result word valid
``res_data``           out  32    sys    result word
``res_ready``          in   1     sys    result word taken when high with ``res_valid``
``ref_clk``            in   1            crystal clock, 38.4 MHz, always on
``por_n``              in   1     async  power-on reset of the ``ref`` domain, active low
``pm_lock``            in   1     async  synthesizer lock
``pm_stop_req``        in   1     async  request to stop ``smp``
``pm_stop_ack``        out  1     ref    ``smp`` is stopped on request
``test_clk``           in   1            scan shift clock, 25 MHz
``test_mode``          in   1     none   selects ``test_clk`` for every register and holds resets inactive
``scan_en``            in   1     test   scan shift enable
``scan_in``            in   16    test   scan chain inputs
``scan_out``           out  16    test   scan chain outputs
=====================  ===  ====  =====  =====================================

The streams follow the usual valid and ready rule: a word moves in a cycle where
both are high, ``cfg_valid`` and ``res_valid`` may not fall before their word
has moved, and ``res_data`` holds while ``res_valid`` waits.
``pm_lock`` and ``pm_stop_req`` are synchronized in the ``ref`` domain and may
change at any time. A pulse that no ``ref`` edge samples may go unseen. In
functional mode ``test_mode`` and ``scan_en`` are low.
In functional mode each ``scan_out[k]`` shows the last register of chain k and
carries no function. From release 1.1 that register has an asynchronous reset,
so ``scan_out`` is known from reset on. In release 1.0, 14 of the 16 chains end
on a register without a reset, whose value is unknown in a four-state
simulation until it is first written. The chain order of release 1.1 differs
from that of 1.0, so scan patterns are generated for each release.

Configuration packets
---------------------

A packet is a header word and N payload words. The header holds the opcode in
bits 31:24, N in bits 23:16 and an argument in bits 15:0.

======  ======  ====  ====================================================================
Opcode  Name    N     Payload and action
======  ======  ====  ====================================================================
0x01    WRITE   1-16  writes N registers from the address in bits 7:0 upwards
0x02    ARM     2     start time T_start: bits 31:0, then bits 39:32 in bits 7:0
0x03    TX      2     transmit time T_tx, in the same form
0x04    STATUS  0     asks for a status result
0x05    CODE    8     preamble code, chip k in bits 2(k mod 16)+1:2(k mod 16) of word k/16
======  ======  ====  ====================================================================

A chip is coded 01 for +1, 11 for -1 and 00 or 10 for 0. Bits 31:30 of the last
CODE word are not used. Every other bit that these tables give no use is
ignored: the argument of STATUS, ARM, TX and CODE, bits 15:8 of the WRITE
argument, bits 31:8 of the second time word, and register bits above the
register's width. WRITE addresses count on past 0xFF without wrapping. A
packet with an unknown opcode, or with an N that its opcode does not allow, is
read to its end, dropped and counted in ``ERR``.

Commands are executed in the order of their packets. A command with nothing
ahead of it and nothing to wait for is executed within 6 ``smp`` cycles of the
``sys`` edge that accepts its last word. A STATUS is executed only when the
result FIFO has room for its whole result, so while results are not taken it
waits, and every command behind it waits with it. An ARM or TX behind it can
therefore start late or be reported late.

ARM and TX wait until the ``smp`` copy of system time is valid after a reset or
restart. Time valid (STATUS state bit 4) is low during and after an ``smp``
core reset until the ``smp`` copy has been loaded from the ``ref`` copy, and
after every restart until the reload (Stops and restarts). A STATUS result
formed while it is low shows it low. ARM and TX wait in ``config_regs`` while
it is low, and so does every command behind them in the configuration FIFO, a
STATUS included.

T_start and T_tx are ordered against system time modulo 2^40 (the half-range
rule of the specification, Time order): a time up to 2^39 - 1 steps (8.6 s)
ahead of system time is in the future and one up to 2^39 - 1 steps behind has
passed, on either side of the wrap of system time every 17.2 s. A start time
exactly 2^39 away is waited for, and a transmit time whose rounded T_r lies
exactly 2^39 after the stamp at which the TX takes effect has passed. T_start
and T_tx must therefore lie within 8.6 s of system time when they take effect.
Release 1.4 and earlier took them as unsigned numbers, so an ARM with T_start
= 0 started at once at any time. From release 1.5 it starts at once only while
system time lies below 2^39, and otherwise waits up to 8.6 s; MAC software that
arms with a past time must give one less than 8.6 s old.

Registers
---------

Every register reads as written through the STATUS result only where stated.
Reset values apply after ``smp_rst_n`` alone or with ``por_n``. The code resets
to all chips 0. A loss of lock does not reset them.

=======  =================  ====  =====  ==============================================================
Address  Name               Bits  Reset  Use
=======  =================  ====  =====  ==============================================================
0x00     ``CTRL``           1:0   0      bit 0 ``CARRIER_EN``, bit 1 ``CODE_EN``
0x01     ``CODE_PHASE``     8:0   0      tracked code phase, 0 to 507 (larger values use value mod 508)
0x02     ``KP_SHIFT``       4:0   8      carrier loop proportional shift
0x03     ``KI_SHIFT``       4:0   16     carrier loop integral shift
0x04     ``DLL_THRESHOLD``  15:0  4096   code loop slip threshold
0x05     ``TAP_SHIFT``      3:0   4      tap scaling shift
0x06     ``FP_FRACTION``    7:0   64     first-path threshold in 1/256 of the peak
0x07     ``ANTENNA_DELAY``  15:0  0      antenna delay in 1/128 chip
0x08     ``NCO_FREQ``       23:0  0      NCO frequency loaded at the start of a reception
=======  =================  ====  =====  ==============================================================

A write to another address is dropped and counted in ``ERR``. Every register
and the code are copied into the working set of a reception at its word 0, so a
write during a reception acts from the next ARM on. A TX takes
``ANTENNA_DELAY`` as it stands when the TX command is executed.

Result packets
--------------

Every result starts with a header: type in bits 31:24, N in bits 23:16, status
flags in bits 15:8 and a sequence number in bits 7:0. The sequence number counts
results of every type from 0 after a reset of ``smp`` and wraps at 256.

Receive result, type 0x81, N = 7:

====  ==========================================================================
Word  Content
====  ==========================================================================
1     RX RMARKER bits 31:0
2     first path fp in bits 31:16, RX RMARKER bits 39:32 in bits 7:0
3     first-path tap f in bits 31:24, peak tap in bits 23:16, frac in bits 14:8
4     peak magnitude in bits 16:0
5     carrier integrator ``f(t_d - 1)``, sign-extended to 32 bits
6     slip count ``s(t_d)`` in bits 31:16, symbols accumulated in bits 15:0
7     stamp of word 0, bits 31:0
====  ==========================================================================

Symbols accumulated is ``min(6 t_d, 130048) div 508``. The receive status flags
are: bit 0 fewer than three symbols accumulated, bit 1 the reception failed on a
loss of lock, bit 2 the 256-symbol limit was reached (6 t_d >= 130048), bit 3 the start waited for a
bank clear. A failed result has every word but the header at 0.

Transmit result, type 0x82, N = 2: word 1 TX RMARKER bits 31:0, word 2 bits 39:32
in bits 7:0. Status bit 0 marks a late transmit, which gave no strobe. Status
bit 1 marks a transmit failed on a loss of lock, with words 1 and 2 at 0.

Status result, type 0x83, N = 3: word 1 holds ``LOST_CFG`` in bits 7:0,
``LOST_RES`` in bits 15:8 and ``ERR`` in bits 23:16; word 2 holds the state in
bits 4:0 (bit 0 reception open, that is word 0 taken and no delimiter yet, bit 1
bank clear, bit 2 window pass, bit 3 transmit pending, bit 4 time valid); word
3 is the ``smp`` system time, bits 31:0, when the result was formed. The
counters saturate at 255 and are cleared by their domain's reset.

A status result holds ``ERR`` and the state as they stand in the cycle in which
it is formed, whose stamp T_s is word 3. A packet error counts before every
STATUS that follows its packet. A stray delimiter counts in ``ERR`` from the
cycle two stamps after the word that carries it, because the word is captured in
the input register, compared with the open reception in the next cycle and
counted at the edge after that. A stray delimiter on the word with stamp T_d is
therefore in a status result with T_s >= T_d + 1536, and otherwise in the next
one. ``LOST_CFG`` and ``LOST_RES`` are counted by the ``sys`` side, and a status
result carries the values that stand when its header leaves on ``res_``.

Results leave in the order in which they were formed. A receive result is
formed when ``first_path`` hands it over to be written, which waits for room in
the result FIFO, so a transmit result formed while ``first_path`` holds one
leaves first. A transmit result is formed in the cycle of its strobe (or
when found late), a failed result at the restart, ahead of every result formed
after it, and a status result when its command is executed.

Where requests meet
-------------------

- A WRITE during a reception changes the register but not the working set of
  that reception.
- A second ARM while the first still waits for its start time replaces it.
- An ARM while a reception is open, before its delimiter, abandons that
  reception. It ends without a window pass and without a result, and it is
  counted in ``ERR``. This is how the MAC leaves a reception whose delimiter
  never came.
- An ARM after the delimiter, while the window pass or ``first_path`` is busy,
  is held in the FIFO until the pass has ended and started the bank clear. It
  then waits for the clear.
- While four failed receive results wait for room, an ARM is held in the FIFO
  until one of them has been written.
- An ARM whose start time falls in a bank clear starts at the first valid word
  after the clear that is at or after T_start, and sets status bit 3.
- An ARM that finds the banks used with no window pass pending, because a
  reception was abandoned or cut by a loss of lock, first clears them (254
  cycles). The new reception therefore never adds to an old one's sums.
- A delimiter while no reception is open, or during a window pass or clear, is
  dropped and counted in ``ERR``.
- A late slip revisits one bank and address in consecutive cycles. The second
  access adds to the first sum, through the bypass, so both samples count.
- The tap buffer is written by the window pass and read by ``first_path`` only
  after the pass has ended, so they never meet. The next window pass waits until
  ``first_path`` has handed over its result.
- While the result FIFO cannot take a whole receive result, ``first_path`` holds
  its result and the next window pass waits. The sample path never waits.
- A TX whose T_r is not later than the stamp of the third word after it
  reaches ``timestamp`` is reported late (specification, Transmit RMARKER). A
  second TX while one is pending waits for the first strobe, or for the word in
  which the first is found late, and is taken 4 ``smp`` cycles after it, so its
  T_e is the stamp of that word plus 7 words, whatever the room in the result
  FIFO. Two transmit results, failed ones included, may wait for room. A
  further TX waits until the first of them has been written, so it can then be
  reported late. Status bit 3 (transmit pending) reads 1 from the execution of
  a TX until its result has been written, through the strobe and any wait for
  room.
- A load of system time while a TX waits forms its distance again from the new
  time, so a TX whose T_r the load passed over is reported late. An ARM that
  waits compares every word's stamp, so after a load it starts on the first
  valid word at or after T_start.
- An ARM or TX that arrives while ``smp`` is stopped, or in the cycles after a
  restart before the reload, waits until time valid is high again and is then
  compared with the reloaded time: a start or transmit time that passed during
  the stop, by less than 8.6 s, starts the reception at once or is reported
  late.
- While the configuration FIFO is full, ``cfg_ready`` is low.

Stops and restarts
------------------

``smp`` stops only on request or on a loss of lock. On ``pm_stop_req`` the
``ref`` controller lowers the run request, the stop gate closes on a low phase,
the stopped state returns through a synchronizer, the gate's enable flops are
cleared and ``pm_stop_ack`` rises. The synthesizer may then stop and relock.
Once ``pm_stop_req`` is low and ``pm_lock`` is high, the controller waits 16
``ref`` cycles, releases the clear, raises the run request, and lowers
``pm_stop_ack`` when ``smp`` runs. The first ``smp`` edge at the registers comes
within 64 ``ref`` cycles of the later of ``pm_lock`` rising and ``pm_stop_req``
falling.

A stop request that comes while a restart is under way, before ``smp`` has
reached the registers, ends the restart and is acknowledged as a stop, so that a
clock that never arrives can still be stopped.

All ``smp`` state holds through a stop. After each restart the ``smp`` copy of
system time is loaded again from the ``ref`` copy, so ``fr_time`` jumps by the
length of the stop. Time valid reads low from the first ``smp`` edge after
every restart until the reload, so no command is executed on the time that held
through the stop. A STATUS taken at that edge carries the last stamp before the
stop as T_s and shows it low. A stop waits for a load already under way, and a
load not yet begun is made after the next restart, with the ``ref`` time of
that moment. The MAC must not stop ``smp`` while an ARM or TX waits for its
time or a reception is open. An ARM or TX that still waits when ``smp`` stops is
compared with the held time until the reload, about 15 ``smp`` cycles after the
restart, so it can start or strobe on that time; the reload then forms a
waiting TX again. A reception open across a stop loses the samples of the
stop, and its RMARKER is not meaningful.

On a loss of lock while ``smp`` runs, the controller lowers the run request
first, so that the gate closes through its synchronizer, and asserts the clear
when the stopped state returns, or after 8 ``ref`` cycles if ``smp`` has died.
The synthesizer must give no runt pulse on ``smp_clk`` for 12 ``ref`` cycles
after ``pm_lock`` falls, which covers the wait for the stopped state and the
clear. In that time no high or low phase may be shorter than the nominal half
period less 5%. The clock gate's own assertion checks this in simulation. The ``smp`` core is held in reset until the restart. Registers, the code and the
open-exchange state are kept. The ``smp`` side of the result FIFO and the result
sequence number belong to the core, so results that ``sys`` has not yet taken
from the FIFO are dropped and counted in ``LOST_RES``, and the sequence number
starts again at 0 after the restart. After the restart a reception from its word
0 until its result is written (its window pass and a result that ``first_path``
holds included), and a TX from its execution until its result is written, end
with a failed result of their type, each reception and each TX with its own.
The failed results of one restart are formed receive results first, then
transmit results. An ARM that still waits for its start time is kept and starts after the restart. ``pm_stop_ack`` answers requested stops
only. A stop request that meets a loss of lock, before or after it, is
acknowledged once ``smp`` is stopped, and ``smp`` stays stopped while
``pm_stop_req`` is high.

``sys`` may stop at any phase. Every transfer between ``sys`` and ``smp``
crosses a FIFO with Gray pointers, and a stopped side holds its pointer, so no
word is lost or repeated.

Resets
------

Each domain has its own reset, asserted asynchronously and released on its own
clock after two edges. ``smp`` and ``sys`` leave reset only after ``ref`` has.
In shift mode ``test_mode`` holds every internal reset inactive.

=============  ==================================================================
Reset          Effect
=============  ==================================================================
``por_n``      everything; ``smp`` and ``sys`` stay in reset until ``ref`` is out
``smp_rst_n``  ``smp`` core, registers, code, counters of the ``smp`` side; the
               ``smp`` sides of both FIFOs; a bank clear follows the release
``sys_rst_n``  ``packet_rx``, ``packet_tx`` and their counters; the ``sys`` sides
               of both FIFOs
=============  ==================================================================

A reset of one side closes both FIFOs between ``sys`` and ``smp``. The side in
reset holds its pointer and raises a closing flag at once. The other side learns
of it through a synchronizer, stops transfers, counts what it drops, and
acknowledges. Only then does the side in reset clear its pointer, on its own
clock, and report it cleared. The other side clears its own pointer when that
report has passed its synchronizer, which is after the cleared pointer has. A
FIFO opens again when both sides are out of reset and have cleared, so the two
Gray pointers leave zero together and no side ever sees a pointer change that a
transfer did not make.

Each FIFO word carries a first-word flag. A reader discards words up to the next
first word, so a cut packet is never executed or sent in part. A reader takes a
word only after the synchronized write pointer has shown it for two more of its
own cycles, in which it did not see the writer's closing flag, which the
writer's reset raises at once. A word written as the writer's reset asserts, or
in the writer's cycle before, is therefore never read. It is dropped with its
packet, which is counted unless the reset met the write of its first word. ``packet_tx``
begins a result on ``res_`` only when it holds all of it, so a reset of ``smp``
never cuts a packet that has started on ``res_``. No port accepts a transfer
while the logic of its own domain behind it is in reset: ``cfg_ready`` is low
while the ``sys`` side of the configuration FIFO is in reset or closed, and
``res_valid`` is low while ``packet_tx`` is in reset. The ``sys`` side learns of
an ``smp`` reset through its synchronizer, so ``cfg_ready`` falls within 3
``sys`` edges after ``smp_rst_n`` (4 if it falls just after an edge). Words
taken in that time enter the FIFO, are never executed, and are counted with the
packets that the closing FIFO drops. After a ``sys`` reset ``packet_rx`` takes
the next word on ``cfg_`` as a header, so the MAC starts again with a whole
packet.

Lost packets are counted by the ``sys`` side, for resets of ``smp``; a reset of
``sys`` clears the counters and is not counted. ``LOST_CFG`` counts
configuration packets that ``packet_rx`` had passed on, or was passing on, when
the FIFO closed: first words still in the FIFO, and one packet cut in
mid-packet, whose remaining words it then accepts from the MAC and drops. A packet read by ``smp`` within three ``sys`` cycles
of the reset may be counted too. ``LOST_RES`` counts result packets dropped by
``packet_tx``: those it held in part when the FIFO closed and those discarded
after it. The first word on a port after a reset ends is accepted normally.
