import argparse
import math
import os
import random
import sys
import traceback

import numpy as np

import npd_model as model
import gen_cases
import signals
import study

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def twiddle_errors(table):
    size = len(table)
    quarter, half = size // 4, size // 2
    errors = []
    if table[0] != (2047, 0):
        errors.append(f"entry 0 is {table[0]}")
    for n in range(size):
        c, s = table[n]
        if not 2047 * 2047 - 2 * 2047 <= c * c + s * s <= 2047 * 2047 + 2 * 2047:
            errors.append(f"entry {n} magnitude {math.sqrt(c * c + s * s):.1f}")
        if table[-n % size] != (c, -s):
            errors.append(f"entry {n} breaks conjugate symmetry")
        if table[(n + half) % size] != (-c, -s):
            errors.append(f"entry {n} breaks half-turn symmetry")
        if table[(n + quarter) % size] != (-s, c):
            errors.append(f"entry {n} breaks quarter-turn symmetry")
    return errors


# TABLES

@check
def tables():
    for name, table in (('lane', model.lane_table()), ('de-rotation', model.derotation_table())):
        errors = twiddle_errors(table)
        assert not errors, f"{name} table: {errors[:4]}"
    atan = tuple(model.round_half_up(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14))
    assert atan == model.ATAN_TABLE, f"arctangent table {model.ATAN_TABLE} != {atan}"


@check
def table_check_catches_bad_value():
    bad = model.lane_table()
    c, s = bad[37]
    bad[37] = (c + 1, s)
    assert twiddle_errors(bad), "a corrupted lane twiddle passed the table check"


# ANGLE AND NORMALIZATION

@check
def angle_accuracy():
    rng = random.Random(11)
    for low, high, limit in ((11, 14, 1.5), (14, 25.5, 0.7)):
        worst = 0.0
        for _ in range(20000):
            radius = 2.0 ** rng.uniform(low, high)
            turn = rng.random()
            x = round(radius * math.cos(2 * math.pi * turn))
            y = round(radius * math.sin(2 * math.pi * turn))
            true = math.atan2(y, x) / (2 * math.pi) * 4096
            worst = max(worst, abs((model.angle(x, y) - true + 2048) % 4096 - 2048))
        assert worst <= limit, f"angle error {worst:.2f} LSB at magnitudes 2^{low} to 2^{high}"
    assert model.angle(0, 0) == 0
    big = 1 << 20
    assert model.angle(-big, 0) == -2048 and model.angle(0, big) == 1024 and model.angle(0, -big) == -1024


@check
def angle_register_width():
    limit = 1 << 27
    extremes = [-(1 << 25), (1 << 25) - 1, 0, 1, -1]
    rng = random.Random(12)
    inputs = [(x, y) for x in extremes for y in extremes]
    inputs += [(rng.randint(-(1 << 25), (1 << 25) - 1), rng.randint(-(1 << 25), (1 << 25) - 1))
               for _ in range(5000)]
    for x0, y0 in inputs:
        x, y, z = x0, y0, 0
        if x == 0 and y == 0:
            continue
        if x < 0:
            x, y, z = -x, -y, 32768
        for i, step in enumerate(model.ATAN_TABLE):
            if y >= 0:
                x, y, z = x + (y >> i), y - (x >> i), z + step
            else:
                x, y, z = x - (y >> i), y + (x >> i), z - step
            assert -limit <= x < limit and -limit <= y < limit, f"({x0}, {y0}) overflows 28 bits"
        assert model.wrap12((z + 8) >> 4) == model.angle(x0, y0)


@check
def norm12_bounds():
    rng = random.Random(13)
    for _ in range(20000):
        width = rng.randint(0, 25)
        values = [rng.randint(-(1 << width), (1 << width) - 1) for _ in range(rng.choice((4, 16)))]
        result = model.norm12(values)
        assert all(-2048 <= value <= 2047 for value in result), (values, result)
        largest = max(abs(value) for value in values)
        if largest <= 2047:
            assert result == values
        else:
            assert max(abs(value) for value in result) >= 1024, (values, result)


# HOPPING

def gold_reference(c_init, length):
    x1, x2 = 1, c_init & 0x7FFFFFFF
    bits = []
    for n in range(length + 1600):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


@check
def gold_sequence():
    for cell in (0, 1, 77, 300, 503, 511):
        assert model.gold_sequence(cell, 1280) == gold_reference(cell, 1280), f"cell {cell}"


@check
def hop_pattern():
    rng = random.Random(14)
    for cell in [0, 1, 77, 503] + [rng.randint(0, 511) for _ in range(12)]:
        offsets = model.hop_offsets(cell, 128)
        assert all(0 <= offset < 12 for offset in offsets) and offsets[0] == 0
        for offset in offsets:
            for hop in range(4):
                for band in range(4):
                    used = sorted(model.subcarrier(12 * band + n, offset, hop) for n in range(12))
                    assert used == list(range(12 * band, 12 * band + 12)), (cell, offset, hop, band)
            for tone in range(48):
                k = [model.subcarrier(tone, offset, hop) for hop in range(4)]
                assert k[0] // 12 == tone // 12
                assert k[1] - k[0] == (1 if k[0] % 2 == 0 else -1)
                assert abs(k[2] - k[1]) == 6
                assert k[3] - k[2] == (1 if k[2] % 2 == 0 else -1)
                assert k[3] - k[0] in (6, -6)


@check
def hop_pattern_follows_standard():
    for cell in (0, 5, 77, 311, 503):
        f = model.hop_sequence(cell, 16)
        offsets = model.hop_offsets(cell, 16)
        for tone in range(48):
            first = tone % 12
            relative = first
            for i in range(64):
                if i > 0 and i % 4 == 0:
                    relative = (first + f[i // 4]) % 12
                elif i % 4 in (1, 3):
                    relative = relative + 1 if relative % 2 == 0 else relative - 1
                elif i % 4 == 2:
                    relative = relative + 6 if relative < 6 else relative - 6
                expected = 12 * (tone // 12) + relative
                assert model.subcarrier(tone, offsets[i // 4], i % 4) == expected, (cell, tone, i)


@check
def drain_order():
    order = model.drain_order()
    assert sorted(order) == [(b, c) for b in range(4) for c in range(48)]
    for n in range(191):
        assert (order[n][1] // 16) != (order[n + 1][1] // 16), f"candidates {n} and {n + 1} share a bank"


# CORRELATOR

@check
def correlator_matches_definition():
    rng = np.random.default_rng(15)
    samples = np.arange(320)
    xi = rng.integers(-32768, 32768, 320)
    xq = rng.integers(-32768, 32768, 320)
    start = [(1, 2)] * 48
    assert model.correlate(start, samples, xi, xq) == \
        model.correlate_scalar(start, samples.tolist(), xi.tolist(), xq.tolist())

    # oversized input forces the saturating path
    xi = np.full(320, 1 << 20)
    xq = np.full(320, -(1 << 20))
    fast = model.correlate(start, samples, xi, xq)
    assert fast == model.correlate_scalar(start, samples.tolist(), xi.tolist(), xq.tolist())
    assert any(abs(part) == (1 << 23) - 1 or part == -(1 << 23) for word in fast for part in word)

    # a group without its first sample adds to the stored word
    partial = model.correlate(start, samples[5:], xi[5:] >> 6, xq[5:] >> 6)
    assert partial == model.correlate_scalar(start, samples[5:].tolist(), (xi[5:] >> 6).tolist(),
                                             (xq[5:] >> 6).tolist())


@check
def correlator_full_scale():
    m = np.arange(320)
    largest = 0
    for tone in range(48):
        n = ((2 * tone - 47) * m) % 128
        phase = 2 * np.pi * n / 128
        for rail in (32767, -32768):
            xi = np.where(np.cos(phase) >= 0, 32767, -32768) if rail > 0 else np.full(320, -32768)
            xq = np.where(np.sin(phase) >= 0, 32767, -32768) if rail > 0 else np.full(320, -32768)
            words = model.correlate([(0, 0)] * 48, m, xi, xq)
            largest = max(largest, max(abs(part) for word in words for part in word))
    assert largest < 1 << 23, f"group value {largest} reaches the 24-bit limit"


# TRACKER AND DETECTOR

def full_scale_sums(log2r, value):
    tracker = model.Tracker()
    values = [[value] * 48 for _ in range(8)]
    for index in range(4 << log2r):
        group = model.Group(index, log2r, 336, 0, 1, 10)
        results = tracker.drain(values, group, index == (4 << log2r) - 1, [(0, 5)])
    return results[0], tracker.sums[0][5]


@check
def coherent_sums_full_scale():
    top = (1 << 23) - 1
    for log2r in (0, 7):
        for value in ((top, 0), (-(1 << 23), 0), (top, top), (-(1 << 23), -(1 << 23))):
            candidate, sums = full_scale_sums(log2r, value)
            for re, im in sums:
                assert -(1 << 23) <= re <= top and -(1 << 23) <= im <= top
                assert abs(re) <= (1 << 22) + 1 and abs(im) <= (1 << 22) + 1, (log2r, value, re, im)
                assert max(abs(re), abs(im)) >= (1 << 22) - (1 << 16), (log2r, value, re, im)
            assert candidate.metric < (1 << 32) - 1


@check
def detector_saturation():
    assert model.detector_metric([(-32768, -32768)] * 8) == (1 << 32) - 1
    assert model.detector_metric([(32767, 0)] * 8) == (8 * 32767 * 32767) >> 2
    assert model.detector_metric([(0, 0)] * 8) == 0


@check
def clean_preamble():
    config = model.Config(format=0, log2r=0, cell=9, kp=1, ki=10, threshold=0)
    for toa in (0.0, 5e-6, 15e-6):
        stimulus = signals.Stimulus(seed=1)
        ue = signals.Preamble(1, 29, 2000, toa, 0.0, 0.0, (0.5, 2.0))
        starts = stimulus.period(config, [ue])
        samples, _ = stimulus.samples()
        results = model.run_period(samples, starts, config)
        best = max(results, key=lambda candidate: candidate.metric)
        assert (best.beam, best.tone) == (1, 29)
        assert abs(best.toa - signals.toa_units(toa)) <= 2, (toa, best.toa)
        predicted = 8 * (2000 * 320 * 2047 / 4096 / 2 / 256) ** 2 / 4
        assert abs(best.metric / predicted - 1) < 0.03, (best.metric, predicted)


# Limits on a clean preamble at R = 32 (specification), checked on every 42nd cell with four
# candidates a cell, at both times of arrival. Each row gives the highest offset in Hz, the
# loss in dB, the time-of-arrival error in units and the frequency error in Hz.
LIMIT_TOAS = (0.0, 10e-6)
LIMIT_HZ = (0.0, 30.0, 60.0, 75.0)
LIMITS = {(1, 10, 0): (75.0, 0.5, 14, 7.0), (1, 10, 1): (60.0, 0.4, 12, 7.0),
          (2, 12, 0): (75.0, 0.5, 7, 2.0), (2, 12, 1): (75.0, 0.6, 31, 3.0),
          (3, 15, 0): (30.0, 0.7, 55, 3.0), (3, 15, 1): (30.0, 0.7, 39, 3.0)}


def offset_reports(fmt, kp, ki, cell, tones, toa, freq):
    # study.clean_period correlates only the subcarriers in use; study.sweep_check compares it
    # with run_period
    config = model.Config(format=fmt, log2r=5, cell=cell, kp=kp, ki=ki)
    return [(candidate.tone, 10 * math.log10(study.CLEAN_IDEAL / max(candidate.metric, 1)),
             candidate.toa - signals.toa_units(toa),
             (candidate.freq - signals.freq_units(freq)) * signals.SAMPLE_RATE / 2 ** 20)
            for candidate in study.clean_period(config, tones, toa, freq, 'a')]


@check
def offset_range():
    study.sweep_check()
    failures = []
    count = 0
    for (kp, ki, fmt), (highest, loss_limit, toa_limit, freq_limit) in LIMITS.items():
        for cell in range(5, 504, 42):
            tones = [(cell + 13 * beam) % 48 for beam in range(model.BEAMS)]
            for toa in LIMIT_TOAS:
                for freq in (freq for freq in LIMIT_HZ if freq <= highest):
                    for tone, loss, toa_error, freq_error in offset_reports(fmt, kp, ki, cell, tones, toa, freq):
                        count += 1
                        if loss > loss_limit or abs(toa_error) > toa_limit or abs(freq_error) > freq_limit:
                            failures.append(f"format {fmt} kp {kp} ki {ki} cell {cell} tone {tone} "
                                            f"{toa * 1e6:.0f} us {freq:.0f} Hz: {loss:.2f} dB, "
                                            f"p error {toa_error:.0f}, {freq_error:.1f} Hz")
    assert not failures, f"{len(failures)} of {count} runs out of bounds: {failures[:4]}"


# A short period ends before a slow loop has pulled in the offset, and the reported time of
# arrival must still be near the acquisition's (R = 2 to 8, kp 2, ki 12, 10 us).
SHORT_TOA_ERROR = 40        # 2.6 us


@check
def short_periods():
    failures = []
    for log2r in (1, 2, 3):
        for cell in range(5, 504, 42):
            tones = [(cell + 13 * beam) % 48 for beam in range(model.BEAMS)]
            for freq in (45.0, 75.0):
                config = model.Config(format=0, log2r=log2r, cell=cell, kp=2, ki=12)
                for candidate in study.clean_period(config, tones, 10e-6, freq, 'a'):
                    error = candidate.toa - signals.toa_units(10e-6)
                    if abs(error) > SHORT_TOA_ERROR:
                        failures.append(f"R = {1 << log2r} cell {cell} tone {candidate.tone} {freq:.0f} Hz: "
                                        f"p error {error:.0f}")
    assert not failures, f"{len(failures)} runs out of bounds: {failures[:4]}"


# STEPPING B

@check
def hop_pair_bound():
    worst = [(-2048, -2048), (-2048, -2048)]
    for log2r in range(8):
        product = model.hop_pair_product(worst, worst, log2r)
        assert product == (1 << (14 - log2r), 0), (log2r, product)
        word = ((0, 0), (0, 0))
        for repetition in range(1 << log2r):
            word = model.add_hop_sum(word, product, True, repetition == 0)
        assert word[0][0] == model.HOP_SUM_LIMIT < (1 << 15) - 1
        skew = model.hop_pair_product([(2047, -2048), (2047, -2048)], [(-2048, 2047), (-2048, 2047)], log2r)
        assert max(abs(part) for part in skew) <= 1 << (14 - log2r), (log2r, skew)
    try:
        model.add_hop_sum(((model.HOP_SUM_LIMIT, 0), (0, 0)), (1, 0), True, False)
    except model.ModelError:
        pass
    else:
        raise AssertionError("a sum past its bound was accepted")


@check
def pair_exponent_range():
    for largest in (0, 1, 1023, 1024, 2047, 2048, (1 << 23) - 1, -(1 << 23)):
        values = [largest, 0, -3, 7]
        exponent = model.pair_exponent(values)
        assert 0 <= exponent <= 15
        kept = [value >> exponent for value in values]
        assert max(abs(value) for value in kept) <= 1024, (largest, exponent, kept)
        if exponent:
            assert max(abs(value) for value in kept) >= 512, (largest, exponent, kept)
    assert model.pair_value(((1 << 23) - 1, -(1 << 23)), 3) == (2047, -2048)


@check
def sum_weights():
    assert [model.sum_weight_shift(r, 7) for r in (0, 7, 8, 127)] == [1, 1, 0, 0]
    assert [model.sum_weight_shift(0, log2r) for log2r in range(8)] == [0, 0, 0, 0, 1, 1, 1, 1]


def clean_estimate(log2r, toa, freq, amplitude=2000.0, fmt=0):
    config = model.Config(format=fmt, log2r=log2r, cell=77, kp=3, ki=15)
    stimulus = signals.Stimulus(seed=1)
    ue = signals.Preamble(1, 17, amplitude, toa, freq, 0.0, (0.3, 1.0))
    starts = stimulus.period(config, [ue])
    samples, row = stimulus.samples([2, 3])
    full = np.zeros((8, samples.shape[1]), dtype=samples.dtype)
    for stream, index in row.items():
        full[stream] = samples[index]
    return model.run_period(full, starts, config, [(1, 17)], stepping='b')[0]


@check
def stepping_b_offsets():
    # R = 1 and 32 at 0, 100 and 150 Hz in both formats, and one offset past 1/(4 Tg)
    for fmt in (0, 1):
        for log2r in (0, 5):
            for freq in (0.0, 100.0, 150.0):
                for toa in (10e-6, 60e-6):
                    candidate = clean_estimate(log2r, toa, freq, fmt=fmt)
                    assert abs(candidate.toa - signals.toa_units(toa)) <= 3, (fmt, log2r, freq, toa, candidate.toa)
    candidate = clean_estimate(0, 10e-6, 200.0)
    assert abs(candidate.toa - signals.toa_units(10e-6)) > 500, candidate.toa


@check
def stepping_b_full_scale():
    rail = 1.2 * 32768 * math.sqrt(2)
    for log2r in (0, 7):
        candidate = clean_estimate(log2r, 15e-6, 0.0, amplitude=rail)
        assert abs(candidate.toa - signals.toa_units(15e-6)) <= 3, (log2r, candidate.toa)


# QUEUE

@check
def queue_drops_and_merges():
    first = [(100 + 4 * n, 'det', model.Report(0, 0, n, 0, 0, n)) for n in range(20)]
    second = [(5000 + 4 * n, 'det', model.Report(0, 1, n, 0, 0, n)) for n in range(5)]
    pushes = first + [(200, 'end', model.EndRecord())] + second + [(5100, 'end', model.EndRecord())]
    sent = model.run_queue(pushes, ((0, 9000),))
    assert [report.tone for report in sent[:16]] == list(range(16))
    assert len(sent) == 17 and sent[16].last
    assert sent[16].metric == 16 | ((4 + 5) << 8) | (2 << 16)

    sent = model.run_queue(pushes)
    assert len(sent) == 27 and sent[20].metric == 20 | (1 << 16) and sent[26].metric == 5 | (1 << 16)


# BLOCK

@check
def group_path_matches_word_path():
    config = model.Config(format=1, log2r=0, cell=33, kp=1, ki=10, threshold=0)
    stimulus = signals.Stimulus(seed=16, noise=1500.0)
    stimulus.idle(3)
    stimulus.configure(config)
    ue = signals.Preamble(2, 14, 400, 4e-6, 10.0, 0.0, (0.1, 0.2))
    starts = stimulus.period(config, [ue])
    samples, _ = stimulus.samples()
    direct = model.run_period(samples, starts, config)
    words = stimulus.words()
    reports, _ = model.run_words(words)
    expected = [(candidate.beam, candidate.tone, candidate.toa, candidate.freq, candidate.metric)
                for candidate in direct if candidate.metric > 0]
    assert [(r.beam, r.tone, r.toa, r.freq, r.metric) for r in reports if not r.last] == expected


@check
def configuration_rules():
    block = model.Block()
    block.word(0, 0, 0, 0, 1, 1)
    assert block.period is None, "smp_period before any commit must be ignored"
    for index, payload in model.config_payloads(model.Config(format=1, log2r=3, cell=300, kp=2,
                                                             ki=9, threshold=77)):
        block.word(0, 8 + index, model._signed16(payload >> 16), model._signed16(payload & 0xFFFF))
    block.word(0, 15, 0, 0)
    block.word(0, 8 + 5, 0x7FFF, 0x7FFF)
    block.word(0, 8 + 3, 0, 5)
    block.word(0, 15, 0, 0)
    block.word(0, 8 + 3, 0, 9)
    block.word(0, 0, 0, 0, 1, 1)
    assert block.period.config == model.Config(format=1, log2r=3, cell=300, kp=2, ki=9, threshold=5)


def overrun_run(config, place, idle, stop=None):
    stimulus = signals.Stimulus(seed=17, noise=500.0)
    stimulus.idle(2)
    stimulus.configure(config)
    starts = stimulus.period(config, stop=stop)
    group, sample, stream = place
    stimulus.hurry(starts[group] + config.cyclic_prefix + sample, stream, idle)
    if stop is not None:
        stimulus.mark(stimulus.length, group=1, period=1)
    stimulus.idle(2)
    words = stimulus.words()
    reports, block = model.run_words(words)
    return words, reports, block


@check
def overrun_rule():
    config = model.Config(format=0, log2r=0, cell=3, kp=1, ki=10, threshold=0xFFFFFFFF)
    served = model.EndRecord().report()
    dropped = model.EndRecord(overrun=1).report()

    # stream 0 of m = 1 in the final group, the previous integrated word idle + 1 cycles before
    for idle, outcome in ((0, dropped), (46, dropped), (55, served), (59, served)):
        words, reports, block = overrun_run(config, (3, 1, 0), idle)
        assert reports == [outcome], (idle, reports)
        opening = max(n for n, word in enumerate(words) if word[4])
        stream0 = [word for word in words[opening:] if word[1] == 0]
        window = stream0[config.cyclic_prefix:config.cyclic_prefix + model.SYMBOL_SAMPLES]
        kept = [(m, word) for m, word in enumerate(window) if outcome == served or m != 1]
        expected = model.correlate([(0, 0)] * 48, [m for m, _ in kept], [word[2] for _, word in kept],
                                   [word[3] for _, word in kept])
        assert block.accumulators[0] == expected, f"accumulator after a word {idle + 1} cycles apart"

    for idle in (47, 54):
        try:
            overrun_run(config, (3, 1, 0), idle)
        except model.ModelError:
            pass
        else:
            raise AssertionError(f"a word {idle + 1} cycles after the last one was not refused")

    # a dropped stream-7 word with m = 319 still ends the group
    words, reports, block = overrun_run(config, (3, model.SYMBOL_SAMPLES - 1, 7), 10)
    assert reports == [dropped], reports

    # the flag reaches the record of a period closed early
    words, reports, block = overrun_run(config, (0, 5, 4), 20, stop=200)
    assert reports == [model.EndRecord(closed=1, overrun=1).report()], reports


# COMMITTED CASES

@check
def committed_cases():
    names = sorted(gen_cases.BUILDERS)
    for name in names:
        directory = os.path.join(gen_cases.CASES, name)
        for file_name in ('stimulus.txt', 'expected.txt'):
            with open(os.path.join(directory, file_name)) as handle:
                assert handle.readline().rstrip('\n') == gen_cases.HEADER, f"{name}/{file_name} header"
        words, end_idle = model.read_stimulus(os.path.join(directory, 'stimulus.txt'))
        assert end_idle >= 2000 and len(words) <= (88000 if name in ("coherence", "offsets") else 44000), name
        expected = model.read_expected(os.path.join(directory, 'expected.txt'))
        reports, _ = model.run_words(words, gen_cases.ready_lows(name, words))
        assert reports == expected, f"case {name} does not reproduce"


@check
def case_reader_rejects_bad_lines():
    path = os.path.join('/tmp', f'npd_bad_stimulus_{os.getpid()}.txt')
    with open(path, 'w') as handle:
        handle.write('# bad\n59 0 0000 0000 0\n')
    try:
        model.read_stimulus(path)
    except model.ModelError:
        pass
    else:
        raise AssertionError("a short stimulus line was accepted")
    finally:
        os.remove(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corrupt-table', action='store_true',
                        help='add one to a lane twiddle before the checks; every run must then fail')
    args = parser.parse_args()
    if args.corrupt_table:
        c, s = model.LANE_TABLE[37]
        model.LANE_TABLE[37] = (c + 1, s)

    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            print(f"pass {function.__name__}")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
