# Gearbox, comma alignment, decoding, marker tracking and elastic buffer

from collections import deque

import numpy as np

import line8b10b as code

COMMA_PLUS = 0b0011111
COMMA_MINUS = 0b1100000
CODE_ERROR_LIMIT = 16
MARKER_SPACING = 512
MARKER_MISS_LIMIT = 2
CADENCE = (2, 1, 1, 1, 1)
ADD_LIMIT = 4
REMOVE_LIMIT = 2

# cycles from the shifter output to the aligner output and on to the buffer write
ALIGN_LATENCY = 2
WRITE_LATENCY = 2


class Symbol:
    __slots__ = ("data", "k", "error", "marker", "skip", "tag", "written")

    def __init__(self, data, k, error, tag):
        self.data = data
        self.k = k
        self.error = error
        self.marker = False
        self.skip = False
        self.tag = tag
        self.written = -1


class Events:
    def __init__(self):
        self.lock_lost = 0
        self.code_errors = 0
        self.disparity_errors = 0
        self.marker_misses = 0
        self.marker_locks = 0


def find_commas(bits):
    """Start of every comma pattern in the bit stream."""
    if len(bits) < 7:
        return np.zeros(0, dtype=np.int64)
    value = np.zeros(len(bits) - 6, dtype=np.int64)
    for j in range(7):
        value = (value << 1) | bits[j:len(bits) - 6 + j]
    return np.nonzero((value == COMMA_PLUS) | (value == COMMA_MINUS))[0]


class CommaAligner:
    """Comma search and lock over the gearbox stream, up to two codes a cycle."""

    def __init__(self, bits, owner_bits):
        self.bits = bits
        self.owner = owner_bits
        self.commas = find_commas(bits)
        self.comma_index = 0
        self.locked = False
        self.start = 0
        self.search_from = 0
        self.candidate = None
        self.code_errors = 0
        self.disparity = -1
        self.events = Events()

    def _lose_lock(self, resume):
        self.locked = False
        self.search_from = resume
        self.events.lock_lost += 1

    def _comma(self, position):
        """Act on a comma seen while locked."""
        relative = (position - self.start) % 10
        if relative == 0:
            self.candidate = None
            return False
        if self.candidate is not None and self.candidate[0] == position % 10:
            self.start = position
            self.candidate = None
            self.events.lock_lost += 1
            return True
        self.candidate = (position % 10, position)
        return False

    def cycle(self, available):
        """Advance with `available` bits in the gearbox; return the codes and whether the lock moved."""
        moved = False
        codes = []

        # search for the first comma
        if not self.locked:
            while self.comma_index < len(self.commas) and self.commas[self.comma_index] < self.search_from:
                self.comma_index += 1
            if self.comma_index < len(self.commas) and self.commas[self.comma_index] + 10 <= available:
                self.start = int(self.commas[self.comma_index])
                self.comma_index += 1
                self.locked = True
                self.candidate = None
                self.code_errors = 0
                moved = True
            else:
                return codes, moved

        # watch commas at other offsets
        while self.comma_index < len(self.commas) and self.commas[self.comma_index] + 10 <= available:
            position = int(self.commas[self.comma_index])
            self.comma_index += 1
            if self._comma(position):
                moved = True

        # emit up to two codes
        while len(codes) < 2 and self.start + 10 <= available:
            word = self.bits[self.start:self.start + 10]
            value = int("".join("1" if b else "0" for b in word), 2)
            byte, k, code_error, disparity_error, self.disparity = code.decode(value, self.disparity)
            tag = int(self.owner[self.start]) // 10 if self.owner[self.start] % 10 == 0 else -1
            symbol = Symbol(byte, k, code_error or disparity_error, tag)
            codes.append(symbol)
            self.events.code_errors += int(code_error)
            self.events.disparity_errors += int(disparity_error)
            self.start += 10

            # drop the lock on a run of code errors
            self.code_errors = self.code_errors + 1 if code_error else 0
            if self.code_errors >= CODE_ERROR_LIMIT:
                self._lose_lock(self.start)
                moved = True
                break
        return codes, moved


class MarkerTracker:
    def __init__(self, events):
        self.events = events
        self.locked = False
        self.count = 0
        self.misses = 0
        self.previous_skip = False

    def unlock(self):
        self.locked = False
        self.previous_skip = False

    def symbol(self, symbol):
        clean_k = symbol.k and not symbol.error
        if self.locked:
            self.count += 1
            if self.count == MARKER_SPACING:
                self.count = 0
                symbol.marker = True
                if clean_k and symbol.data == code.K28_3:
                    self.misses = 0
                else:
                    self.misses += 1
                    self.events.marker_misses += 1
                    if self.misses >= MARKER_MISS_LIMIT:
                        self.locked = False
        elif clean_k and symbol.data == code.K28_3 and self.previous_skip:
            self.locked = True
            self.count = 0
            self.misses = 0
            symbol.marker = True
            self.events.marker_locks += 1
        self.previous_skip = clean_k and symbol.data == code.K28_0


class SkipMarker:
    """Flags K28.0 that follows a K28.5 or another such K28.0 with no error between."""

    def __init__(self):
        self.in_set = False

    def symbol(self, symbol):
        clean = not symbol.error
        if clean and symbol.k and symbol.data == code.K28_0 and self.in_set:
            symbol.skip = True
        else:
            self.in_set = clean and symbol.k and symbol.data == code.K28_5


class ElasticBuffer:
    def __init__(self, depth=64, low=None, high=None):
        self.depth = depth
        self.low = depth // 2 - 4 if low is None else low
        self.high = depth // 2 + 4 if high is None else high
        self.entries = deque()
        self.reading = False
        self.cadence = 0
        self.added_in_set = 0
        self.removed_in_set = 0
        self.skips_written = 0
        self.added = 0
        self.removed = 0
        self.overflows = 0
        self.underflows = 0
        self.starts = 0
        self.most_added = 0
        self.most_removed = 0

    def flush(self):
        self.entries.clear()
        self.reading = False

    def cycle(self, lock, writes):
        """One core cycle: read at the cadence, then write. Return the symbols read."""
        fill = len(self.entries)
        reads = CADENCE[self.cadence]
        self.cadence = (self.cadence + 1) % len(CADENCE)
        out = []

        if not lock:
            self.flush()
            return out

        # read at the local cadence
        if self.reading:
            for _ in range(reads):
                if not self.entries:
                    self.reading = False
                    self.underflows += 1
                    break
                head = self.entries[0]
                if head.skip and fill < self.low and self.added_in_set < ADD_LIMIT:
                    self.added_in_set += 1
                    self.added += 1
                    self.most_added = max(self.most_added, self.added_in_set)
                    out.append(head)
                    continue
                self.entries.popleft()
                if not head.skip:
                    self.added_in_set = 0
                out.append(head)

        # write, removing skips above the high threshold
        for symbol in writes:
            if symbol.skip:
                self.skips_written += 1
                if (fill > self.high and self.removed_in_set < REMOVE_LIMIT
                        and self.skips_written > 1):
                    self.removed_in_set += 1
                    self.removed += 1
                    self.most_removed = max(self.most_removed, self.removed_in_set)
                    continue
            else:
                self.removed_in_set = 0
                self.skips_written = 0
            if len(self.entries) >= self.depth:
                self.overflows += 1
                continue
            self.entries.append(symbol)

        # start at the centre
        if not self.reading and len(self.entries) >= self.depth // 2:
            self.reading = True
            self.starts += 1
        return out


class LaneBack:
    """Everything after the pick shifter, one call per core cycle."""

    def __init__(self, bits, owner_bits, bits_per_cycle, depth=64, low=None, high=None):
        self.aligner = CommaAligner(bits, owner_bits)
        self.events = self.aligner.events
        self.marker = MarkerTracker(self.events)
        self.skip = SkipMarker()
        self.buffer = ElasticBuffer(depth, low, high)
        self.available = np.cumsum(bits_per_cycle)
        self.pending = deque()
        self.fill = []

    def run(self, cycles):
        """Return per cycle the lane output symbols and sym_lock."""
        outputs = []
        locks = []
        for cycle in range(cycles):
            gearbox_cycle = cycle - ALIGN_LATENCY
            available = int(self.available[gearbox_cycle]) if gearbox_cycle >= 0 else 0
            codes, moved = self.aligner.cycle(available)
            if moved:
                self.marker.unlock()
            for symbol in codes:
                self.skip.symbol(symbol)
                self.marker.symbol(symbol)
            self.pending.append(codes)

            # write what the decoders gave WRITE_LATENCY cycles ago
            writes = self.pending.popleft() if len(self.pending) > WRITE_LATENCY else []
            for symbol in writes:
                symbol.written = cycle
            out = self.buffer.cycle(self.aligner.locked, writes)
            self.fill.append(len(self.buffer.entries) if self.buffer.reading else -1)
            outputs.append(out)
            locks.append(self.aligner.locked and self.marker.locked and self.buffer.reading)
        return outputs, locks
