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

def held_timing(tau):
    specified = model.timing_estimate

    def estimate(sums, first, repetition):
        return specified(sums, first, repetition)[0], tau
    return estimate


def low_snr_row(label, trials, fmt, snr, delay, freq, kp=KP, ki=KI, variant=None):
    config = model.Config(format=fmt, log2r=7, cell=77, kp=kp, ki=ki)
    marks = (0, 1, 3, 7, 15, 31, 63, 127)
    signal, noise, hits = [], [], 0
    errors = {r: [] for r in marks}
    specified = model.timing_estimate
    if variant is not None:
        model.timing_estimate = variant
    try:
        for trial in range(trials):
            rng = np.random.default_rng(3000 + trial)
            ue = Preamble(BEAM, TONE, group_snr_amplitude(snr, NOISE), delay, freq,
                          10.0 if freq else 0.0, tuple(rng.uniform(0, 2 * math.pi, 2)))

            def trace(index, accumulators, tracker):
                if index % 4 == 3 and index // 4 in errors:
                    errors[index // 4].append(tracker.toa[BEAM][TONE] - toa_units(delay))

            results, _ = run(config, [ue], 4000 + trial, candidates=beam_candidates(), trace=trace)
            target, mean_noise = split(results)
            signal.append(target.metric)
            noise.append(mean_noise)
            hits += target.metric > max(c.metric for c in results if (c.beam, c.tone) != (BEAM, TONE))
    finally:
        model.timing_estimate = specified
    gain = gain_db(np.mean(signal), np.mean(noise), snr)
    spread = " ".join(f"{np.sqrt(np.mean(np.square(errors[r]))):6.0f}" for r in marks)
    print(f"{label:38s} {kp:2d} {ki:2d} {gain:7.1f} {hits:3d}/{trials:<3d} {spread}")
    sys.stdout.flush()


def study_low_snr(trials, fmt):
    toa = 22e-6
    true_tau = (round(toa_units(toa)) + 8) >> 4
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
    low_snr_row('-5 dB, 22 us, 20 Hz, tau held at 0', trials, fmt, -5.0, toa, 20.0,
                variant=held_timing(0))
    low_snr_row('-5 dB, 0 us, 20 Hz, tau held at 0', trials, fmt, -5.0, 0.0, 20.0,
                variant=held_timing(0))
    low_snr_row(f'-5 dB, 22 us, 20 Hz, tau = {true_tau} (true)', trials, fmt, -5.0, toa, 20.0,
                variant=held_timing(true_tau))
    print("p is in units of 65.1 ns; 683 units is one step of the six-fold ambiguity; "
          "top counts the trials in which the preamble's metric beats all 47 other candidates of its beam")


# (D) FREQUENCY OFFSET

def study_offset():
    print("(d) no noise, format 0, R = 32, loss against an ideal coherent sum of the same preamble")
    print("kp ki   TOA    Hz  loss dB      nu  nu true     p  p true")
    amplitude = 2000.0
    ideal = 8 * (amplitude * model.SYMBOL_SAMPLES * 2047 / 4096 / 2 / 256) ** 2 / 4
    for kp, ki in ((1, 10), (2, 12), (3, 15)):
        for toa in (0.0, 10e-6):
            for freq in (0.0, 15.0, 30.0, 45.0, 60.0, 75.0, 90.0):
                config = model.Config(format=0, log2r=5, cell=77, kp=kp, ki=ki)
                ue = Preamble(BEAM, TONE, amplitude, toa, freq, 0.0, (0.3, 1.0))
                results, _ = run(config, [ue], 1, noise=0.0, candidates=[(BEAM, TONE)])
                target = results[0]
                loss = 10 * math.log10(ideal / max(target.metric, 1))
                print(f"{kp:2d} {ki:2d} {toa * 1e6:4.0f}us {freq:5.0f} {loss:8.1f} {target.freq:7d} "
                      f"{freq_units(freq):8.0f} {target.toa:5d} {toa_units(toa):7.0f}")


# (E) OPERATING RANGE AT R = 128

RANGE_TOA = 22e-6
RANGE_BOUNDS = (1.0, 3.0)


def range_trial(job):
    # Seeds depend on the trial only, so every SNR point sees the same noise and phases
    fmt, snr, trial = job
    config = model.Config(format=fmt, log2r=7, cell=77, kp=KP, ki=KI)
    rng = np.random.default_rng(3000 + trial)
    ue = Preamble(BEAM, TONE, group_snr_amplitude(snr, NOISE), RANGE_TOA, 20.0, 10.0,
                  tuple(rng.uniform(0, 2 * math.pi, 2)))
    results, _ = run(config, [ue], 4000 + trial, candidates=beam_candidates())
    target, mean_noise = split(results)
    top = target.metric > max(c.metric for c in results if (c.beam, c.tone) != (BEAM, TONE))
    return target.metric, mean_noise, target.toa, top


def range_loss(signal, noise, snr):
    return IDEAL_128 - gain_db(float(np.mean(signal)), float(np.mean(noise)), snr)


def range_sweep(mapper, fmt, points, trials, outcome):
    points = [snr for snr in points if snr not in outcome]
    rows = mapper(range_trial, [(fmt, snr, trial) for snr in points for trial in range(trials)])
    for n, snr in enumerate(points):
        outcome[snr] = np.array(rows[n * trials:(n + 1) * trials], dtype=np.float64)


def range_losses(outcome, sample=slice(None)):
    return {snr: range_loss(rows[sample, 0], rows[sample, 1], snr) for snr, rows in outcome.items()}


def range_threshold(losses, bound):
    """Lowest SNR from which every higher point of the sweep is within the bound, or None."""
    found = None
    for snr in sorted(losses, reverse=True):
        if losses[snr] > bound:
            break
        found = snr
    return found


def study_range(trials, jobs, formats):
    coarse = [float(snr) for snr in range(-5, 11)]
    print(f"(e) R = 128 with the gap, TOA {RANGE_TOA * 1e6:.0f} us, 20 Hz offset, 10 Hz/s drift, "
          f"kp {KP}, ki {KI}, {trials} trials per point, ideal coherent gain {IDEAL_128:.1f} dB")
    pool = multiprocessing.Pool(jobs) if jobs > 1 else None
    mapper = pool.map if pool else lambda function, items: list(map(function, items))
    try:
        for fmt in formats:
            outcome = {}

            # Coarse sweep, then half steps below each threshold
            range_sweep(mapper, fmt, coarse, trials, outcome)
            refine = []
            for bound in RANGE_BOUNDS:
                snr = range_threshold(range_losses(outcome), bound)
                if snr is not None and snr > coarse[0]:
                    refine.append(snr - 0.5)
            range_sweep(mapper, fmt, refine, trials, outcome)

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
            print("  SNR dB  gain dB  loss dB  loss 10-90% dB   top   p rms err")
            true_p = toa_units(RANGE_TOA)
            point_losses = range_losses(outcome)
            for snr in sorted(outcome):
                rows = outcome[snr]
                low, high = np.percentile(spread[snr], (10, 90), method="nearest")
                error = np.sqrt(np.mean(np.square(rows[:, 2] - true_p)))
                print(f"  {snr:+6.1f} {IDEAL_128 - point_losses[snr]:8.1f} {point_losses[snr]:8.1f} "
                      f"{low:7.1f} to {high:4.1f} {int(rows[:, 3].sum()):3d}/{trials:<3d} {error:8.0f}")
            for bound in RANGE_BOUNDS:
                snr = range_threshold(point_losses, bound)
                low, high = np.percentile(resampled[bound], (10, 90), method="nearest")
                shown = "none up to +10 dB" if snr is None else f"{snr:+.1f} dB"
                print(f"  within {bound:.0f} dB of ideal from {shown} (bootstrap 10-90%: {low:+.1f} to {high:+.1f} dB)")
            sys.stdout.flush()
    finally:
        if pool:
            pool.close()
            pool.join()
    print("loss is the ideal gain minus the measured gain; the threshold is the lowest SNR of the sweep "
          "from which every higher point is within the bound")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('name', choices=('repetitions', 'fullscale', 'lowsnr', 'offset', 'range', 'stepping-b', 'all'))
    parser.add_argument('--trials', type=int, default=None)
    parser.add_argument('--format', type=int, default=None, choices=(0, 1))
    parser.add_argument('--snr', type=float, default=6.0, help='group SNR per antenna for the repetition study')
    parser.add_argument('--jobs', type=int, default=1, help='worker processes for the range study')
    args = parser.parse_args()
    started = time.time()
    if args.name in ('repetitions', 'all'):
        study_repetitions(args.trials or 4, args.snr)
    if args.name in ('fullscale', 'all'):
        study_full_scale()
    if args.name in ('offset', 'all'):
        study_offset()
    if args.name in ('lowsnr', 'all'):
        study_low_snr(args.trials or 20, args.format or 0)
    if args.name == 'range':
        formats = (0, 1) if args.format is None else (args.format,)
        study_range(args.trials or 50, args.jobs, formats)
    if args.name == 'stepping-b':
        formats = (0, 1) if args.format is None else (args.format,)
        study_stepping_b(args.trials or 50, args.jobs, formats)
    print(f"run time {time.time() - started:.0f} s")
    return 0


if __name__ == '__main__':
    sys.exit(main())
