# Lane model and deskew top

from collections import Counter, deque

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
RELEASES = ("1.2", "1.3")
RELEASE = "1.3"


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
        self.recorded = 0
        self.corrupt_marker = None
        self.corrupt_offset = 0
        self.corrupted_cycle = None

    def write(self, cycle, symbols, keep_markers):
        for symbol in symbols:
            if self.sequence_due and self.markers:
                symbol = self._sequence_symbol(cycle, symbol)
                self.markers[-1][1] = symbol.data
            self.sequence_due = False
            self.slots[self.written % SLOTS] = symbol
            if symbol.marker and keep_markers:
                self.markers.append([self.written, None])
                self.sequence_due = True
                self.recorded += 1
            self.written += 1
            self.write_cycles.append(cycle)

    def _sequence_symbol(self, cycle, symbol):
        """The symbol after a recorded marker, with its number changed at the chosen marker."""
        if self.recorded != self.corrupt_marker or self.corrupted_cycle is not None:
            return symbol
        self.corrupted_cycle = cycle

        # copy the symbol, because the lane outputs are shared between runs
        changed = lane_back.Symbol((symbol.data + self.corrupt_offset) % 256, symbol.k, symbol.error, symbol.tag)
        changed.marker = symbol.marker
        changed.skip = symbol.skip
        return changed

    def newest(self):
        """Sequence number of the newest record, or None."""
        return self.markers[-1][1] if self.markers else None

    def older(self):
        """Sequence number of the older record, or None."""
        return self.markers[0][1] if len(self.markers) == 2 else None

    def holds(self, sequence):
        """Which record holds a sequence number, the newest first."""
        if sequence is None:
            return None
        if self.newest() == sequence:
            return "newest"
        if self.older() == sequence:
            return "older"
        return None

    def paired(self):
        """Both records hold a number and the newest is the older plus 1."""
        newest, older = self.newest(), self.older()
        return newest is not None and older is not None and newest == (older + 1) % 256

    def sequence_pending(self):
        """The newest record still waits for its sequence number."""
        return bool(self.markers) and self.markers[-1][1] is None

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
    """Deskew buffers and alignment control.

    release "1.3" decides a marker only while every lane is paired, "1.2" decides as release 1.2 did.
    corruption is (lane, marker, offset): the sequence number of that lane's marker-th marker
    recorded since the search started is written with offset added. enable is the cycle in which
    ALIGN_CONTROL.enable is set, so that the search starts after the markers of that cycle.
    """

    def __init__(self, lanes=4, miss_limit=3, fill_limit=496, release=RELEASE, corruption=None, enable=0):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {RELEASES}, not {release}")
        self.release = release
        self.enable = enable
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
        self.wrong_symbols = 0
        self.valid_symbols = 0
        self.first_output = None
        self.output_starts = []
        self.awaiting_output = False
        self.bad_intervals = 0
        self.max_fill = [0] * lanes
        self.refusals = []
        self.passed_over = []
        self.leads = []
        self.decided_sequence = None
        self.deskew_overflow = [False] * lanes
        self.entries = []
        self.corrupted_state = None
        if corruption is not None:
            lane, marker, offset = corruption
            self.lanes[lane].corrupt_marker = marker
            self.lanes[lane].corrupt_offset = offset

    def _drop(self, cycle, reason):
        self.drops.append((cycle, reason))
        self.state = IDLE
        for lane in self.lanes:
            lane.read = lane.written
            lane.readable = lane.written
            lane.write_cycles.clear()
            lane.markers.clear()
            lane.sequence_due = False
            lane.recorded = 0
        self.holds = [0] * len(self.lanes)
        self.previous_sequence = None
        self.sequence_check = False
        self.bad_run = 0

    def _search(self, cycle):
        """Decide once for each marker of lane 0, in the first cycle in which every lane holds it."""
        first = self.lanes[0]
        newest, older = first.newest(), first.older()
        match_newest = newest is not None and all(lane.holds(newest) for lane in self.lanes)
        match_older = older is not None and all(lane.holds(older) for lane in self.lanes)
        if not (match_newest or match_older):
            return False
        sequence = newest if match_newest else older

        # wait for a number still due on a newest record
        if self.release != "1.2" and any(lane.sequence_pending() for lane in self.lanes):
            return False

        # decide each marker once
        if sequence == self.decided_sequence:
            return False
        self.decided_sequence = sequence

        # count the symbols after the marker on the lanes that hold it as their newest record
        held = [lane.holds(sequence) for lane in self.lanes]
        counted = [where == "newest" for where in held]
        after = [lane.written - lane.markers[-1][0] - 1 for lane in self.lanes]
        beyond = []
        for index in range(len(self.lanes)):
            over = any(counted[other] and after[index] > after[other] + LEAD_LIMIT
                       for other in range(len(self.lanes)))
            beyond.append(not counted[index] or over)

        # note the lead at the matched records for the reports
        slots = [lane.markers[-1][0] if where == "newest" else lane.markers[0][0]
                 for lane, where in zip(self.lanes, held)]
        written = [lane.written - slot - 1 for lane, slot in zip(self.lanes, slots)]
        self.leads.append(max(written) - min(written))

        # pass the marker over while some lane is not paired
        if self.release != "1.2" and not all(lane.paired() for lane in self.lanes):
            self.passed_over.append((cycle, sequence))
            return False

        # refuse a lead beyond the accepted skew and the buffers' fill spread
        if any(beyond):
            self.refusals.append((sequence, beyond))
            for index, flag in enumerate(beyond):
                self.deskew_overflow[index] = self.deskew_overflow[index] or flag
            return False
        if not match_newest:
            return False

        # enter at the newest marker of every lane
        tags = {lane.slots[slot % SLOTS].tag for lane, slot in zip(self.lanes, slots)}
        self.entries.append({"cycle": cycle, "sequence": sequence, "correct": len(tags) == 1,
                             "markers": [lane.recorded for lane in self.lanes], "output": None})
        for lane, slot in zip(self.lanes, slots):
            lane.read = slot
        self.state = ALIGNED
        self.align_starts += 1
        self.awaiting_output = True
        self.previous_sequence = None
        return True

    def first_correct_output(self):
        """First output cycle of an alignment with every lane at the same marker, or None."""
        return next((entry["output"] for entry in self.entries if entry["correct"] and entry["output"] is not None),
                    None)

    def cycle(self, cycle, lane_outputs, lane_locks):
        """One core cycle. Return the output slots as a list per lane of two symbols or None."""
        out = [[None, None] for _ in self.lanes]

        # write the lane symbols
        for lane, symbols in zip(self.lanes, lane_outputs):
            lane.write(cycle, symbols, self.state != IDLE)
            lane.update_readable(cycle)
            if lane.corrupted_cycle == cycle and self.corrupted_state is None:
                self.corrupted_state = self.state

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
            if all(lane_locks) and cycle >= self.enable:
                self.state = SEARCH
                self.decided_sequence = None
            return out
        if self.state == SEARCH:
            self._search(cycle)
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
            tags = []
            for lane_slots in out:
                symbol = lane_slots[slot]
                if symbol is None:
                    continue
                valid += 1
                if not symbol.skip:
                    tags.append(symbol.tag)
            if len(set(tags)) > 1:
                self.misaligned += 1

                # count the symbols that are not from the slot's most common interval
                common = Counter(tags).most_common(1)[0][0]
                self.wrong_symbols += sum(tag != common for tag in tags)
        if valid and self.first_output is None:
            self.first_output = cycle
        if valid and self.awaiting_output:
            self.output_starts.append(cycle)
            self.awaiting_output = False
            if self.entries:
                self.entries[-1]["output"] = cycle
        self.valid_symbols += valid


def build_lanes(config, gains, cycles, skews, depth=64, seed=1, ssc_phase=None, stall=None):
    """Four lanes with their own skew, each run up to its output register.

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
    return lanes


def run_deskew(lanes, cycles, release=RELEASE, corruption=None, enable=0):
    """The deskew over lane outputs already computed. Return the deskew."""
    deskew = Deskew(len(lanes), release=release, corruption=corruption, enable=enable)
    for cycle in range(cycles):
        deskew.cycle(cycle, [lane.outputs[cycle] for lane in lanes], [lane.locks[cycle] for lane in lanes])
    return deskew


def run_top(config, gains, cycles, skews, depth=64, seed=1, ssc_phase=None, stall=None, release=RELEASE):
    """Four lanes with their own skew, through the deskew. Return lanes and deskew."""
    lanes = build_lanes(config, gains, cycles, skews, depth, seed, ssc_phase, stall)
    return lanes, run_deskew(lanes, cycles, release)
