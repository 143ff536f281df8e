# Transition vote, loop filter and pick shifter

import numpy as np

PHASE_BITS = 18
PHASE_WRAP = 1 << PHASE_BITS
WIDE_MAX = (1 << 23) - 1
WIDE_MIN = -(1 << 23)
PICK_BASE = 24
UPDATE_DELAY = 4
IDLE_RESTART = 256
FREQUENCY_CENTRE = 7884


class Gains:
    def __init__(self, prop_shift, freq_shift, ramp_shift):
        self.prop_shift = prop_shift
        self.freq_shift = freq_shift
        self.ramp_shift = ramp_shift

    def __repr__(self):
        return f"PROP_SHIFT={self.prop_shift} FREQ_SHIFT={self.freq_shift} RAMP_SHIFT={self.ramp_shift}"


def class_counts(samples, cycles):
    """Transition counts per class (i mod 4) for every 48-sample word."""
    transition = np.zeros(len(samples), dtype=np.int64)
    transition[1:] = samples[1:] != samples[:-1]
    return transition.reshape(cycles, 12, 4).sum(axis=1)


def shift_left(value, amount):
    """Multiply by 2^amount, with a negative amount truncating toward minus infinity."""
    if amount >= 0:
        return value << amount
    return value >> -amount


def saturate(value):
    return min(max(value, WIDE_MIN), WIDE_MAX)


class LoopResult:
    def __init__(self, cycles):
        self.select = np.zeros(cycles, dtype=np.int64)
        self.wrap = np.zeros(cycles, dtype=np.int64)
        self.error = np.zeros(cycles, dtype=np.int64)
        self.phase = np.zeros(cycles, dtype=np.int64)
        self.frequency = np.zeros(cycles, dtype=np.int64)
        self.ramp = np.zeros(cycles, dtype=np.int64)
        self.idle_restart = np.zeros(cycles, dtype=bool)


def run_loop(counts, gains, freeze_cycles=8, phase=0, frequency=0, ramp=0):
    """Cycle model of the loop, one update per word.

    The error of word w is formed with the select that picked word w. The integrators take it
    three cycles after the word entered, and the new select picks word w + 4.
    """
    cycles = len(counts)
    result = LoopResult(cycles)
    select = [phase >> 16] * (cycles + UPDATE_DELAY)
    wrap = [0] * (cycles + UPDATE_DELAY)
    prop_amount = 16 - gains.prop_shift
    freq_amount = 16 - gains.freq_shift
    ramp_amount = 24 - gains.ramp_shift

    idle = 0
    for word in range(cycles):
        s = select[word]
        count = counts[word]
        error = int(count[(s + 3) & 3] + count[s & 3] - count[(s + 1) & 3] - count[(s + 2) & 3])

        # update the integrators from registered values
        # A word without transitions holds the integrators, and after 256 such words in a row the loop
        # restarts from the centre of the accepted line rates with no ramp.
        frozen = word < freeze_cycles
        total = phase + frequency + (0 if frozen else shift_left(error, prop_amount))
        restart = idle == IDLE_RESTART
        if restart:
            frequency, ramp = FREQUENCY_CENTRE, 0
        elif not frozen and count.any():
            frequency, ramp = (saturate(frequency + shift_left(error, freq_amount) + (ramp >> 8)),
                               saturate(ramp + shift_left(error, ramp_amount)))
        idle = 0 if count.any() else min(idle + 1, IDLE_RESTART)
        phase = total % PHASE_WRAP
        direction = total // PHASE_WRAP
        if abs(direction) > 1:
            raise ValueError(f"phase step of more than one wrap in word {word}")

        # register the select replicas
        select[word + UPDATE_DELAY] = phase >> 16
        wrap[word + UPDATE_DELAY] = direction

        result.error[word] = error
        result.phase[word] = phase
        result.frequency[word] = frequency
        result.ramp[word] = ramp
        result.idle_restart[word] = restart

    result.select[:] = select[:cycles]
    result.wrap[:] = wrap[:cycles]
    return result


def run_loop_batch(counts, prop_shift, freq_shift, ramp_shift, freeze_cycles=8):
    """The same loop for many gain sets at once, returning selects and wraps (sets x words)."""
    prop_shift = np.asarray(prop_shift, dtype=np.int64)
    freq_shift = np.asarray(freq_shift, dtype=np.int64)
    ramp_shift = np.asarray(ramp_shift, dtype=np.int64)
    sets = len(prop_shift)
    cycles = len(counts)

    def factors(amount):
        return np.left_shift(1, np.maximum(amount, 0)), np.maximum(-amount, 0)

    prop_mul, prop_rsh = factors(16 - prop_shift)
    freq_mul, freq_rsh = factors(16 - freq_shift)
    ramp_mul, ramp_rsh = factors(24 - ramp_shift)

    phase = np.zeros(sets, dtype=np.int64)
    frequency = np.zeros(sets, dtype=np.int64)
    ramp = np.zeros(sets, dtype=np.int64)
    select = np.zeros((cycles + UPDATE_DELAY, sets), dtype=np.int64)
    wrap = np.zeros((cycles + UPDATE_DELAY, sets), dtype=np.int64)

    # index the count table by (word, class) once
    late_class = np.array([(s + 1) & 3 for s in range(4)])
    late_class_far = np.array([(s + 2) & 3 for s in range(4)])
    early_class = np.array([(s + 3) & 3 for s in range(4)])
    early_class_far = np.array([s & 3 for s in range(4)])

    idle = 0
    for word in range(cycles):
        s = select[word]
        count = counts[word]
        error = (count[early_class[s]] + count[early_class_far[s]]
                 - count[late_class[s]] - count[late_class_far[s]])
        frozen = word < freeze_cycles
        total = phase + frequency + (0 if frozen else ((error * prop_mul) >> prop_rsh))
        if idle == IDLE_RESTART:
            frequency, ramp = np.full(sets, FREQUENCY_CENTRE, dtype=np.int64), np.zeros(sets, dtype=np.int64)
        elif not frozen and count.any():
            frequency, ramp = (
                np.clip(frequency + ((error * freq_mul) >> freq_rsh) + (ramp >> 8), WIDE_MIN, WIDE_MAX),
                np.clip(ramp + ((error * ramp_mul) >> ramp_rsh), WIDE_MIN, WIDE_MAX))
        idle = 0 if count.any() else min(idle + 1, IDLE_RESTART)
        phase = total % PHASE_WRAP
        select[word + UPDATE_DELAY] = phase >> 16
        wrap[word + UPDATE_DELAY] = np.clip(total // PHASE_WRAP, -1, 1)

    return select[:cycles].T.copy(), wrap[:cycles].T.copy()


def pick_positions(select, wrap):
    """Absolute sample index of every picked bit and the bit count of every cycle.

    Word w is picked from the window of words w-1 and w at window index 24 + s + 4k. An upward
    wrap drops the first pick (11 bits) and a downward wrap adds one before it (13 bits).
    """
    cycles = len(select)
    k = np.arange(-1, 12)
    base = 48 * (np.arange(cycles) - 1) + PICK_BASE
    positions = base[:, None] + select[:, None] + 4 * k[None, :]
    keep = np.ones((cycles, 13), dtype=bool)
    keep[:, 0] = wrap < 0
    keep[:, 1] = wrap <= 0

    # the first word has no previous word
    keep[0, :] = False
    counts = keep.sum(axis=1)
    return positions[keep], counts
