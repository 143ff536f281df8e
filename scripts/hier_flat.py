#!/usr/bin/env python3
# Hierarchical against flat timing of the lane boundary

import argparse
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing
from flat_timing import CORNERS, MODES, budget_groups, lane_ports, libraries, netlist, spef, write_groups

HERE = Path(__file__).resolve().parent
FIELDS = ("lane", "group", "bit", "check", "slack", "part", "from", "to")

# Lane view of each mode
# Each mode is timed with the views written from its own constraints, cdr_lane_CORNER.lib for the
# functional mode and cdr_lane_MODE_CORNER.lib for the others. --view MODE=NAME names another set.
VIEWS = {mode: "cdr_lane" if mode == "func" else f"cdr_lane_{mode}" for mode in MODES}


def view(folder, name, corner):
    return Path(folder) / f"{name}_{corner}.lib"


def hier_session(out, top, lane_view, mode, sdc, corner):
    """Time the top with the lane's view in a session of its own; returns its status and result lines."""
    stem = Path(out) / f"{mode}_{corner}_hier"
    Path(f"{stem}.pins").unlink(missing_ok=True)
    environment = os.environ | {
        "HIER_MODE": mode,
        "HIER_CORNER": corner,
        "HIER_SDC": str(Path(sdc).resolve()),
        "HIER_LIBS": " ".join(map(str, libraries(corner))),
        "HIER_VIEW": str(Path(lane_view).resolve()),
        "HIER_TOP_NETLIST": str(netlist(top).resolve()),
        "HIER_TOP_SPEF": str(spef(top, corner).resolve()),
        "HIER_GROUPS": str((Path(out) / f"groups_{mode}.tcl").resolve()),
        "HIER_REPORTS": str(stem.resolve()),
    }
    with open(f"{stem}.log", "w") as log:
        try:
            status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(HERE / "hier_timing.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = [line.rstrip() for line in open(f"{stem}.log") if line.startswith("hier: ")]
    if status != 0 and not any(" FAIL" in line for line in lines):
        lines.append(f"hier: FAIL: {mode} {corner}: the session ended with {status}; see {stem}.log")
    return status == 0, lines


def read_pins(path):
    """{(lane, bit, check): row} of one session's pin lines."""
    rows = {}
    for line in open(path):
        row = dict(zip(FIELDS, line.rstrip("\n").split("\t")))
        if len(row) != len(FIELDS):
            raise ValueError(f"{path}: unreadable line {line.strip()}")
        rows[(row["lane"], row["bit"], row["check"])] = row
    return rows


def worst(rows, group, check):
    """The row with the least slack of a group and check, or nothing."""
    timed = [row for row in rows.values() if row["group"] == group and row["check"] == check and row["slack"]]
    return min(timed, key=lambda row: float(row["slack"])) if timed else None


def number(value):
    return f"{float(value):8.3f}" if value not in (None, "") else f"{'-':>8}"


def pin_worst(flat, hier):
    """The largest difference on one pin and check, as (difference, lane, bit, check), or nothing."""
    found = [(float(hier[key]["slack"]) - float(row["slack"]), *key) for key, row in flat.items()
             if row["slack"] and hier.get(key, {}).get("slack")]
    return max(found, key=lambda item: abs(item[0])) if found else None


def compare(out, groups, mode, corner):
    """Table lines, failures and the largest single-pin difference of one mode and corner."""
    flat = read_pins(Path(out) / f"{mode}_{corner}_mean.pins")
    hier = read_pins(Path(out) / f"{mode}_{corner}_hier.pins")
    lines, failures = [], []
    for group in groups:
        if not group["bits"]:
            failures.append(f"{mode} {corner}: {group['name']}: the budget matches no lane port")
            continue

        # Tied pins have no line in the flat run
        if not any(row["group"] == group["name"] for row in flat.values()):
            lines.append((group, None))
            continue
        cells = []
        for check in ("setup", "hold"):
            flat_worst, hier_worst = worst(flat, group["name"], check), worst(hier, group["name"], check)
            if not flat_worst and not hier_worst:
                failures.append(f"{mode} {corner}: {group['name']} {check}: no path in either run")
                cells.append(None)
                continue
            if not flat_worst or not hier_worst:
                failures.append(f"{mode} {corner}: {group['name']} {check}: timed only in the "
                                + ("hierarchical" if hier_worst else "flat") + " run")
                cells.append(None)
                continue
            # The views' arcs are compared on the pin of the flat run's worst path
            key = (flat_worst["lane"], flat_worst["bit"], check)
            same = hier.get(key, {})
            cells.append((float(hier_worst["slack"]), float(flat_worst["slack"]), hier_worst, flat_worst,
                          same.get("part"), flat_worst["part"]))
        lines.append((group, cells))
    return lines, failures, pin_worst(flat, hier)


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = arguments.modes
    sdcs = dict(MODES)
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        sdcs[mode] = path
    names = dict(VIEWS)
    for entry in arguments.view:
        mode, _, name = entry.partition("=")
        if mode not in MODES or not name:
            print(f"hier: FAIL: --view {entry} names no mode of {', '.join(MODES)} and a view")
            return 1
        names[mode] = name
    views = {(mode, corner): view(arguments.views, names[mode], corner) for mode in modes for corner in arguments.corners}

    # Inputs
    missing = []
    for level, folder in (("lane", arguments.lane_dir), ("top", arguments.top_dir)):
        needed = [netlist(folder)] + [spef(folder, corner) for corner in arguments.corners]
        missing += [f"{level} {path}" for path in needed if not path.is_file()]
    missing += [f"lane view {path}" for path in views.values() if not path.is_file()]
    missing += [str(path) for corner in arguments.corners for path in libraries(corner) if not path.is_file()]
    missing += [f"{mode} SDC {sdcs.get(mode)}" for mode in modes if not sdcs.get(mode) or not Path(sdcs[mode]).is_file()]
    if not Path(arguments.budgets).is_file():
        missing.append(f"lane budgets {arguments.budgets}")
    for path in missing:
        print(f"hier: FAIL: no {path}")
    if missing:
        print("hier: FAIL: inputs missing, nothing was timed")
        return 1
    print(f"hier: lane from {arguments.lane_dir} and {arguments.views}, top from {arguments.top_dir}", flush=True)
    for mode in modes:
        print(f"hier: {mode} timed with {names[mode]}_CORNER.lib", flush=True)

    # Port groups of each mode
    groups = {}
    try:
        ports = lane_ports(netlist(arguments.lane_dir))
        for mode in modes:
            groups[mode], _ = budget_groups(arguments.budgets, ports, mode)
            write_groups(groups[mode], out / f"groups_{mode}.tcl")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"hier: FAIL: cannot read the lane's budgets: {error}")
        return 1

    # Sessions
    runs = [(mode, corner) for mode in modes for corner in arguments.corners]
    passed = True
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        for mode, corner in runs:
            futures.append(pool.submit(flat_timing.session, out, arguments.lane_dir, arguments.top_dir, mode, sdcs[mode],
                                       corner, "mean"))
            futures.append(pool.submit(hier_session, out, arguments.top_dir, views[(mode, corner)], mode, sdcs[mode], corner))
        for future in futures:
            ok, lines = future.result()
            print("\n".join(line for line in lines if ": pass: " not in line), flush=True)
            passed &= ok
    if not passed:
        print("hier: FAIL: a session stopped, so nothing is compared")
        return 1

    # Tables
    report = ["Lane boundary paths, hierarchical (lane view) against flat (lane netlist and SPEF), in ns",
              "Slack: worst over the four lanes and the group's pins. Diff: hierarchical less flat.",
              "Lane arc: the lane's part of the flat run's worst path, as the view's arc (hier) and as",
              "timed in the flat lane (flat), on the same lane and pin.",
              "Views: " + ", ".join(f"{mode} {names[mode]}_CORNER.lib" for mode in modes) + f" in {arguments.views}", ""]
    header = (f"{'mode':6} {'corner':6} {'group':16} {'setup hier':>10} {'flat':>8} {'diff':>8} {'hold hier':>10} {'flat':>8} "
              f"{'diff':>8}   {'setup arc':>9} {'flat':>8} {'diff':>8} {'hold arc':>9} {'flat':>8} {'diff':>8}  worst flat pins")
    report.append(header)
    failures = []
    summary = ["", "Largest difference of a group's worst slack and of one pin's slack, hierarchical less flat, in ns",
               f"{'mode':6} {'corner':6} {'group':>8}  {'group and check':24} {'flat worst':22} {'hier worst':22} "
               f"{'pin':>8}  pin and check"]
    for mode, corner in runs:
        try:
            lines, found, single = compare(out, groups[mode], mode, corner)
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        failures += found
        largest = None
        for group, cells in lines:
            text = f"{mode:6} {corner:6} {group['name']:16}"
            if cells is None:
                report.append(f"{text} tied at the top, no path")
                continue
            slack_text, arc_text, pins = "", "", []
            for check, cell in zip(("setup", "hold"), cells):
                if cell is None:
                    slack_text += f" {'-':>10} {'-':>8} {'-':>8}"
                    arc_text += f" {'-':>9} {'-':>8} {'-':>8}"
                    continue
                hier_slack, flat_slack, hier_row, flat_row, hier_part, flat_part = cell
                slack_text += f" {hier_slack:10.3f} {flat_slack:8.3f} {hier_slack - flat_slack:8.3f}"
                if largest is None or abs(hier_slack - flat_slack) > abs(largest[0]):
                    largest = (hier_slack - flat_slack, group["name"], check, f"{flat_row['lane']}/{flat_row['bit']}",
                               f"{hier_row['lane']}/{hier_row['bit']}")
                if arguments.within is not None and round(abs(hier_slack - flat_slack), 3) > arguments.within:
                    failures.append(f"{mode} {corner}: {group['name']} {check} differs by {hier_slack - flat_slack:+.3f} ns, "
                                    f"more than {arguments.within:.3f} ns")
                difference = float(hier_part) - float(flat_part) if hier_part and flat_part else None
                arc_text += f" {number(hier_part):>9} {number(flat_part)} {number(difference)}"
                pins.append(f"{flat_row['lane']}/{flat_row['bit']}")
            report.append(f"{text}{slack_text}  {arc_text}  {' '.join(pins)}")

        # Largest group and single-pin differences
        # A group's worst slack can lie on another pin in each run, so both pins are named.
        group_text = (f"{largest[0]:+8.3f}  {largest[1] + ' ' + largest[2]:24} {largest[3]:22} {largest[4]:22}"
                      if largest else f"{'-':>8}  {'':24} {'':22} {'':22}")
        pin_text = f"{single[0]:+8.3f}  {single[1]}/{single[2]} {single[3]}" if single else f"{'-':>8}"
        summary.append(f"{mode:6} {corner:6} {group_text} {pin_text}")
        print(f"hier: largest: {mode} {corner}: " + (f"group {largest[1]} {largest[2]} {largest[0]:+.3f} ns "
              f"(flat worst at {largest[3]}, hierarchical at {largest[4]})" if largest else "no group timed")
              + (f", pin {single[1]}/{single[2]} {single[3]} {single[0]:+.3f} ns" if single else ""), flush=True)
    report += summary
    (out / "hier_flat.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[6:]))
    for failure in failures:
        print(f"hier: FAIL: {failure}")
    print(f"hier: wrote {out / 'hier_flat.rpt'}")
    print("hier: FAIL" if failures else "hier: done")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-dir", required=True, help="the lane's sign-off folder")
    parser.add_argument("--top-dir", required=True, help="the top's sign-off folder")
    parser.add_argument("--views", required=True, help="the folder of the lane's timing views")
    parser.add_argument("--view", action="append", default=[], help="MODE=NAME, the mode's views NAME_CORNER.lib")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--modes", nargs="*", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="*", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--budgets", default="signoff/cdr_lane.toml", help="the lane's sign-off configuration")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--within", type=float, help="largest difference of a group's worst slack, in ns")
    sys.exit(run(parser.parse_args()))
