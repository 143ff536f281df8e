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


def view(folder, corner):
    return Path(folder) / f"cdr_lane_{corner}.lib"


def hier_session(out, top, views, mode, sdc, corner):
    """Time the top with the lane's view in a session of its own; returns its status and result lines."""
    stem = Path(out) / f"{mode}_{corner}_hier"
    Path(f"{stem}.pins").unlink(missing_ok=True)
    environment = os.environ | {
        "HIER_MODE": mode,
        "HIER_CORNER": corner,
        "HIER_SDC": str(Path(sdc).resolve()),
        "HIER_LIBS": " ".join(map(str, libraries(corner))),
        "HIER_VIEW": str(view(views, corner).resolve()),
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


def compare(out, groups, mode, corner):
    """Table lines and failures of one mode and corner."""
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
    return lines, failures


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = arguments.modes
    sdcs = dict(MODES)
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        sdcs[mode] = path

    # Inputs
    missing = []
    for level, folder in (("lane", arguments.lane_dir), ("top", arguments.top_dir)):
        needed = [netlist(folder)] + [spef(folder, corner) for corner in arguments.corners]
        missing += [f"{level} {path}" for path in needed if not path.is_file()]
    missing += [f"lane view {view(arguments.views, corner)}" for corner in arguments.corners
                if not view(arguments.views, corner).is_file()]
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
            futures.append(pool.submit(hier_session, out, arguments.top_dir, arguments.views, mode, sdcs[mode], corner))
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
              "timed in the flat lane (flat), on the same lane and pin.", ""]
    header = (f"{'mode':6} {'corner':6} {'group':16} {'setup hier':>10} {'flat':>8} {'diff':>8} {'hold hier':>10} {'flat':>8} "
              f"{'diff':>8}   {'setup arc':>9} {'flat':>8} {'diff':>8} {'hold arc':>9} {'flat':>8} {'diff':>8}  worst flat pins")
    report.append(header)
    failures = []
    for mode, corner in runs:
        try:
            lines, found = compare(out, groups[mode], mode, corner)
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        failures += found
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
                hier_slack, flat_slack, _, flat_row, hier_part, flat_part = cell
                slack_text += f" {hier_slack:10.3f} {flat_slack:8.3f} {hier_slack - flat_slack:8.3f}"
                if arguments.within is not None and round(abs(hier_slack - flat_slack), 3) > arguments.within:
                    failures.append(f"{mode} {corner}: {group['name']} {check} differs by {hier_slack - flat_slack:+.3f} ns, "
                                    f"more than {arguments.within:.3f} ns")
                difference = float(hier_part) - float(flat_part) if hier_part and flat_part else None
                arc_text += f" {number(hier_part):>9} {number(flat_part)} {number(difference)}"
                pins.append(f"{flat_row['lane']}/{flat_row['bit']}")
            report.append(f"{text}{slack_text}  {arc_text}  {' '.join(pins)}")
    (out / "hier_flat.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[5:]))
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
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--modes", nargs="*", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="*", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--budgets", default="signoff/cdr_lane.toml", help="the lane's sign-off configuration")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--within", type=float, help="largest difference of a group's worst slack, in ns")
    sys.exit(run(parser.parse_args()))
