# Pick errors and phase error against the line

import numpy as np

import loop


class Tracking:
    def __init__(self, bit_errors, slips, phase_ui, picks):
        self.bit_errors = bit_errors
        self.slips = slips
        self.phase_ui = phase_ui
        self.picks = picks

    def late(self):
        return float(self.phase_ui.max())

    def early(self):
        return float(self.phase_ui.min())

    def rms(self):
        return float(np.sqrt(np.mean(self.phase_ui ** 2)))


def evaluate(lane, select, wrap, start_cycle, end_cycle=None):
    """Compare the picked bits with the transmitted ones from start_cycle on.

    Each pick is matched to the transmitted bit that the first picks after start_cycle
    imply, so a slip shows as a run of wrong bits rather than being followed.
    """
    positions, _ = loop.pick_positions(select, wrap)
    first = np.searchsorted(positions, start_cycle * 48)
    last = len(positions) if end_cycle is None else np.searchsorted(positions, end_cycle * 48)
    positions = positions[first:last]
    index = np.arange(len(positions))

    # anchor the bit count on the first picks
    owner = lane.bit_at(positions)
    anchor = int(np.median(owner[:200] - index[:200]))
    expected = anchor + index

    # a loop that runs away can pick more bits than were sent
    inside = expected < len(lane.times) - 1
    positions, owner, expected = positions[inside], owner[inside], expected[inside]
    lost = int(np.count_nonzero(~inside))

    bit_errors = lost + int(np.count_nonzero(lane.samples[positions] != lane.bits[expected]))
    slips = lost + int(np.count_nonzero(owner != expected))
    times = lane.times
    width = times[expected + 1] - times[expected]
    phase_ui = (positions - 0.5 * (times[expected] + times[expected + 1])) / width
    return Tracking(bit_errors, slips, phase_ui, len(positions) + lost)
