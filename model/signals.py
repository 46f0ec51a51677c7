import math
from dataclasses import dataclass

import numpy as np

import npd_model as model

SAMPLE_RATE = 240_000
SUBCARRIER_SPACING = 3750
GAP_SAMPLES = 9600
GAP_REPETITIONS = 64


@dataclass
class Preamble:
    beam: int
    tone: int
    amplitude: float                 # per sample, in LSB
    toa: float = 0.0                 # seconds
    freq: float = 0.0                # Hz
    drift: float = 0.0               # Hz per second
    phase: tuple = (0.0, 0.0)        # antenna 0 and 1, radians
    antennas: tuple = (0, 1)
    origin: int = 0                  # sample time at which offset and drift start


def toa_units(toa):
    return toa * SUBCARRIER_SPACING * 4096


def freq_units(freq):
    return freq / SAMPLE_RATE * 2 ** 20


class Stimulus:
    """Builds the word stream of a case on a timeline of sample times."""

    def __init__(self, seed, spacing=60, noise=0.0, first_idle=16, noise_streams=None):
        self.seed = seed
        self.spacing = spacing
        self.noise = noise
        self.noise_streams = noise_streams
        self.windows = []
        self.first_idle = first_idle
        self.length = 0
        self.flags = {}
        self.inserts = {}
        self.idles = {}
        self.segments = []

    # CONFIGURATION WORDS

    def word(self, index, payload, at=None):
        at = self.length if at is None else at
        self.inserts.setdefault(at, []).append((8 + index, payload & 0xFFFFFFFF))

    def commit(self, at=None):
        self.word(7, 0, at)

    def configure(self, config, at=None):
        for index, payload in model.config_payloads(config):
            self.word(index, payload, at)
        self.commit(at)

    def noise_window(self, start, stop, seed, noise, streams):
        """Noise on some streams from start to stop only, drawn as a case of that length would draw it."""
        self.windows.append((start, stop, seed, noise, streams))

    # TIMELINE

    def idle(self, count):
        self.length += count

    def hurry(self, at, stream, idle):
        """Sends the sample word of one stream after idle cycles instead of the spacing."""
        self.idles[(at, stream)] = idle

    def mark(self, at, group=1, period=0):
        old = self.flags.get(at, (0, 0))
        self.flags[at] = (old[0] | group, old[1] | period)

    def period(self, config, preambles=(), lengths=None, stop=None, gap=True, start_flag=True):
        """Appends a period; lengths overrides group lengths, stop ends it after that many sample times."""
        groups = 4 * config.repetitions
        lengths = list(lengths) if lengths else [config.group_length] * groups
        start = self.length
        starts = []
        time = start
        for index in range(groups):
            if gap and index and index % (4 * GAP_REPETITIONS) == 0:
                time += GAP_SAMPLES
            starts.append(time)
            time += lengths[index]
        end = time if stop is None else min(time, start + stop)
        for index, at in enumerate(starts):
            if at < end:
                self.mark(at, group=1, period=int(index == 0 and start_flag))
        offsets = model.hop_offsets(config.cell, config.repetitions)
        for preamble in preambles:
            self._transmit(preamble, config, starts, lengths, offsets, end)
        self.length = end
        return starts

    def _transmit(self, preamble, config, starts, lengths, offsets, end):
        delay = preamble.toa * SAMPLE_RATE
        for index, at in enumerate(starts):
            hop = index % 4
            k = model.subcarrier(preamble.tone, offsets[index // 4], hop)
            length = lengths[index]
            if index + 1 < len(starts):
                length = min(length, starts[index + 1] - at)
            first = math.ceil(at + delay)
            stop = min(math.ceil(at + delay + length), end)
            if first >= stop:
                continue
            anchor = at + config.cyclic_prefix + delay
            for antenna in preamble.antennas:
                self.segments.append((2 * preamble.beam + antenna, first, stop, k, anchor,
                                      preamble, antenna))

    # RENDERING

    def samples(self, streams=range(model.STREAMS)):
        """Complex samples, streams by sample time, quantized to 16-bit I and Q."""
        streams = list(streams)
        row = {stream: n for n, stream in enumerate(streams)}
        x = np.zeros((len(streams), self.length), dtype=np.complex128)
        if self.noise:
            rng = np.random.default_rng(self.seed)
            shape = (model.STREAMS, self.length)
            noise = rng.normal(0.0, self.noise, shape) + 1j * rng.normal(0.0, self.noise, shape)
            if self.noise_streams is not None:
                quiet = [stream for stream in range(model.STREAMS) if stream not in self.noise_streams]
                noise[quiet] = 0.0
            x += noise[streams]
        for start, stop, seed, sigma, window_streams in self.windows:
            rng = np.random.default_rng(seed)
            shape = (model.STREAMS, stop - start)
            noise = rng.normal(0.0, sigma, shape) + 1j * rng.normal(0.0, sigma, shape)
            for stream in window_streams:
                if stream in row:
                    x[row[stream], start:stop] += noise[stream]
        for stream, first, stop, k, anchor, preamble, antenna in self.segments:
            if stream not in row:
                continue
            t = np.arange(first, stop, dtype=np.float64)
            seconds = (t - preamble.origin - preamble.toa * SAMPLE_RATE) / SAMPLE_RATE
            cycles = (2 * k - 47) / 128 * (t - anchor)
            cycles += preamble.freq * seconds + 0.5 * preamble.drift * seconds ** 2
            x[row[stream], first:stop] += preamble.amplitude * np.exp(
                1j * (2 * np.pi * cycles + preamble.phase[antenna]))
        re = np.clip(np.floor(x.real + 0.5), -32768, 32767)
        im = np.clip(np.floor(x.imag + 0.5), -32768, 32767)
        return (re + 1j * im), row

    def words(self):
        x, _ = self.samples()
        re = x.real.astype(np.int64).T.tolist()
        im = x.imag.astype(np.int64).T.tolist()
        idle = self.spacing - 1
        result = []
        for at in range(self.length + 1):
            for tag, payload in self.inserts.get(at, ()):
                result.append((idle, tag, _signed16(payload >> 16), _signed16(payload & 0xFFFF), 0, 0))
            if at == self.length:
                break
            group, period = self.flags.get(at, (0, 0))
            row_i, row_q = re[at], im[at]
            for stream in range(model.STREAMS):
                flags = (group, period) if stream == 0 else (0, 0)
                result.append((self.idles.get((at, stream), idle), stream, row_i[stream], row_q[stream])
                              + flags)
        if result:
            result[0] = (self.first_idle,) + result[0][1:]
        return result


def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def format_word(word):
    idle, tag, i_value, q_value, group, period = word
    return f"{idle} {tag:x} {i_value & 0xFFFF:04x} {q_value & 0xFFFF:04x} {group} {period}"


def group_snr_amplitude(snr_db, noise):
    """Per-sample amplitude that gives the stated group-value SNR per antenna."""
    return math.sqrt(10 ** (snr_db / 10) * 2 * noise ** 2 / model.SYMBOL_SAMPLES)
