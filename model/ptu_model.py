import math
from dataclasses import dataclass, field

FRAME = 1524
SYMBOL = 508
BANK_WORDS = 254
TAPS = 96
LIMIT_WORDS = 21675
LIMIT_SAMPLES = 130048
FP_WRAP = 65024
STEPS_PER_WORD = 768
LOOP_LATENCY = 9

COS_TABLE = [math.floor(63 * math.cos(2 * math.pi * i / 128) + 0.5) for i in range(128)]
SIN_TABLE = [math.floor(63 * math.sin(2 * math.pi * i / 128) + 0.5) for i in range(128)]
CORDIC_WEIGHTS = (128, 76, 40, 20, 10, 5, 3, 1)


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def magnitude_dll(i, q):
    a, b = abs(i), abs(q)
    return max(a, b) + (min(a, b) >> 1)


@dataclass
class Config:
    carrier_en: int = 0
    code_en: int = 0
    code_phase: int = 0
    kp_shift: int = 8
    ki_shift: int = 16
    dll_threshold: int = 4096
    tap_shift: int = 4
    fp_fraction: int = 64
    antenna_delay: int = 0
    nco_freq: int = 0

    def register_words(self):
        return [
            self.carrier_en | (self.code_en << 1),
            self.code_phase & 0x1FF,
            self.kp_shift & 0x1F,
            self.ki_shift & 0x1F,
            self.dll_threshold & 0xFFFF,
            self.tap_shift & 0xF,
            self.fp_fraction & 0xFF,
            self.antenna_delay & 0xFFFF,
            self.nco_freq & 0xFFFFFF,
        ]


def config_packets(config, code):
    words = [0x01090000] + config.register_words()
    words.append(0x05080000)
    for index in range(8):
        word = 0
        for k in range(16 * index, min(16 * index + 16, 127)):
            chip = {1: 0b01, -1: 0b11, 0: 0b00}[code[k]]
            word |= chip << (2 * (k % 16))
        words.append(word)
    return words


@dataclass
class Result:
    rx_rmarker: int = 0          # relative to the stamp of word 0, 40 bits
    fp: int = 0
    first_tap: int = 0
    peak_tap: int = 0
    frac: int = 0
    peak_mag: int = 0
    freq: int = 0
    slips: int = 0
    symbols: int = 0
    flags: int = 0
    taps: list = field(default_factory=list)
    banks: tuple = ()
    slip_log: list = field(default_factory=list)
    phase_errors: list = field(default_factory=list)
    prompt_mags: list = field(default_factory=list)
    t_d: int = 0
    q_d: int = 0

    def words(self, sequence=0):
        return [
            (0x81 << 24) | (7 << 16) | (self.flags << 8) | (sequence & 0xFF),
            self.rx_rmarker & 0xFFFFFFFF,
            ((self.fp & 0xFFFF) << 16) | ((self.rx_rmarker >> 32) & 0xFF),
            ((self.first_tap & 0xFF) << 24) | ((self.peak_tap & 0xFF) << 16) | ((self.frac & 0x7F) << 8),
            self.peak_mag & 0x1FFFF,
            self.freq & 0xFFFFFFFF,
            ((self.slips & 0xFFFF) << 16) | (self.symbols & 0xFFFF),
            0,
        ]


# CARRIER LOOP

def phase_detector(prompt_i, prompt_q):
    x = prompt_i >> 4
    y = prompt_q >> 4
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 512
    x, y, angle = wrap(x, 14), wrap(y, 14), wrap(angle, 10)
    for i, weight in enumerate(CORDIC_WEIGHTS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + weight
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - weight
        x, y, angle = wrap(x, 14), wrap(y, 14), wrap(angle, 10)
    return angle


# SAMPLE PATH AND BANKS

def receive(words, t_d, config, code, latency=LOOP_LATENCY):
    """Run one reception. words[t] is (i_lanes, q_lanes) for t < t_d."""
    assert 1 <= latency < 84
    code_phase = config.code_phase % SYMBOL
    threshold = config.dll_threshold or 1
    result = Result(t_d=t_d)

    phase = 0
    freq = wrap(config.nco_freq, 24)
    slips = 0
    dll_acc = 0
    sums = [0] * 6                # E, P, L as I and Q
    pending = None                # (t_u, dP, dF, slip step)
    bank_i = [0] * FRAME
    bank_q = [0] * FRAME
    chip_at = [0] * SYMBOL        # code chip for a distance d from the code phase, or None
    for d in range(SYMBOL):
        chip_at[d] = code[d // 4] if d % 4 == 0 else None

    for t in range(t_d):
        if pending is not None and pending[0] == t:
            _, delta_phase, delta_freq, step = pending
            phase = (phase + delta_phase) % (1 << 24)
            freq = wrap(freq + delta_freq, 24)
            slips += step
            pending = None

        lanes_i, lanes_q = words[t]
        accumulate = t < LIMIT_WORDS
        for j in range(6):
            lane_phase = (phase + j * freq) % (1 << 24)
            index = ((lane_phase + (1 << 16)) >> 17) % 128
            c, s = COS_TABLE[index], SIN_TABLE[index]
            x_i, x_q = lanes_i[j], lanes_q[j]
            y_i = (x_i * c + x_q * s + 16) >> 5
            y_q = (x_q * c - x_i * s + 16) >> 5

            position = (6 * t + j - slips) % FRAME
            q = position % SYMBOL
            d = (q - code_phase) % SYMBOL
            chip = chip_at[(d + 1) % SYMBOL]
            if chip:
                sums[0] += chip * y_i
                sums[1] += chip * y_q
            chip = chip_at[d]
            if chip:
                sums[2] += chip * y_i
                sums[3] += chip * y_q
            chip = chip_at[(d - 1) % SYMBOL]
            if chip:
                sums[4] += chip * y_i
                sums[5] += chip * y_q

            if accumulate:
                bank_i[position] = wrap(bank_i[position] + y_i, 16)
                bank_q[position] = wrap(bank_q[position] + y_q, 16)

            if q == SYMBOL - 1:
                early_i, early_q, prompt_i, prompt_q, late_i, late_q = (wrap(v, 16) for v in sums)
                sums = [0] * 6

                error = wrap(phase_detector(prompt_i, prompt_q), 10)
                if config.carrier_en:
                    delta_phase = wrap(error << 14, 24) >> config.kp_shift
                    delta_freq = wrap(error << 14, 24) >> config.ki_shift
                else:
                    delta_phase = delta_freq = 0

                step = 0
                if config.code_en:
                    detector = magnitude_dll(early_i, early_q) - magnitude_dll(late_i, late_q)
                    total = dll_acc + detector
                    if total >= threshold:
                        step, dll_acc = -1, 0
                    elif total <= -threshold:
                        step, dll_acc = 1, 0
                    else:
                        dll_acc = wrap(total, 24)

                result.phase_errors.append(error)
                result.prompt_mags.append(magnitude_dll(prompt_i, prompt_q))
                t_update = t + latency
                if t_update < t_d:
                    assert pending is None
                    pending = (t_update, delta_phase, delta_freq, step)
                    if step:
                        result.slip_log.append((t_update, step))

        phase = (phase + 6 * freq) % (1 << 24)

    result.freq = freq

    # WINDOW CORRELATOR
    t0 = (code_phase - 48) % SYMBOL
    taps = window_correlator(bank_i, bank_q, code, t0, config.tap_shift)
    result.taps = taps
    result.banks = (bank_i, bank_q)
    magnitudes = [abs(i) + abs(q) for i, q in taps]
    peak_mag = max(magnitudes)
    peak_tap = magnitudes.index(peak_mag)

    # FIRST PATH
    level = (peak_mag * config.fp_fraction) >> 8
    first = next(t for t in range(peak_tap + 1) if magnitudes[t] >= level)
    if first == 0:
        frac = 0
    else:
        frac = (128 * (magnitudes[first] - level)) // (magnitudes[first] - magnitudes[first - 1])
    fp = ((t0 + first) * 128 - frac) % FP_WRAP

    # RECEIVE RMARKER
    q_d = (6 * t_d - slips) % SYMBOL
    rx_raw = STEPS_PER_WORD * t_d - ((128 * q_d - fp) % FP_WRAP)
    samples = min(6 * t_d, LIMIT_SAMPLES)

    result.rx_rmarker = (rx_raw - config.antenna_delay) % (1 << 40)
    result.fp = fp
    result.first_tap = first
    result.peak_tap = peak_tap
    result.frac = frac
    result.peak_mag = peak_mag
    result.slips = slips
    result.symbols = samples // SYMBOL
    result.flags = (1 if result.symbols < 3 else 0) | (4 if samples == LIMIT_SAMPLES else 0)
    result.q_d = q_d
    return result


def window_correlator(bank_i, bank_q, code, t0, tap_shift, lag_accumulators=16):
    """Form the 96 taps in batches of L/2 lags, as the hardware does."""
    assert 192 % lag_accumulators == 0 and lag_accumulators % 2 == 0
    bins_i = [wrap(bank_i[b] + bank_i[b + SYMBOL] + bank_i[b + 2 * SYMBOL], 18) for b in range(SYMBOL)]
    bins_q = [wrap(bank_q[b] + bank_q[b + SYMBOL] + bank_q[b + 2 * SYMBOL], 18) for b in range(SYMBOL)]
    lags = lag_accumulators // 2
    taps = []
    for first_lag in range(0, TAPS, lags):
        acc_i = [0] * lags
        acc_q = [0] * lags
        for k in range(127):
            chip = code[k]
            if not chip:
                continue
            for lane in range(lags):
                b = (t0 + first_lag + lane + 4 * k) % SYMBOL
                acc_i[lane] = wrap(acc_i[lane] + chip * bins_i[b], 25)
                acc_q[lane] = wrap(acc_q[lane] + chip * bins_q[b], 25)
        for lane in range(lags):
            taps.append((sat16(acc_i[lane] >> tap_shift), sat16(acc_q[lane] >> tap_shift)))
    return taps
