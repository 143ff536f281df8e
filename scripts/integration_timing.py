#!/usr/bin/env python3
# Timing figures of the integration notes

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = (("slow", "slow, 1.08 V, 125 C"), ("typ", "typ, 1.20 V, 25 C"), ("fast", "fast, 1.32 V, -40 C"))
CLOCKS = ("core_clk", "ring_clk")
SLOW_EDGE = 0.17


def fail(message):
    print(f"integration: FAIL: {message}")
    sys.exit(1)


def md5(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


# Check that a layout is the one that its sign-off report judged
def check_signed(definition, report):
    if not Path(definition).is_file() or not Path(report).is_file():
        fail(f"cannot read {definition} or {report}")
    digest = hashlib.sha256(Path(definition).read_bytes()).hexdigest()
    if not re.search(rf'"[^"]*/final\.def": "{digest}"', Path(report).read_text()):
        fail(f"{definition} is not the layout signed off in {report}")
    print(f"integration: {definition} signed off in {report}")


# Read the flat timing logs
# Each log must have passed and be newer than both sign-off reports, because the flat run reads the
# sign-off folders and an older log measured an earlier layout.
def read_log(folder, run, reports):
    path = Path(folder) / f"{run}.log"
    if not path.is_file():
        fail(f"no flat timing log {path}, run make flat-timing")
    for report in reports:
        if path.stat().st_mtime <= Path(report).stat().st_mtime:
            fail(f"{path} is older than {report}, run make flat-timing")
    text = path.read_text()
    mode, corner, variant = run.split("_")
    if not re.search(rf"^flat: {mode} {corner} {variant} PASS$", text, re.M):
        fail(f"{path} did not pass")
    return path, text


def figure(path, text, pattern, what, count=1):
    found = re.findall(pattern, text, re.M)
    if len(found) != count:
        fail(f"{path}: {len(found)} {what} lines, expected {count}")
    return found


# Read the clock tree paths of one model
# Returns {clock: {"min"|"max": {"rise"|"fall": [values]}}} and the transition index of each table.
def read_model(path):
    text = Path(path).read_text()
    templates = dict(re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text))
    trees = {}
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            fail(f"{path}: no pin {clock}")
        end = text.find("\n    pin(", start + 1)
        block = text[start:end if end > 0 else len(text)]
        trees[clock] = {}
        for side, rise_template, rise, fall_template, fall in re.findall(
                r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\);\s*\}\s*"
                r"cell_fall\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\);", block):
            for template in (rise_template, fall_template):
                if template not in templates:
                    fail(f"{path}: {clock} clock tree path uses the unknown table {template}")
            index = [float(value) for value in templates[rise_template].split(",")]
            trees[clock][side] = {"index": index, "rise": [float(value) for value in rise.split(",")],
                                  "fall": [float(value) for value in fall.split(",")]}
        for side in ("min", "max"):
            if side not in trees[clock]:
                fail(f"{path}: {clock} has no {side}_clock_tree_path")
            if trees[clock][side]["index"][0] != 0.0:
                fail(f"{path}: the {clock} table starts at a transition of {trees[clock][side]['index'][0]} ns, not 0")
    return trees


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' timing tables from the release layouts")
    parser.add_argument("--flat", required=True, help="folder of the flat timing logs")
    parser.add_argument("--corner", required=True, help="the top's corner folder: layout.md5 and views/")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--clocks-out", required=True)
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--lane-name", help="how the text names the lane's DEF")
    parser.add_argument("--top-name", help="how the text names the top's DEF")
    args = parser.parse_args()

    # Check the layouts
    check_signed(args.lane_def, args.lane_report)
    check_signed(args.top_def, args.top_report)
    lane_md5, top_md5 = md5(args.lane_def), md5(args.top_def)

    # Read the flat timing from the pin and from the mean arrival
    reports = (args.lane_report, args.top_report)
    logs = {run: read_log(args.flat, run, reports) for run in ("func_slow_pin", "func_fast_pin", "func_slow_mean", "func_fast_mean")}
    mean = {}
    for corner in ("slow", "fast"):
        path, text = logs[f"func_{corner}_mean"]
        mean[corner] = float(figure(path, text, rf"^flat: note: func {corner} mean: core_clk mean insertion delay ([0-9.]+) ns$",
                                    "mean insertion delay")[0])
    path, text = logs["func_slow_pin"]
    samples = figure(path, text, r"^flat: pass: func slow pin: sample_l(\d) setup (-?[0-9.]+) ns, (\S+) to (\S+)$", "sample setup", 4)
    sample_setup = min(samples, key=lambda row: float(row[1]))
    link_setup = figure(path, text, r"^flat: pass: func slow pin: link setup (-?[0-9.]+) ns, (\S+) to (\S+)$", "link setup")[0]
    path, text = logs["func_fast_pin"]
    holds = figure(path, text, r"^flat: note: func fast pin: sample_l(\d) hold (-?[0-9.]+) ns, (\S+) to (\S+), "
                   r"front end hold time needed ([0-9.]+) ns$", "sample hold", 4)
    sample_hold = min(holds, key=lambda row: float(row[1]))
    link_hold = figure(path, text, r"^flat: note: func fast pin: link hold (-?[0-9.]+) ns, (\S+) to (\S+)$", "link hold")[0]

    # Read the models
    # The corner folder's stamp must name the top's DEF, and every model must be newer than the stamp.
    stamp = Path(args.corner) / "layout.md5"
    if not stamp.is_file() or not re.search(rf"^{top_md5} ", stamp.read_text(), re.M):
        fail(f"the models in {args.corner} were not written from {args.top_def} (md5 {top_md5})")
    models = {}
    for corner, _ in CORNERS:
        model = Path(args.corner) / "views" / f"cdr_rx_{corner}.lib"
        if not model.is_file():
            fail(f"no model {model}, run make handoff-corner-views")
        if model.stat().st_mtime <= stamp.stat().st_mtime:
            fail(f"{model} is older than {stamp}")
        models[corner] = read_model(model)
        print(f"integration: read the clock tree paths of {model}")

    # Insertion delay for an ideal edge, and what a slow edge adds at the slow corner
    ranges = {corner: {clock: (min(models[corner][clock]["min"][edge][0] for edge in ("rise", "fall")),
                                max(models[corner][clock]["max"][edge][0] for edge in ("rise", "fall")))
                       for clock in CLOCKS} for corner, _ in CORNERS}
    slow_max = models["slow"]["core_clk"]["max"]
    position = min(range(len(slow_max["index"])), key=lambda index: abs(slow_max["index"][index] - SLOW_EDGE))
    edge = slow_max["index"][position]
    added = max(slow_max[side][position] - slow_max[side][0] for side in ("rise", "fall"))

    # Write the tables
    lane_name = args.lane_name or args.lane_def
    top_name = args.top_name or args.top_def
    source = (f"``{lane_name}`` (md5 ``{lane_md5}``) and ``{top_name}`` (md5 ``{top_md5}``), the layouts of commit "
              f"``{args.commit}``")
    clocks = [".. Generated by scripts/integration_timing.py (make integration-timing). Do not edit.", "",
              f".. list-table:: Insertion delay in the timing models of ``make handoff-corner-views`` on {source}",
              "   :header-rows: 1", "", "   * - Corner"]
    clocks += [f"     - ``{clock}`` (ns)" for clock in CLOCKS]
    for corner, name in CORNERS:
        clocks.append(f"   * - {name}")
        clocks += [f"     - {low:.2f} to {high:.2f}" for low, high in (ranges[corner][clock] for clock in CLOCKS)]
    clocks += ["", f"An edge of {edge:.2f} ns at the ``core_clk`` pin adds up to {added:.2f} ns to these paths at the slow corner.",
               f"Flat timing across both levels (``make flat-timing``) gives a mean insertion delay from the ``core_clk``",
               f"pin to every register, the lanes' included, of {mean['slow']:.3f} ns at the slow corner and {mean['fast']:.3f} ns",
               "at the fast one."]

    def row(what, corner, slack, start, end):
        return [f"   * - {what}", f"     - {corner}", f"     - {float(slack):+.3f}", f"     - ``{start}`` to ``{end}``"]

    pins = [".. Generated by scripts/integration_timing.py (make integration-timing). Do not edit.", "",
            f".. list-table:: Slack at the block's pins, timed from the ``core_clk`` pin by ``make flat-timing`` on {source}",
            "   :header-rows: 1", "", "   * - Paths", "     - Corner", "     - Slack (ns)", "     - Worst path"]
    pins += row("Sample inputs, setup", "slow", sample_setup[1], sample_setup[2], sample_setup[3])
    pins += row("Sample inputs, hold", "fast", sample_hold[1], sample_hold[2], sample_hold[3])
    pins += row("Link outputs, setup", "slow", *link_setup)
    pins += row("Link outputs, hold", "fast", *link_hold)
    needed = max(float(hold[4]) for hold in holds)
    if needed > 0:
        pins += ["", f"The front end must hold its samples {needed:.3f} ns after its ``core_clk`` edge at the pin."]
    else:
        pins += ["", "No sample input asks a hold time of the front end."]
    Path(args.clocks_out).write_text("\n".join(clocks) + "\n")
    Path(args.pins_out).write_text("\n".join(pins) + "\n")
    print(f"integration: core_clk {ranges['slow']['core_clk'][0]:.2f} to {ranges['slow']['core_clk'][1]:.2f} ns at the slow corner, "
          f"mean {mean['slow']:.3f} ns slow and {mean['fast']:.3f} ns fast")
    print(f"integration: samples setup {float(sample_setup[1]):+.3f} ns slow, hold {float(sample_hold[1]):+.3f} ns fast; "
          f"links setup {float(link_setup[0]):+.3f} ns slow, hold {float(link_hold[0]):+.3f} ns fast")
    print(f"integration: wrote {args.clocks_out} and {args.pins_out}")


if __name__ == "__main__":
    main()
