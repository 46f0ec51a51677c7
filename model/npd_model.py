import math
from dataclasses import dataclass, replace

import numpy as np

CYCLIC_PREFIX = (16, 64)
GROUP_LENGTH = (336, 384)
SYMBOL_SAMPLES = 320
TONES = 48
BEAMS = 4
STREAMS = 8
CANDIDATES = 192

QUEUE_ENTRIES = 16
LANE_FLUSH = 60
LANE_DROP_SPACING = 47
LANE_MIN_SPACING = 56
DRAIN_ISSUE = 4
TRACKER_PIPELINE = 128
DETECTOR_PIPELINE = 64
DRAIN_BUDGET = 768 + TRACKER_PIPELINE
ACQUISITION_REPETITIONS = 2
BRANCH_DISTANCE = 341      # half of 4096 / 6
BRANCH_REPETITIONS = (8, 16, 32, 64)


class ModelError(Exception):
    pass


# FIXED-POINT HELPERS

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return -top - 1 if value < -top - 1 else top if value > top else value


def wrap12(value):
    return ((value + 2048) & 4095) - 2048


def round_half_up(value):
    return math.floor(value + 0.5)


# TABLES

def twiddle_table(size):
    return [(round_half_up(2047 * math.cos(2 * math.pi * n / size)),
             round_half_up(2047 * math.sin(2 * math.pi * n / size)))
            for n in range(size)]


LANE_TABLE = twiddle_table(128)
DEROTATION_TABLE = twiddle_table(1024)
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def lane_twiddle(index):
    return LANE_TABLE[index]


def lane_table():
    return list(LANE_TABLE)


def derotation_twiddle(index):
    return DEROTATION_TABLE[index]


def derotation_table():
    return list(DEROTATION_TABLE)


def lane_index(tone, sample):
    return ((2 * tone - 47) * sample) % 128


# ANGLE AND NORMALIZATION

def angle(x, y):
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return wrap12((z + 8) >> 4)


def norm12(values):
    largest = max(abs(value) for value in values)
    shift = max(0, largest.bit_length() - 11)
    return [value >> shift for value in values]


# HOPPING

def gold_sequence(c_init, length):
    total = length + 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> n) & 1 for n in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def hop_sequence(cell, repetitions):
    bits = gold_sequence(cell, 10 * repetitions)
    sequence = []
    previous = 0
    for t in range(repetitions):
        word = sum(bits[10 * t + 1 + j] << j for j in range(9))
        previous = (previous + word % 11 + 1) % 12
        sequence.append(previous)
    return sequence


def hop_offsets(cell, repetitions):
    f = hop_sequence(cell, repetitions)
    offsets = [0]
    for r in range(1, repetitions):
        offsets.append(f[r])
    return offsets


def relative_subcarrier(base, hop):
    if hop == 0:
        return base
    if hop == 1:
        return base ^ 1
    if hop == 2:
        return ((base ^ 1) + 6) % 12
    return (base + 6) % 12


def subcarrier(tone, offset, hop):
    band, first = divmod(tone, 12)
    return 12 * band + relative_subcarrier((first + offset) % 12, hop)


def first_subcarriers(tone):
    return [subcarrier(tone, 0, hop) for hop in range(4)]


def drain_order():
    return [(n // 48, 16 * (n % 3) + (n // 3) % 16) for n in range(CANDIDATES)]


DRAIN_ORDER = drain_order()
FIRST_SUBCARRIERS = [first_subcarriers(tone) for tone in range(TONES)]


# TONE CORRELATOR

def _lane_arrays():
    table = np.array(LANE_TABLE, dtype=np.int64)
    return table[:, 0], table[:, 1]


def tone_terms(samples, xi, xq):
    cos_table, sin_table = _lane_arrays()
    samples = np.asarray(samples, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)[:, None]
    xq = np.asarray(xq, dtype=np.int64)[:, None]
    index = ((2 * np.arange(TONES, dtype=np.int64) - 47)[None, :] * samples[:, None]) % 128
    c = cos_table[index]
    s = sin_table[index]
    u = (xi * c + xq * s + 2048) >> 12
    v = (xq * c - xi * s + 2048) >> 12
    return u, v


def correlate(previous, samples, xi, xq):
    """Accumulator words of one stream after a run of words, 48 tones in subcarrier order."""
    if len(samples) == 0:
        return list(previous)
    u, v = tone_terms(samples, xi, xq)
    samples = np.asarray(samples)
    resets = np.flatnonzero(samples == 0)
    if resets.size:
        start = int(resets[-1])
        base = np.zeros((2, TONES), dtype=np.int64)
    else:
        start = 0
        base = np.array(previous, dtype=np.int64).T
    run_i = base[0] + np.cumsum(u[start:], axis=0)
    run_q = base[1] + np.cumsum(v[start:], axis=0)
    limit = 1 << 23
    if (run_i.min() >= -limit and run_i.max() < limit
            and run_q.min() >= -limit and run_q.max() < limit):
        return list(zip(run_i[-1].tolist(), run_q[-1].tolist()))

    # saturation reached: walk the words in order
    words = [list(pair) for pair in previous]
    for row, sample in enumerate(samples.tolist()):
        for tone in range(TONES):
            du, dv = int(u[row, tone]), int(v[row, tone])
            if sample == 0:
                words[tone] = [du, dv]
            else:
                words[tone] = [sat(words[tone][0] + du, 24), sat(words[tone][1] + dv, 24)]
    return [tuple(word) for word in words]


def correlate_scalar(previous, samples, xi, xq):
    words = [list(pair) for pair in previous]
    for sample, i_value, q_value in zip(samples, xi, xq):
        for tone in range(TONES):
            c, s = LANE_TABLE[lane_index(tone, sample)]
            u = (i_value * c + q_value * s + 2048) >> 12
            v = (q_value * c - i_value * s + 2048) >> 12
            if sample == 0:
                words[tone] = [u, v]
            else:
                words[tone] = [sat(words[tone][0] + u, 24), sat(words[tone][1] + v, 24)]
    return [tuple(word) for word in words]


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    format: int = 0
    log2r: int = 0
    cell: int = 0
    kp: int = 0
    ki: int = 0
    threshold: int = 0

    @property
    def repetitions(self):
        return 1 << self.log2r

    @property
    def cyclic_prefix(self):
        return CYCLIC_PREFIX[self.format]

    @property
    def group_length(self):
        return GROUP_LENGTH[self.format]


def stage(config, index, payload):
    if index == 0:
        return replace(config, format=payload & 1, log2r=(payload >> 4) & 7)
    if index == 1:
        return replace(config, cell=payload & 0x1FF)
    if index == 2:
        return replace(config, kp=payload & 0xF, ki=(payload >> 8) & 0xF)
    if index == 3:
        return replace(config, threshold=payload & 0xFFFFFFFF)
    return config


def config_payloads(config):
    return [(0, config.format | (config.log2r << 4)),
            (1, config.cell),
            (2, config.kp | (config.ki << 8)),
            (3, config.threshold)]


# TRACKER

@dataclass(frozen=True)
class Group:
    index: int
    log2r: int
    dt: int
    offset: int
    kp: int
    ki: int

    @property
    def repetition(self):
        return self.index // 4

    @property
    def hop(self):
        return self.index % 4


def derotate(value, c, s):
    re, im = value
    return (sat((re * c + im * s + 1024) >> 11, 24),
            sat((im * c - re * s + 1024) >> 11, 24))


def phase_error(z, sums):
    zn = norm12([z[0][0], z[0][1], z[1][0], z[1][1]])
    sn = norm12([sums[0][0], sums[0][1], sums[1][0], sums[1][1]])
    p_re = zn[0] * sn[0] + zn[1] * sn[1] + zn[2] * sn[2] + zn[3] * sn[3]
    p_im = zn[1] * sn[0] - zn[0] * sn[1] + zn[3] * sn[2] - zn[2] * sn[3]
    return angle(p_re, p_im)


def _hop_product(x, y, up):
    if not up:
        x, y = y, x
    return (x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1])


def timing_estimate(sums, first):
    """sums holds the eight coherent sums, index 4a + h; first holds k0(0) to k0(3)."""
    flat = norm12([part for value in sums for part in value])
    n = [(flat[2 * x], flat[2 * x + 1]) for x in range(8)]
    up01 = first[1] > first[0]
    up12 = first[2] > first[1]
    up23 = first[3] > first[2]
    d1 = [0, 0]
    d6 = [0, 0]
    for a in (0, 1):
        term = _hop_product(n[4 * a + 1], n[4 * a], up01)
        d1[0] += term[0]
        d1[1] += term[1]
    up_sum = tuple(d1)
    for a in (0, 1):
        term = _hop_product(n[4 * a + 3], n[4 * a + 2], up23)
        d1[0] += term[0]
        d1[1] += term[1]
        term = _hop_product(n[4 * a + 2], n[4 * a + 1], up12)
        d6[0] += term[0]
        d6[1] += term[1]

    # frequency term of the six-tone difference, summed with nu = 0
    coarse_angle = angle(d1[0], d1[1])
    drift = wrap12(angle(up_sum[0], up_sum[1]) - coarse_angle)
    if up12 != up01:
        drift = wrap12(-drift)

    coarse = wrap12(-coarse_angle)
    fine = (-angle(d6[0], d6[1])) % 4096
    best = None
    for t in range(6):
        trial = (fine + 4096 * t) // 6
        error = abs(wrap12(trial - coarse))
        if best is None or error < best[0]:
            best = (error, trial)
    return wrap12(best[1] + (drift + 3) // 6)


def wrap10(value):
    return ((value + 512) & 1023) - 512


def timing_shift(kp):
    return max(10, 12 - kp)


def timing_step(position, error, kp):
    """Correction of tau from the phase error of a candidate on band position 0 to 11."""
    shift = timing_shift(kp)
    return max(-1, min(1, ((11 - 2 * position) * error + (1 << (shift - 1))) >> shift))


def detector_metric(sums16):
    energy = sum(re * re + im * im for re, im in sums16)
    return min(energy >> 2, (1 << 32) - 1)


@dataclass
class Candidate:
    beam: int
    tone: int
    sums16: list
    toa: int
    freq: int
    metric: int


class Tracker:
    def __init__(self):
        self.state = [[(0, 0, 0)] * TONES for _ in range(BEAMS)]
        self.sums = [[[(0, 0)] * 8 for _ in range(TONES)] for _ in range(BEAMS)]
        self.toa = [[0] * TONES for _ in range(BEAMS)]

    def branch_check(self, repetition):
        return repetition in BRANCH_REPETITIONS

    def drain(self, values, group, final=False, candidates=None):
        """values[q][k] is the group value of stream q on subcarrier k."""
        hop = group.hop
        repetition = group.repetition
        log2r = group.log2r
        results = []
        for beam, tone in candidates or DRAIN_ORDER:
            k = subcarrier(tone, group.offset, hop)
            first = FIRST_SUBCARRIERS[tone]
            if group.index == 0:
                phi, nu, tau = 0, 0, 0
            else:
                phi, nu, tau = self.state[beam][tone]

            # prediction and de-rotation
            phi_pred = (4 * phi + ((nu * group.dt + 128) >> 8)) % 4096
            theta = -(k - first[hop]) * tau * 4
            psi = (phi_pred + theta) % 4096
            c, s = DEROTATION_TABLE[((psi + 2) >> 2) % 1024]
            z = [derotate(values[2 * beam + a][k], c, s) for a in (0, 1)]
            sums = self.sums[beam][tone]

            # loop and timing update
            if repetition >= 1:
                error = phase_error(z, (sums[hop], sums[4 + hop]))
                phi_new = (phi_pred + (error >> group.kp)) % 4096
                nu_new = sat(nu + ((256 * error) >> group.ki), 12)
                tau_new = wrap10(tau + timing_step(k % 12, error, group.kp))
            else:
                phi_new, nu_new, tau_new = phi_pred, nu, tau

            # coherent sums
            for a in (0, 1):
                v = ((z[a][0] + (1 << log2r)) >> (log2r + 1),
                     (z[a][1] + (1 << log2r)) >> (log2r + 1))
                if repetition == 0:
                    sums[4 * a + hop] = v
                else:
                    old = sums[4 * a + hop]
                    sums[4 * a + hop] = (sat(old[0] + v[0], 24), sat(old[1] + v[1], 24))

            # acquisition, and later a jump to another six-fold branch
            if hop == 3:
                estimate = timing_estimate(sums, first)
                far = abs(wrap12(estimate - 4 * tau_new)) > BRANCH_DISTANCE
                if repetition < ACQUISITION_REPETITIONS or (self.branch_check(repetition) and far):
                    tau_new = wrap10((estimate + 2) >> 2)
            self.state[beam][tone] = (((phi_new + 2) >> 2) % 1024, nu_new, tau_new)

            if final:
                sums16 = [(re >> 8, im >> 8) for re, im in sums]
                results.append(Candidate(beam, tone, sums16, wrap12(4 * tau_new), nu_new,
                                         detector_metric(sums16)))
        return results


# TRACKER OF STEPPING B

HOP_SUM_LIMIT = 1 << 14
PAIR_HEADROOM = 1


def pair_exponent(values):
    """Shift that leaves the period's first group values within 10 bits, one bit below the 12 kept."""
    largest = max(abs(value) for value in values)
    return max(0, largest.bit_length() - 11 + PAIR_HEADROOM)


def pair_value(value, exponent):
    """A group value as kept for its hop pair: both components shifted by the exponent and clamped to 12 bits."""
    return (sat(value[0] >> exponent, 12), sat(value[1] >> exponent, 12))


def hop_pair_shift(log2r):
    return log2r + 10


def hop_pair_product(current, previous, log2r):
    """Sum over both antennas of current conj(previous), rounded and shifted right by L + 10."""
    re = 0
    im = 0
    for a in (0, 1):
        x_re, x_im = current[a]
        y_re, y_im = previous[a]
        re += x_re * y_re + x_im * y_im
        im += x_im * y_re - x_re * y_im
    shift = hop_pair_shift(log2r)
    half = 1 << (shift - 1)
    return (re + half) >> shift, (im + half) >> shift


def hop_step(tone, offset, hop):
    """Subcarrier step from hop position h - 1 to h in the running repetition."""
    return subcarrier(tone, offset, hop) - subcarrier(tone, offset, hop - 1)


def add_hop_sum(word, product, up, first):
    up_sum, down_sum = ((0, 0), (0, 0)) if first else word
    if up:
        up_sum = (up_sum[0] + product[0], up_sum[1] + product[1])
    else:
        down_sum = (down_sum[0] + product[0], down_sum[1] + product[1])
    for part in up_sum + down_sum:
        if not -HOP_SUM_LIMIT <= part <= HOP_SUM_LIMIT:
            raise ModelError(f"hop-pair sum {part} outside its bound")
    return up_sum, down_sum


def frequency_turn(one_tone):
    """Half the angle of U1 D1: the phase that a frequency offset turns over one group spacing."""
    up, down = one_tone
    u_re, u_im, d_re, d_im = norm12([up[0], up[1], down[0], down[1]])
    twice = angle(u_re * d_re - u_im * d_im, u_re * d_im + u_im * d_re)
    return twice >> 1


def timing_turn(word, c, s):
    """Angle of conj(U) F + D conj(F): the timing phase of a hop class, free of the frequency."""
    up, down = word
    u_re, u_im, d_re, d_im = norm12([up[0], up[1], down[0], down[1]])
    return angle((u_re + d_re) * c + (u_im + d_im) * s, (u_re - d_re) * s + (d_im - u_im) * c)


def timing_estimate_b(one_tone, six_tone):
    turn = frequency_turn(one_tone)
    c, s = DEROTATION_TABLE[((turn + 2) >> 2) % 1024]
    coarse = timing_turn(one_tone, c, s)
    fine = timing_turn(six_tone, c, s) % 4096
    best = None
    for t in range(6):
        trial = (fine + 4096 * t) // 6
        error = abs(wrap12(trial - coarse))
        if best is None or error < best[0]:
            best = (error, trial)
    p = wrap12(best[1])
    return p, max(-128, min(127, (p + 8) >> 4))


def sum_weight_shift(repetition, log2r):
    """Repetitions in the first sixteenth of the period enter the coherent sums at half weight."""
    return 1 if repetition < (1 << log2r) >> 4 else 0


class TrackerB(Tracker):
    """The tracker of stepping B: hop-pair products of the group values summed over repetitions."""

    def __init__(self):
        super().__init__()
        # previous group value of each antenna as kept for its pair, and the period's exponent
        self.previous = [[((0, 0), (0, 0), 0) for _ in range(TONES)] for _ in range(BEAMS)]
        self.hop_sums = [[[((0, 0), (0, 0)), ((0, 0), (0, 0))] for _ in range(TONES)]
                         for _ in range(BEAMS)]
        self.estimate = timing_estimate_b

    def drain(self, values, group, final=False, candidates=None):
        hop = group.hop
        repetition = group.repetition
        log2r = group.log2r
        weight = sum_weight_shift(repetition, log2r)
        results = []
        for beam, tone in candidates or DRAIN_ORDER:
            k = subcarrier(tone, group.offset, hop)
            first = FIRST_SUBCARRIERS[tone]
            if group.index == 0:
                phi, nu, tau = 0, 0, 0
            else:
                phi, nu, tau = self.state[beam][tone]
            y = [values[2 * beam + a][k] for a in (0, 1)]

            # prediction and de-rotation
            phi_pred = (phi + ((nu * group.dt + 128) >> 8)) % 4096
            theta = -(k - first[hop]) * tau * 16
            psi = (phi_pred + theta) % 4096
            c, s = DEROTATION_TABLE[((psi + 2) >> 2) % 1024]
            z = [derotate(y[a], c, s) for a in (0, 1)]
            sums = self.sums[beam][tone]

            # loop update
            if repetition >= 1:
                error = phase_error(z, (sums[hop], sums[4 + hop]))
                phi_new = (phi_pred + (error >> group.kp)) % 4096
                nu_new = sat(nu + ((256 * error) >> group.ki), 12)
            else:
                phi_new, nu_new = phi_pred, nu

            # coherent sums
            for a in (0, 1):
                shift = log2r + 1 + weight
                v = ((z[a][0] + (1 << (shift - 1))) >> shift,
                     (z[a][1] + (1 << (shift - 1))) >> shift)
                if repetition == 0:
                    sums[4 * a + hop] = v
                else:
                    old = sums[4 * a + hop]
                    sums[4 * a + hop] = (sat(old[0] + v[0], 24), sat(old[1] + v[1], 24))

            # hop-pair sums
            previous = self.previous[beam][tone]
            exponent = pair_exponent([part for value in y for part in value]) if group.index == 0 else previous[2]
            kept = [pair_value(y[a], exponent) for a in (0, 1)]
            words = self.hop_sums[beam][tone]
            if hop >= 1:
                product = hop_pair_product(kept, previous[:2], log2r)
                up = hop_step(tone, group.offset, hop) > 0
                wide = hop == 2
                words[wide] = add_hop_sum(words[wide], product, up, repetition == 0 and hop < 3)
            if hop < 3:
                self.previous[beam][tone] = (kept[0], kept[1], exponent)

            # timing at repetition end
            tau_new = tau
            if hop == 3:
                p, tau_new = self.estimate(words[0], words[1])
                self.toa[beam][tone] = p
            self.state[beam][tone] = (phi_new, nu_new, tau_new)

            if final:
                sums16 = [(re >> 8, im >> 8) for re, im in sums]
                results.append(Candidate(beam, tone, sums16, self.toa[beam][tone], nu_new,
                                         detector_metric(sums16)))
        return results


TRACKERS = {'a': Tracker, 'b': TrackerB}


# REPORTS

@dataclass(frozen=True)
class Report:
    last: int
    beam: int = 0
    tone: int = 0
    toa: int = 0
    freq: int = 0
    metric: int = 0

    def line(self):
        return (f"{self.last:x} {self.beam:x} {self.tone:02x} {self.toa & 0xFFF:03x} "
                f"{self.freq & 0xFFF:03x} {self.metric & 0xFFFFFFFF:08x}")


@dataclass
class EndRecord:
    queued: int = 0
    dropped: int = 0
    periods: int = 1
    closed: int = 0
    overrun: int = 0

    def merge(self, other):
        self.queued = min(255, self.queued + other.queued)
        self.dropped = min(255, self.dropped + other.dropped)
        self.periods = min(15, self.periods + other.periods)
        self.closed |= other.closed
        self.overrun |= other.overrun

    def report(self):
        metric = (self.queued | (self.dropped << 8) | (self.periods << 16)
                  | (self.closed << 20) | (self.overrun << 21))
        return Report(1, metric=metric)


def run_queue(pushes, ready_low=()):
    """pushes: (cycle, kind, value) in time order; kind 'det' with a Report, 'end' with an EndRecord.

    ready_low lists (start, stop) cycle ranges in which rpt_ready is low.
    """
    def ready(cycle):
        return not any(start <= cycle < stop for start, stop in ready_low)

    def next_rise(cycle):
        rises = [stop for start, stop in ready_low if start <= cycle < stop]
        return max(rises) if rises else cycle + 1

    queue = []
    east = None
    sent = []
    counts = EndRecord()
    position = 0
    cycle = pushes[0][0] if pushes else 0
    while position < len(pushes) or queue or east is not None:
        if east is not None and ready(cycle):
            sent.append(east)
            east = None
        if east is None and queue:
            entry = queue.pop(0)
            east = entry.report() if isinstance(entry, EndRecord) else entry

        while position < len(pushes) and pushes[position][0] <= cycle:
            _, kind, value = pushes[position]
            position += 1
            if kind == 'det':
                if len(queue) < QUEUE_ENTRIES - 1:
                    queue.append(value)
                    counts.queued = min(255, counts.queued + 1)
                else:
                    counts.dropped = min(255, counts.dropped + 1)
                continue
            counts.closed = value.closed
            counts.overrun = value.overrun
            if len(queue) < QUEUE_ENTRIES:
                queue.append(counts)
            elif isinstance(queue[-1], EndRecord):
                queue[-1].merge(counts)
            else:
                raise ModelError("queue full without a waiting end record")
            counts = EndRecord()

        # jump over cycles in which nothing moves
        upcoming = pushes[position][0] if position < len(pushes) else None
        if east is None and not queue:
            if upcoming is None:
                break
            cycle = max(cycle + 1, upcoming)
        elif east is not None and not ready(cycle):
            rise = next_rise(cycle)
            cycle = rise if upcoming is None else max(cycle + 1, min(rise, upcoming))
        else:
            cycle += 1
    return sent


# BLOCK

class Period:
    def __init__(self, config, count):
        self.config = config
        self.offsets = hop_offsets(config.cell, config.repetitions)
        self.groups = 4 * config.repetitions
        self.index = 0
        self.sample = 0
        self.open = True
        self.group_count = count
        self.dt = 0
        self.words = [[] for _ in range(STREAMS)]
        self.last_word_cycle = None
        self.overrun = 0


class Block:
    def __init__(self, stepping='a'):
        self.staged = Config()
        self.committed = None
        self.period = None
        self.tracker = TRACKERS[stepping]()
        self.accumulators = [[(0, 0)] * TONES for _ in range(STREAMS)]
        self.pushes = []
        self.cycle = -1
        self.count = 0
        self.busy_until = -1
        self.last_integrated = None

    def word(self, idle, tag, i_value, q_value, group=0, period=0):
        self.cycle += idle + 1
        if tag >= 8:
            index = tag & 7
            if index == 7:
                self.committed = self.staged
            else:
                payload = ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)
                self.staged = stage(self.staged, index, payload)
            return

        stream = tag
        if stream == 0:
            self.count += 1
            if period and self.committed is not None:
                self._start_period()
            elif group and self.period is not None and self.period.index < self.period.groups:
                self._next_group()
            elif self.period is not None:
                self.period.sample += 1
        self._integrate(stream, i_value, q_value)

    def _start_period(self):
        running = self.period
        if running is not None and running.index < running.groups:
            last = self.pushes[-1][0] if self.pushes else 0
            self._push(max(self.cycle, self.busy_until, last) + 1, 'end',
                       EndRecord(closed=1, overrun=running.overrun))
        self.period = Period(self.committed, self.count)

    def _next_group(self):
        period = self.period
        if period.open:
            self._end_group()
            if period.index >= period.groups:
                return
        period.dt = min(self.count - period.group_count, 65535)
        period.group_count = self.count
        period.sample = 0
        period.open = True
        period.words = [[] for _ in range(STREAMS)]

    def _integrate(self, stream, i_value, q_value):
        period = self.period
        if period is None or not period.open:
            return
        m = period.sample - period.config.cyclic_prefix
        if not 0 <= m < SYMBOL_SAMPLES:
            return
        spacing = None if self.last_integrated is None else self.cycle - self.last_integrated

        # The lanes need 48 cycles a word and take the next one within 56, so only spacings
        # of 48 to 55 depend on exact timing.
        if spacing is not None and spacing <= LANE_DROP_SPACING:
            period.overrun = 1
            if stream == 7 and m == SYMBOL_SAMPLES - 1:
                self._end_group()
            return
        if self.cycle <= self.busy_until:
            raise ModelError(f"word at cycle {self.cycle} meets a running drain")
        if spacing is not None and spacing < LANE_MIN_SPACING:
            raise ModelError(f"word at cycle {self.cycle} meets busy lanes {spacing} cycles after the last one")
        self.last_integrated = self.cycle
        period.words[stream].append((m, i_value, q_value))
        period.last_word_cycle = self.cycle
        if stream == 7 and m == SYMBOL_SAMPLES - 1:
            self._end_group()

    def _end_group(self):
        period = self.period
        config = period.config
        period.open = False
        values = []
        for stream, words in enumerate(period.words):
            if not words or words[0][0] != 0:
                raise ModelError(f"group {period.index} drained without the first sample of stream {stream}")
            samples, xi, xq = zip(*words)
            self.accumulators[stream] = correlate(self.accumulators[stream], samples, xi, xq)
            values.append(self.accumulators[stream])

        group = Group(period.index, config.log2r, period.dt, period.offsets[period.index // 4],
                      config.kp, config.ki)
        final = period.index == period.groups - 1
        results = self.tracker.drain(values, group, final)
        start = max(period.last_word_cycle + LANE_FLUSH, self.cycle + 1)
        self.busy_until = start + DRAIN_BUDGET
        if final:
            for n, candidate in enumerate(results):
                if candidate.metric > config.threshold:
                    report = Report(0, candidate.beam, candidate.tone, candidate.toa,
                                    candidate.freq, candidate.metric)
                    cycle = start + DRAIN_ISSUE * n + TRACKER_PIPELINE + DETECTOR_PIPELINE
                    self._push(cycle, 'det', report)
            self._push(self.busy_until + DETECTOR_PIPELINE, 'end', EndRecord(overrun=period.overrun))
        period.index += 1

    def _push(self, cycle, kind, value):
        self.pushes.append((cycle, kind, value))

    def reports(self, ready_low=()):
        pushes = sorted(self.pushes, key=lambda push: push[0])
        return run_queue(pushes, ready_low)


def run_words(words, ready_low=(), stepping='a'):
    block = Block(stepping)
    for word in words:
        block.word(*word)
    return block.reports(ready_low), block


# FILES

def read_stimulus(path):
    words = []
    end_idle = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            if fields[0] == 'END':
                if len(fields) != 2:
                    raise ModelError(f"{path}:{number}: bad END line")
                end_idle = int(fields[1])
                continue
            if end_idle is not None or len(fields) != 6:
                raise ModelError(f"{path}:{number}: cannot parse '{text}'")
            idle, tag, i_value, q_value, group, period = fields
            words.append((int(idle), int(tag, 16), _signed16(int(i_value, 16)),
                          _signed16(int(q_value, 16)), int(group), int(period)))
    if end_idle is None:
        raise ModelError(f"{path}: no END line")
    return words, end_idle


def read_expected(path):
    reports = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            if len(fields) != 6:
                raise ModelError(f"{path}:{number}: cannot parse '{text}'")
            last, beam, tone, toa, freq, metric = (int(field, 16) for field in fields)
            reports.append(Report(last, beam, tone, _signed12(toa), _signed12(freq), metric))
    return reports


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def _signed12(value):
    return value - 0x1000 if value & 0x800 else value


# GROUP-LEVEL RUN

def run_period(samples, starts, config, candidates=None, trace=None, stepping='a'):
    """Runs one complete period on sample arrays (streams by time) with the given group starts.

    The arithmetic is that of Block; only the word sequencing is skipped.
    """
    tracker = TRACKERS[stepping]()
    offsets = hop_offsets(config.cell, config.repetitions)
    accumulators = [[(0, 0)] * TONES for _ in range(STREAMS)]
    used = sorted({2 * beam + a for beam, _ in (candidates or DRAIN_ORDER) for a in (0, 1)})
    m = np.arange(SYMBOL_SAMPLES)
    results = []
    for index in range(4 * config.repetitions):
        start = starts[index] + config.cyclic_prefix
        for stream in used:
            window = samples[stream, start:start + SYMBOL_SAMPLES]
            accumulators[stream] = correlate(accumulators[stream], m, window.real.astype(np.int64),
                                             window.imag.astype(np.int64))
        dt = 0 if index == 0 else min(starts[index] - starts[index - 1], 65535)
        group = Group(index, config.log2r, dt, offsets[index // 4], config.kp, config.ki)
        final = index == 4 * config.repetitions - 1
        results = tracker.drain(accumulators, group, final, candidates)
        if trace is not None:
            trace(index, accumulators, tracker)
    return results
