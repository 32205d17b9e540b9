Gangkhar-PTU specification
==========================

Gangkhar-PTU tracks the 64 MHz PRF, length-127 preamble of an IEEE 802.15.4z HRP
receiver, accumulates it into a channel estimate, finds the first path and stamps
the receive and transmit RMARKERs in 40-bit system time. It is one flat block,
``ptu``, in sky130hd with seven ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. This
document is the plan: function, arithmetic, timing of every unit, floorplan and
clocking. What is visible at the ports is specified in the interface notes.

We cite IEEE Std 802.15.4z-2020, *Amendment 1: Enhanced Ultra Wideband (UWB)
Physical Layers (PHYs) and Associated Ranging Techniques*, clause 15.2.6
(preamble codes and spreading), for the ternary codes. The block does not hold
a code table. The MAC loads the code of the channel in use, so that any length-127
code of that clause can be tracked.

Time base
---------

One chip is one sample, 2.0032 ns. Six samples arrive in each 12.019 ns ``smp``
cycle. System time counts in 1/128 of a chip (15.65 ps), so it advances by 768
in each ``smp`` cycle and by 1664 in each ``ref`` cycle.

A preamble symbol is 127 code chips spread by 4, which is 508 samples or 84 2/3
cycles. Three symbols make 254 cycles, and we call those 1524 samples a frame.

Two copies of system time are kept. The ``ref`` copy runs always. The ``smp``
copy is loaded from it through a request and acknowledge crossing after every
release of the ``smp`` reset and after every restart of ``smp``. The load adds
the crossing's nominal latency of 4 ``smp`` cycles (3072), so the two copies
agree to within 768 steps. The ``smp`` copy is shown on ``fr_time``.

Sample stamps
~~~~~~~~~~~~~

Let edge k be the rising ``smp`` edge that captures a sample word on ``fe_``.
The register behind ``fr_time`` is updated at the same edge, and from edge k to
edge k+1 ``fr_time`` shows the stamp T(k) of that word's lane 0. Lane j of the
word is at time T(k) + 128 j. Every time in this document is such a stamp.

Time order
~~~~~~~~~~

System time is 40 bits wide and wraps every 2^40 steps, 17.2 s, so a device in
service crosses the wrap several times a minute. Two times A and B are ordered
by the half-range rule: with ``d = (A - B) mod 2^40``, A is later than B when
``1 <= d <= 2^39 - 1``, A equals B when d = 0, and A is earlier than B when
``2^39 + 1 <= d <= 2^40 - 1``. A time up to 8.6 s ahead is therefore in the
future and one up to 8.6 s behind is in the past, on either side of the wrap.
At d = 2^39 exactly the two readings meet, and each command below states which
it takes: a reception start exactly 2^39 away is still waited for, and a
transmit time exactly 2^39 away has passed. Every "later", "at or after" and
"not later" between times in this document follows this rule. Release 1.4 and
earlier compared T(k) with T_start and T_r with the stamp as unsigned 40-bit
numbers and so got the order wrong across the wrap (release 1.5 corrects it).

Arithmetic conventions
~~~~~~~~~~~~~~~~~~~~~~

Numbers are two's complement unless called unsigned. ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity. ``mod`` always gives a
non-negative result. Sums wrap at their stated width; no sum below saturates
unless this says so.

Sample path
-----------

Samples
~~~~~~~

``fe_i[6j+5:6j]`` and ``fe_q[6j+5:6j]`` hold lane j (j = 0 to 5) as 6-bit
signed numbers. Lane 0 is the earliest sample. A word counts only when
``fe_valid`` is high. Counters of the sample path (NCO, sample count, symbol
position, slips) advance only on valid words. ``fe_valid`` must stay high from
the start of accumulation up to and including the word that carries the
delimiter, because a gap shifts the receive RMARKER by the gap's length.

Reception
~~~~~~~~~

A reception starts with the ARM command, which gives a start time T_start. The
first word at or after T_start, that is with ``(T(k) - T_start) mod 2^40 <
2^39``, and with ``fe_valid`` high is word 0 of the reception, and cycle index t counts valid words from it. At word 0 the
configuration registers are copied into the working set of the reception, the
NCO is loaded, the slip count s is set to 0 and both loops are cleared.

The delimiter ends the reception. ``fr_delim`` is captured at an edge like the
samples. If it is high at the edge that captures word t_d, words t < t_d are
processed and word t_d and later are not. A delimiter on word 0 ends a
reception of no words, whose f(t_d - 1) is ``NCO_FREQ``. A delimiter while no
reception is open is ignored and counted (``ERR`` register).

Words from t = 21675 on are not accumulated. The limit is kept in whole words,
so the last accumulated word holds samples 130044 to 130049, two beyond 256
symbols. The loops keep tracking until the delimiter.

Carrier NCO and derotator
~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO holds a 24-bit unsigned phase phi (2^24 is one turn) and a 24-bit signed
frequency f in 2^-24 turn per sample. For word t, lane j has the phase
``phi(t) + j f(t)`` mod 2^24. Between words, ``phi(t+1) = phi(t) + 6 f(t)`` and
``f(t+1) = f(t)``, except where a loop update applies (below). At word 0,
``phi(0) = 0`` and ``f(0) = NCO_FREQ``.

The lookup index of a lane is ``((phase + 2^16) >> 17) mod 128``. The tables are

- ``cos_table[i] = floor(63 cos(2 pi i / 128) + 0.5)``
- ``sin_table[i] = floor(63 sin(2 pi i / 128) + 0.5)``

For a sample (x_i, x_q) with c = cos_table and s = sin_table of its index, the
derotated sample is

- ``y_i = (x_i c + x_q s + 16) >>> 5``
- ``y_q = (x_q c - x_i s + 16) >>> 5``

Products are at most 2016 in magnitude and the sums at most 4032, so y_i and
y_q lie within -126 to 126 and are carried as 8-bit numbers.

Frame position and slips
~~~~~~~~~~~~~~~~~~~~~~~~

Sample n = 6t + j has the frame position ``p = (n - s(t)) mod 1524``, where s(t)
is the slip count in force for word t. Its symbol position is ``q = p mod 508``.
A late slip adds one to s, so the next word repeats one position. An early slip
subtracts one, so one position is skipped.

Code correlators
~~~~~~~~~~~~~~~~

The MAC loads the ternary code c(0) to c(126), each -1, 0 or +1, and the
tracked code phase ``CODE_PHASE`` (0 to 507), which is the symbol position of
the strongest path found by acquisition. For a sample at symbol position q let
``d = (q - CODE_PHASE) mod 508``. The sample adds ``c(d/4) y`` to the prompt sum
P when d mod 4 = 0. With ``d_e = (d + 1) mod 508`` it adds ``c(d_e/4) y`` to the
early sum E when d_e mod 4 = 0, and with ``d_l = (d - 1) mod 508`` it adds
``c(d_l/4) y`` to the late sum L when d_l mod 4 = 0. Each sum is complex,
with 16-bit I and Q.

A symbol ends with the sample at q = 507. Its sums are handed to the loops and
cleared, and the sample at q = 0 starts the next symbol's sums. Sums of a
symbol that the reception did not see from q = 0 count all the same.

Carrier loop
~~~~~~~~~~~~

The phase detector is a CORDIC in vectoring mode on P, in units of 1/1024 turn.

1. ``x = P_i >>> 4``, ``y = P_q >>> 4`` (12 bits). If x < 0, then
   ``x = -x``, ``y = -y`` and ``a = 512``; else ``a = 0``. x and y are kept in 14
   bits and a in 10 bits, wrapping.
2. For i = 0 to 7, with ``w = {128, 76, 40, 20, 10, 5, 3, 1}``: if y >= 0,
   ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``a' = a + w[i]``; else
   ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``a' = a - w[i]``.
3. The phase error e is a, taken as a signed 10-bit number (-512 to 511).

When ``CTRL.CARRIER_EN`` is set, the update is ``dP = (e << 14) >>> KP_SHIFT``
and ``dF = (e << 14) >>> KI_SHIFT``, both in 24 bits. Otherwise both are 0.

Code loop
~~~~~~~~~

The magnitude of a complex sum is ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 17
bits unsigned. The detector is ``D = |E| - |L|``. A 24-bit accumulator A adds D
at each symbol. When ``CTRL.CODE_EN`` is set and ``A + D >= DLL_THRESHOLD``, the
update is an early slip and A becomes 0. When ``A + D <= -DLL_THRESHOLD``, it is
a late slip and A becomes 0. Otherwise A becomes ``A + D``. When ``CODE_EN`` is
clear, A stays 0 and no slip is made. ``DLL_THRESHOLD`` of 0 counts as 1.

Loop update timing
~~~~~~~~~~~~~~~~~~

Let word t_e hold the sample at q = 507 of a symbol. Its updates take effect at
word ``t_u = t_e + 9``:

- ``f(t_u) = f(t_u - 1) + dF``
- ``phi(t_u) = phi(t_u - 1) + 6 f(t_u - 1) + dP``
- ``s(t_u) = s(t_u - 1) - 1`` for an early slip, ``+ 1`` for a late slip

Nine is the loop update latency in edges from the edge that captures the
symbol's last sample to the edge from which the corrected phase and bin pointer
act, within the 11 that the requirement allows. Because a symbol lasts 84 or 85
words, no two updates overlap.

The loops run from word 0 until the delimiter. An update whose t_u lies at or
after t_d is dropped.

Accumulator banks
-----------------

The six banks hold 254 words each (addresses 0 to 253). Bank b, address a, holds
the bin copy at frame position ``p = 6a + b``. A word holds I in bits 15:0 and Q
in bits 31:16, each a 16-bit number that wraps.

For each word t with 0 <= t < min(t_d, 21675) and each lane j, the bank at
position p = (6t + j - s(t)) mod 1524 adds y:
``bank[p mod 6][p div 6] += (y_i, y_q)``. A late slip thus adds two samples to
one position, and an early slip leaves one position without a sample of that
frame.

Because 1524 is a multiple of 6, lane j of every word goes to bank
``(j - s) mod 6``. With ``r = s mod 6``, lanes j >= r use address A and lanes
j < r use address A - 1 (mod 254), where A is the address of lane r. The bank
writer is a 6:6 rotator by r with that address rule.

Pipeline
~~~~~~~~

Port 1 reads and port 0 writes in every cycle. Read data is valid after the
falling edge, so it is registered at the next rising edge, added in the
following cycle and written in the cycle after. A late slip makes one bank and
address due again one cycle later, before its write has landed, so a bypass
from the write stage to the add stage takes the newer sum. The bank writer's
bypass compares bank and address and never stalls.

Clear
~~~~~

The banks are cleared through port 0, 254 cycles with all six banks written
with zero at one address a cycle:

- after every release of the ``smp`` core reset,
- after every window pass,
- at an ARM that finds the banks used (written since their last clear) and no
  window pass pending, which covers a reception that never got a delimiter.

An ARM whose start time falls during a clear starts at the first valid word
after the clear that is at or after T_start. The bank clear and its state are shown in
``STATUS``.

Window correlator
-----------------

After the delimiter, once the bank pipeline has drained, the window correlator
forms 96 complex taps around the tracked code phase. Bin b (0 to 507) is the sum
of its three copies, ``bin(b) = copy(b) + copy(b + 508) + copy(b + 1016)``,
18 bits each for I and Q. With ``t0 = (CODE_PHASE - 48) mod 508``, tap t (0 to
95) is

``tap(t) = sum over k = 0..126 of c(k) bin((t0 + t + 4k) mod 508)``

in 25 bits for I and Q, scaled to ``sat16(tap >>> TAP_SHIFT)``, which saturates
to -32768 to 32767. Tap t is written into the tap buffer at address t, I in bits
15:0 and Q in 31:16.

L lag accumulators (a parameter, L = 12) each hold I or Q of one tap, so a batch
forms L/2 taps in 127 steps and 96 taps take 192/L batches. In step k of a
batch, the accumulators of taps t..t+L/2-1 need bins t0+t+4k to t0+t+4k+L/2-1.
The window of L/2 bins moves by four bins per step. Four new bins are twelve
copies, and since 508 mod 6 is 4 they always fall as exactly two per bank, so
port 0 and port 1 of every bank are both read in each cycle.

The peak is tracked as taps are written. The magnitude of a tap is
``|I| + |Q|`` (17 bits). The peak is the first tap with the greatest magnitude.

First path
----------

With the peak tap p_k and magnitude M, the threshold is
``H = (M * FP_FRACTION) >> 8``. ``first_path`` reads two taps a cycle from tap 0
to the peak and takes the earliest tap f with magnitude m(f) >= H. If f = 0 the
fraction is 0. Otherwise ``frac = floor(128 (m(f) - H) / (m(f) - m(f-1)))``,
which lies in 0 to 127 because m(f-1) < H <= m(f). The first path lies at
``fp = ((t0 + f) 128 - frac) mod 65024``, in 1/128 chip within the symbol.

Timestamps
----------

Receive RMARKER
~~~~~~~~~~~~~~~

With T_d the stamp of word t_d and ``q_d = (6 t_d - s(t_d)) mod 508``, where
``s(t_d) = s(t_d - 1)`` because updates at or after t_d are dropped,

``rx_raw = T_d - ((128 q_d - fp) mod 65024)``

is the last time at or before the delimiter at which the first path crossed
symbol position fp/128. The reported RMARKER is ``rx_raw - ANTENNA_DELAY``, in
40 bits, wrapping.

Transmit RMARKER
~~~~~~~~~~~~~~~~

The TX command gives a time T_tx, rounded to the chip grid as
``T_r = (T_tx + 64) & ~127``. In the word whose stamp satisfies
``T(k) <= T_r < T(k) + 768``, ``fr_rmarker`` is high for that one cycle and
``fr_chip = (T_r - T(k)) / 128``. The reported TX RMARKER is
``T_r + ANTENNA_DELAY``. A TX whose T_r is not later than the stamp T_e at which
the command takes effect, that is with ``(T_r - T_e) mod 2^40`` equal to 0 or at
least 2^39, is reported late and gives no strobe. T_e is the stamp of the third
word after the word in which ``timestamp`` takes the request from
``config_regs`` (``tx_valid`` high). Stamps and T_r lie on the grid of 128
steps, so T_r = T_e is late and T_r = T_e + 128 is strobed in the word of
T_e. T_r is rounded modulo 2^40, so every T_tx from T_e + 2^39 - 64 to T_e +
2^39 + 63 is late.

Clock offset
~~~~~~~~~~~~

The receive result reports ``f(t_d - 1)``, the carrier integrator, in 2^-24 turn per sample. The MAC converts it to a clock offset for
double-sided two-way ranging.

Units
-----

=====================  =====  ===================================================
Unit                   Clock  Job
=====================  =====  ===================================================
``fe_capture``         smp    input registers of ``fe_`` and ``fr_delim``, reception sequencing (word 0, t, t_d)
``derotator``          smp    carrier NCO, six sine and cosine lookups, six complex multiplies
``code_correlator``    smp    code chips, early, prompt and late sums over a symbol
``carrier_loop``       smp    CORDIC phase detector, PI update of the NCO
``code_loop``          smp    early-minus-late detector, accumulator, slip count
``bank_writer``        smp    6:6 rotator, six read-modify-write pipelines with bypass, bank clear, bank port muxes
``window_correlator``  smp    L lag accumulators, 96 taps into the tap buffer, peak
``first_path``         smp    leading-edge search and interpolation
``timestamp``          smp    ``smp`` copy of system time, start and transmit compares, RMARKERs, result assembly
``config_regs``        smp    command decode, registers, working set, status
``packet_rx``          sys    configuration packet parser, ``sys`` side of the configuration FIFO
``packet_tx``          sys    result formatter, ``sys`` side of the result FIFO
``clock_control``      ref    ``smp`` stop and restart, stop gate and its cleared enable
``reset_control``      ref    reset order and the per-domain reset synchronizers
``ref_time``           ref    ``ref`` copy of system time and its load into ``smp``
=====================  =====  ===================================================

Wrappers hold every SRAM (``sram_256x32``), clock gate (``clock_gate``),
synchronizer (``sync_2ff``), reset synchronizer (``reset_sync``), clock
multiplexer (``clock_mux``) and FIFO (``async_fifo``).

Signals between units
~~~~~~~~~~~~~~~~~~~~~

These are the boundaries between units that are built apart. Signals inside a
group of units are their author's choice.

Sample path to ``bank_writer`` (``fe_capture`` to ``code_loop`` form one group):

=====================  ====  ====================================================
Signal                 Bits  Meaning
=====================  ====  ====================================================
``acc_valid``          1     this word is accumulated (0 <= t < min(t_d, 21675))
``acc_pos``            11    frame position of lane 0, ``(6t - s(t)) mod 1524``
``acc_i``, ``acc_q``   48    derotated lanes, lane j in bits 8j+7:8j
``rx_end``             1     one-cycle pulse after the last accumulated word of a reception
=====================  ====  ====================================================

``rx_end`` comes at least one cycle after the last ``acc_valid`` of the
reception. The sample path also reports to ``timestamp`` with ``rx_end``:
``rx_stamp_start`` (40, stamp of word 0), ``rx_stamp_delim`` (40, T_d),
``rx_q_delim`` (9, q_d), ``rx_slips`` (16, s(t_d)), ``rx_freq`` (24,
f(t_d - 1)), ``rx_samples`` (18, min(6 t_d, 130048)) and ``rx_waited`` (1, the
start waited for a bank clear).

``timestamp`` gives the sample path ``word_stamp`` (40), the stamp of the word
in the input register, valid in the same cycle as that word. ``config_regs``
gives ``arm_valid`` (1, held until taken), ``arm_time`` (40) and receives
``arm_taken`` (1, the cycle of word 0). ``config_regs`` copies the registers
into the working set in the cycle after ``arm_taken``, and the sample path and
the banks read the working set only from then on: ``work_code`` (254, chip k in
bits 2k+1:2k), ``work_code_phase`` (9), ``work_kp_shift`` (5),
``work_ki_shift`` (5), ``work_dll_threshold`` (16), ``work_nco_freq`` (24),
``work_carrier_en``, ``work_code_en``, ``work_tap_shift`` (4),
``work_fp_fraction`` (8) and ``work_antenna_delay`` (16). The sample path takes
word 0 only while ``bank_idle`` is high.

``config_regs`` pulses ``arm_new`` (1) when ``arm_time`` takes a new ARM. The
sample path gives ``rx_open`` (1, word 0 taken and no delimiter yet) and
``rx_busy`` (1, word 0 taken and the reception not yet ended). An ``arm_new``
while ``rx_open`` is high abandons the reception. The sample path then stays
busy for 16 more cycles, so that the last sums and loop updates land, and ends
the reception without ``rx_end``.

``bank_writer`` gives ``bank_idle`` (1): no clear, no window pass pending or
running, and no used banks. A result held by ``first_path`` does not lower it, so
the next reception can start and accumulate. Its window pass then waits until
the held result has been handed over. It receives ``arm_valid`` gated by ``rx_busy`` (an ARM that waits while
no reception is busy) to start the clear of used banks. The
window correlator and ``first_path`` hand their result to ``timestamp`` by
``fp_valid`` and ``fp_ready``, with ``fp_pos`` (16), ``fp_tap`` (7),
``fp_frac`` (7), ``peak_tap`` (7) and ``peak_mag`` (17).

``timestamp`` forms the receive, transmit and status results and writes them,
word by word with the first-word flag, into the ``smp`` side of the result FIFO.
``config_regs`` asks for a status result with the counters and state that it
holds. ``reset_control`` gives the ``smp`` units two resets: ``smp_cfg_rst_n``
for ``config_regs`` and the counters, from ``smp_rst_n`` and the ``ref`` order,
and ``smp_core_rst_n`` for everything else, which a loss of lock asserts as
well.

Floorplan
---------

The core is a rectangle twice as wide as it is tall. It was sized from the
synthesis at RTL freeze so that standard cells and the seven SRAMs fill 46% of it
(the formula and the frozen numbers are under Budgets), and it no longer follows
the netlist. The core is 2,714.46 by 1,357.28 um. Coordinates below are in um from the south-west
corner of the core, where ``smp_clk`` enters, with W and H for the core's width
and height.

Samples flow from west to east:

- West band, from x = 0 to the first SRAM column (about 610 um wide). Input
  capture beside the ``fe_`` pins, derotator, code correlators and both loops.
  The ``smp`` copy of system time and the ``fr_`` registers lie along the north
  edge between x = 100 and 500. The ``ref`` domain lies along the south edge
  between x = 50 and 500, beside its pins and the ``smp`` clock root.
- Bank array, three columns at a 540 um pitch with banks 0 to 2 in the south
  row and banks 3 to 5 in the north row.
- Spine, the band between the two rows (H - 875, about 520 um). Bank pipelines,
  rotator and window correlator.
- Tap buffer in a fourth slot of the south row, 80 um from the east edge, with
  ``first_path`` north of it.
- North-east corner, east of bank 5 and north of the spine. The ``sys`` domain,
  beside its pins on the east edge.

SRAM placement
~~~~~~~~~~~~~~

The SRAMs are placed first and anchored to the east edge, so a change of the
outline changes only the width of the west band. Slot k (0 to 3) has its west
edge at ``x = W - 559.78 - 540 (3 - k)``, which is 535, 1,075, 1,615 and 2,155 in
the frozen core (on the 0.46 um site), so neighbouring SRAMs are about 60 um apart. The south row sits 40 um
above the core edge and the north row 40 um below it. Each top edge is then
moved by less than 7 um so that the upper pins fall on free routing tracks.

================  =====  ====  ===========  ===============================
Instance          Row    Slot  Orientation  Clock pins from the root (um),
                                            port 0 and port 1
================  =====  ====  ===========  ===============================
``u_bank_0``      south  0     MX           1,078 and 1,101
``u_bank_1``      south  1     MX           1,618 and 1,641
``u_bank_2``      south  2     MX           2,158 and 2,181
``u_bank_3``      north  0     MY           2,019 and 1,996
``u_bank_4``      north  1     MY           2,559 and 2,536
``u_bank_5``      north  2     MY           3,099 and 3,076
``u_tap_buffer``  south  3     MX           2,698 and 2,721
================  =====  ====  ===========  ===============================

Distances are Manhattan, at H = 1,395.

Port 0 carries the read-modify-write traffic, so it faces the spine in both
rows. Port 1 (data, clock and ``addr1[0]`` on the macro's top edge) faces the
40 um channel along the core edge, and its wires reach the spine through the
gaps between SRAMs. A 40 um channel holds 58 met3 tracks against the 34 wires
that leave one macro's outer edge. A 60 um gap holds 130 met2 tracks against
about 80 wires from the two macros beside it. Soft blockages keep logic out of
the channels and gaps but let repair buffers in.

The north row is mirrored about the vertical axis because an upright macro has
its port 1 clock pin at the top right corner. For bank 5 that pin would lie
3,497 um from the clock root. Mirrored, the farther of its two clock pins lies
at 3,099 um.

Reach of the smp tree
~~~~~~~~~~~~~~~~~~~~~

No ``smp`` sink may lie further than 3.2 mm (Manhattan) from the ``smp_clk``
pin, which keeps the tree within its budget (see Clocks and resets). The
farthest fixed sink is the port 0 clock pin of bank 5 at ``3 H - 1,087`` um,
3,099 um at H = 1,395. Standard-cell ``smp`` registers are kept where
``x + y <= 3,200``, and the corner beyond that line, north-east of bank 5,
holds the ``sys`` domain and no ``smp`` sink. The tap buffer's clock pins lie at
2,721 um and ``first_path`` fits below the line.

Pins
~~~~

Pins are on met3 on the west and east edges and on met2 on the north and south
edges.

======  ==================================================  ===================
Edge    Ports                                               Position
======  ==================================================  ===================
west    ``smp_clk``, ``smp_rst_n``                          y = 0 to 40
west    ``fe_valid``, ``fe_i``, ``fe_q``                    y = 100 to H - 100
north   ``fr_delim``, ``fr_time``, ``fr_rmarker``,          x = 100 to 500
        ``fr_chip``
east    ``sys_clk``, ``sys_rst_n``, ``cfg_*``, ``res_*``    y = 800 to H - 50
south   ``ref_clk``, ``por_n``, ``pm_*``                    x = 50 to 500
south   ``test_clk``, ``test_mode``, ``scan_en``,           x = 520 to W - 100
        ``scan_in``, ``scan_out``
======  ==================================================  ===================

Signals route on met1 to met4 and clocks on met3 and met4. Power uses the met1
rails, met4 stripes and met5 straps that run the full width of the block
(see Power and IR drop). Nothing else uses met5.

Clocks and resets
-----------------

===========  ============  ===========  ===========  ===========  ===========================================
Clock        Port          Period       Setup        Hold         Registers
                           (ns)         uncertainty  uncertainty
                                        (ns)         (ns)
===========  ============  ===========  ===========  ===========  ===========================================
``smp``      ``smp_clk``   12.019       0.361        0.050        sample path, banks, window, first path,
                                                                  timestamp, configuration, ``smp`` FIFO sides
``sys``      ``sys_clk``   20.000       0.600        0.050        ``packet_rx``, ``packet_tx``, ``sys`` FIFO
                                                                  sides
``ref``      ``ref_clk``   26.042       0.782        0.050        ``clock_control``, ``reset_control``,
                                                                  ``ref_time``
``test``     ``test_clk``  40.000       1.200        0.050        every register, shift mode only
===========  ============  ===========  ===========  ===========  ===========================================

The setup uncertainty is 3% of each period. ``smp`` is locked to ``ref`` at
13:6, but its phase after each restart is unknown, so every pair of functional
clocks is timed as asynchronous. Each crossing is a Gray-pointer FIFO, a
two-stage synchronizer or a handshake built on one. It is bounded by the period
of the faster of its two clocks, without clock latency, and has no hold check.

Trees
~~~~~

Each functional clock passes its ``clock_mux`` next to its pin. ``smp`` then
passes the stop gate before the tree. We took the root delays from the ss
Liberty with short wires: 0.23 ns for the input buffer (clkbuf_8), 0.61 ns for
the clock multiplexer (mux2_2) and 0.36 ns for the stop gate (sdlclkp_4). That
is 1.2 ns, and we allow up to 1.4 ns for the wires between them. A clkbuf_16 that drives 1 mm of met4 and the next
buffer takes 0.47 ns, and stages about 1.3 mm apart bring the trunk to about
0.42 ns/mm. We budget 0.45 ns/mm for wire resistance and detours. Two leaf
levels (clkbuf_16, then clkbuf_8 into about 40 fF) add 0.75 ns.

======  ===================  ==============  ======  =================  ===============
Clock   Root cells (ns)      Trunk (ns)      Leaves  Insertion, plan    Skew, plan
                                                     (limit)            (limit)
======  ===================  ==============  ======  =================  ===============
smp     1.2 to 1.4           3.2 mm, 1.44    0.75    3.6 (4.0)          0.5 (0.7)
sys     0.8 to 1.0           0.5 mm, 0.23    0.75    2.0 (3.5)          0.3 (0.6)
ref     0.8 to 1.0           0.5 mm, 0.23    0.75    2.0 (3.5)          0.3 (0.6)
======  ===================  ==============  ======  =================  ===============

The tree builder's own ``smp`` tree missed this plan. It put nine or ten buffer
levels of 0.35 to 0.45 ns each between the gate and the far banks, and reached
4.8 ns. The ``smp`` tree is therefore built in two parts. The upper part is
placed by the flow: one clkinv_16 beside the stop gate drives a feed inverter
for each of six hubs spread over the block, and each feed drives a direct wire
to its hub. A feed whose wire would be longer than 2.2 mm is placed part of the
way out instead. A feed wire still longer than 1.4 mm gets a clkbuf_16 halfway
along, and an SRAM clock pin more than 0.5 mm from its hub gets one a quarter of
the way out from the hub. Each hub drives groups of about 280 registers, with an
inverter at the centre of each, so every path holds four inverters and keeps the
clock's polarity. Under each group the builder makes the leaves from buffers.
Clock delay cells then bring each early group, each SRAM clock pin and the three
registers ahead of the gate up to the latest group. The ``fe_`` and ``fr_``
registers are balanced with the rest of the domain, with no early branch.

As built (run record on the clock tree), every ``smp`` sink is clocked between
3.18 and 3.52 ns at ss, 0.35 ns of skew, and between 1.17 and 1.33 ns at ff.
The ``fr_`` outputs then need ``1.05 (3.52 + 1.0) = 4.75`` ns against the 5.04 ns
left after uncertainty (4.87 ns with the Liberty's slowest clock-to-output and
buffer). The ``fe_`` inputs, which may change 0.8 ns after the pin clock, need
``(1.05 x 3.52 - 0.8 + 0.05) / 0.95 = 3.10`` ns of minimum delay at ss. The ff
latencies above are measured by static timing at ff with the minimum RC, not
scaled from ss. The delay cells that balance the early groups speed up more from
ss to ff than the inverters do, so the ff skew is measured, not designed. The insertion and skew at the fourteen SRAM clock pins
are estimates, because the SRAM has only a typical view.

Trunk transition
~~~~~~~~~~~~~~~~

The trunk nets of ``smp`` are the root, feed, hub and group nets and the nets of
the repeaters on feeds and SRAM branches. At ss with maximum RC, each of them
must bring its edge to every load within 0.50 ns. The constraints hold every net
to 0.75 ns, and sign-off checks that limit without crosstalk. A neighbour that
switches against a trunk net can add up to the net's coupling capacitance again
to the load of its driver, and the long trunk nets couple up to 31% of their
capacitance at default spacing. A 0.50 ns edge then stays below 0.66 ns, which
leaves 0.09 ns for the difference between our extraction and sign-off's. The
trunk report (``make trunk-report``) measures every trunk net at ss and ff, and
fails at ss on an edge over the target.

The inverters, not the wires' resistance, set these edges. A clkinv_16 that
drove a 2.3 mm feed gave its hub a 0.51 ns edge, and one whose hub net reached
four SRAM clock pins gave 0.62 ns. Double-width wire made the trunk edges 6 to
22% slower, because it adds capacitance. The trunk nets are therefore routed at
default width with double spacing, and the repeaters above keep each of them
under about 1.3 mm. The router has no shielding command. As built the slowest
trunk edge is 0.47 ns at ss (hub 4) and 0.22 ns at ff.

Stop gate
~~~~~~~~~

The stop gate (``u_clock_control/u_stop_gate``) is a ``clock_gate`` on
sky130_fd_sc_hd__sdlclkp_4. Its enable comes from a two-stage synchronizer on
the ungated ``smp`` clock, whose input is the run request of ``clock_control``.
The latch is open while the clock is low, so the enable can only change the
gated clock between pulses. Both synchronizer stages and the stopped-state flop
have an asynchronous clear from ``clock_control``. The clear is asserted by
``por_n``, after every acknowledged stop and on a loss of lock, and it is held
through the relock. A clear cannot cut a pulse, because the latch is closed
while the clock is high and the gate's output is low while the clock is low.
Runt pulses from the synthesizer therefore reach only these cleared flops.

The clear is released one ``ref`` cycle before the run request rises, while the
synchronizer's input is still low. The release cannot change the state of these
flops, so their recovery and removal against ``smp`` are not timed. The path
has a max-delay bound and no hold check, with that reason written in the
constraints.

On a loss of lock the run request is lowered first, and the clear is asserted
when the stopped state returns, or after 8 ``ref`` cycles if ``smp`` has died.
With ``smp`` running, the gate closes within about 4 ``smp`` cycles and the
stopped state takes 3 ``ref`` cycles to return, 126 ns against the 208 ns
time-out. When the time-out acts on a slow clock the clear is still safe, for
the reason above.

Restart budget, from the later of ``pm_lock`` rising and ``pm_stop_req``
falling at the pins to the first ``smp`` edge at the registers:

==================================================  ===========
Step                                                ``ref`` cycles
==================================================  ===========
input synchronizer, with up to one cycle of phase   3
settling count                                      16
clear released                                      1
run request through the ``smp`` synchronizer        2
gate opens on the next low phase                    1
total (limit 64)                                    23
==================================================  ===========

Resets
~~~~~~

Each domain has a ``reset_sync`` next to its pin. A reset is asserted
asynchronously and released after two edges of the domain's own clock.

==================  =======  =============================================================
Reset               Clock    Released after
==================  =======  =============================================================
``ref_core_rst_n``  ref      ``por_n`` rises
``smp_cfg_rst_n``   smp      ``smp_rst_n`` rises and ``ref`` is out of reset
``smp_core_rst_n``  smp      as ``smp_cfg_rst_n``, and after a restart that ends a loss of lock
``sys_core_rst_n``  sys      ``sys_rst_n`` rises and ``ref`` is out of reset
==================  =======  =============================================================

A release waits for its clock, so an ``smp`` reset released while ``smp`` is
stopped ends after the restart. Each synchronizer output drives a buffered reset
tree whose recovery and removal are timed against the domain's own clock like
any register path. For ``smp`` that tree spans the same 3.2 mm as the clock
tree. The reset pins of the block are bounded by a max delay to their
synchronizers and have no hold check.

Shift mode
~~~~~~~~~~

With ``test_mode`` high, each ``clock_mux`` selects ``test_clk``, so every
register shifts on the ``test`` clock through the tree of its own domain. The
test enable of the stop gate is ``test_mode``, which holds it open whatever its
enable flops hold. The clock gates that release 1.3 adds after synthesis take
``scan_en`` with the scan flip-flops, so they are open while a chain shifts. ``test_mode`` also
holds every internal reset and the stop gate's clear inactive, so no register
is cleared while its chain shifts. ``test_clk`` enters on the south edge and
reaches the ``sys`` multiplexer at the east edge through about 3.3 mm of
buffered wire. The three trees therefore differ by up to about 1.8 ns in shift
mode (release 1.3). Up to release 1.3 no chain crosses between them. From
release 1.4 two chains do, each through a lockup latch (Release 1.4).

``scan_en`` is high for the whole of shift mode and ``test_mode`` never changes
within a mode, so neither has a timing requirement. ``scan_en`` still needs a
buffer tree for its fanout.

Port timing
-----------

Every functional budget is counted from the clock at the block's pin, so the
insertion delay inside the block is part of it. An input is given as the window after the
pin clock in which it may change. An output is given as the time after the pin
clock by which it is valid, which the constraints write as an output delay of
the period less that time. Every input is driven by a sky130_fd_sc_hd__buf_4
and every output drives 20 fF.

==============================================  ======  =====  ==============  ============  ============
Ports                                           Edge    Clock  Input changes   Output valid  Output delay
                                                               (ns)            (ns)          (ns)
==============================================  ======  =====  ==============  ============  ============
``fe_valid``, ``fe_i``, ``fe_q``                west    smp    0.8 to 4.8
``fr_delim``                                    north   smp    0 to 6.0
``fr_time``, ``fr_rmarker``, ``fr_chip``        north   smp                    5.4           6.62
``cfg_valid``, ``cfg_data``, ``res_ready``      east    sys    0 to 9.0
``cfg_ready``, ``res_valid``, ``res_data``      east    sys                    9.0           11.0
``pm_lock``, ``pm_stop_req``                    south   ref    0 to 10.4
``pm_stop_ack``                                 south   ref                    10.4          15.642
``scan_in``                                     south   test   18 to 22
``scan_out``                                    south   test                   15            25
==============================================  ======  =====  ==============  ============  ============

The scan budgets are ours. They count from the mean arrival of ``test_clk`` at
the registers, about 4 ns after the pin, because the tester reaches the block
through the top's test clock and the block's own tree. The tester changes
``scan_in`` at the falling edge of ``test_clk`` (within 2 ns) and samples
``scan_out`` before it. Inputs that change half a period after the clock need
no hold delay. In shift mode the other ports carry the same budgets as the scan
ports.

Output insertion bound
~~~~~~~~~~~~~~~~~~~~~~

An output register clocked at insertion I meets its budget when
``1.05 (I + 1.0) <= T - D - u``, with T the period, D the output delay and u the
setup uncertainty. The 1.0 ns is the register's clock-to-output (0.65 ns for
dfxtp_1 at ss), an output buffer (0.24 ns for buf_4 into 20 fF) and the short
wire to the pin.

========  ======================  ================  ==============
Outputs   Largest insertion (ns)  Planned (ns)      As built (ns)
========  ======================  ================  ==============
``fr_``   3.80                    3.0               3.52
``sys``   7.0                     2.0               2.37
``ref``   8.2                     2.0               1.58
========  ======================  ================  ==============

The scan outputs count from the mean clock arrival, so the insertion cancels
and they have about 13 ns for the skew of their register, its clock-to-output
and the wire to the pin. Only the ``fr_`` outputs are close. The plan gave them
an early branch at 3.0 ns, but the tree as built is balanced at 3.18 to 3.52 ns,
which is within their 3.80 ns bound, so they share it with the rest of the
domain.

Input hold delays
~~~~~~~~~~~~~~~~~

An input that may change t_min after the pin clock must not reach its register
before the register's clock (insertion I) plus the 50 ps hold uncertainty. With
5% derate the delay D that it needs from the pin to the register is:

- at ss, ``D >= (1.05 I - t_min + 0.05) / 0.95``
- at ff, ``D_ff >= (1.05 I / 2.2 - t_min + 0.05) / 0.95``

A delay cell (dlygate4sd3_1) is 2.9 times faster at ff than at ss, against 2.2
for the tree, so a chain that meets ff is 2.9 D_ff long at ss. The chain is
sized for the larger of the two. The library hold times (-0.06 ns at ss and
-0.02 ns at ff for dfxtp_1) are left out as margin. t_min stays the same at
both corners because it belongs to the driver outside the block.

==================================  ======  =====  =======  =======  =======  ======  ===============
Inputs                              I (ns)  t_min  D at ss  D_ff     D_ff     Set by  Chain at ss
                                                            at ff    as ss
==================================  ======  =====  =======  =======  =======  ======  ===============
``fe_valid``, ``fe_i``, ``fe_q``    3.2     0.8    2.75     0.82     2.37     ss      2.75 ns, 3 cells
``fr_delim``                        3.2     0      3.59     1.66     4.81     ff      4.8 ns, 5 cells
``cfg_``, ``res_ready``             2.0     0      2.26     1.06     3.07     ff      3.1 ns, 3 cells
``pm_lock``, ``pm_stop_req``        2.0     0      2.26     1.06     3.07     ff      3.1 ns, 3 cells
==================================  ======  =====  =======  =======  =======  ======  ===============

The table is the plan, at the planned insertion of 3.2 ns. With the tree as
built (3.52 ns at ss, measured per register at ff) the ``fe_`` chains need about
3.1 ns at ss and the ``fr_delim`` chain about 5.3 ns, so the table's sizes are
too short. The flow does not use them: hold repair sizes every chain from the
built tree at both corners, and places it beside its pin. The sign-off run that
passed has its worst hold slack at 0.049 ns (func, ff). A dlygate4sd3_1 takes
1.06 to 1.19 ns at ss, and the chains leave ample setup margin.

Budgets
-------

Loop update
~~~~~~~~~~~

The update of a symbol acts from word t_e + 9 (Loop update timing), which gives
nine edges from the edge that captures word t_e. Each stage has
``12.019 - 0.361 - 0.26 - 0.5 = 10.9`` ns after uncertainty, setup time and
the planned skew. After 5% derate and 0.65 ns of clock-to-output, 9.7 ns is
left for logic and wire at ss. A full adder's carry takes 0.86 ns at ss, so a
16-bit ripple carry alone would take 14 ns. Every add of 12 bits or more must
be built as a parallel-prefix adder. From the ss Liberty (xor2 0.40 ns, a21o 0.37 ns) a
14-bit prefix add takes about 2.3 ns and a CORDIC iteration with its add or
subtract select about 2.6 ns. The last column gives the longest logic of each
stage at ss before wires.

====  ==========================================  ========================================  ===========
Edge  Carrier loop                                Code loop                                 Logic (ns)
====  ==========================================  ========================================  ===========
1     input register                              input register
2     NCO lookups registered beside the sample    same                                      2.0
3     derotator products, sums and rounding       same                                      4.5
4     lane weights, symbol sums E, P and L        same                                      3.6
5     half-plane fold, iteration 0                ``|E|`` and ``|L|``                       7.6
6     iterations 1 and 2                          ``D = |E| - |L|``                         5.2
7     iterations 3 and 4                          ``A + D``, threshold compares             5.6
8     iterations 5 to 7, phase error e            slip decision                             6.8
9     dP, dF, ``f`` and ``phi`` registered        slip count and frame position registered  5.6
====  ==========================================  ========================================  ===========

Two iterations fit a stage with room for wires. Four would take about 10.4 ns
and do not fit. The plan uses 9 of the 11 edges that the requirements allow, so
two edges remain for a stage that fails timing after layout.

Result latency
~~~~~~~~~~~~~~

The result follows the delimiter within ``24,400 / L + 200`` cycles. The L lag
accumulators form L/2 taps per batch, and the 96 taps take ``192 / L`` batches
of 127 steps. We count from the delimiter at the pins to the first result word
on ``res_data``, with ``sys`` at 50 MHz and ``res_ready`` high.

=======================================================  ======  ==========================================
Step                                                     Cycles  Count at L = 16
=======================================================  ======  ==========================================
drain derotator and bank pipelines                       7       2 derotator, 3 bank, ``rx_end``, first address
batches                                                  1,524   12 batches of 127 steps
window reload                                            36      3 per batch
last tap writes                                          8       L/2 taps through port 0
leading edge search and interpolation                    60      48 reads, 5 pipeline, 7 quotient bits
RMARKER, result packet and crossing to ``sys``           40      36 counted, 4 spare
total                                                    1,675   bound 1,725
=======================================================  ======  ==========================================

A batch starts with a window of L/2 bins. Four bins arrive per step, two copies
per bank through both ports, so a reload takes ``ceil(L / 8)`` steps and one
cycle of read latency (3 at L = 16). ``first_path`` reads two taps a cycle,
which takes at most 48 cycles for a peak at tap 95. It needs 1 cycle for the
threshold product, 2 for read latency and compare, 7 for the quotient bits of
the fraction and 2 for the position and the handover. The last row counts 3
cycles for the RMARKER arithmetic, 8 to write eight words into the result FIFO,
9 for the write pointer to cross three ``sys`` edges and the reader's guard of
two more, 14 for ``packet_tx`` to read the eight words at 50 MHz and 2 for its
output register.

Only L = 8, 12, 16, 24 and 32 fill every batch (design review, DR-1). Any
other L leaves the last batch part empty. With the counts above, L = 10, 20, 26
and 30 miss the bound, and L = 14, 18, 22 and 28 meet it by less than 30
cycles.

====  =======  ======  =====  =====
L     Batches  Total   Bound  Spare
====  =======  ======  =====  =====
8     24       3,207   3,250  43
12    16       2,193   2,233  40
16    12       1,675   1,725  50
24    8        1,167   1,216  49
32    6        915     962    47
====  =======  ======  =====  =====

L is chosen at the first synthesis, among these five, as the value whose placed
cell count comes nearest 38,000. A lag accumulator costs about 350 cells. Trial
layouts at L = 8, 12, 16 and 24 all placed above 44,000 cells, and L = 12 had the
fewest of those that routed, so we set L = 12 (run record on the lag count).

The planned cell count is now the measured one, about 40,500 placed cells
without taps and fill. Of these, about 31,300 come from synthesis and about
9,200 are added by the layout flow: repair buffers and inverters (including the
``scan_en`` and ``test_mode`` trees), about 600 clock tree cells and about 500
hold delay cells. The breakdown by cause is in the run record on the lag count.

Core outline
~~~~~~~~~~~~

With C the standard-cell area of the first full synthesis (before taps, clock
tree and repair buffers), the core has

- area ``A = (C + 7 x 479.78 x 397.5) / 0.46 = (C + 1,334,988) / 0.46`` um²,
- height ``H = sqrt(A / 2)``, rounded to the 2.72 um row,
- width ``W = 2 H``, rounded to the 0.46 um site.

The plan estimated 38,000 cells at an average of 12 um², which is C = 456,000
um², A = 3.89 mm², H = 1,395 um and W = 2,790 um.

The outline was frozen from the synthesis of the RTL at commit 998468d, which
gave C = 358,947 um²:

=====================  ==========================================================
Quantity               Value
=====================  ==========================================================
A                      (358,947 + 1,334,988) / 0.46 = 3,682,467 um²
Core height H          sqrt(A / 2) = 1,356.9 um, rounded to 499 rows = 1,357.28 um
Core width W           2 H = 2,714.56 um, rounded to 5,901 sites = 2,714.46 um
Core origin            (10.12, 10.88) um, a pin margin of 22 sites and 4 rows
Die                    2,734.70 x 1,379.04 um = 3,771,261 um²
=====================  ==========================================================

The SRAMs fill 36% of this core and the synthesized cells 10%. These numbers
are written into the floorplan script, and the floorplan check holds the placed
design to them. A later netlist is placed in the same outline, and the check
reports its starting utilization (0.460 for the RTL at freeze).

The outline keeps the ``smp`` reach while the port 0 clock pin of bank 5 stays
within 3.2 mm, that is while H <= 1,429 um or C <= 544,000 um². A larger first
synthesis needs a new tree budget or a smaller L.

Power and IR drop
-----------------

Sign-off holds the static drop on each rail to 2.5% of 1.60 V at ss, which is
40 mV. We plan for 1.5% (24 mV) at the middle of the spine, which leaves room
for the transceiver's share (see the integration notes).

The requirements take 5 mW for each accumulator bank and 2 mW for the tap
buffer. Sign-off adds macro power per master, and all seven SRAMs are the same
master, so the limits charge 5 mW to each. The tap buffer is charged 3 mW more
than the requirements ask, which only makes the check stricter. With an
estimated 25 mW of logic the block draws about 60 mW, or 37.5 mA per rail. At
83.2 MHz and 1.60 V, 25 mW is 117 pF switched per cycle, about 3 fF per cell.
The logic figure is replaced by the workload's activity at sign-off.

The transceiver top joins the met5 straps at their ends on the west and east
edges. Those ends are the feed points given to sign-off, and no strap is fed
along its length. With about 51 straps per net, each net has about 102 feed
points.

Stripe pitch
~~~~~~~~~~~~

A strap of length W that is fed at both ends and loaded evenly drops most at
its middle, by ``J p R_s W² / (8 w)``, where J is the current per unit area
under it, p the pitch, w the width and R_s the sheet resistance (met5, 0.0285
ohm/sq). The drop grows with p/w. The worst strap crosses the south row, where
four SRAMs load it with 0.21 mA each and the west band adds 0.17 mA. At the
pitch of 27.2 um and width of 3.2 um that strap drops 3.3 mV at its middle. A
strap across the spine carries 0.44 mA and drops 1.3 mV. The met4 stripes
(1.6 um every 40.8 um) and the met1 rails add well under 0.1 mV, and the via
stacks about as much. The estimate is about 4 mV per rail, 0.25%. It rests on
the 5 mW charged to each SRAM and the 25 mW logic estimate.

The drop does not set either pitch. Even at 1.5%, p/w could rise to about 60.
The met5 pitch is kept fine because met5 carries no signals and each SRAM takes
its supply only through the two met4 sides of its ring for each net, which
about 14 straps cross at 27.2 um. The met4 stripes cost 8% of the met4 tracks.

Scan
----

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Up to
release 1.3 each chain stays within one clock domain, so no lockup latch is
needed, and release 1.4 balances them across domains (Release 1.4, Chains). Chains are shared
out among the domains in proportion to their registers, at least one each, and
the ``smp`` chains are equal in length to within one register. The chains are
ordered by placement after the first global placement. A load takes as many
``test`` cycles as the longest chain has registers, at 40 ns each.

No chain ends on the first stage of a synchronizer. Each first stage is
followed directly by its own second stage, so its output drives only the second
stage in both modes. The stages of the stop gate's synchronizer and the
``reset_sync`` registers are in chains like any other. In shift mode
``test_mode`` holds every clock gate open and every clear inactive (see Shift
mode). The SRAMs are not scanned.

Capture is not a mode. The scan shift simulation shifts a pattern through every
chain of the netlist and compares it at ``scan_out``.

In release 1.0 most chains end on a register without a reset, so in functional
mode their ``scan_out`` is unknown in a four-state simulation until that register
is first written. From release 1.1 every chain ends on a register with an
asynchronous reset (ECO 1).

ECO 1
-----

Release 1.0 is frozen. Its RTL, constraints and layout scripts stay as they are,
so that make rebuilds its routed database, and every later change is an ECO: a
script run on that database, with any change of RTL or tests kept as a patch
under ``eco/`` that make applies to a copy. Each ECO has its own sign-off
configuration with the same limits, a frozen table that holds the release's
pins, outline, clock trees and placement, and its own size targets. This rule held
through release 1.1. Release 1.2 is a new layout with new scripts, and the
routed layout of 1.1 is rebuilt from its commit (see Release 1.2).

ECO 1 makes the routed netlist leave reset with every output known in a
four-state simulation. In release 1.0 the synthesized netlist already does so,
but the routed one does not. After scan insertion each ``scan_out[k]`` is driven
by the last register of chain k, and 14 of the 16 chains end on a register
without a reset (run record on the ECO 1 cause). The locked constraints state
that the last register of each chain drives its scan output in every mode, so
gating the ports with ``test_mode`` is not an option. Instead each of those 14
chains gets a new tail with an asynchronous reset, in one of two ways:

- A register of the chain itself leaves its place, where its predecessor now
  feeds its successor, and becomes the tail.
- A register of another chain of the same clock is swapped with the old tail,
  which takes its place there. Chains 0 and 15 hold no suitable register, and
  some others gain shorter wires this way.

Either way the chain lengths and domains do not change. The new tail drives the
port path at its first repeater that serves ``scan_out[k]`` alone, so no
repeater of the release is left without a load. A new tail must have an
asynchronous reset, the chain's clock, and no synchronizer behind it or in its
name, and it must have stayed known throughout a four-state run of the
release's routed netlist in which every register with a reset was watched (185
of 2,721 turned unknown at some time). Of those, each chain takes the one whose
change, made on that chain alone, needed the fewest repair buffers. A register
that then drives a new branch over 150 um takes a stronger size of its own kind
where its row has free sites on its right, so it keeps its origin. No RTL
changes, so the ECO's synthesized netlist is the release's.

The FIFO pointers keep their scheme. They have no reset, the side in reset holds
its pointer, and the closing handshake clears both, because no run, in four or
two states, fails with them (run record on the ECO 1 cause).

The size was stated before the first run of the ECO. The first attempt, which
moved a register of the chain itself and swapped only for chains 0 and 15,
added 22 cells, because most new tails drove 300 to 1,200 um of new wire. The
choice by measured buffers brought that to 18, and the stronger sizes to 5.
The sign-off figures of the ECO as built:

=========================================  ===========  ==========
Figure                                     Planned      Came to
=========================================  ===========  ==========
cells added (hold or slew buffers only)    16 at most   5
cells removed                              0            0
cells resized                              0            19
cells moved                                0            0
nets whose pins change                     42           49
nets rerouted, with the router's others    300 at most  102
=========================================  ===========  ==========

The sign-off configuration of ECO 1 holds the planned bounds on cells added,
removed and moved and on nets rerouted as goals. The 19 resized registers and
the 49 changed nets, against 0 and 42 planned, come from the stronger sizes and
the swaps.

Release 1.2: power and area recovery
------------------------------------

Release 1.2 is a new layout of the RTL of release 1.1, with the same ports,
pins, pin order and outline. Synthesis, the floorplan and the power grid do not
change, so the frozen items rebuild as they were. The layout scripts of 1.2
replace those of 1.0 and become the base for later changes, and ECO 1 is
retired with them. Releases 1.0 and 1.1 stay buildable from their commits, and
make rebuilds the routed layout of 1.1 from its commit, with that commit's own
scripts, as the start against which sign-off holds the frozen items of 1.2. The
hand-off views come from the 1.2 layout. The layout of release 1.1
places 40,464 cells against the estimate of about 38,000 and draws 108.6 mW at
ss on the workload. Its flow added 9,163 cells after synthesis, and several
classes of them follow a setting of the flow rather than a need of the design
(run record on the lag count). Release 1.2 sets each class from the design's
needs, adds spare cells for metal-only ECOs, and stitches the scan chains anew.

Targets
~~~~~~~

- At most 38,000 placed cells without spares, taps and fill, counted by
  ``make cell-causes`` (the SRAMs count, as in the 1.1 table).
- At most 105.0 mW at ss on the workload, with SRAMs, clock and other logic
  reported apart. The saving derived below is smaller than the 3.6 mW that this
  needs, so the goal stays at 105.0 mW and is not raised to a larger saving.
- Every other target of this specification, as in release 1.1.

Cells by cause
~~~~~~~~~~~~~~

The first column is the 1.1 count from the lag count notes. The expected count
comes from trial layouts of the 1.1 floorplan with the change of each row, built
to the routed database with the layout scripts of this release.

=================================  ======  ========  ==================================================  ========
Class                              1.1     Need or   Change                                              Expected
                                           setting
=================================  ======  ========  ==================================================  ========
Placement repair                   5,529   setting   placement by wire length, one repair after it       0
Slew, capacitance, fanout repair   226     need      one ``repair_design`` on the legal placement        3,600
Setup repair                       1,089   setting   sizes and pin swaps after the tree, buffers only    300
                                                     on global routes, slack beyond the target given
                                                     back for area and power
``scan_en`` tree                   805     setting   planned tree by region                              130
``test_mode`` tree                 41      setting   planned tree                                        8
Hold repair                        491     need      margin from the measured gap (below)                470
Port buffers                       177     need      kept on every port, placed at the pin               209
Clock trees                        604     need      smp trunk as in 1.1, builder settings as in 1.1     620
Antenna diodes and repeaters       148     need      as in 1.1                                           200
Tie cells                          53      need      as in 1.1                                           50
=================================  ======  ========  ==================================================  ========

With 31,303 synthesized cells kept, that is about 37,000 placed cells, 1,000
under the target. The port buffers of 1.1 were 211 before repair took 34 out
again, and the 1.2 count includes the 16 scan input buffers.

Placement repair. In 1.1, timing-driven global placement repaired slew and
capacitance twice while the cells were still heaped (overflow 0.3 and 0.18),
added 12.7% of cell area in its first pass, and kept those cells. They were
bought against the placer's own estimates: the ``repair_design`` that followed
on the legal placement still found 243 slew and 174 capacitance violations. A
trial without kept buffers, repaired once on the legal placement, needed about
4,000 repeaters, and setup repair then rebuilt them with 2,900 more because the
timing-driven placer, without its buffers, left paths 5 ns late. Placed by wire
length alone, the paths are 0.6 ns late at worst before the tree, and sizing
closes them. Wire length alone draws registers into the SRAM channels, which
stretched the smp groups across the rows and made the latest group 0.4 ns
later, so the channels' soft blockages are held hard until the cells are legal.
The port buffers are then placed at their pins, and the ``fr_`` output
registers, with the gate that holds their value, beside their pins before the
chains are stitched.

Setup repair. After the tree, the repair of 1.1 sized most cells of the design
together and rebuilt the buffer trees of paths that met (about 10,000 cells
resized, 2,900 buffers added for 22 failing endpoints in the trial). In 1.2 it
sizes and swaps pins only, and gives slack beyond its target back for area and
power. Buffering for wire is left to the repair on global routes, where wires
are known.

``scan_en``. The 7,865 SCE pins take 3.4 to 3.9 fF each at ss, about 29 pF,
and their wires about 16 pF more. A clkinv_16 reaches the 0.75 ns slew limit at
0.70 pF, so a leaf inverter takes about 80 pins in 0.50 pF (0.55 ns), which is
at least 90 leaves. A region inverter drives up to 8 leaf inputs and 1 mm of
wire. The root beside the pin and the feeds that carry its signal to the
regions are clkbuf_16, which do not invert, and regions and leaves are
clkinv_16, so every SCE pin sees exactly two inversions. A region out of a
feed's reach gets further feeds at equal steps, which makes 6 levels in all
from the pin: 1 root, 7 feeds, 16 regions and 106 leaves, 130 cells, with the
sys fence and polarity kept apart. The latest arrival at ss is about 4 ns
against the 40 ns shift period, so ``scan_en`` may change a whole period before
the first shift edge. ``test_mode`` takes 8 cells in 5 levels. Both trees are
dont_touch, and ``scan_tree_report`` checks their slew, load, polarity and
arrival on any stage.

Hold. The hold uncertainty of 50 ps stands in the constraints, and repair adds
its own margin on top. In 1.1 that margin was 0.05 ns. The layout's own timing
of the routed 1.1 database, on its extracted wires at both corners, gave a worst
hold slack of 0.060 ns, and sign-off gave 0.049 ns at ff, a gap of 11 ps. The
margin of 1.2 is 0.02 ns, the gap and 9 ps to spare. Of the hold cells, few
follow the margin: the trial found 800 endpoints under the 50 ps target before
any margin, most of them shift paths between neighbouring registers, so the
count barely falls.

Port buffers. Sign-off's electrical check wants a buffer at every port that
switches, and the Liberty view then gives the top one known cell at each port.
Every port keeps its buffer, so this class is a need. Each buffer stands at its
pin, so that the top's driver and the 20 fF load see a short wire.

Clock trees. The tree report of 1.1 gives 13.7 mW to the clock network. Of the
8.0 mW of its 295 clkinv_16, 6.6 mW is the switching of their loads, the clock
pins and wires, and 1.4 mW their own. Smaller leaf cells would save part of the
latter but bring the leaves' slew (163 ps at ss, 133 ps at typical against the
limit of 150 ps) to the limit, so the builder keeps its cells, and the leaves
their fanout of 64 at most. The clock gates stay where they sit: the stop gate
beside the clock multiplexer, and the ``smp`` trunk keeps its six hubs, groups of
280 and balance. The 38 spare flip-flops join the nearest group once the groups
stand, so that they move no group's centre.

Power. The 7,004 repair repeaters of 1.1 draw 0.99 mW of their own (internal
power), 0.14 uW each, and the logic cells 1.6 mW. The switching of the wires
and pins that repeaters drive stays when they go, since the loads stay.
Removing about 2,900 repeaters saves about 0.4 mW, and sizing with slack given
back another 0.3 to 0.5 mW. The 38 spare flip-flops, clocked every cycle, add
about 0.15 mW with their leaf wires. The plan so derives 0.55 to 0.75 mW, to
about 108 mW. The flip-flops (24.5 mW), the clock network (13.7 mW) and the
SRAMs (57.7 mW, of which 35 mW is the charge that the limits set) cannot move
much without a change of the RTL, such as clock gates on the registers with an
enable. The goal of 105.0 mW stays as the specification's target. The layout
is tried three ways against it (run record on release 1.2), and a miss is
listed as pending with its best figure.

Spare cells
~~~~~~~~~~~

Clusters stand on a grid of 226.2 um centred on the core, 12 columns by 6 rows,
wherever a 40 by 16 um box around the point is clear of the SRAMs (with a 10 um
halo) and of every channel. That leaves 38 clusters: 12 in the west band, 19 in
the spine, 1 east of bank 5 and 6 in the sys corner, which join the sys fence.
Any point of the open standard-cell area lies within 304 um of a cluster, and
every register within 320 um, the bound that ``spare_report`` holds.

A cluster holds 10 gates and a tie cell:

==========  ======  ========================================
Cell        Count   For
==========  ======  ========================================
inv_2       2       polarity, small delay
buf_2       1       a repeater or hold delay
nand2_1     2       gating, decode
nor2_1      1       gating, decode
a21oi_1     1       an and-or term
mux2_1      1       a select
xor2_1      1       a compare or parity bit
dfrtp_1     1       a register with reset
conb_1      1       ties every input
==========  ======  ========================================

That is 380 gates and 38 ties, 1% of the placed cells. Every input but a
flip-flop's clock is tied low, which holds each spare flip-flop in reset. A
spare flip-flop is clocked by the domain of the nearest register, because the
timing checks count a register without a clock as an error. Gates and ties are
dont_touch. Flip-flops are released around the clock tree, whose builder must
reconnect their clock pins, and held again before repair. Names follow
``spare_<column>_<row>_<kind>_<n>`` and ``spare_<column>_<row>_tie``. An ECO that
uses a spare clears its dont_touch first.

Scan
~~~~

The chains are stitched anew on the 1.2 placement by the rule of release 1.0,
with one more condition: each chain ends on a register with an asynchronous
reset that does not start a synchronizer. A strip whose registers hold none
swaps its last register for the nearest such register of another strip of the
same clock, so every chain keeps its length, which stays within those of 1.1.
The routed netlist then leaves reset with every output known, as ECO 1 made
release 1.1.

As built
~~~~~~~~

The layout of release 1.2 places 37,859 cells without spares, taps and fill,
with 3,544 slew and capacitance repeaters, 674 setup repair cells, 437 hold
cells and 343 antenna cells (run record on release 1.2). It draws 109.43 mW,
0.85 mW more than release 1.1 rather than the 0.6 mW less derived above: the
repair on the legal placement chose buffers up to size 16, whose own power
(2.34 mW) exceeds that of the placement repeaters of 1.1 (1.45 mW), and the
spare flip-flops and their leaves add about 0.3 mW. The power goal is pending.
Sign-off's worst hold slack at ff is 0.065 ns with the margin of 0.02 ns. The
slowest ``smp`` trunk edge is 0.491 ns at ss (``smp_hub_3``), against 0.47 ns in
1.1 and the 0.50 ns target.

Risks
~~~~~

- Hold at ff after the placement repeaters go. The hold cells stay, and the
  margin follows the measured gap. The gap of 11 ps is worst slack against worst
  slack, not endpoint by endpoint, so sign-off's hold at ff on the 1.2 layout
  decides, and the final repair on the routed database extracts each corner
  with the kit's rules as sign-off does (maximum for ss, minimum for ff).
- Long nets that lose their repeaters. Slew and antennas are repaired on the
  legal placement and on global routes, and sign-off checks both.
- Skew and insertion. The trunk is the same, but its groups follow the new
  placement, so the latest group and the ``fr_`` budgets are checked again.
- IR drop. Power moves little, so the drop of 1.1 (0.34%) should hold.

Release 1.3: clock gates
------------------------

Release 1.3 gates the clocks of the registers that hold an enable, with the
RTL, constraints and testbench of release 1.2, inside its ports, pins, pin order
and outline. Release 1.2 draws 109.43 mW at ss on the workload, and its
flip-flops (24.43 mW) and clock trees (13.99 mW) are clocked on every edge,
although most of the registers with an enable load a few times a packet.
Releases 1.0, 1.1 and 1.2 stay buildable from their commits, and make rebuilds
the routed layout of 1.2 from its commit as the start against which sign-off
holds the frozen items of 1.3. The gates and their enables exist only in the
netlists, so the RTL bench, coverage, mutants and the RTL's own crossing
check do not see them. The netlist runs, the equivalence chain and sign-off
cover them.

Where the gates come from
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis turns enables into the kit's clock gates by its own settings, but
not in this design. Every register clock passes a test clock multiplexer
(``clock_mux``, a mux2 of the kit placed by the RTL), and synthesis takes no
enable behind one. With gating turned on it made no gate. In a trial with the
three multiplexers replaced by wires it made 49 gates for 536 bits, each of
which kept its multiplexer, and none for a register with a reset. Yosys's
clock-gating pass stands in for that step (tools notes). It runs on
synthesis's netlist, where every register with an enable and no reset sits
on the kit's enable flip-flop (edfxtp), whose DE pin is the RTL's enable.
Each set of such registers on one clock and one enable becomes plain
flip-flops behind one ``sky130_fd_sc_hd__sdlclkp``, the kit's latch-based
clock gate with a test enable. Every other cell and instance name stays as
synthesis wrote it, so the register names that sign-off pairs with the RTL do
not change.

A set is gated only if every start of its enable, traced back through logic to
registers, SRAM outputs and inputs, lies on the set's own clock. An enable from
another clock could change at any phase of the gate's clock, and the gate's
latch would then pass a runt. ``make gated`` traces every enable
(``build/gated/enable_cones.tsv``, with the start clocks and the resets of each
cone), leaves such sets on their enable flip-flops, and fails on a gated
netlist in which a gate's enable starts on another clock. It writes the gate
list (``build/gated/clock_gates.tsv``: gate, clock, enable, test enable,
registers).

Enables
~~~~~~~

The duty of each enable was measured on the workload that sign-off's power
check runs (the bench's ``+test=workload``, 191 us, 15,838 ``smp`` and 9,558
``sys`` edges), on the gated synthesized netlist with the kit's cell models
(``make enable-duty``). The enables have no names of their own in the RTL,
so the run counts the gates' enable pins. The saving is what release 1.2
spends on these registers, from sign-off's power of each instance: their own
internal power, which the clock edges dominate, and their share of the leaf
buffers that drive them, both times one less the duty.

=================================================  =======  ======  ======  ==============  ============
Registers                                          Domain   Bits    Gates   Duty            Saving (mW)
=================================================  =======  ======  ======  ==============  ============
``u_result_fifo.storage`` (16 words)               smp      528     16      0.0002-0.0003   2.00
``u_config_fifo.storage`` (16 words)               sys      528     16      0.0005-0.0006   1.40
``u_window_correlator.capture_i/q``                smp      300     1       0.0030          1.16
``u_code_correlator.result_i/q``                   smp      88      1       0.0057          0.35
``u_derotator.lane_phase``                         smp      117     1       0.4906          0.27
``u_fe_capture.delimiter_pairs, rx_stamp_delim``   smp      56      1       0.0002          0.22
``u_code_correlator.g_sum[].running_i/q``          smp      96      1       0.4906          0.20
``u_fe_capture.rx_stamp_start, rx_waited``         smp      33      1       0.0002          0.13
``u_config_regs.staging``, enable from ``sys``     smp      224     0       0.0044          (0.89)
``u_packet_tx.buffer`` (8 words), from ``smp``     sys      256     0       0.0003-0.0064   (0.79)
Gated                                                       1,746   38                      5.74
=================================================  =======  ======  ======  ==============  ============

Every set of at least 4 such bits on its own clock gets a gate, since a gate's
own power (about 2 uW at ``smp``, with its clock wire about 5 uW) is below that
of a few idle flip-flops' clock pins. The sets run from 33 bits (a FIFO word) to
300 (the window correlator's captures). Layout copies a gate so that none
drives more than 40 registers or registers spread over more than 500 um
(below), which gave 57 gates in a trial. The two sets with a duty of 0.49 still
save 0.47 mW against about 0.03 mW for their gates.

These stay ungated:

- ``u_config_regs.staging`` and the eight ``u_packet_tx.buffer`` words, whose
  enables decode the words of the configuration and result FIFOs, written on
  the other clock. They would save 1.68 mW.
- Registers with an enable and an asynchronous reset, 2,138 bits (902 in
  ``u_config_regs``, 652 in ``u_timestamp``, 163 in ``u_window_correlator``,
  150 in ``u_first_path`` and 271 in smaller units). Synthesis holds their
  value in logic on D, since the kit has no flip-flop with both, and the pass
  sees no enable there. Gating them needs synthesis to infer the gates or the
  enables to stand apart in the netlist. They draw 6.64 mW in release 1.2,
  most of it on their clock pins, so this is the next saving, listed for later.
- Synchronizers, reset synchronizers, the FIFO pointers and handshakes, the
  stop gate's own control and the ``ref`` domain: none has an enable
  flip-flop, so none is gated. The FIFO storage words are gated on their write
  side only. A word changes only when it is written, with or without the gate,
  so the qualified crossing to the reader is unchanged.

SRAM accesses on the same run, per rising ``smp`` edge: each bank's port 0 is
selected at 0.944 of the edges and writes at 0.556, port 1 reads at 0.879;
the tap buffer's port 0 at 0.023 and port 1 at 0.0045. The banks' reads on port
0 beyond their writes (0.39 of the edges) and their sustained port 1 reads are
the RTL's, so any saving there, such as deselecting a bank between windows,
needs an RTL change and is listed for later.

Power
~~~~~

By class at ss on the workload. The 1.2 column splits sign-off's power of each
instance by connectivity (``make power-classes``: the clock tree is every cell
that reaches a clock pin through buffers, inverters and multiplexer data
inputs, and the stop gate counts with the clock gates). The expected column
takes the savings of the gated sets above, and adds the gates' own power and
the clock wire to them at their values in a trial layout of these scripts.

======================  ======  ========  ==========================================
Class (mW)              1.2     Expected  Change
======================  ======  ========  ==========================================
SRAMs, as charged       57.54   57.54     none, the RTL's accesses
Flip-flops              24.43   20.03     gated registers' internal power, -4.40
Clock trees             13.99   12.85     leaf share of gated registers, -1.34,
                                          wire up to the gates, +0.2
Clock gates             0.01    0.11      57 gates, +0.10
Repeaters               9.27    9.27      none
Spare cells             0.09    0.09      none
Other logic             4.10    4.10      none
Total                   109.43  104.00
======================  ======  ========  ==========================================

Terms left out: the enable flip-flops' own multiplexer power, which the plain
flip-flops no longer draw (a saving), the gates' subtrees at their duty, and
hold cells that the new clock arrivals may need. The run notes measure them by
class.

Repair stays as in 1.2. It picks for each repeater the smallest cell that
meets the slew and capacitance limits of its load, and gives slack beyond
its target back. Release 1.2's try with no repeater above size 8 drew 0.3 mW
more, as it took more cells for the same loads, so no cap on sizes is set and
the repeater class is expected to stay.

The derived total is 104.0 mW, 5.4 mW under 1.2 and 1.0 mW under the 105.0 mW
goal, so the goal follows the plan. Six layouts of one netlist in release 1.2
spread over 1.1 mW (run record on release 1.2), mostly in repeaters and clock
trees, so the goal is the derived figure with half that spread, rounded down,
104.5 mW. If three well-founded layouts miss it, it stays pending with the best
figure.

Trees
~~~~~

Synthesis gives each enable one gate. After global placement, layout cuts each
gate's registers by k-means on their locations into parts of at most 40
registers and 500 um of half perimeter, and each part gets a copy of the gate
at its centre (``clock_gate_N_part_M``), with the same clock, enable and test
enable, as sdlclkp_4. The tree builder makes a small tree behind each gate, as
an sdlclkp_2 driving 40 registers over their wire directly took 0.75 to 1.0 ns
at ss, and a part spread over 830 um took 1.45 ns with its tree.

A gate with its tree takes about as long as two leaf levels of a group, so
every gate under an ``smp`` group moves to the group's own net, beside the root
of the group's leaf tree, with the same polarity. The balance of the ``smp``
groups then works in two parts: each group counts its plain registers and gets
delay cells ahead of its driver up to the latest group, and each gate counts
the registers behind it and gets delay cells ahead of its clock pin up to its
own group's mean, in the same passes. The ``sys`` tree has no groups, so a
``sys`` gate moves up its branch, through buffers and pairs of inverters, to
the highest net from which its registers are still reached no earlier than the
plain registers of its leaf.

The gates' clock pins are loads of the group nets, which the trunk report
counts with the rest. In the trial the tree check gave ``smp`` 3.15 to 3.66 ns
at ss (skew 0.51 ns, the registers behind gates 3.21 to 3.65 ns) and 1.16 to
1.38 ns at ff, ``sys`` 2.06 to 2.60 ns at ss (skew 0.55 ns against 0.6 ns, the
gated registers last), and the slowest trunk edge was 0.421 ns at ss
(``smp_hub_3``).

Timing
~~~~~~

The gate latches its enable while its clock is low, so the enable must arrive
before the gate's clock rises, which is earlier than the registers' clock by
the gate and its tree. The layout times these clock-gating checks with the
rest. In the trial the latest enable, of the gate of ``u_fe_capture``'s
``rx_stamp_start`` (from ``u_timestamp.time_now``), met setup at ss with 1.98
ns, the ``sys`` gates of the configuration FIFO (from ``cfg_valid``) with 5.8
ns, and hold at ff had 0.61 ns at least.

Test
~~~~

Every gate's test enable (SCE) joins ``scan_en`` with the scan flip-flops' own
enables, in the planned ``scan_en`` tree, which takes the 57 gates as loads
beside its 7,865 flip-flops. With ``scan_en`` high every gate is open, so every
register shifts on each test clock edge. Layout inserts both, and sign-off
compares the layout with the netlist at ``scan_en`` low, where the gates follow
their enables as in the netlist. ``test_mode``, which holds the stop gate, would
make the layout differ from the netlist wherever it is high. In functional mode
``scan_en`` is held low by the constraints. The scan shift check runs on the
gated netlists and must fail on a gate whose test enable is tied low.

Stop, restart and reset
~~~~~~~~~~~~~~~~~~~~~~~

The ``smp`` stop gate stays at the root and every inferred gate is behind it.
A gate latches its enable while its clock is low and passes the clock only
while it is high, so its output is a whole pulse of its input or nothing as
long as its enable changes on its own clock. The stop gate gives whole pulses
across a stop and a restart, and every gated enable starts on its own clock,
so no runt reaches a register behind a second gate in operation.

A reset asserts at any phase. The enable cones of the ``smp`` sets hold
registers of ``smp_core_rst_n`` (and ``smp_cfg_rst_n`` for ``u_fe_capture``),
and those of the configuration FIFO's words registers of ``sys_core_rst_n``.
An assertion can so change an enable just before a gate's clock rises and
upset the registers behind it. These registers have no reset, and each
belongs to a unit that the same reset restarts: the FIFO words are unread once
the pointers clear, and the correlators' and the front end's captures are
written again before they are read. The four-state runs start every such
register unknown and reset each side alone and on a loss of lock, and show for
those sequences that no output reads one before it is written again. No set whose contents
must outlast a reset in its enable cone is gated; the configuration
``staging``, which keeps its words across a loss of lock, is ungated for its
enable's clock already.

The project's netlist runs use the kit's functional models without delays,
so a runt cannot appear in them. Runts and races are covered by the timing of
the clock-gating checks and the minimum pulse width in every mode and corner.

Equivalence
~~~~~~~~~~~

The equivalence checker proves the gated netlists in a chain: the synthesized
netlist against the RTL, the gated netlist against the synthesized one, and
the placed netlist, with its gate copies, against the gated one. The last two
pair every register by name and read each library clock gate as the enable of
the flip-flops behind it, with ``scan_en`` and ``test_mode`` held low; an
undecided proof fails. The latch inside the gate has no RTL counterpart, so its
setup and hold rest on timing alone. A direct proof of the gated netlist
against the RTL ended undecided (tools notes). Sign-off's own equivalence
check covers the routed layout against the gated netlist.

Targets
~~~~~~~

- At most 104.5 mW at ss on the workload (above), a goal of the sign-off
  configuration.
- At most 486,837 um² of standard-cell area, the sign-off figure of release
  1.2, also a goal of the configuration.
- At most 37,859 placed cells without spares, taps and fill (release 1.2's),
  held by ``make cell-causes-check``. The trial placed 37,756: the 57 gates,
  the trees behind them and their delay cells against fewer setup repair
  cells.
- Every other target of this specification, as in release 1.2.

As built
~~~~~~~~

The layout of release 1.3 places 55 gates from the gating step as 82, with
2,102 registers behind them, and draws 103.17 mW at ss on the workload (run
record on release 1.3). It differs from the plan in three points:

- Registers with a reset are gated too where synthesis holds their value in
  an a22o whose inverted enable is an inverter of the enable. The gating step
  takes the a22o's data and enable, and gates such a set under the clock rule
  and one more: every reset in its enable cone must be the registers' own, so
  that no reset can move the enable without clearing them. That adds 356 bits
  (309 of ``u_timestamp``, 33 of ``u_first_path``, 4 of
  ``u_window_correlator`` and 10 of ``u_ref_time``) and saves 0.94 mW by the
  plan's rule. It followed three layouts that missed the goal at 104.66 to
  104.78 mW, in the repeaters and logic that move between layouts. Three of
  these sets (``u_timestamp.hold_*``, 119 bits) load on 0.998 of the edges, so
  their gates save nothing.
- The gates of each ``smp`` group hang on a buffer of their own, beside the
  group's hub on the feed ahead of it, and each such branch is balanced as a
  group by the registers behind its gates. On the group net itself, up to 26
  gates made that group the latest and the ``fr_`` outputs late, and a branch at
  the group's own level made the gates late. The buffer stands beside the hub,
  so that the feed carries no more wire. The slowest trunk edge is 0.447 ns.
- The test enables join ``scan_en``, as Test above says after the review.

The cell count is 37,387 and the cell area 475,238 um², under release 1.2's.
The ``smp`` tree spans 3.195 to 3.704 ns at ss (skew 0.509 ns). The ``sys`` and
``ref`` trees have no balance, so their gated registers arrive last, with
skews of 0.475 and 0.285 ns at ss against 0.6 ns. The ss Liberty view gives
``smp_clk`` a minimum period of 11.883 ns (1.2: 11.999 ns).

Release 1.4: balanced scan chains
---------------------------------

Release 1.4 keeps the RTL, constraints and testbench, the gating step of
release 1.3 and its ports, pins, pin order and outline. Three sets leave the
gating step (Gates), so the gated netlist is built again, with 52 gates from
the gating step and 77 copies in layout. It rebalances the
scan chains, which release 1.0 shared out by domain (14 ``smp`` chains of 488
or 489 flops, one ``ref`` chain of 108 and one ``sys`` chain of 920), so that
a load takes 492 ``test`` cycles (19.7 us) instead of 920 (36.8 us). It also
balances the ``sys`` and ``ref`` trees behind their clock gates, cuts the hold
repair that the gates raised, and leaves ungated the sets whose gates save
nothing. Make rebuilds the routed layout of release 1.3 from its commit as the
start against which sign-off holds the frozen items. The figures of 1.3 below
come from that layout, read by the scripts named with them.

Chains
~~~~~~

The block keeps its 16 chains from ``scan_in[k]`` to ``scan_out[k]``, now of
491 or 492 flops each (nine of 492 and seven of 491, 7,865 in all). The
``smp`` domain holds 6,837 flops, ``sys`` 920 and ``ref`` 108, so neither
``sys`` nor ``ref`` fills a whole number of chains. Two chains therefore pass
from one domain to another, once each, which is the least that the lengths
allow.

======  ==================================  =====  ==================
Chains  Domains in shift order              Flops  Lockup latches
======  ==================================  =====  ==================
6       ``smp``                             492    none
7       ``smp``                             491    none
1       ``sys``                             492    none
1       ``sys`` (428), then ``smp`` (64)    492    one, on ``sys``
1       ``ref`` (108), then ``smp`` (384)   492    one, on ``ref``
======  ==================================  =====  ==================

Layout runs the steps in this order: the gated netlist is placed, each gate's
registers are cut into copies by location, and then the chains are ordered by
that placement. The
``smp`` flops that join the two mixed chains are those nearest the end of
their ``sys`` or ``ref`` part, and the rest of ``smp`` is cut into 13 vertical
strips of the lengths above, each climbing its left half and coming down its
right half, as before. ``sys`` is cut in two by x. Within a strip the
registers behind one clock gate copy follow each other, so that neighbours in a
chain are rarely one behind a gate and one beside it. With 77 copies that
leaves at least 154 links between a gated and a plain register or between two
copies, against the links of 1.3's order, which the scan trace counts.
A synchronizer's first stage is always followed by its own second stage, so
that its output drives that stage alone in both modes, and no part of a chain
ends on a first stage. Each chain takes the
scan port pair nearest its start, from west to east as the pins lie. The
chains of 1.3 measure 155.8 mm as the sum of the Manhattan distances between
neighbours at placement, and we expect the new chains within 10% of that.

The rules of the tails stand. Every chain ends on a register with an
asynchronous reset whose fan-in is known from reset, which does not start a
synchronizer and is not behind a clock gate, so that ``scan_out`` is known
after reset in functional mode. A register counts as known from reset when
its reset and every register in its fan-in have a reset, as before, and the
four-state run on the routed netlist, which resets each domain alone and
stops ``smp`` on a loss of lock, must show every ``scan_out`` known from the
first reset on. Both mixed chains end in ``smp``. The spare flip-flops are
added after the chains and stay on none, and the scan trace fails on any
flip-flop other than a spare that lies on no chain.

Lockup latches
~~~~~~~~~~~~~~

Each change of domain passes through a ``sky130_fd_sc_hd__dlxtn_1``
(``scan_lockup_N``), placed beside the last flop of the launching part and
clocked from that flop's own clock net, so that the tree builder makes the
two siblings. That flop is a plain register, never one behind a gate. The
latch is open while the launching domain's clock is low. A bit that the last
flop launches at a rising edge therefore leaves the latch half a ``test``
period later, and until then the latch holds the previous bit, so the
capturing flop may take its edge anywhere from half a period before to half
a period after the launching one. The constraints give ``test_clk`` a period
of 40 ns with 20 ns high, and the tester must keep it high for at least 18
ns.

The latch closes on the rising edge that launches the next bit, so its own
hold margin is the flop's clock-to-output time less the lag of the latch's
clock behind the flop's. With both on one leaf net that lag stays under 0.05
ns at ff, which ``make lockup-timing`` reports for each latch.

In shift mode ``test_clk`` reaches every register through the tree of its
own domain. Release 1.3's routed layout gives these arrivals (sign-off's
derates included, ``make`` on the start build, both corners with their
extracted parasitics):

==========  ==============  ==============
Domain      ss (ns)         ff (ns)
==========  ==============  ==============
``smp``     4.48 to 5.48    1.60 to 1.96
``sys``     5.22 to 6.27    1.83 to 2.19
``ref``     4.70 to 5.49    1.76 to 2.02
==========  ==============  ==============

``test_clk`` reaches the ``sys`` multiplexer on the east edge through about
3.3 mm of wire, so ``sys`` is the latest tree in shift mode, and delay cells
ahead of the ``ref`` multiplexer bring the mean of ``ref`` to within 0.3 ns
of that of ``smp``. These cells are placed after the balance of the trees, as
in 1.3, and ``sys`` gets none, being late already. Without a latch, a crossing holds if the launching flop's clock
arrives no earlier than the capturing flop's, less its clock-to-output time
(about 0.3 ns at ss and 0.15 ns at ff for the sdfxtp). The worst differences,
latest capture against earliest launch, are:

==========================  ============  ============  ===============
Crossing                    ss (ns)       ff (ns)       With the latch
==========================  ============  ============  ===============
``sys`` to ``smp`` (built)  0.26          0.13          about 19.7
``smp`` to ``sys``          1.79          0.59          about 18.2
``ref`` to ``smp`` (built)  0.79          0.21          about 19.2
``smp`` to ``ref``          1.01          0.42          about 19.0
==========================  ============  ============  ===============

With the latch the hold margin is half the 40 ns period less the difference,
and the setup margin is half the period less the difference the other way,
the latch's delay and the 1.2 ns uncertainty, about 17 ns in every case. The
latch alone makes both crossings safe. Of the two directions, the chains
take the one with the smaller difference, from ``sys`` and from ``ref`` into
``smp``. Without the latch ``sys`` into ``smp`` would still nearly hold, but
``ref`` into ``smp`` would miss hold by about 0.5 ns at ss, since the two
trees overlap. The arrivals move once the trees are balanced, so the table
is measured again on 1.4 (``make clock-arrivals``).

In shift mode the constraints define one clock on ``test_clk``, which the
case analysis on ``test_mode`` passes through all three multiplexers, with no
clock groups or false paths between the trees, so both paths of each latch
are timed at every corner. ``make lockup-timing`` lists the setup and hold
slack into and out of each latch at ss and ff, and fails when a path is not
timed. In functional mode the latch passes its flop's bit to an SCD pin that
``scan_en`` low blocks, and sign-off's crossing check does not judge scan
paths.

The shift port budgets stand. They count from the mean ``test`` arrival at
all registers (5.00 ns at ss in 1.2, and sign-off measures it afresh), with
inputs between 18 and 22 ns after it and outputs sampled up to 25 ns after
it, so the tails' domain and wire take a small part of a 40 ns period. The
``sys`` chains still start on ``sys``, and two chains now end in ``smp``.
Sign-off's shift timing covers every scan port.

A lockup latch adds no shift cycle, so a load takes as many ``test`` cycles
as the chain has flops. The chain table (port pair, length, domains in order,
the flop after which each latch sits) goes to the top with the hand-off
views, written from the routed netlist by the scan trace, and the top's
patterns must come from the 1.4 netlist.

Equivalence
~~~~~~~~~~~

The latches exist only in the layout. Sign-off compares the layout with the
gated netlist at ``scan_en`` low, where each latch drives only SCD pins that
no flop takes, so it has no part in any compared function. The configuration
lists the two latches by name under the allowed latches with that reason. The
project's proof of the placed netlist against the gated one holds ``scan_en``
and ``test_mode`` low in the same way, and is run again on the new gated
netlist, as are the proofs before it. Neither proof sees the chains, so the
scan trace is their structural check: it follows each chain through its
latch and fails on a latch that is not a dlxtn, whose D does not come from
the flop before it, whose GATE_N is not on that flop's clock net, or whose Q
drives anything but the next flop's SCD. The scan shift simulation runs every
chain, latches included, on the placed and the routed netlists, and checks
that each chain's latency is exactly its length. It runs without delays, so
the latches' phase and timing rest on ``make lockup-timing`` and sign-off's
shift timing.

Trees
~~~~~

In 1.3 the ``sys`` gates move up their branch only as far as their
registers still arrive no earlier than the plain registers of their leaf, so
the gated registers come last: ``sys`` spans 2.21 to 2.68 ns at ss (skew
0.475 ns) and ``ref`` 1.56 to 1.84 ns (0.285 ns). In 1.4 the ``sys`` and
``ref`` gates hang on a branch near the root of their tree, and each leaf net
of plain registers and each gate's registers are balanced by their mean
arrival, early ones raised to the latest, with clock buffers first and delay
cells only for the remainder below a buffer's delay. The gated registers
then arrive with the plain ones, and the trees keep the skew that the tree
builder gave them before the gates, 0.08 ns (``sys``) and 0.02 ns (``ref``)
in 1.2. We expect at most 0.15 ns of skew on each at ss and at most 0.06 ns
at ff, ``sys`` within 2.2 to 2.5 ns and ``ref`` within 1.5 to 1.8 ns at ss.
The insertion scales by about 2.2 from ss to ff, as elsewhere in this
specification. Moving a ``sys`` gate towards the root takes its clock earlier,
which cuts the clock-gating setup of the configuration FIFO's gates (5.8 ns
in the trial of 1.3) by the same amount, a few tenths of a nanosecond.

The ``smp`` gate branches keep their place beside the hubs. Their delay
cells are chosen so that the registers behind each branch meet the plain
registers of its group at ff as well as at ss, which a clock buffer ahead of
the delay cells does better than delay cells alone, as buffers scale with
the trunk's inverters. The ``smp`` tree keeps its latest register within 4.0
ns, and the ``fr_`` registers within the 3.80 ns of the output insertion
bound (3.70 ns in 1.3), with its trunk edge within 0.50 ns. The tree check
reports each domain at ss and ff, and ``make clock-arrivals`` the shift
arrivals.

Hold
~~~~

Release 1.3 has 710 hold cells, against 437 in 1.2. Each is counted once, by
the path that it was put on, from the nearest register or port above it to
the nearest one below it (``make hold-classes`` on each routed layout):

===================================================  =====  =====  ==========
Path class                                           1.2    1.3    1.4, plan
===================================================  =====  =====  ==========
Functional, from an input port                       346    353    346
Functional, plain register to plain register         43     61     43 to 61
Functional, to or from a register behind a gate      0      81     10
Functional, to an SRAM                               7      0      0 to 7
Shift, plain to plain                                38     16     16 to 38
Shift, to or from a register behind a gate           0      165    20
Shift and functional on one net                      3      34     3
Total                                                437    710    438 to 485
===================================================  =====  =====  ==========

The inputs need their delay cells because their minimum input delay is small
against the insertion delay (Input hold delays), and that stands. The new
cells are on paths from or to a register behind a gate. At ff the ``smp``
gate branches, balanced at ss, reach their registers about 0.1 ns before
the plain registers beside them (1.10 to 1.19 ns against 1.22 to 1.27 ns for
the pairs that got hold cells), because the delay cells that balance the
branches speed up more from ss to ff than the trunk's inverters. A plain
flop after a gated one in a chain, or a register fed by another gate's
registers, then needs a hold cell. The ``sys`` gated registers, 0.4 ns late
at ss, add cells on the configuration inputs.

The fixes act at these causes:

- The ``smp`` gate branches are balanced so that their registers meet the
  plain ones at ff as well as at ss (Trees).
- The ``sys`` and ``ref`` trees are balanced (Trees).
- Chain order keeps the registers of one gate together, so that a chain
  crosses a gate's edge about twice for each gate copy instead of at most
  neighbours.
- Crossings of domains go through the lockup latches and need no hold cell.

The classes without gates and inputs move between layouts by up to 20 cells,
as 1.2 and 1.3 show. The gate classes keep a remainder, as a residual skew of
a few hundredths of a nanosecond at ff still costs a cell on some of the
roughly 150 links across a gate's edge. That gives 438 to 485, and the target
stays at 1.2's 437, which the layout meets only if the residual gate classes
come out near zero. A trial with the 1.4 scripts measures the classes before
the layout is signed off.

Gates
~~~~~

A gate copy saves, on each idle edge, the clock power of the registers behind
it and their share of the leaves, and costs its own power and that of its
clock wire on every edge. Both scale with the clock's frequency. From release
1.3's plan, the saving is 3.8 uW a bit at ``smp`` (the result FIFO and the
window correlator's captures, 2.00 mW for 528 bits and 1.16 mW for 300) and
2.65 uW at ``sys`` (the configuration FIFO), and ``ref`` takes ``smp``'s
scaled to 38.4 MHz, 1.75 uW. A copy costs about 5 uW at ``smp``, 3.0 uW at
``sys`` and 2.3 uW at ``ref``. A copy of n bits with saving s and cost c
therefore pays only while its duty d stays below ``1 - c / (n s)``. Layout cuts
a set into copies of at most 40 bits, so ``make ungated-sets`` takes each set's
bits divided by its number of copies as n. For the three sets of
``u_timestamp.hold_*`` (46, 32 and 41 bits in two, one and two copies) the
bounds are 0.943, 0.959 and 0.936, and their duty on the workload of release
1.3 is 0.998. Every other
set lies at 0.49 or below, under its bound (0.67 for a copy of 4 bits at
``smp``). ``make ungated-sets`` writes their
registers from ``make enable-duty`` on the gated netlist of 1.3 into
``synth/ungated_sets.tsv``, and the gating step leaves every set whose
registers it lists. These registers have a reset, so synthesis's a22o holds
their value again, as in release 1.2.

Figures
~~~~~~~

By class, against release 1.3's sign-off at ss on the workload and its
cell causes:

=========================  =======  =========  ======================================
Class                      1.3      1.4, plan  Change
=========================  =======  =========  ======================================
SRAMs (mW)                 57.55    57.55
Flip-flops (mW)            19.29    19.29      the ungated sets load anyway
Clock trees (mW)           12.56    12.65      40 balance cells, five subtrees fewer
Clock gates (mW)           0.20     0.19       five copies fewer
Repeaters and hold (mW)    9.28     9.20       273 hold cells fewer
Other logic (mW)           4.20     4.27       116 a22o again, two latches
Spares (mW)                0.09     0.09
Total power (mW)           103.17   103.24
Placed cells               37,387   37,270     hold -273 at the target, a22o +116,
                                               gates -5, latches +2, balance +40
Standard-cell area (um²)   475,238  474,100    hold -2,400, a22o +1,020, gates -90,
                                               latches +30, balance +300
=========================  =======  =========  ======================================

Targets
~~~~~~~

- The longest chain at most 492 flops and every chain 491 or 492, every
  change of domain through a lockup latch, held by the scan trace, and shift
  setup and hold met at ss, tt and ff, held by sign-off's slack check, which
  times both modes at the three corners.
- ``sys`` and ``ref`` skew at ss each at most 0.15 ns, with insertion within
  3.5 ns, held by the tree check.
- At most 437 hold cells, held by the cell causes.
- At most 103.5 mW at ss on the workload, the target set for this release
  (0.26 mW above the figure derived here), and at most 475,238 um² of
  standard-cell area, goals of the sign-off configuration, and at most
  37,387 placed cells without spares, taps and fill (``make
  cell-causes-check``).
- Every other target of this specification, as in release 1.3.

As built
~~~~~~~~

The layout of release 1.4 places the 16 chains of the plan, with
``scan_lockup_3`` after the 108 ``ref`` flops of ``scan_in[3]`` and
``scan_lockup_14`` after the 428 ``sys`` flops of ``scan_in[14]``, and draws
103.31 mW at ss on the workload (run notes on release 1.4). It differs from the
plan in these points:

- The ``sys`` gates hang on one branch buffer beside the multiplexer, and the
  tree builder makes the tree of the plain ``sys`` registers alone. Each
  ``smp`` gate branch, and the ``sys`` branch, is fitted to the plain registers
  of its own group at ss and ff together: the size of its buffer and a short
  chain of clock buffers and delay cells are chosen for the least of
  ``max(|d_ss| / 0.5, |d_ff| / 0.2)``, where d is the branch's mean arrival less
  the group's. The gate (sdlclkp_4) slows by 3.3 times from ff to ss, the
  buffers and delay cells by 2.5 to 2.9 and the trunk's clkinv_16 by 2.0, so no
  chain matches a branch at both corners, and the fit leaves the gated
  registers a few hundredths of a nanosecond early at ff. A fit late at ss by
  over 0.05 ns counts ten times, and before the fit the gates of one branch are
  brought to its latest gate by clock cells ahead of their clock pins, since
  their own trees spread a branch's registers over 0.4 ns at ss.
- The router's hold repair pads every endpoint that meets hold narrowly, up to
  0.6% of the area, on top of the constraints' 50 ps hold uncertainty. It
  repairs only failing endpoints at global route, with a margin just under
  zero, and at the ECO only when an endpoint lies under 20 ps on the extracted
  layout. Release 1.3 carried 297 such cells. Setup repair on global routes
  changes only the cells of failing paths, since sizing every cell together
  grew 1,400 cells for one endpoint.
- The scan length report counts the links to the scan ports too. By it the
  chains of 1.3 measure 189.4 mm (155.8 mm between flops alone, the plan's
  figure) and those of 1.4 187.3 mm. 203 links join a gated and a plain
  register or two gates, against 1,895 in 1.3.
- 33 second stages of synchronizers were moved behind their first stage. In
  1.3, 44 of the 46 first stages were followed by another register.

The targets are met. Every chain holds 491 or 492 flops, and each change of
domain passes through its latch, with shift hold into the latches of 0.24 ns
or more at ff and about 20 ns out of them. The tree check gives ``sys`` 2.288
to 2.415 ns at ss (skew 0.128 ns) and ``ref`` 1.685 to 1.761 ns (0.077 ns), and
``smp`` 3.091 to 3.653 ns (0.562 ns), with the slowest trunk edge at 0.437 ns.
Hold repair placed 382 cells, 351 of them on input paths, below 1.2's 437 and
the plan's 438 to 485. The layout places 37,229 cells without spares, taps and
fill, with 473,318 um² of cell area.

Release 1.5: functional ECO on the spares
-----------------------------------------

Release 1.5 fixes two faults that a user sees at the ports, and carries the fix
into the routed layout of release 1.4 by a metal-only ECO: the same cells in the
same places, with only wires and vias changed, as a block does once its masks
are made. The constraints and the limits stay as they are. The scripts of the
ECO stand in the tree of release 1.5 (tag ``v1.5``); release 1.6 lays the block
out anew and drops them.

- F1, the wrap of system time. The transmit compare (``tx_distance``, 41 bits
  with bit 40 as its sign) and the start compare of an ARM (``word_stamp >=
  arm_time``) took times as unsigned 40-bit numbers. A TX about 20 us ahead
  across the wrap was reported late, a TX slightly late across the wrap waited
  17 s and held every later TX, and an ARM that just missed its start across
  the wrap waited 17 s. Both compares now follow the half-range rule (Time
  order).
- F2, time valid across a requested stop. Time valid was cleared only by a core
  reset, so an ARM or TX sent during a stop was executed on the first cycles
  after the restart, before the reload, on the time that held through the stop.
  Time valid now reads low from the first ``smp`` edge after every restart
  until the reload.

RTL change
~~~~~~~~~~

- ``timestamp``: ``tx_distance`` is 40 bits, taken modulo 2^40, and bit 39 is
  its sign in the miss and in-cycle terms. Its bits 39 to 0 are those of 1.4,
  so only the readers of bit 40 change.
- ``fe_capture``: the start is reached when bit 39 of ``word_stamp -
  arm_time`` is 0, that is ``word_stamp[39] ^ arm_time[39] ^ (word_stamp[38:0]
  >= arm_time[38:0])`` is 1.
- ``clock_control`` passes the stop gate's clear (``gate_clear_n``, low from
  the stop until the release of a restart, held high in test mode) to
  ``timestamp``. There it clears ``run_mark``, a register on the core clock
  whose data is 1. The core clock is stopped whenever the clear changes, so
  ``run_mark`` reads 0 at the first gated edge after every restart and 1 from
  the next on. ``timestamp`` sends ``time_valid & run_mark`` to its readers
  (``config_regs``' ARM ready and TX ready, which hold an ARM or TX and every
  command behind it, and STATUS state bit 4) and back into ``time_valid``,
  which a load sets as before. ``run_mark`` and ``time_valid`` are plain
  registers behind the stop gate only, with no clock gate of their own.
- The clear is a ref signal that reaches an asynchronous clear only. It is
  asserted after the stop gate has closed (a loss of lock that finds the clock
  dead asserts it after 8 ``ref`` cycles, with the core reset asserted too) and
  released one ``ref`` cycle before the run request rises, which must then pass
  two ungated ``smp`` edges and the gate before the first gated edge. With D
  at 1, ``run_mark`` is safe at release by that sequence, about 50 ns against a
  path of about 5 ns. The constraints' maximum delay from ``ref`` to ``smp``
  (12.019 ns) bounds the path as a recovery check, and sign-off's reset
  crossing from ``u_clock_control.clear_flop_n`` covers the new endpoint. A
  pulse on the clear while ``smp`` runs would hold time valid low until the
  next restart. The clear is buffered like the block's reset nets, which span
  the die as well, and crosstalk is not analysed for either.

The netlist of the fix is synthesized with the gating step of 1.4. Synthesis
groups some enables differently from 1.4's run, so it gates 2,033 registers
behind 57 gates against 1,983 behind 52. The layout keeps 1.4's gates, and
equivalence proves gates as enables.

Patch
~~~~~

``make patch`` runs ``scripts/eco_patch.py`` on the routed netlist of 1.4 and
the new netlist. It matches registers by name, simulates both netlists on
2,048 random vectors of the register outputs, ports and SRAM outputs (with
registers that load one data net held equal, as in every reachable state), and
lists every register and output whose next state differs. Before the patch,
503 differ, all of them in the cones named above (the working set copied at
word 0, the receive stamps, the ARM and TX state). The patch reuses nets of 1.4
wherever they compute what the new netlist needs:

- The transmit compare. ``u_timestamp.tx_distance[40]`` has no place in the new
  netlist. Its three functional readers (``_28291_/C``, ``_28294_/B1`` and
  ``_45483_/A``, the zero, miss and in-cycle terms) move to
  ``u_timestamp.tx_distance[39]``, which the script finds by trying the bus's
  registers from the top down. No cell is used. The register stays in place,
  on its chain, with its own next-state cone, and drives only that cone and its
  scan successor.
- The start compare. Synthesis forms ``word_stamp >= arm_time`` only inside
  ``_29762_`` (a21boi_2), as the AND of ``_04636_`` and ``net2517`` with the ARM
  context on B1_N. The three pins of their cones that read bit 39
  (``_29745_/A``, ``_29746_/A2``, ``_29760_/A1_N``) are tied low, so the AND
  becomes the compare of bits 38 to 0. ``spare_6_3_nand2_1`` takes that compare,
  ``spare_5_3_xor2_0`` and ``spare_5_3_inv_0`` form the inverted xor of both
  bit 39s, and ``spare_6_3_xor2_0`` joins them into the modular term on
  ``_29762_/A1``. ``_29762_/A2`` is tied high.
- Time valid. ``spare_6_3_dfrtp_0`` becomes ``run_mark``, with its data on the
  HI output of ``spare_6_3_tie`` and its clock on the leaf that it already had,
  which carries the same gating as ``time_valid``'s. Its clear comes from the
  stop gate's clear (``net674``) in the south-west corner, 2.2 mm away, through
  spare buf_2 repeaters at clusters 1_2, 3_2 and 5_2, about 455 um apart.
  ``spare_6_3_nand2_0`` and ``spare_6_3_inv_0`` form ``time_valid & run_mark``
  for the three functional readers of ``time_valid``, its own data term
  included. ``time_valid`` ends chain 10, and the repeater that takes it to
  ``scan_out[10]`` stays on it, since a load that serves only the scan path
  keeps its net.

After the patch no register or output differs on a second set of vectors.
Random vectors seldom reach the boundaries that the fix is about (equal lower
39 bits, a zero distance), so lanes with those values are added to the
vectors, and the proof is sign-off's equivalence of the ECO's netlist with the
new netlist, in which an undecided point fails. The
patch uses 10 of the 380 spare gates and flip-flops:

==========  =====  =============================================
Cell        Used   Clusters
==========  =====  =============================================
buf_2       3      1_2, 3_2, 5_2
xor2_1      2      5_3, 6_3
nand2_1     2      6_3 (both)
inv_2       2      5_3, 6_3
dfrtp_1     1      6_3
conb_1      (1)    6_3, its free HI output
==========  =====  =============================================

Cluster 6_3 lies 25 um from ``_29762_`` and 116 um from ``time_valid``. Every
cell stays where it is, the two tied cones stay in place and keep their
function for the lower bits, and no register becomes dead except
``tx_distance[40]``. ``run_mark`` is not on a scan chain, since the spare
flip-flops are plain dfrtp cells. Its faults and those of the repeaters on its
clear are not reached by scan, and in shift mode its clear is held high.

Nets and masks
~~~~~~~~~~~~~~

The patch changes the pins of 25 nets: the 11 new ones and 14 of 1.4. Those
that lose a pin are ``tx_distance[40]``, ``time_valid``, ``net1636`` (a
repeated copy of ``time_now[39]``) and the spare tie nets of clusters 1_2, 3_2,
5_2 and 5_3. Those that gain one are ``tx_distance[39]``, ``time_now[39]``,
``arm_time[39]``, ``_04636_``, ``net2517`` and ``net674``, and the tie net of
cluster 6_3 does both. The ECO stage
(``flow/eco_spares.tcl``) clears the dont_touch of the used spares, makes the
connections, removes the old ones and routes only those nets. The base layers
stay as they are, fill included. The new wires go on met1 to met3, so met4,
via3, via4 and met5 keep 1.4's shapes, and the masks that change are met1 to
met3 with their vias (mcon, via, via2). The longest new net is a repeater
segment of about 458 um.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_timing.tcl`` makes the patch's connections in the routed
database of 1.4 and times every path through a used spare with wires
estimated from the placement:

=======================================  ========  =======  ========  =======
Path through the patch                   Setup ss  Hold ss  Setup ff  Hold ff
=======================================  ========  =======  ========  =======
lower compare to ``fe_capture``          1.046     2.769    7.671     0.840
bit 39 to ``fe_capture``                 3.311     2.769    8.463     0.867
``run_mark`` to the STATUS register      9.436     1.590    11.061    0.454
gate clear to ``run_mark`` (recovery)    6.956     none     10.166    none
=======================================  ========  =======  ========  =======

The recovery of ``run_mark`` is bounded by the ref to ``smp`` maximum delay of
the constraints; removal is not timed there, and the clock is stopped at both
edges of the clear. The worst setup slack of 1.4, 0.324 ns at ss, lies on the
derotator, away from the patch. Sign-off times the routed ECO with extracted
wires.

Targets
~~~~~~~

- F1 and F2 fixed: the new bench runs fail on the RTL and the routed netlist of
  1.4 and pass on the fixed RTL, the new netlist and the ECO's netlist.
- Metal-only: sign-off's frozen check holds the ports, pins, pin order,
  outline, placement, base layers and clock tree of 1.4's routed layout, and
  met4, via4 and met5.
- Every target of release 1.4 kept, with power at most 103.5 mW and cell area
  at most 473,318 um² as goals, and the chain table of 1.4 unchanged.

As built
~~~~~~~~

Three trials on the whole sign-off changed the patch before the release (run
notes on release 1.5). The scan trace of the hand-off netlist found that the
repeater from ``time_valid``, the last flop of chain 10, to ``scan_out[10]``
had moved onto the new AND term, so a load that serves only the scan path now
keeps its net. Sign-off's extraction then gave 0.79 ns of slew at ss at the
ends of the clear's 455 um segments and 0.755 ns on ``arm_time[39]``, whose
flop drove a new branch to cluster 5_3, against the limit of 0.75 ns. The
clear is now repeated every 230 um. An xor2 at 5_3 that then drove 228 um back
to the gate gave 2.1 ns and 68 fF, so the inverted sum of the top bits is now
a spare mux2 beside the gate, which selects ``arm_time[39]`` or its inverse by
the buffered copy of ``time_now[39]`` that already reached that corner
(``net1636``). Sign-off's reset scheme wants a two-stage synchronizer on every
clear from ``ref``, which ``run_mark`` cannot be, so its crossing is listed
with its own reason.

The patch as built uses 14 spare cells and the HI output of one tie:

==========  =====  ==================================================
Cell        Used   Clusters
==========  =====  ==================================================
buf_2       7      1_1, 1_2, 2_2, 3_2, 4_2, 5_2 and 6_2 (the clear)
xor2_1      1      6_3 (the modular term)
mux2_1      1      6_3 (the inverted sum of the top bits)
nand2_1     2      6_3 (the lower compare, the AND for ``time_valid``)
inv_2       2      6_3 (the AND for ``time_valid``, the inverse of
                   ``arm_time[39]``)
dfrtp_1     1      6_3 (``run_mark``)
conb_1      (1)    6_3, its free HI output
==========  =====  ==================================================

It changes the pins of 31 nets, 15 new ones and 16 of 1.4.

Release 1.6: clock gates on registers with a reset
--------------------------------------------------

Release 1.6 gates the clocks of the registers that hold their value in logic
beside an asynchronous reset, with the RTL, constraints and testbench of
release 1.5, in a new layout inside the ports, pins, pin order and outline of
1.5. Release 1.5 draws 103.32 mW at ss on the workload, 19.24 mW of it in
flip-flops and 12.23 mW in the clock trees, and the registers with an enable
and a reset are its largest ungated load. The RTL is that of 1.5, unchanged,
because the gating step can find these enables in the synthesized netlist.
Releases 1.0 to 1.5 stay buildable from their commits, and make rebuilds the
routed layout of 1.5 from its commit as the start against which sign-off holds
the frozen items of 1.6.

Registers
~~~~~~~~~

Synthesis names a register that the RTL writes under an enable beside an
asynchronous reset or set ``$_DFFE_PP0P_`` (or ``PP1P``). The plan of release
1.3 counted 2,138 of them on the netlist of 1.2. Release 1.3 gated 356, which
left the 1,782 that the README of 1.3 and later gives. Release 1.4 took 119 of
the 356 back onto their enables for their duty (Release 1.4, Gates). On the
netlist of 1.5 there are 2,136 such registers (``tx_distance`` lost a bit),
287 behind gates and 1,849 not:

==================================  ======  ======  ==============================
Module                              All     Gated   Why ungated in 1.5
==================================  ======  ======  ==============================
``u_config_regs``                   902     0       hold logic not an a22o, or
                                                    enable from ``sys`` or seeing
                                                    the core reset
``u_timestamp``                     650     232     hold logic, duty of ``hold_*``
``u_channel_estimator``             326     44      hold logic
``u_sample_path``                   100     0       hold logic
``u_ref_time``                      51      11      hold logic
``u_packet_tx``, ``u_packet_rx``    38      0       hold logic
FIFOs and clock control             69      0       hold logic, small sets
total                               2,136   287
==================================  ======  ======  ==============================

The kit has no flip-flop with both an enable and a reset, so synthesis holds
such a register's value in logic on D, and release 1.5's gating step took only
an a22o whose inverted enable is an inverter of its enable. Synthesis writes
most of them as other cells (o21ai with nand2, o22ai, o221ai, a221o and more),
and the a22o sets of ``u_config_regs`` failed the step's clock or reset rule.

Enables
~~~~~~~

The gating step finds each enable in the mapped netlist, so the RTL does not
change:

- Hold logic. For each register with a reset on ``smp`` whose D reads its Q,
  the step evaluates the cone of D exhaustively, cut at up to 6 cells from D
  where that leaves at most 16 inputs. A net below the cut counts as a free
  input, so what holds over the inputs holds in the netlist. Among the nets of
  the cone that do not read Q (or their inverses), the enable is the one that
  is high least often of those whose low level makes D equal Q. Where a net of
  the cone equals D whenever the enable is high, D moves to it and the hold
  logic goes; otherwise D keeps its logic, which still holds the value.
- Enables from the other clock. The enables of the command decode in
  ``u_config_regs`` read ``word_first``, a bit of the configuration FIFO's
  word, which is written on ``sys`` and read through the qualified crossing.
  Such an enable is not gated as it is. Its gate takes the net of the
  enable's cone, cut as above, that starts on ``smp`` alone, is high whenever
  the enable is, and is high least often, so it is launched on ``smp`` and
  adds no cell. The logic on D keeps the ``sys`` term, so the register's
  function is unchanged. ``u_config_regs.staging``, 224 enable flip-flops
  without a reset, keeps its cells and enables and gets such a gate ahead of
  its clock pins (``scripts/cover_gates.py``).
- Resets. Release 1.3 gated a held set only if every reset in its enable's
  cone was the register's own. A set whose enable sees another reset is now
  gated if its enable is low whenever that reset holds, which a three-valued
  evaluation of the cone shows with every register of that reset at its reset
  value, the test and scan inputs low and every other register, SRAM output
  and input unknown. The gate is then closed in that reset, which keeps the
  configuration across a core reset as the hold logic did.
- Duty. A copy pays while its duty stays below ``1 - c / (n s)`` (Release
  1.4, Gates). ``make ungated-sets`` gates every allowed set, measures its duty
  on the workload and lists the registers of the sets above their bound in
  ``synth/ungated_sets.tsv``: ``u_config_regs.shadow_*`` (19 bits at 0.9994)
  and ``u_timestamp.hold_*`` (195 bits at 0.998).

These stay ungated:

- ``u_packet_tx.buffer`` (256 bits, ``sys``), whose enable decodes the result
  FIFO's words from ``smp``. A ``sys`` gate ahead of it would hang on the ``sys``
  gate branch, whose registers already arrive last (below), for about 0.6 mW.
- The registers of ``sys`` and ``ref`` beyond the a22o sets of 1.5, which the
  step does not search: 118 bits in the FIFO handshakes, ``u_packet_rx``,
  ``u_packet_tx``, ``u_ref_time`` and the clock control. In a trial their
  gates, 46 bits, would have saved under 0.1 mW and made the ``sys`` gated
  registers arrive 0.3 ns apart.
- Sets whose enable is not low in another reset, sets under 4 bits, the
  registers of the duty list, and registers whose hold the cut finds no net
  for (a cone too wide, or a register that loads on most edges).

Of the 2,136 registers with an enable and a reset, 1.6 gates these:

==============================================  ======
Registers with an enable and a reset            Bits
==============================================  ======
gated (1.5 gated 287 of them)                   1,353
on the duty list                                214
in sets under 4 bits                            47
enable not low in another reset                 12
``sys`` and ``ref``, not searched               118
``smp``, no enable found within the cut         392
total                                           2,136
==============================================  ======

The gating step writes the gate list (``build/gated/clock_gates.tsv``: gate,
clock, enable, test enable and registers) and fails on a gated netlist in
which a gate's enable starts on another clock. The table gives the registers
gated beyond release 1.5, on the gated netlist of these rules, with the mean
duty of their gates on the workload (``make enable-duty``) and the saving at
3.8 uW an idle bit (Release 1.4, Gates):

=============================================  ========  =====  ======  =======  ============
Registers                                      Kind      Bits   Gates   Duty     Saving (mW)
=============================================  ========  =====  ======  =======  ============
``u_config_regs``: ``reg_*``, ``work_*``,      reset     680    13      0.223    2.01
``tx_*``, ``arm_time``, ``opcode``
``u_config_regs.staging``                      enable    224    1       0.055    0.81
``u_timestamp``: ``tx_*``, ``status_time``,    reset     209    10      0.016    0.78
``held_*``, ``load_value``
``u_channel_estimator.u_first_path``           reset     84     5       0.000    0.32
``u_channel_estimator.u_window_correlator``    reset     59     5       0.077    0.21
``u_sample_path``: code loop, derotator        reset     71     3       0.005    0.27
``u_bank_writer``, result FIFO handshake       reset     8      2       0.016    0.03
total                                                    1,335  39               4.42
=============================================  ========  =====  ======  =======  ============

``u_config_regs.reg_code`` (230 bits) keeps a duty of 0.558: its gate's net
decodes the opcode alone, which holds ``OP_CODE`` most of the time, because
the rest of its enable reads ``word_first``. From sign-off's power of each of
these flip-flops in 1.5, times one less the duty, the flip-flops save 3.57 mW;
the rest of the 4.42 mW is their share of the leaf buffers, 0.8 uW an idle
bit.

Power
~~~~~

By class at ss on the workload, from sign-off's power of each instance in 1.5
(``make power-classes``), with the savings above. The gates of the new sets
are about 54 more copies; in a trial layout the clock gate class rose by 0.13
mW and the wire up to the gates is put at 0.2 mW:

======================  ======  ========  ============================================
Class (mW)              1.5     Expected  Change
======================  ======  ========  ============================================
SRAMs, as charged       57.56   57.56     none, the RTL's accesses
Flip-flops              19.24   15.67     gated registers' own power, -3.57
Clock trees             12.23   11.49     leaf share -0.94, wire up to the gates +0.2
Clock gates             0.16    0.29      54 more copies, +0.13
Repeaters               9.81    9.81      none
Spare cells             0.09    0.09      none
Other logic             4.24    4.24      hold logic kept on most sets
Total                   103.32  99.15
======================  ======  ========  ============================================

The derived saving, 4.17 mW, is less than the 4.32 mW that 99.0 mW needs, so
the goal stays 99.0 mW. Six layouts of one netlist in release 1.2 spread over
1.1 mW, mostly in repeaters and clock trees, so a layout can land on either
side of it. The tap buffer stays charged 5 mW.

Placed cells and area, against 1.5's 37,229 cells and 473,318 um²:

- 35 more gates of synthesis (87) and 19 more copies (44), 54 cells of
  sdlclkp_4 at 22.5 um², about 1,220 um²;
- the trees behind them, about 190 cells of the tree builder and 40 balance
  delay cells, about 1,500 um²;
- about 20 inverters of low enables;
- the hold logic that moves to a data net goes, 160 cells and about 1,000 um²
  in the gated netlist;
- the 224 edfxtp of ``staging`` stay, and the gated registers with a reset stay
  dfrtp and dfstp.

That gives about 37,450 placed cells and 476,000 um², both over 1.5's
figures, so the targets stay 1.5's. Most of the hold logic stays on D, where
the gating step finds no net that D equals while enabled, so these two
targets are expected to be missed; each miss after three attempts stays
pending with its figure and cause.

Trees
~~~~~

The new gates are gates of synthesis like those of 1.3: layout copies each so
that none drives more than 40 registers or spreads over 500 um, places each
copy at its registers' centre, hangs the ``smp`` copies on the gate branch of
their group and balances them as in release 1.4. The ``smp`` tree then has
about 2,800 registers behind gates against 1,445 in 1.5, and the trials gave
3.21 to 3.87 ns at ss (skew 0.60 to 0.66 ns against 0.7 ns). ``sys`` and
``ref`` keep the gates of 1.5. The ``sys`` gates sit at the configuration
FIFO's words, whose place follows their smp readers, and the branch buffer
beside the multiplexer drives their wire, so the gated registers arrive 0.1 to
0.2 ns after the plain ones before the balance. Trials gave a ``sys`` skew of
0.10 ns, and 0.22 to 0.31 ns where the balance added delay cells ahead of the
plain leaves; a trial with the held ``sys`` sets gated gave 0.30 ns. The trunk
report checks the trunk edge against 0.50 ns on the new loads of the gate
branches.

Reset and test
~~~~~~~~~~~~~~

- A gated register is reset through its own RESET_B or SET_B, which no gate
  touches, so a reset clears it whatever its gate does.
- The gate's enable is known in reset and in the first cycle after each reset
  ends: it is a function of registers with a reset, of the FIFO pointers,
  which the closing handshake clears, and of inputs, and where it sees another
  reset it is low in that reset by the three-valued rule above. The four-state runs start every register without a reset unknown,
  reset each side alone, and need every control output known; a gate with an
  unknown enable would make its registers unknown.
- Every test enable (SCE) joins the ``scan_en`` tree, as in 1.3, so every
  register shifts with ``scan_en`` high. The chains stay 16 of 491 or 492
  flops with a lockup latch at each change of domain. A chain's tail may sit
  behind a gate only if its gate's enable stays known by the tail rule of
  1.4, or if it is one of the tails that a four-state run has shown known
  (``u_config_regs.reg_code[51]``, now behind a gate, ends an ``smp`` chain).
- ``make test-checks`` must fail a bench run on a netlist whose gate in front
  of ``u_config_regs.tx_antenna_delay`` is tied closed: its registers keep
  their reset value, which the four-state runs cannot see.

Stop and restart
~~~~~~~~~~~~~~~~

The stop gate stays at the root and every new gate is behind it. Each new
gate's enable starts on ``smp`` alone (the ``--gates`` trace of ``make gated``),
so its latch changes only between pulses and passes whole pulses, and the stop
gate gives whole pulses across a stop and a restart. A reset of another
domain may lower an enable at any phase as it asserts, and the core reset
does so on a loss of lock while ``smp`` still runs. In the ungated netlist the
same change reaches D through the hold logic at the same time. A register
whose D equals its Q keeps its value through a runt, as both of its latches
hold the same level, so the bits that such an assertion can upset are those
being written in that cycle, through the gate as through D. A write that an
asynchronous assertion cuts can so land in part in both netlists; the gate is
then closed until that reset ends. The
netlist runs of sign-off (stops, sysstop, smpreset, lockpor, resets) and the
``wrap`` and ``stoptime`` runs of ``make bench-netlists`` run on the gated and
the routed netlists. They use the kit's functional models, so a runt cannot
appear in them; runts rest on the clock-gating checks and the minimum pulse
width in every mode and corner.

Restart mark
~~~~~~~~~~~~

``run_mark`` is cleared asynchronously by ``clear_flop_n`` of the stop gate, a
``ref`` flop, and its data is 1. The clear is released at a ``ref`` edge, and
the run request rises one ``ref`` period later, passes the two-stage ``smp``
synchronizer and opens the stop gate for the following edge, so the first
gated edge comes at least one ``ref`` and two ``smp`` periods after the release
at the pins, 26.042 + 2 x 12.019 = 50.08 ns. On a stop the last gated edge is
the one at which the synchronizer's second stage falls, and the clear is
asserted after the stopped state has passed two ``ref`` edges of its own
synchronizer and one more, at least 12.019 + 2 x 26.042 = 64.10 ns later.
In 1.5 the clear reached ``run_mark`` 7.7 to 8.5 ns after the ``ref`` edge at
ss over 1.8 mm of repeated wire, and 2.5 to 2.8 ns at ff. In 1.6 ``run_mark`` is
placed by the placer like any register. ``make run-mark-margin`` measures on
the routed views, at ss and at ff, the clear's arrival at RESET_B and the
clock's at CLK, with the cell's recovery and removal, and fails where either
margin is under 38 ns, that is where the clear takes more than about 12 ns
from the ``ref`` edge at ss, against 8.5 ns in 1.5. A wire without repeaters
shows in the slew and capacitance limits first.

Equivalence
~~~~~~~~~~~

The equivalence checker proves the gated netlist against the synthesized one
register by register, reading each library clock gate as the enable of its
flip-flops, and the placed netlist against the gated one, as in release 1.3.
The synthesized netlist is proved against the RTL, which is release 1.5's; CI
also fails if a file of ``rtl/`` differs from release 1.5.

Targets
~~~~~~~

- Power at ss on the workload at most 99.0 mW, a goal of the sign-off
  configuration.
- At most 37,229 placed cells without spares, taps and fill (``make
  cell-causes-check``) and at most 473,318 um² of cell area (a goal).
- At most 437 hold repair cells, and every register within 320 um of a spare
  cluster (``make spare-report``).
- The ``run_mark`` clear margins at least 38 ns at ss and ff.
- Every other target of this specification, as in release 1.5, with the skew
  of ``sys`` and ``ref`` at most 1.4's 0.15 ns.

As built
~~~~~~~~

The layout of release 1.6 places the 87 gates of the gating step as 131, with
3,323 registers behind them, and draws 98.37 mW at ss on the workload (run
record on release 1.6). Eight trials led to it:

- A first netlist that also gated the held sets of ``sys`` and ``ref`` drew
  100.23 mW, and its ``sys`` gated registers arrived 0.30 ns apart, so those
  sets stay ungated (above).
- The gate ahead of ``staging`` saved about 0.8 mW. Its inverter of a low
  enable was first named like its output net, which the power check's netlist
  reader refused.
- A tighter gate enable for the sets whose enable reads a ``sys`` term, the AND
  of every ``smp`` net that the enable implies in a new cell, drew 97.01 mW.
  In that layout the configuration FIFO's gates sat 0.19 ns late, the balance
  put delay cells ahead of the plain ``sys`` leaves and the ``sys`` skew came
  to 0.31 ns, with 606 setup repair cells on the ``cfg_ready`` output. Four
  changes to the ``sys`` tree on that netlist (a second branch buffer among the
  gates, the gates beside the multiplexer, leaf buffers of the gates' own, and
  a reserve on each delay cell) left the skew at 0.24 to 0.58 ns, so the
  release keeps the enables above and its skew of 0.10 ns, and the lower power
  stays a later step.
- Choosing, among the enables of a held register, one under which D equals a
  net first took 8 cells off the gated netlist, which is within the layout's
  spread, so the rules stay as above.

The ``smp`` tree spans 3.231 to 3.838 ns at ss (skew 0.607 ns), ``sys`` 2.387
to 2.488 ns (0.102 ns) and ``ref`` 1.915 to 1.956 ns (0.041 ns). The layout has
37,453 placed cells without spares, taps and fill, 375 of them hold cells, and
476,230 um² of cell area. Both are over the targets of 1.5, as the plan
expected; they stay pending with their causes.

Release 1.7: area and cells of the gated design
-----------------------------------------------

Release 1.7 keeps the function and the clock gating of release 1.6 and brings
its cell area and placed cells back under those of release 1.5, in a new
layout inside the ports, pins, pin order and outline of 1.5, which are those
of 1.4. Release 1.6 draws 98.37 mW at ss on the workload but holds 476,230 um²
of cell area and 37,453 placed cells without spares, taps and fill, against
473,318 um² and 37,229. The RTL, constraints and testbench are those of 1.5.
Sign-off holds the frozen items against the routed layout of 1.4, which make
rebuilds from its commit.

Area and cells of 1.6
~~~~~~~~~~~~~~~~~~~~~

From the routed layout of 1.6 (``make cell-causes``, which now gives the area
of each cause and the kinds of the cells kept from synthesis). The placed
cells count the seven SRAMs but not their area, and the cell area counts the
spare cells but not their number; the area column adds up to within 2 um² of
rounding:

=============================================  ======  ========
Class                                          Cells   um²
=============================================  ======  ========
Flip-flops, plain and scan                     7,385   209,096
Enable flip-flops                              480     17,528
Complex gates and multiplexers                 10,452  77,533
XOR, XNOR and adders                           3,409   44,936
Simple gates                                   7,531   36,784
Inverters, buffers and ties of synthesis       2,316   10,345
SRAMs                                          7       (none)
Clock gates and their copies                   131     2,950
Slew, capacitance and fanout repair            3,460   37,550
Clock tree builder                             937     23,110
Balance delay cells                            110     886
Hold repair                                    375     3,518
Scan enable and test mode trees                137     4,049
Port buffers, trunk, lockups, ties             337     3,310
Antenna diodes and repeaters                   386     1,689
Spare cells and their ties                     (418)   2,948
total                                          37,453  476,230
=============================================  ======  ========

Causes and fixes
~~~~~~~~~~~~~~~~

- Hold logic behind gates. Of the 1,353 gated registers with a reset, 225
  take a covering gate (the command decode, whose enable reads the
  configuration FIFO's ``sys`` word), 469 have an enable that sees another
  reset, and 659 neither. A gate whose enable is the hold logic's own enable
  opens only when that enable is high, so D is never taken with the enable
  low. ``scripts/hold_cofactors.py`` copies, for each of the 659 whose D still
  reads the enable, the cells between the enable and D with the enable tied to
  its open level, synthesis maps the copy anew (``synth/hold_cofactors.tcl``),
  and the old cells that only D read go. It first checks that the register's
  gate opens on exactly that enable, through inverters. Where the enable sees
  another reset, that reset can assert at any phase, and the enable can glitch
  while the other reset's registers clear; with its hold logic, D is back at Q
  before the delayed clock arrives, so these registers keep it, and the 214 of
  them whose D 1.6 had moved to a data net get it back. The covered registers
  keep theirs: their gate opens more often than their enable, and rebuilding
  them on the gate's own net added 79 cells in a trial. On the synthesized
  netlist of 1.6, the rebuild takes 95 cells and 1,065 um², and the restored
  hold logic adds 216 cells and 1,878 um², so the netlist grows by 121 cells
  and 813 um². This fix is for the safety of the gates, not for area.
- Synthesis. Synthesis ran at medium effort since release 1.0. At high effort
  the same RTL maps into 1,650 fewer cells and 5,700 um² less area, with less
  total negative slack before layout, and the gated netlist has 30,203 cells
  against 31,784 at medium. The gating step then finds 1,264 held registers
  (1,353), since the hold logic is mapped differently; 26 registers of the
  duty list fall in no set and stay ungated.
- Cell sizes. Setup repair after the tree resizes about 7,500 cells and adds
  about 1.2% of the area, mostly along the paths that the tree made late.
  Cells that then have more than 0.3 ns of slack are sized down again for area
  and power (``repair_timing -recover_power``), which took 2,550 um² off a
  trial, with no change in cells. The margin covers the global routes and the
  extraction still to come.
- Setup repair on the routed layout. The ECO's free setup repair once added
  648 buffers over 426 nets for the ``cfg_ready`` output, 0.02 ns short. It
  now takes only the cells of failing paths, as at global route.
- Slew and capacitance repair. 719 of its 3,460 cells follow the SRAM outputs
  and 414 lie in 37 trees of 64 loads or more, chiefly the core and
  configuration resets. These follow the 0.75 ns slew limit and placement,
  which the release keeps, so they are not aimed at. The same holds for the
  gates and their copies, the tree builder, hold repair, the scan trees and
  the spare grid, which the gating of 1.6, the trees and the test plan set.

Figures
~~~~~~~

From a trial layout of these fixes (run notes of release 1.7):

=============================================  ========  ========
Figure                                         1.6       Expected
=============================================  ========  ========
Placed cells without spares, taps and fill     37,453    35,860
Cell area (um²)                                476,230   469,350
Kept from synthesis (cells)                    31,573    30,118
Slew and capacitance repair (cells)            3,460     3,340
Hold repair (cells)                            375       400
=============================================  ========  ========

Hold cells follow the trees and the routed hold margin more than the
netlist, so the count is a trial's and not derived. Power at ss on the
workload should stay near 1.6's. A rebuilt register's D now follows its
sources while the gate is closed, and a flip-flop whose clock is held low
keeps its master latch open, so those toggles cost some internal power; the
fewer and smaller cells save some. The run notes compare power by class and
explain a rise of more than 0.3 mW. The ``smp`` tree should stay within 4.0 ns
at ss with a skew under 0.7 ns, and ``sys`` and ``ref`` within 1.4's 0.15 ns.

Setup margin and the sys root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of 1.6 at ss in sign-off is the ``cfg_ready`` output,
0.084 ns, from the configuration FIFO's read-pointer synchronizer through the
Gray comparison. It starts at the ``sys`` clock, 2.56 ns after the pin, and
its output budget is 11 ns of the 20 ns period. The run notes of 1.6 named a
derotator path, which came from the ``smp`` minimum period traced on the
hand-off extraction. The ``sys`` clock reached its registers late because the
``sys`` multiplexer drove 81 fF of wire in 0.77 ns: the builder's root buffer
and the gates' branch buffer, placed beside the multiplexer, were legalized
300 um away, outside the ``sys`` fence. The tree stage now sets both beside
the multiplexer and adds them to the fence. On one placement the tree
stage then put the ``sys`` registers at 1.75 to 2.04 ns at ss, against 2.32 to
2.56 ns with the cells 300 um away. The ECO keeps 0.12 ns of setup margin on its own
extraction, and the configuration holds 0.10 ns at sign-off as a goal.

Trees on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balances on placement estimates, and in trials the routed
layout left ``sys`` registers up to 0.17 ns apart and one ``smp`` gate's
registers at 4.01 ns, after delay cells that the stage had put ahead of it.
At the start of the first ECO round, the clock cells on the paths of each
domain's earliest and latest registers try every size of their kind, and a
delay cell every delay cell, and the change that narrows the domain's spread
at ss most is kept, until none does. A net into register clock pins keeps its
slew within 0.18 ns at ss (150 ps at tt by the leaves' ratio of 0.82) or what
it was, and a net between tree cells within 0.30 ns. In ``smp`` only cells
with at most 400 registers below are tried, so the trunk stays as built. The
tree stage adds no delay cell to ``sys``, as such a cell left its branch the
domain's latest after routing. Hold repair follows in the same round.

The ECO round then repairs slew and capacitance, setup on failing paths and
hold, legalizes only new and resized cells, and routes every net again, since
an incremental route around the wires in place ran over its reserve among the
configuration FIFO's gates; a whole route of this block takes seconds. It
repairs antennas, routes in detail, fills and extracts again, up to three
rounds while a margin or limit is missed.

Global routing
~~~~~~~~~~~~~~

The tree builder's clock nets drop their double spacing, which took two
tracks a net among the FIFO words' gate trees where most of 1.6's overflow
lay, and the routing reserve is 0.25, 0.20, 0.05 and 0.05 on met1 to met4
(0.45, 0.35, 0.10, 0.10 before), since the remaining overflow lay beside the
SRAMs' pin edges at 19 to 23% of the capacity in use, and padding the cells
there only moved it. ``make route-overflow-check`` fails on any global route
of the route stage or the ECO that ends over its reserve.

Targets
~~~~~~~

- At most 473,318 um² of cell area and 37,229 placed cells without spares,
  taps and fill (1.5's figures).
- Power at ss on the workload at most 99.0 mW, 1.6's goal.
- Worst setup slack at ss at least 0.10 ns, at most 437 hold repair cells,
  every register within 320 um of a spare cluster, and no global-route
  overflow before detailed routing.
- Every other target of this specification, as in release 1.6.

As built
~~~~~~~~

The layout of release 1.7 has 35,858 placed cells without spares, taps and
fill and 469,354 um² of cell area, and draws 98.36 mW at ss on the workload
(run record on release 1.7). Twelve trials led to it; their causes and fixes
are in the run notes. Against the plan:

- The rebuild took the hold logic of 413 registers; 432 registers whose
  enable sees another reset keep theirs, and 168 covered ones. Synthesis at
  high effort changed the sets, so the gating step finds 1,264 held registers
  and the gates hold 3,234 registers (1.6: 3,323).
- Kept from synthesis: 30,118 cells and 392,486 um²; slew and capacitance
  repair 3,339 cells; hold repair 400 cells; no setup repair cell.
- The flip-flops draw 0.31 mW more than in 1.6 and the repeaters 0.34 mW less,
  and the total is 0.01 mW lower.
- The ``smp`` tree spans 3.316 to 3.841 ns at ss (skew 0.525 ns), ``sys`` 1.944
  to 2.064 ns (0.121 ns) and ``ref`` 1.991 to 2.032 ns (0.041 ns). The worst
  setup slack at ss is 0.172 ns at the ``fr_chip[2]`` output, and
  ``cfg_ready`` has 0.283 ns.
- No global route of the route stage or the ECO ends over its reserve.

Release 1.8: two faults of the result path
------------------------------------------

Release 1.8 fixes two faults of release 1.7 that the top sees at the ports,
both on the path from ``timestamp`` through the result FIFO to ``res_``, in a
new layout inside the ports, pins, pin order and outline of 1.4 to 1.7. The
constraints and testbench are those of 1.7, and so are the goals on cell area,
placed cells, power and setup slack.

Faults
~~~~~~

- F3, a transmit result that waits for room holds the next TX. ``config_regs``
  cleared its transmit pending state only when ``timestamp`` had written the
  transmit result, and the compare stayed busy until then. With the result
  FIFO full, a second TX sent in time was taken only when the MAC read results
  again, and was then reported late. The same held behind a late TX whose
  result met a full FIFO.
- F4, a result word written as the writer's reset asserts can be read. The
  storage words and write pointer of ``async_fifo`` have no reset and load on
  the push. A reset that lands on the edge that writes a word, such as a loss
  of lock that asserts the ``smp`` core reset while ``smp`` runs, can store the
  word in part while the pointer advances. The pointer and the writer's closing
  flag cross through separate synchronizers, so the reader could take the word
  before it saw the close, and ``packet_tx`` could send a result with a wrong
  last word, or ``config_regs`` take a mixed word as a header.

RTL change
~~~~~~~~~~

- ``timestamp``: a formed transmit result moves to a register of its own (the
  report, added from the compare's chip time and antenna delay as it moves, the
  late flag and the sequence number), which the writer reads, and the compare
  is free again in the cycle of the move. A second formed result waits in the
  compare until the first has been written. The move (``tx_compared``) goes to
  ``config_regs`` in place of the end of the write. The first-word flag of the
  writer reads 0 while it is reset.
- ``config_regs``: the transmit pending state clears on the move. A count of
  the TXs taken whose result is not yet written drives status bit 3 and turns
  into failed transmit results on a loss of lock. A TX waits while two
  transmit results, failed ones included, wait to be written.
- ``async_fifo``: the reader reads a word only after the synchronized write
  pointer has passed two more registers of its clock, and reads nothing while
  it sees the writer's closing flag (``fifo_handshake`` gives it out as
  ``peer_closing``). The writer's reset raises that flag at once, so a word met
  by the reset, or written in the cycle before it, is dropped and counted with
  its packet. Publishing the pointer a writer cycle after the write would serve
  too, but a word accepted at the last ``sys`` edge before the MAC stops
  ``sys_clk`` would then wait for the restart, which the ``sysstop`` run fails.

The changes add 24 flip-flops to the synthesized netlist (7,889 scan flops,
against 7,865). The result latency grows by 3 cycles, to 2,131 at L = 12 in the
workload run, against the bound of 2,233.

Scan chains
~~~~~~~~~~~

The chain plan gave the ``ref`` and both ``sys`` chains the rounded-up length,
which at 7,865 flops left the others within one of it. At 7,889 that leaves
them two short, so the plan now shares the flops out to within one whatever
their number, the longer chains first, and ``make scan-check`` holds every
chain to the scan flops over 16, rounded down or up: 493 or 494 flops.

Targets
~~~~~~~

- Every target of release 1.7: at most 473,318 um² of cell area, 37,229 placed
  cells without spares, taps and fill and 437 hold repair cells; at most 99.0
  mW at ss on the workload; at least 0.10 ns of setup slack at ss; every other
  target of this specification.
- The transmit and reset cases of the unit benches (verification notes,
  Release 1.8 checks) fail on the RTL of 1.7 and pass.

As built
~~~~~~~~

The layout of release 1.8 has 36,635 placed cells without spares, taps and
fill and 470,649 um² of cell area, and draws 98.05 mW at ss on the workload
(run record on release 1.8). Six trials led to it; their causes and fixes are
in the run notes. Against the plan:

- The RTL adds 24 flip-flops. The gating step finds 81 gates (1.7: 82), placed
  as 125, and 362 hold repair cells are added (1.7: 400).
- The first clean build left a few global-route edges one track over the
  reserve above the address pins of ``u_bank_1``, where the window
  correlator's issue address logic gathered. Placement now holds a band of
  27.6 um along the inner edge of every SRAM, the edge with its data and
  address pins, and one gcell past each corner, free of logic until the cells
  are legalized, like the channels, and no global route of the route stage or
  the ECO ends over its reserve.
- The ``smp`` tree spans 3.262 to 3.893 ns at ss (skew 0.631 ns), ``sys`` 1.841
  to 1.984 ns (0.143 ns) and ``ref`` 2.161 to 2.224 ns (0.063 ns). The worst
  setup slack at ss is 0.143 ns and the worst hold slack 0.069 ns.

Release 1.9: order of results after a restart
---------------------------------------------

Release 1.9 keeps the order of results across a loss of lock, in a new layout
inside the ports, pins, pin order and outline of 1.4 to 1.8. The constraints
and testbench are those of 1.8, and so are the goals on cell area, placed
cells, power and setup slack.

Failed results are formed at the restart, before any TX that runs after it is
executed, so they must leave first and take the lowest sequence numbers
(interface notes, Result packets). The fault of 1.8 and its runs are in the
run notes on release 1.9.

RTL change
~~~~~~~~~~

- ``timestamp``: the writer takes a waiting failed receive or transmit result
  ahead of a held transmit result, and every result takes its sequence number
  as the writer takes it, so the transmit result register no longer holds one.
  A formed transmit result still moves to its register at once, so a TX behind
  it is taken 4 ``smp`` cycles after its strobe as before, and a second formed
  result waits in the compare while the first is held.
- ``config_regs`` is unchanged. A TX is taken while a failed transmit result
  waits, within the two transmit results that may wait for room.

The change removes the 8-bit transmit sequence register.

Targets
~~~~~~~

- Every target of release 1.8: at most 473,318 um² of cell area, 37,229 placed
  cells without spares, taps and fill and 437 hold repair cells; at most 99.0
  mW at ss on the workload; at least 0.10 ns of setup slack at ss; a result
  latency of at most 2,233 cycles at L = 12 and a loop update of at most 11
  cycles; every other target of this specification.
- The ``lock_loss_order`` case of the control-path unit bench (verification
  notes, Release 1.9 checks) fails on the RTL of 1.8 and passes.

As built
~~~~~~~~

The layout of release 1.9 has 36,239 placed cells without spares, taps and
fill and 469,399 um² of cell area, and draws 98.74 mW at ss on the workload
(run notes on release 1.9). Twelve trials led to it; their causes and fixes are
in the run notes. Against 1.8:

- The RTL drops 8 flip-flops (7,881 scan flops). The gating step finds 83
  gates, placed as 131, holding 3,288 registers, and 333 hold repair cells are
  added (1.8: 362).
- Placement aims at a density of 0.48 (1.8: 0.50). At 0.50 one global-route
  edge across the staging registers of ``config_regs`` stood a track over the
  reserve; at 0.44 the block was over its area and power goals. Logic is held
  away from the south-west corner of ``u_bank_3``, where the framer bus
  passes to the north pins, until the cells are legalized.
- The ECO's tree balance keeps a new size of a clock cell only where the
  spread of the whole domain narrows. Judged on the registers below the cell
  alone, it sized the root buffer of the ``sys`` tree up and down until its
  step limit and left the ``sys`` registers 0.204 ns apart.
- The ``smp`` tree spans 3.237 to 3.796 ns at ss (skew 0.558 ns), ``sys`` 1.881
  to 2.023 ns (0.141 ns) and ``ref`` 1.959 to 1.997 ns (0.038 ns). The worst
  setup slack at ss is 0.294 ns and the worst hold slack 0.058 ns.
- No global route of the route stage or the ECO ends over its reserve.

Release 1.10: a failed result for each cut reception
----------------------------------------------------

Release 1.10 gives every reception cut by a loss of lock a failed result of its
own, and writes the failed results in the order of the restarts that formed
them. The layout is new, inside the ports, pins, pin order and outline of 1.4
to 1.9. The constraints and testbench are those of 1.9, and so are the goals on
cell area, placed cells, power and setup slack.

A reception can open while ``first_path`` still holds the result of the one
before it, and the result writer can hold a third, so up to three receptions
lie between word 0 and their written result (interface notes, Where requests
meet). Each of them ends with a failed result after a loss of lock (interface
notes, Stops and restarts). Failed results wait for the writer from their
restart on, and with ``sys_clk`` stopped they can wait across a second loss of
lock, so the writer must take them in the order of their restarts. The faults
of 1.9 and their runs are in the run notes on release 1.10.

RTL change
~~~~~~~~~~

- ``config_regs`` counts the receptions from word 0 until their result is
  written (up at ``arm_taken``, down at ``rx_done`` or an abandon), and the
  failed receive results (the count of receptions is added at the restart).
  Each waiting failed transmit result records how many failed receive results
  were formed before it, and only the oldest failed result is offered to the
  writer. The failed results of one restart are formed receive results first.
- An ARM waits while four failed receive results wait, which bounds the count:
  a restart adds at most three, and an ARM executed before it at most one more.
- ``timestamp`` takes the failed result that ``config_regs`` offers, whichever
  its kind, and an assertion holds that only one is offered at a time.

The change adds 9 flip-flops to ``config_regs`` (7,890 scan flops) and drops
none of the rules for TXs: a second TX is taken 4 ``smp`` cycles after the
first strobe, two transmit results, failed ones included, may wait, and a
command is executed within 6 ``smp`` cycles unless a rule of the interface
notes holds it.

Targets
~~~~~~~

- Every target of release 1.9: at most 473,318 um² of cell area, 37,229 placed
  cells without spares, taps and fill and 437 hold repair cells; at most 99.0
  mW at ss on the workload; at least 0.10 ns of setup slack at ss; a result
  latency of at most 2,233 cycles at L = 12 and a loop update of at most 11
  cycles; every other target of this specification.
- The ``lock_loss_receptions`` and ``lock_loss_restarts`` cases of the
  control-path unit bench (verification notes, Release 1.10 checks) fail on the
  RTL of 1.9 and pass.

As built
~~~~~~~~

The layout of release 1.10 has 36,970 placed cells without spares, taps and
fill and 466,303 um² of cell area, and draws 97.84 mW at ss on the workload
(run notes on release 1.10). Fourteen trials led to it; their causes and fixes
are in the run notes. Against 1.9:

- Synthesis keeps 30,804 cells with the clock gates (1.9: 30,368), 7,890 of
  them flip-flops. The gating step finds 84 gates, placed as 135, holding
  3,316 registers, and 351 hold repair cells are added (1.9: 333).
- Placement, the trees and the route stage are those of 1.9. The ECO gives
  the setup slack beyond 0.3 ns back for area and power in its first round,
  which resizes about 2,500 cells, and holds the delay cells on ``test_clk``
  ahead of the ``ref`` multiplexer while it does, since functional timing
  does not see them and they set the shift-mode arrival of ``ref``. Each ECO
  round repairs antennas on the detailed routes as well as on the global
  routes.
- The ``smp`` tree spans 3.270 to 3.914 ns at ss (skew 0.644 ns), ``sys`` 1.856
  to 1.983 ns (0.127 ns) and ``ref`` 1.890 to 1.928 ns (0.038 ns). The worst
  setup slack at ss is 0.131 ns and the worst hold slack 0.047 ns.
- No global route of the route stage or the ECO ends over its reserve.
