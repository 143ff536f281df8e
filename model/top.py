# Lane model and deskew top

from collections import deque

import numpy as np

import line
import loop
import lane_back

SLOTS = 512
FILL_DROP = 500
HOLD_LIMIT = 6
SKEW_LIMIT = 464
EB_SPREAD = 16
LEAD_LIMIT = SKEW_LIMIT + EB_SPREAD
READ_DELAY = 2
IDLE, SEARCH, ALIGNED = 0, 1, 2


class LaneModel:
    """One lane from the samples to the lane output register."""

    def __init__(self, samples_lane, gains, depth=64, low=None, high=None, frequency=0):
        self.lane = samples_lane
        cycles = samples_lane.cycles
        self.counts = loop.class_counts(samples_lane.samples, cycles)
        self.loop = loop.run_loop(self.counts, gains, frequency=frequency)
        positions, self.bits_per_cycle = loop.pick_positions(self.loop.select, self.loop.wrap)
        self.positions = positions
        self.bits = samples_lane.samples[positions]
        self.owner = samples_lane.bit_at(positions)
        self.back = lane_back.LaneBack(self.bits, self.owner, self.bits_per_cycle, depth, low, high)

    def run(self):
        self.outputs, self.locks = self.back.run(self.lane.cycles)
        return self.outputs, self.locks

    def first_lock(self):
        """First cycle of sym_lock, or None."""
        return next((cycle for cycle, lock in enumerate(self.locks) if lock), None)

    def first_marker(self):
        """First cycle at or after sym_lock whose output holds a marker slot, or None.

        The buffer is not flushed when the aligner moves, so the symbols read just after
        sym_lock can still be ones written before the move. The top starts at a marker.
        """
        start = self.first_lock()
        if start is None:
            return None
        for cycle in range(start, len(self.outputs)):
            if any(symbol.marker for symbol in self.outputs[cycle]):
                return cycle
        return None

    def idle_restart(self, first=0, last=None):
        """LANE_STICKY.idle_restart as collected from cycle first up to last, without the snapshot's age."""
        return bool(self.loop.idle_restart[first:last].any())

    def symbol_errors(self, from_cycle=0):
        """Count lane output symbols that differ from what was sent, from a cycle on."""
        data, kflag = self.lane.data, self.lane.kflag
        errors = 0
        checked = 0
        for cycle in range(from_cycle, len(self.outputs)):
            for symbol in self.outputs[cycle]:
                checked += 1
                if (symbol.error or symbol.tag < 0 or symbol.data != data[symbol.tag]
                        or symbol.k != kflag[symbol.tag]):
                    errors += 1
        return errors, checked


class DeskewLane:
    def __init__(self):
        self.slots = [None] * SLOTS
        self.written = 0
        self.read = 0
        self.write_cycles = deque()
        self.readable = 0
        self.markers = deque(maxlen=2)
        self.sequence_due = False

    def write(self, cycle, symbols, keep_markers):
        for symbol in symbols:
            if self.sequence_due and self.markers:
                self.markers[-1][1] = symbol.data
            self.sequence_due = False
            self.slots[self.written % SLOTS] = symbol
            if symbol.marker and keep_markers:
                self.markers.append([self.written, None])
                self.sequence_due = True
            self.written += 1
            self.write_cycles.append(cycle)

    def update_readable(self, cycle):
        while self.write_cycles and self.write_cycles[0] + READ_DELAY <= cycle:
            self.write_cycles.popleft()
            self.readable += 1

    def fill(self):
        return self.written - self.read

    def head(self):
        if self.read >= self.readable:
            return None
        return self.slots[self.read % SLOTS]


class Deskew:
    def __init__(self, lanes=4, miss_limit=3, fill_limit=496):
        self.lanes = [DeskewLane() for _ in range(lanes)]
        self.state = IDLE
        self.miss_limit = miss_limit
        self.fill_limit = fill_limit
        self.holds = [0] * lanes
        self.bad_run = 0
        self.previous_sequence = None
        self.sequence_check = False
        self.marker_fills = []
        self.fill_over = [False] * lanes
        self.drops = []
        self.align_starts = 0
        self.misaligned = 0
        self.valid_symbols = 0
        self.first_output = None
        self.output_starts = []
        self.awaiting_output = False
        self.bad_intervals = 0
        self.max_fill = [0] * lanes
        self.refusals = []
        self.leads = []
        self.refused_sequence = None
        self.deskew_overflow = [False] * lanes

    def _drop(self, cycle, reason):
        self.drops.append((cycle, reason))
        self.state = IDLE
        for lane in self.lanes:
            lane.read = lane.written
            lane.readable = lane.written
            lane.write_cycles.clear()
            lane.markers.clear()
            lane.sequence_due = False
        self.holds = [0] * len(self.lanes)
        self.previous_sequence = None
        self.sequence_check = False
        self.bad_run = 0

    def _enter_aligned(self):
        common = None
        for lane in self.lanes:
            numbers = {record[1] for record in lane.markers if record[1] is not None}
            common = numbers if common is None else common & numbers
        if not common:
            return False

        # take the oldest sequence number that every lane holds
        first = self.lanes[0]
        sequence = next(record[1] for record in first.markers if record[1] in common)
        starts = [next(record[0] for record in lane.markers if record[1] == sequence) for lane in self.lanes]

        # refuse a lead beyond the accepted skew and the buffers' fill spread, once for each marker
        after = [lane.written - start - 1 for lane, start in zip(self.lanes, starts)]
        self.leads.append(max(after) - min(after))
        beyond = [count - min(after) > LEAD_LIMIT for count in after]
        if any(beyond):
            if sequence != self.refused_sequence:
                self.refused_sequence = sequence
                self.refusals.append((sequence, beyond))
                for index, flag in enumerate(beyond):
                    self.deskew_overflow[index] = self.deskew_overflow[index] or flag
            return False
        for lane, start in zip(self.lanes, starts):
            lane.read = start
        self.state = ALIGNED
        self.align_starts += 1
        self.awaiting_output = True
        self.previous_sequence = None
        return True

    def cycle(self, cycle, lane_outputs, lane_locks):
        """One core cycle. Return the output slots as a list per lane of two symbols or None."""
        out = [[None, None] for _ in self.lanes]

        # write the lane symbols
        for lane, symbols in zip(self.lanes, lane_outputs):
            lane.write(cycle, symbols, self.state != IDLE)
            lane.update_readable(cycle)

        # check the drop conditions
        if self.state != IDLE and not all(lane_locks):
            self._drop(cycle, "sym_lock")
            return out
        if self.state == ALIGNED:
            for index, lane in enumerate(self.lanes):
                self.max_fill[index] = max(self.max_fill[index], lane.fill())
            if any(lane.fill() >= FILL_DROP for lane in self.lanes):
                self._drop(cycle, "fill")
                return out

        # move between states
        if self.state == IDLE:
            if all(lane_locks):
                self.state = SEARCH
            return out
        if self.state == SEARCH:
            self._enter_aligned()
            return out

        # read two slots, paced by data
        for slot in range(2):
            heads = [lane.head() for lane in self.lanes]
            if all(head is not None and head.marker for head in heads):
                self._marker(heads)
                for index, lane in enumerate(self.lanes):
                    out[index][slot] = heads[index]
                    lane.read += 1
                self.holds = [0] * len(self.lanes)
                continue
            if any(head is None for head in heads):
                break
            if self.sequence_check:
                self._sequence(heads)
            for index, lane in enumerate(self.lanes):
                if heads[index].marker:
                    self.holds[index] += 1
                    continue
                out[index][slot] = heads[index]
                lane.read += 1
            if max(self.holds) >= HOLD_LIMIT:
                self._drop(cycle, "hold")
                return out
            if self.bad_run >= self.miss_limit:
                self._drop(cycle, "bad intervals")
                return out

        self._account(cycle, out)
        return out

    def _marker(self, heads):
        fills = [lane.fill() for lane in self.lanes]
        self.marker_fills.append(fills)
        for index, fill in enumerate(fills):
            if fill > self.fill_limit:
                self.fill_over[index] = True
        self.sequence_check = True

    def _sequence(self, heads):
        self.sequence_check = False
        values = [head.data for head in heads]
        bad = len(set(values)) != 1
        if self.previous_sequence is not None and values[0] != (self.previous_sequence + 1) % 256:
            bad = True
        self.previous_sequence = values[0]
        if bad:
            self.bad_run += 1
            self.bad_intervals += 1
        else:
            self.bad_run = 0

    def _account(self, cycle, out):
        valid = 0
        for slot in range(2):
            tags = set()
            for lane_slots in out:
                symbol = lane_slots[slot]
                if symbol is None:
                    continue
                valid += 1
                if not symbol.skip:
                    tags.add(symbol.tag)
            if len(tags) > 1:
                self.misaligned += 1
        if valid and self.first_output is None:
            self.first_output = cycle
        if valid and self.awaiting_output:
            self.output_starts.append(cycle)
            self.awaiting_output = False
        self.valid_symbols += valid


def run_top(config, gains, cycles, skews, depth=64, seed=1, ssc_phase=None, stall=None):
    """Four lanes with their own skew, through the deskew. Return lanes and deskew.

    stall is (lane, first cycle, cycles) of a lane whose samples stay at 0.
    """
    rng = np.random.default_rng(seed)
    transmitter = line.Transmitter(config, cycles, len(skews), skews, rng, ssc_phase)
    lanes = []
    for index in range(len(skews)):
        samples = line.Lane(transmitter, index, cycles, rng)
        if stall is not None and stall[0] == index:
            samples.samples[stall[1] * line.SAMPLES_PER_CYCLE:(stall[1] + stall[2]) * line.SAMPLES_PER_CYCLE] = 0
        model = LaneModel(samples, gains, depth)
        model.run()
        lanes.append(model)
    deskew = Deskew(len(skews))
    for cycle in range(cycles):
        deskew.cycle(cycle, [lane.outputs[cycle] for lane in lanes], [lane.locks[cycle] for lane in lanes])
    return lanes, deskew
