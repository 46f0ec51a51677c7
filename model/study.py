import argparse
import math
import multiprocessing
import sys
import time

import numpy as np

import npd_model as model
from signals import Preamble, Stimulus, group_snr_amplitude, toa_units, freq_units, SAMPLE_RATE

KP, KI = 3, 15
NOISE = 4000.0
BEAM, TONE = 1, 17
IDEAL_128 = 10 * math.log10(128)


def beam_candidates(beam=BEAM):
    return [(b, c) for b, c in model.DRAIN_ORDER if b == beam]


def run(config, preambles, seed, noise=NOISE, candidates=None, trace=None, stepping='a'):
    stimulus = Stimulus(seed=seed, noise=noise)
    starts = stimulus.period(config, preambles)
    streams = sorted({2 * b + a for b, _ in candidates for a in (0, 1)})
    samples, row = stimulus.samples(streams)
    full = np.zeros((model.STREAMS, samples.shape[1]), dtype=samples.dtype)
    for stream, index in row.items():
        full[stream] = samples[index]
    results = model.run_period(full, starts, config, candidates, trace, stepping)
    return results, stimulus.length


def split(results, beam=BEAM, tone=TONE):
    target = next(c for c in results if (c.beam, c.tone) == (beam, tone))
    noise = [c.metric for c in results if (c.beam, c.tone) != (beam, tone)]
    return target, float(np.mean(noise))


def gain_db(signal, noise, snr_db):
    excess = signal - noise
    if excess <= 0:
        return float('-inf')
    return 10 * math.log10(excess / noise) - snr_db


def final_freq(preamble, samples):
    return freq_units(preamble.freq + preamble.drift * samples / SAMPLE_RATE)


# (A) GAIN AND TIMING AGAINST R

def study_repetitions(trials, snr):
    toa = 6e-6
    print(f"(a) group SNR {snr:+.0f} dB per antenna, TOA {toa * 1e6:.0f} us "
          f"(p = {toa_units(toa):.0f}), 20 Hz offset, 10 Hz/s drift, kp {KP}, ki {KI}, {trials} trials")
    print("format    R   signal   noise  gain dB  ideal dB  p mean  p rms err  nu mean  nu true")
    for fmt in (0, 1):
        for log2r in range(8):
            config = model.Config(format=fmt, log2r=log2r, cell=77, kp=KP, ki=KI)
            signal, noise, toas, freqs = [], [], [], []
            for trial in range(trials):
                rng = np.random.default_rng(1000 + trial)
                ue = Preamble(BEAM, TONE, group_snr_amplitude(snr, NOISE), toa, 20.0, 10.0,
                              tuple(rng.uniform(0, 2 * math.pi, 2)))
                results, length = run(config, [ue], 2000 + 17 * trial + log2r, candidates=beam_candidates())
                target, mean_noise = split(results)
                signal.append(target.metric)
                noise.append(mean_noise)
                toas.append(target.toa)
                freqs.append(target.freq)
            true_nu = final_freq(ue, length)
            error = np.array(toas) - toa_units(toa)
            print(f"{fmt:6d} {1 << log2r:4d} {np.mean(signal):8.0f} {np.mean(noise):7.0f} "
                  f"{gain_db(np.mean(signal), np.mean(noise), snr):8.1f} {10 * math.log10(1 << log2r):9.1f} "
                  f"{np.mean(toas):7.1f} {np.sqrt(np.mean(error ** 2)):10.1f} {np.mean(freqs):8.1f} "
                  f"{true_nu:8.1f}")


# (B) FULL SCALE

def study_full_scale():
    print("(b) clipped full-scale preamble on both antennas (rails at +32767 and -32768), no noise")
    print("format    R  max |Y|   max |S|  S limit  final |S|  metric     p")
    rail = 1.2 * 32768 * math.sqrt(2)
    for fmt in (0, 1):
        for log2r in (0, 7):
            config = model.Config(format=fmt, log2r=log2r, cell=5, kp=KP, ki=KI)
            largest = {'y': 0, 's': 0}

            def trace(index, accumulators, tracker):
                values = accumulators[2 * BEAM] + accumulators[2 * BEAM + 1]
                largest['y'] = max(largest['y'], max(abs(part) for word in values for part in word))
                sums = tracker.sums[BEAM][TONE]
                largest['s'] = max(largest['s'], max(abs(part) for word in sums for part in word))

            ue = Preamble(BEAM, TONE, rail, 3e-6, 0.0, 0.0, (0.7, 2.1))
            results, _ = run(config, [ue], 5, noise=0.0, candidates=[(BEAM, TONE)], trace=trace)
            target = results[0]
            final = max(abs(part) for word in target.sums16 for part in word) << 8
            print(f"{fmt:6d} {1 << log2r:4d} {largest['y']:8d} {largest['s']:9d} {1 << 22:8d} "
                  f"{final:9d} {target.metric:10d} {target.toa:5d}")


# (C) LOWEST SNR AT R = 128

def low_snr_row(label, trials, fmt, snr, delay, freq, kp=KP, ki=KI, held=None):
    """held keeps tau at that value after every group, a diagnostic and not the design."""
    config = model.Config(format=fmt, log2r=7, cell=77, kp=kp, ki=ki)
    marks = (0, 1, 3, 7, 15, 31, 63, 127)
    signal, noise, hits = [], [], 0
    errors = {r: [] for r in marks}
    for trial in range(trials):
        rng = np.random.default_rng(3000 + trial)
        ue = Preamble(BEAM, TONE, group_snr_amplitude(snr, NOISE), delay, freq,
                      10.0 if freq else 0.0, tuple(rng.uniform(0, 2 * math.pi, 2)))

        def trace(index, accumulators, tracker):
            phi, nu, tau = tracker.state[BEAM][TONE]
            if held is not None:
                tau = held
                tracker.state[BEAM][TONE] = (phi, nu, tau)
            if index % 4 == 3 and index // 4 in errors:
                errors[index // 4].append(model.wrap12(4 * tau) - toa_units(delay))

        results, _ = run(config, [ue], 4000 + trial, candidates=beam_candidates(), trace=trace)
        target, mean_noise = split(results)
        signal.append(target.metric)
        noise.append(mean_noise)
        hits += target.metric > max(c.metric for c in results if (c.beam, c.tone) != (BEAM, TONE))
    gain = gain_db(np.mean(signal), np.mean(noise), snr)
    spread = " ".join(f"{np.sqrt(np.mean(np.square(errors[r]))):6.0f}" for r in marks)
    print(f"{label:38s} {kp:2d} {ki:2d} {gain:7.1f} {hits:3d}/{trials:<3d} {spread}")
    sys.stdout.flush()


def study_low_snr(trials, fmt):
    toa = 22e-6
    true_tau = (round(toa_units(toa)) + 2) >> 2
    print(f"(c) format {fmt}, R = 128 with the gap, {trials} trials per row, "
          f"ideal coherent gain {IDEAL_128:.1f} dB; 20 Hz rows add a 10 Hz/s drift")
    print("setting                                kp ki gain dB  top   rms error of p after repetition r")
    print(" " * 61 + " ".join(f"{r:6d}" for r in (0, 1, 3, 7, 15, 31, 63, 127)))
    low_snr_row('-5 dB, 22 us, 20 Hz', trials, fmt, -5.0, toa, 20.0)
    low_snr_row('-5 dB, 22 us, 0 Hz', trials, fmt, -5.0, toa, 0.0)
    low_snr_row('-5 dB, 0 us, 0 Hz', trials, fmt, -5.0, 0.0, 0.0)
    low_snr_row('+10 dB, 22 us, 20 Hz', trials, fmt, 10.0, toa, 20.0)
    for kp, ki in ((1, 10), (2, 12), (2, 14), (4, 15)):
        low_snr_row('-5 dB, 22 us, 20 Hz', trials // 2, fmt, -5.0, toa, 20.0, kp, ki)
    print("diagnostic variants, not the specified design:")
    low_snr_row('-5 dB, 22 us, 20 Hz, tau held at 0', trials, fmt, -5.0, toa, 20.0, held=0)
    low_snr_row('-5 dB, 0 us, 20 Hz, tau held at 0', trials, fmt, -5.0, 0.0, 20.0, held=0)
    low_snr_row(f'-5 dB, 22 us, 20 Hz, tau = {true_tau} (true)', trials, fmt, -5.0, toa, 20.0,
                held=true_tau)
    print("p is in units of 65.1 ns; 683 units is one step of the six-fold ambiguity; "
          "top counts the trials in which the preamble's metric beats all 47 other candidates of its beam")


# CLEAN SWEEPS
# A sweep puts one clean preamble on each beam, so four candidates share a period, and
# correlates only the subcarrier that each candidate uses in each group. That is the model's
# correlator cut down to those columns, 48 times less work than run_period. sweep_check compares
# both paths before every sweep.

CLEAN_AMPLITUDE = 2000.0
CLEAN_PHASES = (0.3, 1.0)
CLEAN_IDEAL = 8 * (CLEAN_AMPLITUDE * model.SYMBOL_SAMPLES * 2047 / 4096 / 2 / 256) ** 2 / 4
LANE_COS = np.array([c for c, _ in model.LANE_TABLE], dtype=np.int64)
LANE_SIN = np.array([s for _, s in model.LANE_TABLE], dtype=np.int64)


def clean_preambles(tones, toa, freq):
    return [Preamble(beam, tone, CLEAN_AMPLITUDE, toa, freq, 0.0, CLEAN_PHASES)
            for beam, tone in enumerate(tones)]


def used_values(config, starts, samples, row, candidates):
    """Group values of the subcarriers in use, indexed [group][stream][subcarrier]."""
    groups = 4 * config.repetitions
    offsets = model.hop_offsets(config.cell, config.repetitions)
    m = np.arange(model.SYMBOL_SAMPLES, dtype=np.int64)
    windows = np.asarray(starts[:groups], dtype=np.int64)[:, None] + config.cyclic_prefix + m
    values = [[{} for _ in range(model.STREAMS)] for _ in range(groups)]
    limit = 1 << 23
    for beam, tone in candidates:
        k = np.array([model.subcarrier(tone, offsets[g // 4], g % 4) for g in range(groups)],
                     dtype=np.int64)
        index = ((2 * k[:, None] - 47) * m[None, :]) % 128
        c, s = LANE_COS[index], LANE_SIN[index]
        for a in (0, 1):
            x = samples[row[2 * beam + a]][windows]
            xi = x.real.astype(np.int64)
            xq = x.imag.astype(np.int64)
            run_i = np.cumsum((xi * c + xq * s + 2048) >> 12, axis=1)
            run_q = np.cumsum((xq * c - xi * s + 2048) >> 12, axis=1)
            if min(run_i.min(), run_q.min()) < -limit or max(run_i.max(), run_q.max()) >= limit:
                raise model.ModelError("a clean sweep reached the correlator's saturation")
            for g in range(groups):
                values[g][2 * beam + a][int(k[g])] = (int(run_i[g, -1]), int(run_q[g, -1]))
    return values


def clean_period(config, tones, toa, freq, stepping):
    stimulus = Stimulus(seed=1)
    starts = stimulus.period(config, clean_preambles(tones, toa, freq))
    candidates = list(enumerate(tones))
    streams = sorted(2 * beam + a for beam, _ in candidates for a in (0, 1))
    samples, row = stimulus.samples(streams)
    values = used_values(config, starts, samples, row, candidates)
    tracker = model.TRACKERS[stepping]()
    offsets = model.hop_offsets(config.cell, config.repetitions)
    groups = 4 * config.repetitions
    for index in range(groups):
        dt = 0 if index == 0 else min(starts[index] - starts[index - 1], 65535)
        group = model.Group(index, config.log2r, dt, offsets[index // 4], config.kp, config.ki)
        results = tracker.drain(values[index], group, index == groups - 1, candidates)
    return results


def clean_job(job):
    stepping, fmt, log2r, kp, ki, cell, tones, toa, freq = job
    config = model.Config(format=fmt, log2r=log2r, cell=cell, kp=kp, ki=ki)
    rows = []
    for target in clean_period(config, tones, toa, freq, stepping):
        loss = 10 * math.log10(CLEAN_IDEAL / max(target.metric, 1))
        rows.append((cell, target.tone, loss, target.toa - toa_units(toa),
                     (target.freq - freq_units(freq)) * SAMPLE_RATE / 2 ** 20))
    return rows


def sweep_check():
    """Raises unless the sweep path gives exactly the reports of run_period."""
    settings = [('a', 0, 5, 1, 10, 5, (46, 3, 17, 30), 0.0, 30.0),
                ('a', 1, 3, 3, 15, 77, (17, 40, 2, 29), 10e-6, 75.0),
                ('b', 0, 5, 1, 10, 301, (4, 21, 31, 43), 10e-6, 150.0),
                ('b', 1, 2, 1, 10, 503, (0, 47, 12, 35), 0.0, 60.0)]
    for stepping, fmt, log2r, kp, ki, cell, tones, toa, freq in settings:
        config = model.Config(format=fmt, log2r=log2r, cell=cell, kp=kp, ki=ki)
        fast = clean_period(config, tones, toa, freq, stepping)
        stimulus = Stimulus(seed=1)
        starts = stimulus.period(config, clean_preambles(tones, toa, freq))
        samples, _ = stimulus.samples()
        full = model.run_period(samples, starts, config, list(enumerate(tones)), stepping=stepping)
        if fast != full:
            raise model.ModelError(f"sweep path differs from run_period: {config}, {stepping}")

        # a candidate on beam 1 alone gives the same report as in the shared period
        alone, _ = run(config, [Preamble(1, tones[2], CLEAN_AMPLITUDE, toa, freq, 0.0, CLEAN_PHASES)],
                       1, noise=0.0, candidates=[(1, tones[2])], stepping=stepping)
        shared = fast[2]
        if (alone[0].toa, alone[0].freq, alone[0].metric) != (shared.toa, shared.freq, shared.metric):
            raise model.ModelError(f"beam 1 alone differs from beam 2 in a shared period: {config}")


def clean_sweep(jobs, settings, cells, toas, offsets):
    """Every candidate of every cell for each (stepping, format, log2r, kp, ki)."""
    sweep_check()
    batches = [tuple(range(start, model.TONES, 12)) for start in range(12)]
    work = [setting + (cell, tones, toa, freq)
            for setting in settings for toa in toas for freq in offsets
            for cell in cells for tones in batches]
    pool = multiprocessing.Pool(jobs) if jobs > 1 else None
    try:
        rows = pool.map(clean_job, work, chunksize=8) if pool else [clean_job(job) for job in work]
    finally:
        if pool:
            pool.close()
            pool.join()
    outcome = {}
    for job, found in zip(work, rows):
        stepping, fmt, log2r, kp, ki, _, _, toa, freq = job
        outcome.setdefault((stepping, fmt, log2r, kp, ki, toa, freq), []).extend(found)
    return outcome


def sweep_line(rows):
    losses = np.array([row[2] for row in rows])
    errors = np.array([abs(row[3]) for row in rows])
    drifts = np.array([abs(row[4]) for row in rows])
    worst = rows[int(np.argmax(losses))]
    late = rows[int(np.argmax(errors))]
    return (f"{len(rows):6d} {losses.max():7.2f} {losses.mean():6.2f} {int((losses > 1.0).sum()):5d} "
            f"{errors.max():7.1f} {drifts.max():8.1f}  {worst[0]:3d}/{worst[1]:<2d}  {late[0]:3d}/{late[1]:<2d}")


SWEEP_HEADER = "pairs  max dB mean dB  >1 dB  max |p err|  max |f err| Hz  worst   latest"


def cell_list(step):
    return list(range(0, 504, step))


# (D) FREQUENCY OFFSET

OFFSET_LOOPS = ((1, 10), (2, 12), (3, 15))
OFFSET_HZ = (0.0, 15.0, 30.0, 45.0, 60.0, 75.0, 90.0)
OFFSET_TOAS = (0.0, 10e-6)


def study_offset(jobs, cell_step, formats):
    cells = cell_list(cell_step)
    print(f"(d) no noise, R = 32, cells 0 to {cells[-1]} in steps of {cell_step} "
          f"({len(cells)} cells), all 48 candidates, loss against an ideal coherent sum")
    settings = [('a', fmt, 5, kp, ki) for fmt in formats for kp, ki in OFFSET_LOOPS]
    outcome = clean_sweep(jobs, settings, cells, OFFSET_TOAS, OFFSET_HZ)
    print("format kp ki   TOA    Hz  " + SWEEP_HEADER)
    for stepping, fmt, log2r, kp, ki in settings:
        for toa in OFFSET_TOAS:
            for freq in OFFSET_HZ:
                rows = outcome[(stepping, fmt, log2r, kp, ki, toa, freq)]
                print(f"{fmt:6d} {kp:2d} {ki:2d} {toa * 1e6:4.0f}us {freq:5.0f} {sweep_line(rows)}")
    print("p errors in units of 65.1 ns; worst and latest give cell/candidate of the largest loss "
          "and of the largest p error")


# (E) OPERATING RANGE AT R = 128

RANGE_TOA = 22e-6
RANGE_BOUNDS = (1.0, 3.0)
RANGE_FAILED = 300          # units of p; one six-fold step is 683


def estimate_before(sums, first):
    """The estimate of the frozen release 1.0 RTL (commit 0636bc3): six-tone difference
    resolved by the one-tone one, with no frequency term, at every repetition end."""
    flat = model.norm12([part for value in sums for part in value])
    n = [(flat[2 * x], flat[2 * x + 1]) for x in range(8)]
    up = [first[h + 1] > first[h] for h in range(3)]
    d1 = [0, 0]
    d6 = [0, 0]
    for a in (0, 1):
        for h, total in ((0, d1), (2, d1), (1, d6)):
            term = model._hop_product(n[4 * a + h + 1], n[4 * a + h], up[h])
            total[0] += term[0]
            total[1] += term[1]
    coarse = model.wrap12(-model.angle(*d1))
    fine = (-model.angle(*d6)) % 4096
    trials = [(fine + 4096 * t) // 6 for t in range(6)]
    p = model.wrap12(min(trials, key=lambda trial: abs(model.wrap12(trial - coarse))))
    return p, max(-128, min(127, (p + 8) >> 4))


class TrackerBefore(model.Tracker):
    """Release 1.0's tracker as frozen, for the comparison of the operating range only."""

    def drain(self, values, group, final=False, candidates=None):
        results = []
        for beam, tone in candidates or model.DRAIN_ORDER:
            k = model.subcarrier(tone, group.offset, group.hop)
            first = model.FIRST_SUBCARRIERS[tone]
            phi, nu, tau = (0, 0, 0) if group.index == 0 else self.state[beam][tone]
            phi_pred = (phi + ((nu * group.dt + 128) >> 8)) % 4096
            psi = (phi_pred - (k - first[group.hop]) * tau * 16) % 4096
            c, s = model.DEROTATION_TABLE[((psi + 2) >> 2) % 1024]
            z = [model.derotate(values[2 * beam + a][k], c, s) for a in (0, 1)]
            sums = self.sums[beam][tone]
            if group.repetition >= 1:
                error = model.phase_error(z, (sums[group.hop], sums[4 + group.hop]))
                phi, nu = (phi_pred + (error >> group.kp)) % 4096, model.sat(nu + ((256 * error) >> group.ki), 12)
            else:
                phi = phi_pred
            for a in (0, 1):
                v = tuple((part + (1 << group.log2r)) >> (group.log2r + 1) for part in z[a])
                old = (0, 0) if group.repetition == 0 else sums[4 * a + group.hop]
                sums[4 * a + group.hop] = (model.sat(old[0] + v[0], 24), model.sat(old[1] + v[1], 24))
            if group.hop == 3:
                self.toa[beam][tone], tau = estimate_before(sums, first)
            self.state[beam][tone] = (phi, nu, tau)
            if final:
                sums16 = [(re >> 8, im >> 8) for re, im in sums]
                results.append(model.Candidate(beam, tone, sums16, self.toa[beam][tone], nu,
                                               model.detector_metric(sums16)))
        return results


model.TRACKERS['before'] = TrackerBefore


class TrackerLoop(model.Tracker):
    """Release 1.0's tracker of commit b8afedc: acquisition and the timing loop, no branch rule."""

    def branch_check(self, repetition):
        return False


class TrackerEveryEnd(model.Tracker):
    """The branch rule of commit 9aeab19, checked at every repetition end from repetition 8 on."""

    def branch_check(self, repetition):
        return repetition >= 8


model.TRACKERS['loop'] = TrackerLoop
model.TRACKERS['every'] = TrackerEveryEnd


def range_trial(job):
    # Seeds depend on the trial only, so every SNR point and both trackers see the same noise
    # and phases
    fmt, snr, trial, stepping = job
    config = model.Config(format=fmt, log2r=7, cell=77, kp=KP, ki=KI)
    rng = np.random.default_rng(3000 + trial)
    ue = Preamble(BEAM, TONE, group_snr_amplitude(snr, NOISE), RANGE_TOA, 20.0, 10.0,
                  tuple(rng.uniform(0, 2 * math.pi, 2)))
    results, _ = run(config, [ue], 4000 + trial, candidates=beam_candidates(), stepping=stepping)
    target, mean_noise = split(results)
    top = target.metric > max(c.metric for c in results if (c.beam, c.tone) != (BEAM, TONE))
    return target.metric, mean_noise, target.toa, top


def range_loss(signal, noise, snr):
    return IDEAL_128 - gain_db(float(np.mean(signal)), float(np.mean(noise)), snr)


def range_sweep(mapper, fmt, points, trials, outcome, stepping='a'):
    points = [snr for snr in points if snr not in outcome]
    rows = mapper(range_trial, [(fmt, snr, trial, stepping) for snr in points for trial in range(trials)])
    for n, snr in enumerate(points):
        outcome[snr] = np.array(rows[n * trials:(n + 1) * trials], dtype=np.float64)


def range_losses(outcome, sample=slice(None)):
    return {snr: range_loss(rows[sample, 0], rows[sample, 1], snr) for snr, rows in outcome.items()}


def range_failed(rows):
    error = (rows[:, 2] - toa_units(RANGE_TOA) + 2048) % 4096 - 2048
    return np.abs(error) >= RANGE_FAILED


def range_threshold(losses, bound):
    """Lowest SNR from which every higher point of the sweep is within the bound, or None."""
    found = None
    for snr in sorted(losses, reverse=True):
        if losses[snr] > bound:
            break
        found = snr
    return found


def study_range(trials, jobs, formats, points=None):
    coarse = points or [float(snr) for snr in range(-5, 11)]
    print(f"(e) R = 128 with the gap, TOA {RANGE_TOA * 1e6:.0f} us, 20 Hz offset, 10 Hz/s drift, "
          f"kp {KP}, ki {KI}, {trials} trials per point, ideal coherent gain {IDEAL_128:.1f} dB; "
          f"'frozen' is the tracker of commit 0636bc3 on the same seeds")
    pool = multiprocessing.Pool(jobs) if jobs > 1 else None
    mapper = pool.map if pool else lambda function, items: list(map(function, items))
    try:
        for fmt in formats:
            outcome = {}

            # Coarse sweep, then half steps below each threshold
            range_sweep(mapper, fmt, coarse, trials, outcome)
            refine = []
            for bound in RANGE_BOUNDS if points is None else ():
                snr = range_threshold(range_losses(outcome), bound)
                if snr is not None and snr > coarse[0]:
                    refine.append(snr - 0.5)
            range_sweep(mapper, fmt, refine, trials, outcome)
            frozen = {}
            range_sweep(mapper, fmt, sorted(outcome), trials, frozen, 'before')

            # Spread over trials by bootstrap
            rng = np.random.default_rng(7)
            resampled = {bound: [] for bound in RANGE_BOUNDS}
            spread = {snr: [] for snr in outcome}
            for _ in range(1000):
                sample = rng.integers(0, trials, trials)
                trial_losses = range_losses(outcome, sample)
                for snr, loss in trial_losses.items():
                    spread[snr].append(loss)
                for bound in RANGE_BOUNDS:
                    snr = range_threshold(trial_losses, bound)
                    resampled[bound].append(np.inf if snr is None else snr)

            print(f"format {fmt}")
            print("  SNR dB  gain dB  loss dB  loss 10-90% dB   top   p rms err  frozen loss dB  "
                  "frozen top  frozen p rms err")
            true_p = toa_units(RANGE_TOA)
            point_losses = range_losses(outcome)
            frozen_losses = range_losses(frozen)
            for snr in sorted(outcome):
                rows = outcome[snr]
                low, high = np.percentile(spread[snr], (10, 90), method="nearest")
                error = np.sqrt(np.mean(np.square(rows[:, 2] - true_p)))
                frozen_error = np.sqrt(np.mean(np.square(frozen[snr][:, 2] - true_p)))
                print(f"  {snr:+6.1f} {IDEAL_128 - point_losses[snr]:8.1f} {point_losses[snr]:8.2f} "
                      f"{low:7.1f} to {high:4.1f} {int(rows[:, 3].sum()):3d}/{trials:<3d} {error:8.0f} "
                      f"{frozen_losses[snr]:14.2f} {int(frozen[snr][:, 3].sum()):7d}/{trials:<3d} "
                      f"{frozen_error:12.0f}")
            worse = [snr for snr in sorted(outcome) if point_losses[snr] > frozen_losses[snr]]
            print(f"  points where the loss is above the frozen tracker's: "
                  f"{', '.join(f'{snr:+.1f}' for snr in worse) if worse else 'none'}")

            # Paired sign test on the trials that end a step off with one tracker only
            print(f"  trials ending {RANGE_FAILED} units or more off")
            print("  SNR dB  failed  frozen failed  only now  only frozen  sign test")
            more = []
            for snr in sorted(outcome):
                failed = range_failed(outcome[snr])
                frozen_failed = range_failed(frozen[snr])
                only_now = int(np.sum(failed & ~frozen_failed))
                only_frozen = int(np.sum(frozen_failed & ~failed))
                worse_fails = only_now - only_frozen > 2 * math.sqrt(only_now + only_frozen)
                if worse_fails:
                    more.append(snr)
                print(f"  {snr:+6.1f} {int(failed.sum()):7d} {int(frozen_failed.sum()):14d} {only_now:9d} "
                      f"{only_frozen:12d}  {'more failures' if worse_fails else 'pass'}")
            print(f"  points with more failures than the frozen tracker: "
                  f"{', '.join(f'{snr:+.1f}' for snr in more) if more else 'none'}")
            for bound in RANGE_BOUNDS:
                snr = range_threshold(point_losses, bound)
                low, high = np.percentile(resampled[bound], (10, 90), method="nearest")
                shown = "none up to +10 dB" if snr is None else f"{snr:+.1f} dB"
                frozen_snr = range_threshold(frozen_losses, bound)
                frozen_shown = "none up to +10 dB" if frozen_snr is None else f"{frozen_snr:+.1f} dB"
                print(f"  within {bound:.0f} dB of ideal from {shown} (bootstrap 10-90%: {low:+.1f} to {high:+.1f} dB), "
                      f"frozen tracker from {frozen_shown}")
            sys.stdout.flush()
    finally:
        if pool:
            pool.close()
            pool.join()
    print("loss is the ideal gain minus the measured gain; the threshold is the lowest SNR of the sweep "
          "from which every higher point is within the bound")


# (G) BRANCH RULE AT LOW SNR

BRANCH_POINTS = (-8.0, -7.0, -6.0, -5.0, -4.0, -3.0)
BRANCH_TRIALS = {-5.0: 2000}
BRANCH_DEFAULT_TRIALS = 900


def paired_interval(rows, reference, snr, draws=1000):
    """95% interval of the loss difference, rows less reference, by a paired bootstrap over trials."""
    rng = np.random.default_rng(11)
    count = len(rows)
    differences = []
    for _ in range(draws):
        sample = rng.integers(0, count, count)
        differences.append(range_loss(rows[sample, 0], rows[sample, 1], snr)
                           - range_loss(reference[sample, 0], reference[sample, 1], snr))
    return np.percentile(differences, (2.5, 97.5))


def study_branch(jobs, formats, tracker='a', points=None, scale=1.0):
    """Paired trials of the range study against the tracker without the branch rule. The rule must
    not raise the loss at low SNR, so every point's interval must reach 0 dB or below."""
    points = points or BRANCH_POINTS
    print(f"(g) branch rule at low SNR: tracker '{tracker}' against 'loop' (commit b8afedc) on the same "
          f"trials of the range study, 95% interval of the loss difference by paired bootstrap")
    pool = multiprocessing.Pool(jobs) if jobs > 1 else None
    mapper = pool.map if pool else lambda function, items: list(map(function, items))
    worse = []
    try:
        for fmt in formats:
            print(f"format {fmt}")
            print("  SNR dB  trials  loss dB  loop loss dB  difference dB  95% interval     failed  loop failed")
            for snr in points:
                trials = max(1, round(BRANCH_TRIALS.get(snr, BRANCH_DEFAULT_TRIALS) * scale))
                rows = np.array(mapper(range_trial, [(fmt, snr, trial, tracker) for trial in range(trials)]),
                                dtype=np.float64)
                reference = np.array(mapper(range_trial, [(fmt, snr, trial, 'loop') for trial in range(trials)]),
                                     dtype=np.float64)
                loss = range_loss(rows[:, 0], rows[:, 1], snr)
                reference_loss = range_loss(reference[:, 0], reference[:, 1], snr)
                low, high = paired_interval(rows, reference, snr)
                # an interval that cannot be formed counts as a miss
                if not low <= 0:
                    worse.append(f"format {fmt} {snr:+.1f} dB")
                print(f"  {snr:+6.1f} {trials:7d} {loss:8.2f} {reference_loss:13.2f} {loss - reference_loss:+14.2f}"
                      f"  {low:+.2f} to {high:+.2f}  {int(range_failed(rows).sum()):6d} "
                      f"{int(range_failed(reference).sum()):12d}")
                sys.stdout.flush()
    finally:
        if pool:
            pool.close()
            pool.join()
    if worse:
        print(f"BRANCH FAIL: loss above the tracker without the rule at {', '.join(worse)}")
        return 1
    print("BRANCH PASS: no point's loss is above the tracker without the rule")
    return 0


# (F) STEPPING B AT R = 128

B_VARIANTS = ('a', 'b', 'b-true')
B_POINTS = [float(snr) for snr in range(-10, 11)]


def hold_true_timing(tau):
    def trace(index, accumulators, tracker):
        if index == 0:
            estimate = tracker.estimate
            tracker.estimate = lambda one_tone, six_tone: (estimate(one_tone, six_tone)[0], tau)
    return trace


def b_trial(job):
    # The three variants see the same noise and phases in every trial.
    fmt, snr, trial, variant = job
    config = model.Config(format=fmt, log2r=7, cell=77, kp=KP, ki=KI)
    rng = np.random.default_rng(3000 + trial)
    ue = Preamble(BEAM, TONE, group_snr_amplitude(snr, NOISE), RANGE_TOA, 20.0, 10.0,
                  tuple(rng.uniform(0, 2 * math.pi, 2)))
    true_tau = (round(toa_units(RANGE_TOA)) + 8) >> 4
    trace = hold_true_timing(true_tau) if variant == 'b-true' else None
    stepping = 'a' if variant == 'a' else 'b'
    results, _ = run(config, [ue], 4000 + trial, candidates=beam_candidates(), trace=trace, stepping=stepping)
    target, mean_noise = split(results)
    top = target.metric > max(c.metric for c in results if (c.beam, c.tone) != (BEAM, TONE))
    return target.metric, mean_noise, target.toa, top


def b_threshold(losses, bound):
    return range_threshold(losses, bound)


def study_stepping_b(trials, jobs, formats, points=None):
    points = points or B_POINTS
    print(f"(f) stepping B against the released tracker: R = 128 with the gap, TOA {RANGE_TOA * 1e6:.0f} us, "
          f"20 Hz offset, 10 Hz/s drift, kp {KP}, ki {KI}, {trials} trials per point, "
          f"ideal coherent gain {IDEAL_128:.1f} dB")
    pool = multiprocessing.Pool(jobs) if jobs > 1 else None
    mapper = pool.map if pool else lambda function, items: list(map(function, items))
    true_p = toa_units(RANGE_TOA)
    try:
        for fmt in formats:
            jobs_list = [(fmt, snr, trial, variant) for snr in points for variant in B_VARIANTS
                         for trial in range(trials)]
            rows = mapper(b_trial, jobs_list)
            outcome = {}
            for n, (_, snr, _, variant) in enumerate(jobs_list):
                outcome.setdefault((snr, variant), []).append(rows[n])
            outcome = {key: np.array(value, dtype=np.float64) for key, value in outcome.items()}

            def gain(snr, variant, sample=slice(None)):
                rows = outcome[(snr, variant)][sample]
                return gain_db(float(np.mean(rows[:, 0])), float(np.mean(rows[:, 1])), snr)

            # Spread of the shortfall against true timing, by bootstrap over the trials
            rng = np.random.default_rng(7)
            shortfall_spread = {snr: [] for snr in points}
            for _ in range(1000):
                sample = rng.integers(0, trials, trials)
                for snr in points:
                    shortfall_spread[snr].append(gain(snr, 'b-true', sample) - gain(snr, 'b', sample))

            print(f"format {fmt}")
            print("  SNR dB  1.0 dB    B dB  true dB  B short dB (10-90%)  B-1.0 dB  B loss dB  "
                  "top B   |p err| B 50/90%   |p err| 1.0 50/90%")
            shortfalls = {}
            for snr in points:
                g_a, g_b, g_t = gain(snr, 'a'), gain(snr, 'b'), gain(snr, 'b-true')
                shortfalls[snr] = g_t - g_b
                low, high = np.percentile(shortfall_spread[snr], (10, 90), method="nearest")
                err_b = np.abs(outcome[(snr, 'b')][:, 2] - true_p)
                err_a = np.abs(outcome[(snr, 'a')][:, 2] - true_p)
                top_b = int(outcome[(snr, 'b')][:, 3].sum())
                print(f"  {snr:+6.1f} {g_a:7.1f} {g_b:7.1f} {g_t:8.1f} {shortfalls[snr]:6.1f} "
                      f"({low:4.1f} to {high:4.1f}) {g_b - g_a:8.1f} {IDEAL_128 - g_b:10.1f} "
                      f"{top_b:3d}/{trials:<3d} {np.percentile(err_b, 50):6.0f} {np.percentile(err_b, 90):6.0f} "
                      f"{np.percentile(err_a, 50):11.0f} {np.percentile(err_a, 90):6.0f}")
            for bound in RANGE_BOUNDS:
                snr = b_threshold(shortfalls, bound)
                shown = "none up to +10 dB" if snr is None else f"{snr:+.1f} dB"
                print(f"  B within {bound:.0f} dB of true timing from {shown}")
            worse = [snr for snr in points if snr >= -5 and gain(snr, 'b') < gain(snr, 'a')]
            print(f"  points from -5 to +10 dB where B is below 1.0: "
                  f"{', '.join(f'{snr:+.0f}' for snr in worse) if worse else 'none'}")
            sys.stdout.flush()
    finally:
        if pool:
            pool.close()
            pool.join()
    print("gains from the mean metric over the trials; 'true' is B with the timing held at its true value; "
          "B short is true minus B; p errors in units of 65.1 ns")


# (G) LIMITS OVER EVERY CELL AND CANDIDATE

LIMIT_SETTINGS = (('a', (0.0, 30.0, 60.0, 75.0)), ('b', (0.0, 50.0, 100.0, 150.0)))
LIMIT_TOAS = (0.0, 10e-6)


def study_limits(jobs, cell_step, loop=(1, 10), steppings=('a', 'b')):
    cells = cell_list(cell_step)
    print(f"(g) no noise, R = 32, kp {loop[0]}, ki {loop[1]}, cells 0 to {cells[-1]} in steps of "
          f"{cell_step} ({len(cells)} cells), all 48 candidates, loss against an ideal coherent sum")
    print("stepping format   TOA    Hz  " + SWEEP_HEADER)
    for stepping, offsets in LIMIT_SETTINGS:
        if stepping not in steppings:
            continue
        settings = [(stepping, fmt, 5, *loop) for fmt in (0, 1)]
        outcome = clean_sweep(jobs, settings, cells, LIMIT_TOAS, offsets)
        for _, fmt, log2r, kp, ki in settings:
            for toa in LIMIT_TOAS:
                for freq in offsets:
                    rows = outcome[(stepping, fmt, log2r, kp, ki, toa, freq)]
                    print(f"{stepping:>8s} {fmt:6d} {toa * 1e6:4.0f}us {freq:5.0f} {sweep_line(rows)}")
        sys.stdout.flush()
    print("p errors in units of 65.1 ns; worst and latest give cell/candidate of the largest loss "
          "and of the largest p error; stepping B's half weight of the first two repetitions "
          f"costs {-20 * math.log10(31 / 32):.2f} dB of the loss")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('name', choices=('repetitions', 'fullscale', 'lowsnr', 'offset', 'range', 'stepping-b',
                                         'limits', 'branch', 'all'))
    parser.add_argument('--trials', type=int, default=None)
    parser.add_argument('--format', type=int, default=None, choices=(0, 1))
    parser.add_argument('--snr', type=float, default=6.0, help='group SNR per antenna for the repetition study')
    parser.add_argument('--jobs', type=int, default=1, help='worker processes for the sweeps')
    parser.add_argument('--cell-step', type=int, default=None,
                        help='cell spacing of the offset (21) and limits (1) studies')
    parser.add_argument('--points', type=float, nargs='+', default=None,
                        help='SNR points of the range study (-5 to +10 dB by default)')
    parser.add_argument('--loop', type=int, nargs=2, default=(1, 10), metavar=('KP', 'KI'),
                        help='loop shifts of the limits study')
    parser.add_argument('--stepping', choices=('a', 'b'), default=None,
                        help='only this stepping in the limits study')
    parser.add_argument('--tracker', choices=('a', 'every', 'loop'), default='a',
                        help='release 1.0 tracker of the branch check (every: the rule of commit 9aeab19)')
    parser.add_argument('--scale', type=float, default=1.0,
                        help='fraction of the branch check\'s trials, for a quick look only')
    args = parser.parse_args()
    started = time.time()
    if args.name in ('repetitions', 'all'):
        study_repetitions(args.trials or 4, args.snr)
    if args.name in ('fullscale', 'all'):
        study_full_scale()
    if args.name in ('offset', 'all'):
        study_offset(args.jobs, args.cell_step or 21, (0, 1) if args.format is None else (args.format,))
    if args.name in ('lowsnr', 'all'):
        study_low_snr(args.trials or 20, args.format or 0)
    if args.name == 'range':
        formats = (0, 1) if args.format is None else (args.format,)
        study_range(args.trials or 50, args.jobs, formats, args.points)
    if args.name == 'stepping-b':
        formats = (0, 1) if args.format is None else (args.format,)
        study_stepping_b(args.trials or 50, args.jobs, formats)
    if args.name == 'limits':
        study_limits(args.jobs, args.cell_step or 1, tuple(args.loop),
                     (args.stepping,) if args.stepping else ('a', 'b'))
    status = 0
    if args.name == 'branch':
        formats = (0, 1) if args.format is None else (args.format,)
        status = study_branch(args.jobs, formats, args.tracker, args.points, args.scale)
    print(f"run time {time.time() - started:.0f} s")
    return status


if __name__ == '__main__':
    sys.exit(main())
