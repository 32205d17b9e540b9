"""Cases for the channel estimator testbench, with results from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
import ptu_model as model

FRAME = model.FRAME
SYMBOL = model.SYMBOL
CHIP_CODES = {0: 0, 1: 1, -1: 3}


def pack_lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFF) << (8 * lane)
    return word


def pack_tap(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def slip_times(rng, words):
    # One slip in the first frame, then at least a symbol apart.
    slips = {}
    t = rng.randrange(5, 80)
    while t < words:
        slips[t] = rng.choice((1, -1))
        t += rng.randrange(85, 400)
    return slips


def lane_value(rng, kind, code, code_phase, paths, position):
    if kind == 'random':
        return rng.randrange(-126, 127), rng.randrange(-126, 127)
    value_i = rng.randrange(-12, 13)
    value_q = rng.randrange(-12, 13)
    for early, amplitude in paths:
        distance = (position % SYMBOL - code_phase % SYMBOL + early) % SYMBOL
        if distance % 4 == 0:
            value_i += amplitude * code[distance // 4]
            value_q -= (amplitude // 3) * code[distance // 4]
    return max(-126, min(126, value_i)), max(-126, min(126, value_q))


def first_path(magnitudes, fraction, origin):
    peak_mag = max(magnitudes)
    peak_tap = magnitudes.index(peak_mag)
    level = (peak_mag * fraction) >> 8
    first = next(t for t in range(peak_tap + 1) if magnitudes[t] >= level)
    if first == 0:
        frac = 0
    else:
        frac = (128 * (magnitudes[first] - level)) // (magnitudes[first] - magnitudes[first - 1])
    fp = ((origin + first) * 128 - frac) % model.FP_WRAP
    return fp, first, frac, peak_tap, peak_mag


def write_case(folder, seed, lags, words, kind, abort=False, code_phase=None, tap_shift=None,
               fraction=None, paths=None):
    rng = random.Random(seed)
    code = [rng.choice((-1, 0, 1, 1, -1)) for _ in range(127)]
    if code_phase is None:
        code_phase = rng.randrange(512)
    if tap_shift is None:
        tap_shift = rng.randrange(9) if kind == 'random' else rng.choice((3, 4, 5, 6))
    if fraction is None:
        fraction = rng.randrange(256)
    if paths is None:
        paths = [(rng.randrange(10, 40), rng.randrange(10, 60)), (0, 60)]
    origin = (code_phase % SYMBOL - 48) % SYMBOL

    slips = slip_times(rng, words)
    slip_count = 0
    stream = []
    for t in range(words):
        slip_count += slips.get(t, 0)
        position = (6 * t - slip_count) % FRAME
        lanes = [lane_value(rng, kind, code, code_phase, paths, (position + j) % FRAME) for j in range(6)]
        stream.append((position, [v[0] for v in lanes], [v[1] for v in lanes]))

    bank_i = [0] * FRAME
    bank_q = [0] * FRAME
    for position, lanes_i, lanes_q in stream:
        for j in range(6):
            p = (position + j) % FRAME
            bank_i[p] = model.wrap(bank_i[p] + lanes_i[j], 16)
            bank_q[p] = model.wrap(bank_q[p] + lanes_q[j], 16)
    taps = model.window_correlator(bank_i, bank_q, code, origin, tap_shift, lags)
    magnitudes = [abs(i) + abs(q) for i, q in taps]
    result = first_path(magnitudes, fraction, origin)

    os.makedirs(folder, exist_ok=True)
    code_word = sum(CHIP_CODES[chip] << (2 * k) for k, chip in enumerate(code))
    with open(os.path.join(folder, 'config.hex'), 'w') as out:
        for value in (code_word, code_phase, tap_shift, fraction, len(stream), *result, int(abort)):
            out.write(f'{value:x}\n')
    with open(os.path.join(folder, 'words.hex'), 'w') as out:
        for position, lanes_i, lanes_q in stream:
            out.write(f'{(position << 96) | (pack_lanes(lanes_q) << 48) | pack_lanes(lanes_i):x}\n')
    with open(os.path.join(folder, 'banks.hex'), 'w') as out:
        for p in range(FRAME):
            out.write(f'{pack_tap(bank_i[p], bank_q[p]):08x}\n')
    with open(os.path.join(folder, 'taps.hex'), 'w') as out:
        for i, q in taps:
            out.write(f'{pack_tap(i, q):08x}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--lags', type=int, default=16)
    parser.add_argument('--all', action='store_true', help='also the random seeds')
    args = parser.parse_args()
    lags = args.lags
    cases = {
        'random': dict(seed=1, words=2000, kind='random'),
        'channel': dict(seed=2, words=6000, kind='channel'),
        'abort': dict(seed=3, words=3000, kind='channel', abort=True),
        'full': dict(seed=4, words=model.LIMIT_WORDS, kind='channel'),
        'last_tap': dict(seed=5, words=3000, kind='channel', code_phase=510, fraction=255, paths=[(-47, 60)]),
        'first_tap': dict(seed=6, words=3000, kind='channel', code_phase=20, fraction=40, paths=[(48, 30), (0, 60)]),
    }
    if args.all:
        for seed in range(10, 22):
            cases[f'seed{seed}'] = dict(seed=seed, words=1000 + 300 * seed, kind='random' if seed % 2 else 'channel')
    for name, settings in cases.items():
        write_case(os.path.join(args.folder, name), lags=lags, **settings)
        print(name)


if __name__ == '__main__':
    main()
