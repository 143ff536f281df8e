#!/usr/bin/env python3
# Judge of the 150 MHz line runs

import argparse
import re
import sys

LOOP_BOUND = 6
PIPELINE_BOUND = 16
CLOCK_TOLERANCE_NS = 0.001
PERIOD_TOLERANCE = 0.5

PATTERNS = {
    "line": r"^grade150: (\S+), (-?\d+) ppm, (\d+(?:\.\d+)?) kHz, core_clk (\d+(?:\.\d+)?) MHz",
    "exit": r"^grade150: simulator exit (\d+)",
    "clock": r"^LATENCY core_clk ([\d.]+) ns, SSC period ([\d.]+) cycles",
    "cycles": r"^LATENCY cycles (\d+) aligned of (\d+) run",
    "symbols": r"^LATENCY symbols checked (\d+), symbol errors (\d+)",
    "buffers": r"^LATENCY elastic buffer overflows (\d+), underflows (\d+), deskew overflows (\d+)",
    "loop": r"^LATENCY loop (-?\d+) \(min (-?\d+), max (-?\d+)",
    "pipeline": r"^LATENCY pipeline (-?\d+) \(min (-?\d+), max (-?\d+) over (\d+) symbols",
    "verdict": r"^LATENCY (PASS|FAIL)",
}


def read_log(path):
    """First match of every pattern in a log, and every verdict."""
    found = {}
    verdicts = []
    with open(path, errors="replace") as handle:
        for text in handle:
            for name, pattern in PATTERNS.items():
                match = re.match(pattern, text)
                if not match:
                    continue
                if name == "verdict":
                    verdicts.append(match.group(1))
                found.setdefault(name, match.groups())
    return found, verdicts


def judge(path, mhz, periods_required):
    """Row of the table and the reasons for a refusal."""
    found, verdicts = read_log(path)
    missing = [name for name in PATTERNS if name not in found]
    if missing:
        return None, [f"no {', '.join(missing)} line in {path}"]

    # settings of the run and what they imply
    run, ppm, khz, run_mhz = found["line"]
    period_ns = 1e3 / mhz
    expected_period = 1e6 / (float(khz) * period_ns)
    clock_ns, period_cycles = (float(value) for value in found["clock"])
    aligned, window = (int(value) for value in found["cycles"])
    covered = aligned / expected_period
    checked, errors = (int(value) for value in found["symbols"])
    overflows, underflows, deskew = (int(value) for value in found["buffers"])
    loop_max = int(found["loop"][2])
    pipeline_min, pipeline_max = int(found["pipeline"][1]), int(found["pipeline"][2])

    reasons = []
    if float(run_mhz) != mhz:
        reasons.append(f"run for {run_mhz} MHz, {mhz:g} MHz expected")
    if abs(clock_ns - period_ns) > CLOCK_TOLERANCE_NS:
        reasons.append(f"core_clk {clock_ns:.3f} ns, {period_ns:.3f} ns expected")
    if abs(period_cycles - expected_period) > PERIOD_TOLERANCE:
        reasons.append(f"SSC period {period_cycles:.1f} cycles, {expected_period:.1f} expected")
    if covered < periods_required:
        reasons.append(f"periods covered {covered:.2f}, at least {periods_required:g} required")
    if errors != 0:
        reasons.append(f"symbol errors {errors}")
    if overflows + underflows + deskew != 0:
        reasons.append(f"elastic buffer overflows {overflows}, underflows {underflows}, deskew overflows {deskew}")
    if not 0 <= loop_max <= LOOP_BOUND:
        reasons.append(f"loop latency {loop_max}, bound {LOOP_BOUND}")
    if not 0 <= pipeline_min <= pipeline_max <= PIPELINE_BOUND:
        reasons.append(f"pipeline latency {pipeline_min} to {pipeline_max}, bound {PIPELINE_BOUND}")
    if verdicts != ["PASS"]:
        reasons.append(f"test verdict {' '.join(verdicts)}")
    if int(found["exit"][0]) != 0:
        reasons.append(f"simulator exit {found['exit'][0]}")

    row = [run, f"{int(ppm):+d}", khz, f"{expected_period:.1f}", window, aligned, f"{covered:.2f}", checked, errors,
           overflows + underflows + deskew, loop_max, f"{pipeline_min} to {pipeline_max}",
           "pass" if not reasons else "FAIL"]
    return row, reasons


def main():
    parser = argparse.ArgumentParser(description="Judge latency test logs of a core_clk grade")
    parser.add_argument("--mhz", type=float, default=150.0, help="core_clk of the grade")
    parser.add_argument("--periods", type=float, default=3.0, help="SSC periods that every run must cover")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    # judge every log
    rows = []
    failed = 0
    for path in args.logs:
        row, reasons = judge(path, args.mhz, args.periods)
        if row:
            rows.append(row)
        name = row[0] if row else path
        if reasons:
            failed += 1
            print(f"grade150: {name} FAIL: {'; '.join(reasons)}")
        else:
            print(f"grade150: {name} pass")

    # print the table
    header = ["run", "ppm", "SSC kHz", "period", "cycles", "aligned", "periods", "symbols", "errors",
              "buffer faults", "loop", "pipeline", "result"]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(line, widths)))
    print(f"grade150: {len(args.logs) - failed} of {len(args.logs)} runs passed at {args.mhz:g} MHz")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
