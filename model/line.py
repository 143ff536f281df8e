# Line generator and front-end sampler

import numpy as np

import line8b10b as code

SAMPLES_PER_CYCLE = 48
SAMPLES_PER_BIT = 4
SAMPLES_PER_SYMBOL = 40
INTERVAL = 512
CORE_PERIOD_NS = 7.5
SSC_DEPTH = 0.005


class LineConfig:
    def __init__(self, ssc_khz=30.0, ppm=0.0, jitter_ui=0.30, ssc_depth=SSC_DEPTH, seed=1,
                 period_ns=CORE_PERIOD_NS):
        self.ssc_khz = ssc_khz
        self.ppm = ppm
        self.jitter_ui = jitter_ui
        self.ssc_depth = ssc_depth
        self.seed = seed
        self.period_ns = period_ns


def symbol_stream(count, rng, first_sequence=0, control_rate=0.02):
    """Payload symbols with an alignment block every 512 symbols, starting with one."""
    data = rng.integers(0, 256, count)
    kflag = np.zeros(count, dtype=bool)

    # sprinkle the payload control symbols
    control = rng.random(count) < control_rate
    data[control] = rng.choice([code.K23_7, code.K27_7, code.K29_7, code.K30_7], control.sum())
    kflag[control] = True

    # write the alignment blocks
    starts = np.arange(0, count, INTERVAL)
    block = [(code.K28_5, True), (code.K28_0, True), (code.K28_0, True), (code.K28_0, True),
             (code.K28_3, True)]
    for offset, (value, is_k) in enumerate(block):
        where = starts + offset
        where = where[where < count]
        data[where] = value
        kflag[where] = is_k
    where = starts + 5
    keep = where < count
    data[where[keep]] = (first_sequence + np.arange(len(starts))[keep]) % 256
    kflag[where[keep]] = False
    return data.astype(np.int64), kflag


def bit_boundaries(bit_count, config, ssc_phase):
    """Start time of every transmitted bit, in sample periods of the local clock."""
    period_samples = 1e6 / config.ssc_khz / config.period_ns * SAMPLES_PER_CYCLE
    scale = 1.0 + config.ppm * 1e-6

    def rate(time):
        u = np.mod(time / period_samples + ssc_phase, 1.0)
        triangle = 1.0 - np.abs(2.0 * u - 1.0)
        return scale * (1.0 - config.ssc_depth * triangle)

    # iterate the bit times on the slowly varying rate
    index = np.arange(bit_count + 1, dtype=np.float64)
    times = index * SAMPLES_PER_BIT / scale
    for _ in range(3):
        widths = SAMPLES_PER_BIT / rate(times[:-1])
        times = np.concatenate(([0.0], np.cumsum(widths)))
    return times


class Transmitter:
    """One transmitter for all lanes: shared structure and bit timing, own payload per lane."""

    def __init__(self, config, cycles, lanes=1, skews=None, rng=None, ssc_phase=None):
        self.config = config
        self.rng = rng if rng is not None else np.random.default_rng(config.seed)
        self.skews = list(skews) if skews is not None else [0] * lanes
        self.lead = max(self.skews) * SAMPLES_PER_SYMBOL + 64
        span = cycles * SAMPLES_PER_CYCLE + self.lead + 400
        self.symbol_count = int(span / SAMPLES_PER_SYMBOL * 1.01) + INTERVAL
        self.ssc_phase = self.rng.random() if ssc_phase is None else ssc_phase
        self.times = bit_boundaries(10 * self.symbol_count, config, self.ssc_phase)
        first_sequence = int(self.rng.integers(0, 256))
        self.symbols = []
        self.bits = []
        for _ in self.skews:
            data, kflag = symbol_stream(self.symbol_count, self.rng, first_sequence)
            self.symbols.append((data, kflag))
            self.bits.append(code.encode_stream(data, kflag))


class Lane:
    """Samples of one lane as the front end delivers them."""

    def __init__(self, transmitter, lane, cycles, rng):
        config = transmitter.config
        self.cycles = cycles
        self.bits = transmitter.bits[lane]
        self.data, self.kflag = transmitter.symbols[lane]

        # lane time origin: a lane with more skew sees earlier transmitted bits
        self.offset = transmitter.lead - transmitter.skews[lane] * SAMPLES_PER_SYMBOL + rng.random() * 4
        self.times = transmitter.times - self.offset

        # displace every edge on its own
        jitter = config.jitter_ui * SAMPLES_PER_BIT
        edges = self.times + (rng.random(len(self.times)) - 0.5) * jitter
        self.edges = edges

        # sample at integer times, sample m holds the bit whose interval contains m
        sample_times = np.arange(cycles * SAMPLES_PER_CYCLE, dtype=np.float64)
        bit_index = np.searchsorted(edges, sample_times, side="right") - 1
        self.samples = self.bits[bit_index]

    def words(self):
        return self.samples.reshape(self.cycles, SAMPLES_PER_CYCLE)

    def bit_at(self, sample_index):
        """Transmitted bit index whose unjittered interval holds each sample time."""
        return np.searchsorted(self.times, sample_index, side="right") - 1
