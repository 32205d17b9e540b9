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
the start of accumulation to the delimiter, because a gap shifts the receive
RMARKER by the gap's length.

Reception
~~~~~~~~~

A reception starts with the ARM command, which gives a start time T_start. The
first word with T(k) >= T_start and ``fe_valid`` high is word 0 of the
reception, and cycle index t counts valid words from it. At word 0 the
configuration registers are copied into the working set of the reception, the
NCO is loaded, the slip count s is set to 0 and both loops are cleared.

The delimiter ends the reception. ``fr_delim`` is captured at an edge like the
samples. If it is high at the edge that captures word t_d, words t < t_d are
processed and word t_d and later are not. A delimiter while no reception is
open is ignored and counted (``ERR`` register).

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
after the clear with T(k) >= T_start. The bank clear and its state are shown in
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

L lag accumulators (a parameter, L = 16) each hold I or Q of one tap, so a batch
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
``T_r + ANTENNA_DELAY``. A TX whose T_r is not later than the stamp at which the
command takes effect is reported late and gives no strobe.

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

===================  ====  ====================================================
Signal               Bits  Meaning
===================  ====  ====================================================
``acc_valid``        1     this word is accumulated (0 <= t < min(t_d, 21675))
``acc_pos``          11    frame position of lane 0, ``(6t - s(t)) mod 1524``
``acc_i``, ``acc_q`` 48    derotated lanes, lane j in bits 8j+7:8j
``rx_end``           1     one-cycle pulse after the last accumulated word of a reception
===================  ====  ====================================================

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

``bank_writer`` gives ``bank_idle`` (1): no clear, no window pass and no held
result. It receives ``arm_valid`` to start the clear of used banks. The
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
