#!/usr/bin/env python3
# Receive core model studies

import argparse
import os
import sys
import time

import numpy as np

import line
import loop
import top
import tracking

DEFAULT_GAINS = loop.Gains(6, 12, 20)
SPEC_JITTER = 0.30
LINE_CASES = [(30, -300), (30, 0), (30, 300), (33, -300), (33, 0), (33, 300)]
LOOP_CYCLES = 16000
TRACK_CYCLES = 18000
SETTLE_CYCLES = 2000
ACQUIRE_JITTER = 0.20
QUIET_JITTER = 0.20
RELEASE = top.RELEASE


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
        rule = "  ".join("-" * width for width in widths)
        self.say(rule)
        self.say("  ".join(str(item).rjust(width) for item, width in zip(header, widths)))
        self.say(rule)
        for row in rows:
            self.say("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
        self.say(rule)

    def check(self, name, passed, detail=""):
        self.say(f"CHECK {name}: {'pass' if passed else 'FAIL'} {detail}".rstrip())
        if not passed:
            self.failures.append(name)

    def write(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def make_lane(ssc_khz, ppm, jitter, seed, cycles=LOOP_CYCLES, ssc_depth=line.SSC_DEPTH,
              ssc_phase=None, period_ns=line.CORE_PERIOD_NS):
    config = line.LineConfig(ssc_khz, ppm, jitter, ssc_depth, seed, period_ns)
    rng = np.random.default_rng(seed + 7919)
    transmitter = line.Transmitter(config, cycles, 1, [0], rng, ssc_phase)
    return line.Lane(transmitter, 0, cycles, rng)


def frequency_word(ppm):
    """Frequency register value of a line offset."""
    return int(round(-ppm * 1e-6 / (1 + ppm * 1e-6) * 48 * 65536))


def frequency_ppm(word):
    """Line offset that a frequency register value stands for."""
    return -np.asarray(word) / 65536.0 / 48.0 * 1e6


def ssc_period_cycles(ssc_khz, period_ns=line.CORE_PERIOD_NS, exact=False):
    cycles = 1e6 / ssc_khz / period_ns
    return cycles if exact else int(round(cycles))


def last_acquisition(lane, result):
    """Cycle of the last pick that left its bit, counted from the start of the run."""
    positions, _ = loop.pick_positions(result[0], result[1])
    owner = lane.bit_at(positions)
    steps = np.nonzero(np.diff(owner) != 1)[0]
    return int(positions[steps[-1]] // 48) if len(steps) else 0


# gain choice

def study_gains(report, quick):
    report.say("== Loop gains: candidates over the six line cases ==")
    candidates = [(4, 10, 18), (5, 12, 20), (6, 12, 20), (7, 12, 20), (8, 12, 20),
                  (6, 11, 20), (6, 13, 20), (6, 12, 16), (6, 12, 18), (6, 12, 22)]
    prop = [c[0] for c in candidates]
    freq = [c[1] for c in candidates]
    ramp = [c[2] for c in candidates]
    jitters = [0.26, 0.30] if quick else [0.24, 0.26, 0.28, 0.30, 0.32]
    jitters = sorted(set(jitters + [SPEC_JITTER]))
    seeds = [1] if quick else [1, 2]

    errors = {c: {} for c in candidates}
    late = {c: 0.0 for c in candidates}
    rms = {c: 0.0 for c in candidates}
    acquire = {c: 0 for c in candidates}
    for jitter in jitters:
        for seed in seeds:
            for index, (ssc_khz, ppm) in enumerate(LINE_CASES):
                lane = make_lane(ssc_khz, ppm, jitter, 100 * seed + index)
                counts = loop.class_counts(lane.samples, lane.cycles)
                select, wrap = loop.run_loop_batch(counts, prop, freq, ramp)
                for row, candidate in enumerate(candidates):
                    result = tracking.evaluate(lane, select[row], wrap[row], SETTLE_CYCLES)
                    errors[candidate][jitter] = errors[candidate].get(jitter, 0) + result.bit_errors
                    if jitter == jitters[0]:
                        late[candidate] = max(late[candidate], result.late())
                        rms[candidate] = max(rms[candidate], result.rms())
                        acquire[candidate] = max(acquire[candidate],
                                                 last_acquisition(lane, (select[row], wrap[row])))
        report.say(f"  jitter {jitter:.2f} UI done")

    header = ["PROP", "FREQ", "RAMP"] + [f"err@{j:.2f}" for j in jitters] + \
             ["late UI", "rms UI", "acquired"]
    rows = []
    for candidate in candidates:
        late_text = f"{late[candidate]:.3f}" if late[candidate] < 1.0 else "lost"
        rms_text = f"{rms[candidate]:.3f}" if rms[candidate] < 1.0 else "lost"
        rows.append(list(candidate) + [errors[candidate][j] for j in jitters] +
                    [late_text, rms_text, acquire[candidate]])
    report.table(header, rows)
    report.say(f"Bit errors summed over {len(seeds) * len(LINE_CASES)} runs of {LOOP_CYCLES} cycles "
               f"per jitter, counted from cycle {SETTLE_CYCLES}. Phase and 'acquired' (the last "
               f"cycle in which a pick left its bit) are the worst run at {jitters[0]:.2f} UI.")
    chosen = (DEFAULT_GAINS.prop_shift, DEFAULT_GAINS.freq_shift, DEFAULT_GAINS.ramp_shift)
    report.check(f"default gains error-free at {SPEC_JITTER:.2f} UI", errors[chosen][SPEC_JITTER] == 0)


def check_batch(report):
    """Run the scalar and the batch loop on one lane and compare every select."""
    lane = make_lane(30, -300, SPEC_JITTER, 5, cycles=4000)
    counts = loop.class_counts(lane.samples, lane.cycles)
    single = loop.run_loop(counts, DEFAULT_GAINS)
    select, wrap = loop.run_loop_batch(counts, [DEFAULT_GAINS.prop_shift],
                                       [DEFAULT_GAINS.freq_shift], [DEFAULT_GAINS.ramp_shift])
    same = np.array_equal(single.select, select[0]) and np.array_equal(single.wrap, wrap[0])
    report.check("batch loop equals the cycle loop", same)


# tracking with the default gains

def study_tracking(report, quick):
    report.say(f"== Loop tracking with {DEFAULT_GAINS}, jitter {SPEC_JITTER:.2f} UI pp ==")
    cycles = TRACK_CYCLES
    rows = []
    all_clean = True
    for index, (ssc_khz, ppm) in enumerate(LINE_CASES):
        lane = make_lane(ssc_khz, ppm, SPEC_JITTER, 300 + index, cycles)
        model = top.LaneModel(lane, DEFAULT_GAINS)
        model.run()
        locked = model.first_marker()
        if locked is None:
            locked = cycles
        symbol_errors, checked = model.symbol_errors(locked)
        picks = tracking.evaluate(lane, model.loop.select, model.loop.wrap, locked)
        period = ssc_period_cycles(ssc_khz)
        last = tracking.evaluate(lane, model.loop.select, model.loop.wrap, cycles - period)
        periods = (cycles - locked) / period
        frequency = frequency_ppm(model.loop.frequency[locked:])
        ramp_peak = np.abs(model.loop.ramp[locked:]).max() if locked < cycles else 0
        rows.append([f"{ssc_khz} kHz", f"{ppm:+d}", locked, f"{periods:.2f}", checked, symbol_errors,
                     picks.bit_errors, f"{last.phase_ui.mean():+.3f}", f"{last.rms():.3f}",
                     f"{last.late():+.3f}", f"{last.early():+.3f}",
                     f"{frequency.min():.0f}..{frequency.max():.0f}", ramp_peak])
        all_clean = all_clean and symbol_errors == 0 and picks.bit_errors == 0 and periods >= 3.0
        report.say(f"  {ssc_khz} kHz {ppm:+d} ppm done")
    header = ["SSC", "ppm", "from", "periods", "symbols", "sym err", "bit err", "mean UI",
              "rms UI", "late UI", "early UI", "line ppm", "|r| max"]
    report.table(header, rows)
    report.say("Errors are counted from the first marker read after sym_lock ('from'). Phase error is the pick time "
               "less the centre of the unjittered bit, over the last SSC period. 'line ppm' is the "
               "offset that the frequency register stands for.")
    report.check("zero errors over three SSC periods in all six cases", all_clean)


def study_jitter(report, quick):
    report.say(f"== Jitter tolerance with {DEFAULT_GAINS} ==")
    jitters = [0.22, 0.26, 0.30] if quick else [0.20, 0.22, 0.24, 0.26, 0.28, 0.30, 0.32, 0.34, 0.36, 0.38, 0.40]
    seeds = 2 if quick else 4
    rows = []
    largest = 0.0
    clean_so_far = True
    for jitter in jitters:
        failed = 0
        errors = 0
        for seed in range(seeds):
            for index, (ssc_khz, ppm) in enumerate(LINE_CASES):
                lane = make_lane(ssc_khz, ppm, jitter, 1000 + 50 * seed + index)
                counts = loop.class_counts(lane.samples, lane.cycles)
                result = loop.run_loop(counts, DEFAULT_GAINS)
                picks = tracking.evaluate(lane, result.select, result.wrap, SETTLE_CYCLES)
                errors += picks.bit_errors
                failed += picks.bit_errors > 0
        runs = seeds * len(LINE_CASES)
        bits = seeds * len(LINE_CASES) * (LOOP_CYCLES - SETTLE_CYCLES) * 12
        rows.append([f"{jitter:.2f}", runs, failed, errors, f"{errors / bits:.1e}"])
        if failed == 0 and clean_so_far:
            largest = jitter
        else:
            clean_so_far = False
        report.say(f"  jitter {jitter:.2f} UI: {failed} of {runs} runs with bit errors")
    report.table(["jitter UI pp", "runs", "runs with errors", "bit errors", "error ratio"], rows)
    report.say(f"Runs of {LOOP_CYCLES} cycles over the six line cases, counted from cycle "
               f"{SETTLE_CYCLES}. Largest jitter with zero bit errors in every run: {largest:.2f} UI pp")
    report.check(f"{SPEC_JITTER:.2f} UI pp tolerated", largest >= SPEC_JITTER, f"(largest {largest:.2f} UI)")


# acquisition from reset

def acquisition_cycle(lane, result, offset_ppm=None):
    """Last cycle in which a pick left its bit or the frequency was 1000 ppm off a static line."""
    last = last_acquisition(lane, (result.select, result.wrap))
    if offset_ppm is not None:
        away = np.nonzero(np.abs(frequency_ppm(result.frequency) - offset_ppm) > 1000)[0]
        if len(away):
            last = max(last, int(away[-1]))
    return last


ACQUIRE_LINES = [(30, 300), (30, -300), (33, 300), (33, -300)]
ACQUIRE_SKEWS = [464, 0, 233, 97]
LOSS_CYCLES = [100, 255, 600, 1000, 10000, 100000]
TOP_LOSS = 10000
LOSS_WATCH = 4000

# terms of the acquisition bound, from the specification
SLOWEST_SYMBOLS_PER_CYCLE = 1.2 * (1.0 - line.SSC_DEPTH) * (1.0 - 300e-6)
RESET_TO_LOOP = 100
PIPELINE_BOUND = 16
SKEW_LIMIT = 464
EB_START = 32
MARKER_AFTER_COMMA = 5
CORRUPTED_INTERVALS = 3
SKIP_ADDED = 4


def search_frames(release):
    """Frames for the next marker of the lane that locked last, two where the lanes must be paired."""
    return 1 if release == "1.2" else 2


def cycles_of(symbols):
    """Cycles that a number of symbols takes at the slowest accepted line."""
    return int(np.ceil(symbols / SLOWEST_SYMBOLS_PER_CYCLE))


def allowance(worst):
    """Loop term of the bound: the worst model figure rounded up, plus 100 cycles."""
    return int(np.ceil(worst / 100.0)) * 100 + 100


def reacquisition(lane, result, returned):
    """Cycles from the end of a loss to the last pick that left its bit, or None."""
    last = last_acquisition(lane, (result.select, result.wrap))
    if last >= lane.cycles - 2:
        return None
    return max(0, last - returned)


def study_acquisition(report, quick):
    report.say(f"== Acquisition from reset and after a loss of transitions with {DEFAULT_GAINS}, "
               f"core_clk {PERIOD_NS:.3f} ns ==")
    cycles = 6000
    seeds = 4 if quick else 8
    phase_seeds = 2 if quick else 8
    limit = cycles - 1000
    rows = []

    # static offsets, no SSC
    for ppm in (300, -2500, -4000, -4500, -5300):
        times = []
        for seed in range(seeds):
            lane = make_lane(30, ppm, SPEC_JITTER, 1500 + seed, cycles, 0.0, period_ns=PERIOD_NS)
            result = loop.run_loop(loop.class_counts(lane.samples, cycles), DEFAULT_GAINS)
            times.append(acquisition_cycle(lane, result, ppm))
        done = [value for value in times if value < limit]
        rows.append([f"static {ppm:+d} ppm", "-", f"{len(done)} of {seeds}", max(done) if done else "-"])
        report.say(f"  static {ppm:+d} ppm done")

    # SSC from every start phase, at both ends of the offset range
    ssc_clean = True
    phases = np.arange(0.0, 1.0, 1.0 / (8 if quick else 32))
    worst_phase = {}
    worst_reset = 0
    for ssc_khz, ppm in ACQUIRE_LINES:
        period = ssc_period_cycles(ssc_khz, PERIOD_NS)
        times = []
        for phase in phases:
            for seed in range(phase_seeds):
                lane = make_lane(ssc_khz, ppm, SPEC_JITTER, 1600 + seed, cycles, line.SSC_DEPTH, phase, PERIOD_NS)
                result = loop.run_loop(loop.class_counts(lane.samples, cycles), DEFAULT_GAINS)
                times.append((acquisition_cycle(lane, result), phase))
        done = [value for value in times if value[0] < limit]
        worst = max(done) if done else (cycles, 0.0)
        worst_phase[(ssc_khz, ppm)] = worst[1]
        worst_reset = max(worst_reset, worst[0])
        rows.append([f"{ssc_khz} kHz SSC {ppm:+d} ppm", f"{worst[1]:.3f}", f"{len(done)} of {len(times)}",
                     worst[0]])
        ssc_clean = ssc_clean and len(done) == len(times) and worst[0] < period
        report.say(f"  {ssc_khz} kHz {ppm:+d} ppm from {len(phases)} start phases done")
    report.table(["line", "worst phase", "acquired", "worst cycle"], rows)
    report.say(f"The loop starts from f = 0 at {SPEC_JITTER:.2f} UI pp, with {phase_seeds} seeds at each SSC start "
               f"phase. A run counts as acquired "
               f"when no pick leaves its bit (and a static line's frequency is within 1000 ppm) "
               f"after the given cycle, within {limit} cycles. SSC phase 0.5 is the deepest point.")
    report.check("acquired within one SSC period from every SSC start phase", ssc_clean)

    # a loss of transitions, ending at eight points of the spread
    rows = []
    worst_loss = 0
    loss_clean = True
    end_phases = np.arange(0.0, 1.0, 1.0 / (4 if quick else 16))
    for ssc_khz, ppm in ACQUIRE_LINES:
        period = ssc_period_cycles(ssc_khz, PERIOD_NS)
        for length in LOSS_CYCLES:
            times = []
            for step, phase in enumerate(end_phases):
                first = SETTLE_CYCLES
                returned = first + length
                start_phase = (phase - returned / period) % 1.0
                lane = make_lane(ssc_khz, ppm, SPEC_JITTER, 1700 + step, returned + LOSS_WATCH,
                                 line.SSC_DEPTH, start_phase, PERIOD_NS)
                lane.samples[first * line.SAMPLES_PER_CYCLE:returned * line.SAMPLES_PER_CYCLE] = 0
                result = loop.run_loop(loop.class_counts(lane.samples, lane.cycles), DEFAULT_GAINS)
                times.append((reacquisition(lane, result, returned), phase))
            done = [value for value in times if value[0] is not None]
            worst = max(done) if done else (None, 0.0)
            rows.append([f"{ssc_khz} kHz SSC {ppm:+d} ppm", length, f"{len(done)} of {len(times)}",
                         worst[0] if done else "-", f"{worst[1]:.3f}" if done else "-"])
            worst_loss = max([worst_loss] + [value[0] for value in done])
            loss_clean = loss_clean and len(done) == len(times)
        report.say(f"  losses on {ssc_khz} kHz {ppm:+d} ppm done")
    report.table(["line", "loss (cycles)", "reacquired", "worst cycles after the return", "SSC phase at the return"],
                 rows)
    report.say(f"The samples of one lane stay at 0 for the given number of cycles from cycle {SETTLE_CYCLES}, and "
               f"the SSC phase at the return takes {len(end_phases)} points of one period. A run counts as "
               f"reacquired when no pick leaves its bit in the last cycles of {LOSS_WATCH} after the "
               f"transitions return.")
    report.check("reacquired after every loss", loss_clean)

    # a loss from each of 8 points of the spread to each of 8, within two SSC periods
    rows = []
    grid = np.arange(0.0, 1.0, 1.0 / (4 if quick else 8))
    for ssc_khz, ppm in ACQUIRE_LINES:
        period = ssc_period_cycles(ssc_khz, PERIOD_NS)
        times = []
        for start_index, start in enumerate(grid):
            for end in grid:
                length = int(round(((end - start) % 1.0) * period)) + period
                first = SETTLE_CYCLES
                returned = first + length
                lane = make_lane(ssc_khz, ppm, SPEC_JITTER, 2100 + start_index, returned + LOSS_WATCH,
                                 line.SSC_DEPTH, (start - first / period) % 1.0, PERIOD_NS)
                lane.samples[first * line.SAMPLES_PER_CYCLE:returned * line.SAMPLES_PER_CYCLE] = 0
                result = loop.run_loop(loop.class_counts(lane.samples, lane.cycles), DEFAULT_GAINS)
                times.append((reacquisition(lane, result, returned), start, end))
        done = [value for value in times if value[0] is not None]
        worst = max(done) if done else (None, 0.0, 0.0)
        rows.append([f"{ssc_khz} kHz SSC {ppm:+d} ppm", f"{len(done)} of {len(times)}",
                     worst[0] if done else "-", f"{worst[1]:.3f} to {worst[2]:.3f}" if done else "-"])
        worst_loss = max([worst_loss] + [value[0] for value in done])
        loss_clean = loss_clean and len(done) == len(times)
        report.say(f"  loss grid on {ssc_khz} kHz {ppm:+d} ppm done")
    report.table(["line", "reacquired", "worst cycles after the return", "SSC phases of the worst"], rows)
    report.say(f"The loss runs from each of {len(grid)} SSC phases to each of {len(grid)}, and lasts one SSC period "
               f"more than the distance between them.")

    # a loss during acquisition, soon after reset
    rows = []
    for ssc_khz, ppm in ACQUIRE_LINES:
        period = ssc_period_cycles(ssc_khz, PERIOD_NS)
        times = []
        for first in (300, 458, 700):
            for length in (2222, 5000):
                for step, phase in enumerate(np.arange(0.0, 1.0, 1.0 / (2 if quick else 4))):
                    returned = first + length
                    lane = make_lane(ssc_khz, ppm, SPEC_JITTER, 2200 + step, returned + LOSS_WATCH,
                                     line.SSC_DEPTH, phase, PERIOD_NS)
                    lane.samples[first * line.SAMPLES_PER_CYCLE:returned * line.SAMPLES_PER_CYCLE] = 0
                    result = loop.run_loop(loop.class_counts(lane.samples, lane.cycles), DEFAULT_GAINS)
                    times.append(reacquisition(lane, result, returned))
        done = [value for value in times if value is not None]
        rows.append([f"{ssc_khz} kHz SSC {ppm:+d} ppm", f"{len(done)} of {len(times)}", max(done) if done else "-"])
        worst_loss = max([worst_loss] + done)
        loss_clean = loss_clean and len(done) == len(times)
    report.table(["line", "reacquired", "worst cycles after the return"], rows)
    report.say("The loss starts 300, 458 or 700 cycles after reset, inside the pull-in, and lasts 2,222 or 5,000 "
               "cycles, from several SSC start phases.")
    report.check("reacquired after every loss in the grid and during acquisition", loss_clean)

    # the bound: loop, comma, marker and buffer start, deskew and pipeline
    frame = cycles_of(512)
    comma = cycles_of(2 * 512)
    start_up = cycles_of(MARKER_AFTER_COMMA + EB_START)
    deskew = cycles_of(search_frames(RELEASE) * 512 + SKEW_LIMIT)
    loop_reset = allowance(worst_reset)
    loop_loss = allowance(worst_loss)
    rest = comma + start_up + deskew + PIPELINE_BOUND
    bound_reset = int(np.ceil((RESET_TO_LOOP + loop_reset + rest) / 100.0)) * 100
    bound_loss = int(np.ceil((loop_loss + rest) / 100.0)) * 100
    corrupted = cycles_of(CORRUPTED_INTERVALS * (512 + SKIP_ADDED))
    corrupted_reset = int(np.ceil((RESET_TO_LOOP + loop_reset + rest + corrupted) / 100.0)) * 100
    corrupted_loss = int(np.ceil((loop_loss + rest + corrupted) / 100.0)) * 100
    rows = [["reset to the loop's start", RESET_TO_LOOP, "-"],
            ["loop acquisition", loop_reset, loop_loss],
            ["comma lock, with a move", comma, comma],
            ["marker lock and buffer start", start_up, start_up],
            ["markers on all lanes", deskew, deskew],
            ["pipeline", PIPELINE_BOUND, PIPELINE_BOUND],
            ["bound", bound_reset, bound_loss],
            ["bound in us", f"{bound_reset * PERIOD_NS / 1e3:.1f}", f"{bound_loss * PERIOD_NS / 1e3:.1f}"],
            [f"after a corrupted number (+{corrupted})", corrupted_reset, corrupted_loss],
            ["after a corrupted number in us", f"{corrupted_reset * PERIOD_NS / 1e3:.1f}",
             f"{corrupted_loss * PERIOD_NS / 1e3:.1f}"]]
    report.table(["term", "from reset", "after a loss"], rows)
    report.say(f"A frame is {frame} cycles at {SLOWEST_SYMBOLS_PER_CYCLE:.4f} symbols a cycle. The loop terms "
               f"are the worst runs above ({worst_reset} and {worst_loss}) rounded up, plus 100. The markers on all "
               f"lanes take {search_frames(RELEASE)} frame(s) and {SKEW_LIMIT} symbols at release {RELEASE}.")

    # the whole top from reset and after a lane's loss, at the worst start phases
    rows = []
    top_clean = True
    for index, (ssc_khz, ppm) in enumerate(ACQUIRE_LINES):
        for seed in range(1 if quick else 2):
            config = line.LineConfig(ssc_khz, ppm, SPEC_JITTER, line.SSC_DEPTH, 1800 + seed, PERIOD_NS)
            first = bound_reset
            lanes, deskew_model = top.run_top(config, DEFAULT_GAINS, first + TOP_LOSS + 4000, ACQUIRE_SKEWS,
                                              seed=1800 + 10 * index + seed, ssc_phase=worst_phase[(ssc_khz, ppm)],
                                              stall=(1, first, TOP_LOSS), release=RELEASE)
            starts = deskew_model.output_starts
            after = [cycle - first - TOP_LOSS for cycle in starts if cycle > first + TOP_LOSS]
            from_reset = starts[0] if starts else None
            from_loss = after[0] if after else None
            rows.append([f"{ssc_khz} kHz SSC {ppm:+d} ppm", seed, from_reset if from_reset is not None else "-",
                         from_loss if from_loss is not None else "-"])
            top_clean = (top_clean and from_reset is not None and from_reset <= bound_reset
                         and from_loss is not None and from_loss <= bound_loss)
        report.say(f"  top on {ssc_khz} kHz {ppm:+d} ppm done")
    report.table(["line", "seed", "first output from reset", "after the loss"], rows)
    report.say(f"Skew {' '.join(str(s) for s in ACQUIRE_SKEWS)} symbols, the worst SSC start phase of each "
               f"line, lane 1 without transitions for {TOP_LOSS} cycles from the bound from reset. The model has no reset "
               f"synchronizers and no register reload.")
    report.check(f"first aligned output within {bound_reset} cycles of reset and {bound_loss} of a "
                 f"lane's return", top_clean)


# elastic buffer thresholds

def study_buffer(report, quick):
    report.say("== Elastic buffer thresholds ==")
    cases = [("0.53% slow, no SSC", 30, -5300, 0.0), ("30 kHz SSC -300 ppm", 30, -300, line.SSC_DEPTH),
             ("33 kHz SSC +300 ppm", 33, 300, line.SSC_DEPTH), ("+300 ppm, no SSC", 30, 300, 0.0)]
    cycles = 8000 if quick else LOOP_CYCLES
    rows = []
    clean = True
    for depth in (32, 48, 64):
        low = depth // 2 - 4
        high = depth // 2 + 4
        for index, (name, ssc_khz, ppm, ssc_depth) in enumerate(cases):
            lane = make_lane(ssc_khz, ppm, QUIET_JITTER, 500 + index, cycles, ssc_depth)
            preset = frequency_word(ppm) if ssc_depth == 0.0 else 0
            model = top.LaneModel(lane, DEFAULT_GAINS, depth, low, high, preset)
            model.run()
            buffer = model.back.buffer
            locked = model.first_marker()
            fills = [fill for fill in model.back.fill[SETTLE_CYCLES:] if fill >= 0]
            read = sum(len(out) for out in model.outputs)
            intervals = read / 512.0
            symbol_errors = model.symbol_errors(locked)[0] if locked is not None else -1
            rows.append([depth, low, high, name, f"{min(fills)}..{max(fills)}",
                         f"{buffer.added / intervals:.2f}", buffer.most_added,
                         f"{buffer.removed / intervals:.2f}", buffer.most_removed,
                         buffer.overflows, buffer.underflows, buffer.starts, symbol_errors])
            clean = (clean and buffer.overflows == 0 and buffer.underflows == 0
                     and buffer.starts == 1 and symbol_errors == 0)
        report.say(f"  EB_DEPTH {depth} done")
    header = ["depth", "EB_LOW", "EB_HIGH", "line", "fill", "add/int", "add/set max",
              "rem/int", "rem/set max", "overflow", "underflow", "starts", "sym err"]
    report.table(header, rows)
    report.say(f"Jitter {QUIET_JITTER:.2f} UI pp. Fill is the entry count at the start of each cycle "
               f"while reading, from cycle "
               f"{SETTLE_CYCLES}. Additions and removals are per 512 symbols read. On a static "
               f"line the frequency register starts at the line offset, because the loop does not "
               f"pull in from 0 at 0.53% slow.")
    report.check("no elastic buffer overflow, underflow or restart", clean)


# deskew and throughput

def study_deskew(report, quick):
    report.say("== Deskew fill at the markers and throughput ==")
    cycles = 7000 if quick else 12000
    cases = [("no skew", 30, -300, [0, 0, 0, 0]),
             ("spread", 33, 300, [0, 155, 310, 464]),
             ("one late lane", 30, -300, [0, 0, 0, 464]),
             ("one early lane", 33, -300, [464, 0, 0, 0]),
             ("mixed", 30, 300, [232, 464, 0, 77])]
    rows = []
    clean = True
    for index, (name, ssc_khz, ppm, skews) in enumerate(cases):
        config = line.LineConfig(ssc_khz, ppm, QUIET_JITTER, line.SSC_DEPTH, 900 + index)
        lanes, deskew = top.run_top(config, DEFAULT_GAINS, cycles, skews, seed=900 + index, release=RELEASE)
        fills = np.array(deskew.marker_fills)
        if deskew.first_output is None or len(fills) == 0:
            rows.append([name, " ".join(str(s) for s in skews)] + ["-"] * 11)
            clean = False
            report.say(f"  {name}: never aligned")
            continue
        lead = np.array([max(skews) - skew for skew in skews])
        excess = fills - lead[None, :]
        worst = int(fills.max())
        aligned_cycles = cycles - deskew.first_output
        throughput = deskew.valid_symbols / aligned_cycles
        lane_errors = sum(lane.symbol_errors(deskew.first_output)[0] for lane in lanes)
        rows.append([name, " ".join(str(s) for s in skews), deskew.first_output, len(fills),
                     " ".join(str(int(v)) for v in fills.max(axis=0)),
                     f"{int(excess.min())}..{int(excess.max())}", worst, 500 - worst,
                     int(max(deskew.max_fill)), len(deskew.drops), deskew.misaligned,
                     lane_errors, f"{throughput:.4f}"])
        clean = (clean and len(fills) >= 3 and not deskew.drops and deskew.misaligned == 0
                 and int(excess.max()) <= 32 and not any(deskew.fill_over) and lane_errors == 0
                 and abs(throughput - 4.8) < 0.01)
        report.say(f"  {name} done")
    header = ["case", "skew (symbols)", "aligned", "markers", "fill at marker, max per lane",
              "fill - lead", "max", "to 500", "max fill", "drops", "misaligned", "sym err",
              "symbols/cycle"]
    report.table(header, rows)
    report.say(f"Jitter {QUIET_JITTER:.2f} UI pp. A lane's lead is the largest skew less its own skew. Fills are counted in slots "
               "when the lanes present the marker. 'max fill' is the largest fill in any aligned "
               "cycle. Symbols per cycle count every valid output symbol from the first aligned "
               "output to the end of the run.")
    report.check("deskew fill within lead + 32, no drop or misaligned slot, 4.8 symbols a cycle",
                 clean)


def study_lead(report, quick):
    report.say("== Lead beyond the accepted skew ==")
    cycles = 5000 if quick else 8000
    rows = []
    clean = True
    for index, lead in enumerate([0, 464, 465, 472, 480, 490, 500, 505, 511, 600]):
        for ssc_khz, ppm in ((30, -300), (33, 300)):
            skews = [0, lead, 0, 0]
            config = line.LineConfig(ssc_khz, ppm, QUIET_JITTER, line.SSC_DEPTH, 1900 + index)
            lanes, deskew = top.run_top(config, DEFAULT_GAINS, cycles, skews, seed=1900 + index, release=RELEASE)
            aligned = deskew.align_starts > 0
            flagged = [lane for lane, flag in enumerate(deskew.deskew_overflow) if flag]
            counted = f"{min(deskew.leads)}..{max(deskew.leads)}" if deskew.leads else "-"
            safe = deskew.misaligned == 0 and not deskew.drops
            if lead <= top.SKEW_LIMIT:
                passed = safe and aligned and not flagged
            elif lead > top.LEAD_LIMIT + 2 * top.EB_SPREAD:
                passed = safe and not aligned and deskew.valid_symbols == 0 and bool(flagged)
            else:
                passed = safe and (aligned or (deskew.valid_symbols == 0 and bool(flagged)))
            clean = clean and passed
            rows.append([f"{ssc_khz} kHz SSC {ppm:+d} ppm", lead, counted, "yes" if aligned else "no",
                         len(deskew.refusals), " ".join(str(lane) for lane in flagged) or "-", deskew.valid_symbols,
                         deskew.misaligned, len(deskew.drops), "pass" if passed else "FAIL"])
        report.say(f"  lead {lead} done")
    report.table(["line", "lead at the inputs", "lead counted", "aligned", "refusals", "deskew_overflow",
                  "valid symbols", "misaligned", "drops", "result"], rows)
    paired = " decided while every lane is paired" if RELEASE != "1.2" else ""
    report.say(f"Lanes 0, 2 and 3 have no skew and lane 1 the given one, so lanes 0, 2 and 3 lead. The lead is counted "
               f"after the elastic buffers at every try, and a count above {top.LEAD_LIMIT} is refused once for each "
               f"marker{paired}. A lead up to {top.SKEW_LIMIT} must align, one above "
               f"{top.LEAD_LIMIT + 2 * top.EB_SPREAD} must never align, and every run must be free of misaligned slots and drops. {cycles} cycles per run.")
    report.check(f"every lead up to {top.SKEW_LIMIT} aligns, every lead above {top.LEAD_LIMIT + 2 * top.EB_SPREAD} is "
                 f"refused with the status and no output", clean)


RESTART_LOSSES = [200, 255, 256, 300, 10000]


def study_restart(report, quick):
    report.say(f"== Idle restart status with {DEFAULT_GAINS} ==")
    ssc_khz, ppm = ACQUIRE_LINES[1]
    first = SETTLE_CYCLES
    rows = []
    clean = True
    for index, length in enumerate(RESTART_LOSSES):
        returned = first + length
        lane = make_lane(ssc_khz, ppm, ACQUIRE_JITTER, 2300 + index, returned + LOSS_WATCH)
        lane.samples[first * line.SAMPLES_PER_CYCLE:returned * line.SAMPLES_PER_CYCLE] = 0
        model = top.LaneModel(lane, DEFAULT_GAINS)

        # find the run of words without transitions and the words that restart the loop
        quiet = ~model.counts.any(axis=1)
        idle_first = first if quiet[first] else first + 1
        back = idle_first + int(np.argmin(quiet[idle_first:]))
        idle_words = back - idle_first
        restarts = np.nonzero(model.loop.idle_restart)[0]
        status = model.idle_restart()
        if idle_words >= loop.IDLE_RESTART:
            expected = list(range(idle_first + loop.IDLE_RESTART, back + 1))
        else:
            expected = []
        passed = status == bool(expected) and list(restarts) == expected
        clean = clean and passed
        rows.append([length, idle_words, "yes" if status else "no",
                     restarts[0] - idle_first + 1 if status else "-",
                     restarts[0] if status else "-", len(restarts),
                     restarts[-1] - back if status else "-", "pass" if passed else "FAIL"])
    report.table(["loss (cycles)", "words without transitions", "idle_restart", "first set, word of the loss",
                  "first set, cycle", "words set", "last set, from the return", "result"], rows)
    report.say(f"{ssc_khz} kHz SSC {ppm:+d} ppm at {ACQUIRE_JITTER:.2f} UI pp, the samples at 0 from cycle {first}. "
               f"Words of the loss count from the first word without transitions, and the return is the first "
               f"word with transitions again.")
    report.check(f"idle_restart set only after {loop.IDLE_RESTART} words without transitions, in every further "
                 f"word up to the return", clean)


# sequence-number pairing in the alignment search

SEQUENCE_LINE = (30, -300)
SEQUENCE_SEED = 900
SEQUENCE_CYCLES = 7000
SEQUENCE_SKEWS = [("0 100 50 20", [0, 100, 50, 20]),
                  ("leading lane 464 ahead", [0, 464, 414, 384]),
                  ("lagging lane 464 behind", [0, 464, 50, 20])]
SEQUENCE_VALUES = [("one below", -1), ("one above", 1), ("two above", 2), ("far", 128)]
SEQUENCE_MARKERS = [1, 2, 3]
REFERENCE_RELEASE = "1.2"

# the specification's bound from reset, and up to three marker intervals more after a corrupted marker
# (two for any value but the number of the marker two later), each interval as written lengthened by up
# to 4 skip symbols that the lane's elastic buffer adds
ACQUISITION_BOUND = 3600
INTERVAL_SYMBOLS = 512 + 4
CORRUPTED_BOUND = 4900
TWO_LATER = 2

# the seven patterns of review rows 25 and 26: lane, marker of the search, value, search start
SEQUENCE_PATTERNS = [(1, 1, "one above", ("before", 0)),
                     (1, 2, "one above", ("after", 0)),
                     (1, 1, "one above", ("after", 3)),
                     (1, 2, "one above", ("after", 3)),
                     (1, 2, "one above", ("after", 2)),
                     (0, 1, "one below", ("after", 0)),
                     (0, 1, "one below", ("before", 3))]


def search_starts(lanes, cycles):
    """The marker writes of the first marker of lane 0 after every lane has locked, by lane."""
    locked = next(cycle for cycle in range(cycles) if all(lane.locks[cycle] for lane in lanes))
    writes = [[cycle for cycle in range(cycles) if any(symbol.marker for symbol in lane.outputs[cycle])]
              for lane in lanes]
    first = next(cycle for cycle in writes[0] if cycle > locked)
    return [next(cycle for cycle in lane_writes if cycle >= first) for lane_writes in writes]


def enable_cycle(group, start):
    """Cycle of ALIGN_CONTROL.enable that starts the search just before or after a lane's marker."""
    side, lane = start
    return group[lane] - 1 if side == "before" else group[lane]


def start_name(start):
    return f"{start[0]} lane {start[1]}"


def sequence_run(lanes, release, enable, corruption=None):
    """One deskew run and the figures that the study reports."""
    deskew = top.run_deskew(lanes, SEQUENCE_CYCLES, release, corruption, enable)
    correct = next((entry for entry in deskew.entries if entry["correct"] and entry["output"] is not None), None)
    return {"deskew": deskew,
            "wrong": deskew.wrong_symbols,
            "overflow": [index for index, flag in enumerate(deskew.deskew_overflow) if flag],
            "aligned": correct["output"] if correct else None,
            "sequence": correct["sequence"] if correct else None,
            "markers": correct["markers"] if correct else None,
            "where": {None: "-", top.SEARCH: "SEARCH", top.ALIGNED: "ALIGNED", top.IDLE: "IDLE"}[deskew.corrupted_state],
            "bad": deskew.bad_intervals,
            "drops": len(deskew.drops),
            "passed": len(deskew.passed_over)}


def compare(run, base):
    """Delay in cycles and in markers against the run without the corruption."""
    if run["aligned"] is None or base["aligned"] is None:
        return None, None
    return run["aligned"] - base["aligned"], (run["sequence"] - base["sequence"]) % 256


def judge(run, base, skews, offset):
    """Failures of one run of the release under check against the release 1.3 guarantee."""
    faults = []
    allowed = 3 if offset == TWO_LATER else 2
    delay, markers = compare(run, base)
    lead = max(skews) - min(skews)
    if run["wrong"]:
        faults.append(f"{run['wrong']} symbols of a wrong interval")
    if run["overflow"] and lead <= top.SKEW_LIMIT:
        faults.append(f"deskew_overflow on lanes {run['overflow']} within {top.SKEW_LIMIT}")
    if run["drops"]:
        faults.append(f"{run['drops']} drops")
    if delay is None:
        faults.append("never aligned")
    else:
        if markers > allowed:
            faults.append(f"aligned {markers} markers later")
        if run["aligned"] > CORRUPTED_BOUND:
            faults.append(f"aligned at {run['aligned']}, beyond {CORRUPTED_BOUND}")
    return faults


def fault_text(run, skews):
    """What the reference release does wrong in one run, for the tables."""
    lead = max(skews) - min(skews)
    parts = []
    if run["wrong"]:
        parts.append("one interval off")
    if run["overflow"] and lead <= top.SKEW_LIMIT:
        parts.append("overflow within skew")
    return ", ".join(parts) or "none"


def lanes_text(lanes):
    return " ".join(str(lane) for lane in lanes) or "-"


def study_sequence(report, quick):
    report.say(f"== Sequence-number pairing: release {RELEASE} against release {REFERENCE_RELEASE} ==")
    ssc_khz, ppm = SEQUENCE_LINE
    config = line.LineConfig(ssc_khz, ppm, QUIET_JITTER, line.SSC_DEPTH, SEQUENCE_SEED)
    releases = [REFERENCE_RELEASE] + ([RELEASE] if RELEASE != REFERENCE_RELEASE else [])
    values = dict(SEQUENCE_VALUES)
    two_frames = cycles_of(2 * INTERVAL_SYMBOLS)
    three_frames = cycles_of(3 * INTERVAL_SYMBOLS)

    # compute the lanes once for each skew set, since a corruption only changes what the deskew is given
    built = {}
    for name, skews in SEQUENCE_SKEWS:
        lanes = top.build_lanes(config, DEFAULT_GAINS, SEQUENCE_CYCLES, skews, seed=SEQUENCE_SEED)
        built[name] = (skews, lanes, search_starts(lanes, SEQUENCE_CYCLES))
        report.say(f"  lanes at skews {' '.join(str(s) for s in skews)} built, first marker group at "
                   f"cycles {' '.join(str(c) for c in built[name][2])}")

    # run the seven patterns at skews 0 100 50 20
    skews, lanes, group = built[SEQUENCE_SKEWS[0][0]]
    rows = []
    reference_faults = True
    patterns_clean = True
    for number, (lane, marker, value, start) in enumerate(SEQUENCE_PATTERNS, 1):
        enable = enable_cycle(group, start)
        row = [number, lane, marker, value, start_name(start)]
        for release in releases:
            base = sequence_run(lanes, release, enable)
            run = sequence_run(lanes, release, enable, (lane, marker, values[value]))
            delay, _ = compare(run, base)
            row += [run["where"], run["wrong"], lanes_text(run["overflow"]), run["aligned"] or "-",
                    delay if delay is not None else "-"]
            if release == REFERENCE_RELEASE:
                reference_faults = reference_faults and fault_text(run, skews) != "none"
                row.append(fault_text(run, skews))
            if release == RELEASE:
                faults = judge(run, base, skews, values[value])
                patterns_clean = patterns_clean and not faults
                row.append("; ".join(faults) or "pass")
        rows.append(row)
    report.say("  seven patterns done")
    header = ["#", "lane", "marker", "value", "search starts"]
    for release in releases:
        header += [f"{release} state", f"{release} wrong", f"{release} overflow", f"{release} aligned",
                   f"{release} delay"]
        if release == REFERENCE_RELEASE:
            header.append(f"{release} fault")
        if release == RELEASE:
            header.append(f"{release} check")
    report.table(header, rows)
    report.say(f"Skews {' '.join(str(s) for s in skews)} symbols on lanes 0 to 3, {ssc_khz} kHz SSC {ppm:+d} ppm at "
               f"{QUIET_JITTER:.2f} UI pp. 'marker' counts the corrupted lane's markers recorded in the search, "
               f"'state' is where that marker was written. The search starts when ALIGN_CONTROL.enable is set just "
               f"before or after the given lane writes lane 0's first marker after every lane has locked. 'wrong' "
               f"counts valid symbols of a wrong interval, 'aligned' is the first output of an alignment with every "
               f"lane at the same marker, and 'delay' compares it with the same run without the corruption.")
    report.check(f"release {REFERENCE_RELEASE} shows the fault in each of the seven patterns", reference_faults)
    report.check(f"release {RELEASE} gives no wrong symbol and no deskew_overflow in the seven patterns",
                 patterns_clean)

    # sweep every lane, marker, value, skew set and search start
    summary = {}
    worst = {"delay": None, "markers": 0, "case": "-"}
    worst_two_later = {"delay": None, "markers": 0, "case": "-"}
    failures = []
    records = []
    for name, (skews, lanes, group) in built.items():
        order = sorted(range(len(lanes)), key=lambda index: group[index])
        starts = [("before", order[0])] + [("after", lane) for lane in order[:3]]
        for start in starts:
            enable = enable_cycle(group, start)
            bases = {release: sequence_run(lanes, release, enable) for release in releases}
            for lane in range(len(lanes)):
                for marker in SEQUENCE_MARKERS:
                    for value, offset in SEQUENCE_VALUES:
                        runs = {release: sequence_run(lanes, release, enable, (lane, marker, offset))
                                for release in releases}
                        entry = summary.setdefault((name, value), {
                            "cases": 0, "search": 0, "off": {r: 0 for r in releases},
                            "wrong": {r: 0 for r in releases}, "overflow": {r: 0 for r in releases},
                            "delay": None})
                        entry["cases"] += 1
                        entry["search"] += runs[RELEASE]["where"] == "SEARCH"
                        for release in releases:
                            run = runs[release]
                            entry["off"][release] += run["wrong"] > 0
                            entry["wrong"][release] = max(entry["wrong"][release], run["wrong"])
                            entry["overflow"][release] += bool(run["overflow"])
                        delay, markers = compare(runs[RELEASE], bases[RELEASE])
                        if delay is not None:
                            entry["delay"] = delay if entry["delay"] is None else max(entry["delay"], delay)
                            if offset == TWO_LATER:
                                if worst_two_later["delay"] is None or delay > worst_two_later["delay"]:
                                    worst_two_later = {"delay": delay, "markers": markers,
                                                       "case": f"{name}, lane {lane}, marker {marker}, {value}, "
                                                               f"{start_name(start)}"}
                            elif worst["delay"] is None or delay > worst["delay"]:
                                worst = {"delay": delay, "markers": markers,
                                         "case": f"{name}, lane {lane}, marker {marker}, {value}, "
                                                 f"{start_name(start)}"}
                        faults = judge(runs[RELEASE], bases[RELEASE], skews, offset)
                        if faults:
                            failures.append(f"{name}, lane {lane}, marker {marker}, {value}, "
                                            f"{start_name(start)}: {'; '.join(faults)}")
                        records.append([name, start_name(start), lane, marker, value, runs[RELEASE]["where"]] +
                                       [item for release in releases for item in
                                        (runs[release]["wrong"], lanes_text(runs[release]["overflow"]),
                                         runs[release]["aligned"], compare(runs[release], bases[release])[0])])
        report.say(f"  sweep at {name} done")
    rows = []
    for (name, value), entry in summary.items():
        rows.append([name, value, entry["cases"], entry["search"]] +
                    [item for release in releases for item in
                     (entry["off"][release], entry["wrong"][release], entry["overflow"][release])] +
                    [entry["delay"] if entry["delay"] is not None else "-"])
    header = ["skews", "value", "cases", "in SEARCH"]
    for release in releases:
        header += [f"{release} off", f"{release} most wrong", f"{release} overflow"]
    header += [f"{RELEASE} largest delay"]
    report.table(header, rows)
    report.say(f"Each row is every lane as the corrupted lane, its first, second and third marker of the search, and "
               f"four search starts (before the first lane writes lane 0's marker, and after each of the first "
               f"three). 'in SEARCH' counts the cases whose corrupted marker was written before release {RELEASE} "
               f"aligned, the others fell in the first aligned interval. 'off' counts runs that gave symbols of a "
               f"wrong interval and 'overflow' runs that set deskew_overflow, with every lead within "
               f"{top.SKEW_LIMIT} symbols.")
    with open(os.path.join(os.path.dirname(report.path), "sequence_sweep.csv"), "w") as handle:
        header = ["skews", "search starts", "lane", "marker", "value", "state"]
        for release in releases:
            header += [f"{release} wrong", f"{release} overflow", f"{release} aligned", f"{release} delay"]
        handle.write(",".join(header) + "\n")
        for record in records:
            handle.write(",".join("-" if item is None else str(item) for item in record) + "\n")
    for failure in failures[:10]:
        report.say(f"  {failure}")
    if len(failures) > 10:
        report.say(f"  and {len(failures) - 10} more")
    report.check(f"release {RELEASE}: no wrong symbol, no deskew_overflow within {top.SKEW_LIMIT}, aligned at most "
                 f"two markers later (three for two above) and within {CORRUPTED_BOUND} cycles, in all "
                 f"{len(records)} sweep cases",
                 not failures, f"({len(failures)} failed)")
    report.say(f"Largest delay {worst['delay']} cycles ({worst['markers']} markers later), at {worst['case']}.")
    report.check(f"largest delay within two marker intervals ({two_frames} cycles) for every value but two above",
                 worst["delay"] is not None and worst["delay"] <= two_frames, f"({worst['delay']} cycles)")
    report.say(f"Largest delay for two above {worst_two_later['delay']} cycles ({worst_two_later['markers']} markers "
               f"later), at {worst_two_later['case']}.")
    report.check(f"largest delay within three marker intervals ({three_frames} cycles) for two above",
                 worst_two_later["delay"] is not None and worst_two_later["delay"] <= three_frames,
                 f"({worst_two_later['delay']} cycles)")

    # corrupt the marker after the one aligned on
    rows = []
    first_clean = True
    skews, lanes, group = built[SEQUENCE_SKEWS[0][0]]
    order = sorted(range(len(lanes)), key=lambda index: group[index])
    starts = [("before", order[0])] + [("after", lane) for lane in order[:3]]
    for lane in range(len(lanes)):
        for value, offset in SEQUENCE_VALUES:
            row = [lane, value]
            for release in releases:
                states, wrong, overflow, drops, bad, same = set(), 0, 0, 0, [], True
                for start in starts:
                    enable = enable_cycle(group, start)
                    base = sequence_run(lanes, release, enable)
                    marker = base["markers"][lane] + 1
                    run = sequence_run(lanes, release, enable, (lane, marker, offset))
                    states.add(run["where"])
                    wrong += run["wrong"]
                    overflow += bool(run["overflow"])
                    drops += run["drops"]
                    bad.append(run["bad"])
                    same = same and run["aligned"] == base["aligned"] and len(run["deskew"].entries) == 1
                    if release == RELEASE:
                        first_clean = (first_clean and run["where"] == "ALIGNED" and run["wrong"] == 0
                                       and not run["overflow"] and run["drops"] == 0 and run["bad"] >= 1
                                       and run["aligned"] == base["aligned"])
                row += [" ".join(sorted(states)), wrong, overflow, drops, f"{min(bad)}..{max(bad)}",
                        "yes" if same else "no"]
            rows.append(row)
    report.say("  first aligned interval done")
    header = ["lane", "value"]
    for release in releases:
        header += [f"{release} state", f"{release} wrong", f"{release} overflow", f"{release} drops",
                   f"{release} bad intervals", f"{release} same alignment"]
    report.table(header, rows)
    report.say(f"Skews {' '.join(str(s) for s in skews)}, the four search starts of the sweep. The corrupted marker is "
               f"the one after the marker aligned on, so it is checked in the first aligned interval. "
               f"'same alignment' is yes when the run aligns once, at the cycle of the run without the corruption.")
    report.check(f"release {RELEASE}: a corruption in the first aligned interval keeps the alignment and counts a "
                 f"bad interval", first_clean)


# latency and symbol check over several spread periods at a given core clock

LATENCY_LINES = [(300, 30), (300, 33), (-300, 30), (-300, 33)]
LATENCY_SKEWS = [37, 250, 0, 131]
LATENCY_SSC_PHASE = 0.3
LATENCY_SEED = 2500
LATENCY_PERIODS = 3.0
LATENCY_MARGIN = 500
LATENCY_SETTLE = 500
LATENCY_KICKS = 3
LATENCY_WATCH = 20
LOOP_BOUND = 6
FRAME_SKIPS = (1, 2, 3)
KICK_EDGES = 12
PERIOD_NS = line.CORE_PERIOD_NS
LATENCY_RUN_PERIODS = LATENCY_PERIODS
LATENCY_CORRUPT = None


def late_word(select, level):
    """48 samples with 12 edges in the late class of a select, as the RTL latency test sends them."""
    late = (select + 1) & 3
    word = np.zeros(line.SAMPLES_PER_CYCLE, dtype=np.int64)
    for k in range(line.SAMPLES_PER_CYCLE):
        if k % 4 == late:
            level ^= 1
        word[k] = level
    return word


def kick_latency(lane, result, start):
    """Loop latency in cycles from one word of late edges on the live line, or None.

    The word is placed where its step of the phase crosses a sample boundary, so that the new
    select must differ. Word w enters the input register at edge w, one edge after the sample
    pins, which is the cycle that the loop latency counts first.
    """
    fraction = result.phase[start:] & 0xFFFF
    step = (KICK_EDGES + result.error[start:]) << (16 - DEFAULT_GAINS.prop_shift)
    candidates = np.nonzero(fraction < step)[0]
    if not len(candidates):
        return None
    word = start + int(candidates[0])
    cycles = word + LATENCY_WATCH
    if cycles > lane.cycles:
        return None
    samples = lane.samples[:cycles * line.SAMPLES_PER_CYCLE].copy()
    first = word * line.SAMPLES_PER_CYCLE
    samples[first:first + line.SAMPLES_PER_CYCLE] = late_word(int(result.select[word]), int(samples[first - 1]))
    kicked = loop.run_loop(loop.class_counts(samples, cycles), DEFAULT_GAINS)
    moved = np.nonzero(kicked.select[word:] != result.select[word:cycles])[0]
    if not len(moved):
        return None
    return 1 + int(moved[0])


def pin_word(lane, tag):
    """Word that holds the centre of a symbol's last bit, jitter included, as the RTL test counts it."""
    last = 10 * tag + 9
    return int(np.floor((lane.edges[last] + lane.edges[last + 1]) / 2.0 / line.SAMPLES_PER_CYCLE))


def invert_bit(lane, cycle):
    """Invert the samples of the bit that holds the middle of a word, jitter included."""
    middle = cycle * line.SAMPLES_PER_CYCLE + line.SAMPLES_PER_CYCLE // 2
    bit = int(np.searchsorted(lane.edges, middle, side="right")) - 1
    first = int(np.ceil(lane.edges[bit]))
    last = int(np.ceil(lane.edges[bit + 1]))
    lane.samples[first:last] ^= 1
    return first, last


def latency_run(report, ppm, ssc_khz, index):
    """One line through four lanes and the deskew, with its figures."""
    period = ssc_period_cycles(ssc_khz, PERIOD_NS, exact=True)
    cycles = ACQUISITION_BOUND + int(np.ceil(LATENCY_RUN_PERIODS * period)) + LATENCY_MARGIN
    config = line.LineConfig(ssc_khz, ppm, SPEC_JITTER, line.SSC_DEPTH, LATENCY_SEED + index, PERIOD_NS)

    # build the lanes, one of them with a bit inverted when asked
    rng = np.random.default_rng(LATENCY_SEED + index)
    transmitter = line.Transmitter(config, cycles, len(LATENCY_SKEWS), LATENCY_SKEWS, rng, LATENCY_SSC_PHASE)
    lanes = []
    for number in range(len(LATENCY_SKEWS)):
        samples = line.Lane(transmitter, number, cycles, rng)
        if number == LATENCY_CORRUPT:
            first, last = invert_bit(samples, cycles // 2)
            report.say(f"  lane {number} samples {first} to {last - 1} (cycle {cycles // 2}) inverted, one bit of the line")
        model = top.LaneModel(samples, DEFAULT_GAINS)
        model.run()
        lanes.append(model)

    # cycle of each symbol's buffer read, which is its write into the deskew
    read_cycle = [dict() for _ in lanes]
    for number, lane in enumerate(lanes):
        for cycle, symbols in enumerate(lane.outputs):
            for symbol in symbols:
                if not symbol.skip:
                    read_cycle[number][id(symbol)] = cycle

    # deskew, checking every valid output symbol against the line
    deskew = top.Deskew(len(lanes), release=RELEASE)
    wrong = 0
    lost = 0
    checked = 0
    last_tag = [None] * len(lanes)
    pipeline, lane_part, buffer_time, deskew_time = [], [], [], []
    for cycle in range(cycles):
        out = deskew.cycle(cycle, [lane.outputs[cycle] for lane in lanes], [lane.locks[cycle] for lane in lanes])
        for number, (lane, slots) in enumerate(zip(lanes, out)):
            for symbol in slots:
                if symbol is None:
                    continue
                checked += 1
                sent = lane.lane
                if (symbol.error or symbol.tag < 0 or symbol.data != sent.data[symbol.tag]
                        or symbol.k != sent.kflag[symbol.tag]):
                    wrong += 1
                    continue
                if symbol.skip:
                    continue

                # symbols between two given ones may only be skip symbols that a buffer removed
                if last_tag[number] is not None:
                    gap = np.arange(last_tag[number] + 1, symbol.tag)
                    lost += int(np.count_nonzero(~np.isin(gap % line.INTERVAL, FRAME_SKIPS)))
                last_tag[number] = symbol.tag

                if deskew.first_output is None or cycle < deskew.first_output + LATENCY_SETTLE:
                    continue
                pin = pin_word(sent, symbol.tag) - 1
                read = read_cycle[number][id(symbol)]
                pipeline.append((cycle - pin) - (read - symbol.written) - (cycle - read))
                lane_part.append(symbol.written - pin)
                buffer_time.append(read - symbol.written)
                deskew_time.append(cycle - read)

    # loop latency from words of late edges, one an SSC period apart on every lane
    loops = []
    start = deskew.first_output if deskew.first_output is not None else SETTLE_CYCLES
    for lane in lanes:
        for kick in range(LATENCY_KICKS):
            loops.append(kick_latency(lane.lane, lane.loop, start + int(kick * period)))

    buffers = [lane.back.buffer for lane in lanes]
    aligned = cycles - deskew.first_output if deskew.first_output is not None else 0
    return {"period": period, "cycles": cycles, "first": deskew.first_output, "aligned": aligned,
            "periods": aligned / period, "checked": checked, "wrong": wrong + lost + deskew.wrong_symbols,
            "lost": lost, "misaligned": deskew.misaligned,
            "overflows": sum(buffer.overflows for buffer in buffers),
            "underflows": sum(buffer.underflows for buffer in buffers),
            "restarts": sum(buffer.starts for buffer in buffers) - len(buffers),
            "drops": len(deskew.drops), "starts": deskew.align_starts,
            "deskew_overflow": sum(deskew.deskew_overflow) + sum(deskew.fill_over),
            "loops": loops, "pipeline": pipeline, "lane_part": lane_part,
            "buffer_time": buffer_time, "deskew_time": deskew_time}


def span(values):
    return f"{min(values)}..{max(values)}" if values else "-"


def study_latency(report, quick):
    mhz = 1e3 / PERIOD_NS
    report.say(f"== Latency and symbols over {LATENCY_PERIODS:.0f} SSC periods, core_clk {PERIOD_NS:.3f} ns "
               f"({mhz:.2f} MHz), jitter {SPEC_JITTER:.2f} UI pp ==")
    rows = []
    clean = True
    covered = True
    loops_all, pipeline_all = [], []
    for index, (ppm, ssc_khz) in enumerate(LATENCY_LINES):
        run = latency_run(report, ppm, ssc_khz, index)
        loops = run["loops"]
        faults = (run["overflows"] + run["underflows"] + run["restarts"] + run["drops"]
                  + run["deskew_overflow"] + run["misaligned"])
        long_enough = run["periods"] >= LATENCY_PERIODS
        sound = bool(run["first"] is not None and run["wrong"] == 0 and faults == 0 and run["starts"] == 1
                     and run["pipeline"] and loops and None not in loops and max(loops) <= LOOP_BOUND
                     and max(run["pipeline"]) <= PIPELINE_BOUND)
        passed = long_enough and sound
        clean = clean and sound
        covered = covered and long_enough
        loops_all += [value for value in loops if value is not None]
        pipeline_all += run["pipeline"]
        loop_text = "lost" if None in loops or not loops else span(loops)
        rows.append([f"{ppm:+d}", ssc_khz, f"{run['period']:.1f}", run["cycles"],
                     run["first"] if run["first"] is not None else "-", run["aligned"], f"{run['periods']:.2f}",
                     run["checked"], run["wrong"], faults, loop_text, span(run["pipeline"]),
                     span(run["lane_part"]), span(run["buffer_time"]), span(run["deskew_time"]),
                     "pass" if passed else "FAIL"])
        report.say(f"  {ppm:+d} ppm, {ssc_khz} kHz: {run['period']:.1f} cycles a period, {run['periods']:.2f} periods "
                   f"aligned, {run['wrong']} wrong symbols, loop {loop_text}, pipeline {span(run['pipeline'])}")
    report.table(["ppm", "SSC kHz", "period", "cycles", "aligned at", "aligned", "periods", "symbols", "wrong",
                  "faults", "loop", "pipeline", "pin to EB", "EB res", "deskew res", "result"], rows)
    report.say(f"Skew {' '.join(str(s) for s in LATENCY_SKEWS)} symbols, SSC phase {LATENCY_SSC_PHASE} at the start. "
               f"'period' is the SSC period in cycles of {PERIOD_NS:.3f} ns. 'wrong' counts link symbols that differ "
               f"from the line, carry an error, leave a symbol out or come from a wrong interval, from the first "
               f"aligned output on. 'faults' adds buffer overflows, underflows and restarts, drops, deskew "
               f"overflows and misaligned slots. The loop latency is {LATENCY_KICKS} words of late edges a lane, "
               f"an SSC period apart. The pipeline latency is pin to link less the residence in the elastic buffer "
               f"and the deskew, counted as the model places them, after the first {LATENCY_SETTLE} aligned cycles.")
    report.check(f"at least {LATENCY_PERIODS:.0f} SSC periods aligned in every run", covered)
    report.check("no wrong symbol or buffer fault, loop and pipeline latency within their bounds in every run",
                 clean, f"(loop {span(loops_all)}, pipeline {span(pipeline_all)})")


def main():
    global SPEC_JITTER, RELEASE, PERIOD_NS, LATENCY_RUN_PERIODS, LATENCY_CORRUPT
    parser = argparse.ArgumentParser(description="Receive core model studies")
    parser.add_argument("--study", default="all",
                        choices=["all", "gains", "tracking", "jitter", "acquisition", "buffer",
                                 "deskew", "lead", "restart", "sequence", "latency"])
    parser.add_argument("--release", default=top.RELEASE, choices=top.RELEASES,
                        help="alignment rule of the deskew under check")
    parser.add_argument("--quick", action="store_true", help="fewer runs and cycles")
    parser.add_argument("--jitter", type=float, default=SPEC_JITTER,
                        help="edge jitter in UI pp for the tracking and gain runs (the buffer and deskew runs use 0.20)")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "build", "model"))
    parser.add_argument("--core-mhz", type=float,
                        help="core_clk of the latency and acquisition studies, which sets the SSC period in cycles "
                             "(default 7.5 ns)")
    parser.add_argument("--periods", type=float, default=LATENCY_PERIODS,
                        help="SSC periods that the latency study runs after the acquisition bound")
    parser.add_argument("--corrupt-lane", type=int, choices=range(4),
                        help="invert one bit of this lane's line in the middle of every latency run")
    args = parser.parse_args()
    latency_options = args.periods != LATENCY_PERIODS or args.corrupt_lane is not None
    if latency_options and args.study != "latency":
        parser.error("--periods and --corrupt-lane apply to --study latency alone")
    if args.core_mhz is not None and args.study not in ("latency", "acquisition"):
        parser.error("--core-mhz applies to --study latency and --study acquisition alone")
    SPEC_JITTER = args.jitter
    RELEASE = args.release
    if args.core_mhz is not None:
        PERIOD_NS = 1e3 / args.core_mhz
    LATENCY_RUN_PERIODS = args.periods
    LATENCY_CORRUPT = args.corrupt_lane

    os.makedirs(args.out, exist_ok=True)
    grade = f"_{args.core_mhz:g}mhz" if args.core_mhz is not None and args.study == "acquisition" else ""
    name = "results_quick.txt" if args.quick else f"results_{args.study}{grade}.txt"
    report = Report(os.path.join(args.out, name))
    studies = {"gains": study_gains, "tracking": study_tracking, "jitter": study_jitter,
               "acquisition": study_acquisition, "buffer": study_buffer, "deskew": study_deskew,
               "lead": study_lead, "restart": study_restart, "sequence": study_sequence,
               "latency": study_latency}

    # keep the sequence and latency studies out of all, since they have make targets of their own
    selected = ([name for name in studies if name not in ("sequence", "latency")] if args.study == "all"
                else [args.study])

    start = time.time()
    report.say(f"Deskew alignment rule of release {RELEASE}")
    check_batch(report)
    for study in selected:
        begin = time.time()
        studies[study](report, args.quick)
        report.say(f"({study}: {time.time() - begin:.0f} s)")
        report.say()
    report.say(f"{len(report.failures)} checks failed, total {time.time() - start:.0f} s")
    report.write()
    print(f"results in {report.path}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
