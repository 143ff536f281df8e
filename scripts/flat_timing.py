#!/usr/bin/env python3
# Flat timing over modes, corners and port references

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Corners
# The kit's fast SRAM view is at -55 C, not -40 C. The sign-off pairs it with the -40 C cells, and so do these runs.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = {"func": "constraints/cdr_rx_func.sdc", "shift": "constraints/cdr_rx_shift.sdc"}
VARIANTS = ("mean", "pin")


def libraries(corner):
    cells, memory = CORNERS[corner]
    return [PLATFORM / "lib" / f"sg13g2_stdcell_{cells}.lib", KIT / "libs.ref" / "sg13g2_sram" / "lib" / f"{SRAM}_{memory}.lib"]


def spef(folder, corner):
    return Path(folder) / "parasitics" / f"{CORNERS[corner][0]}.spef"


def netlist(folder):
    return Path(folder) / "layout" / "final.v"


# Lane port budgets
def lane_ports(path):
    """The lane's port bits and their directions, from the module header of its netlist."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+cdr_lane\b.*?;(.*?)^\s*(?:wire|supply|\w+\s+\\?\S+\s*\()", text, re.S | re.M)
    if not header:
        raise ValueError(f"{path}: no module cdr_lane")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = (direction, [f"{name}[{index}]" for index in range(low, high + 1)])
            else:
                ports[name] = (direction, [name])
    return ports


def budget_entries(path):
    """The [[timing.port]] entries with a delay budget, from a sign-off configuration and its includes."""
    files = [Path(path)]
    first = tomllib.loads(files[0].read_text())
    included = first.get("include", [])
    files += [Path(name) for name in ([included] if isinstance(included, str) else included)]
    entries = []
    for file in files:
        entries += [entry for entry in tomllib.loads(file.read_text()).get("timing", {}).get("port", [])
                    if "input_ns" in entry or "output_ns" in entry]
    return entries


def matching(item, ports):
    """The port bits that one budget name selects: a port, a bit, or a pattern of port names."""
    found = []
    for name, (direction, bits) in ports.items():
        if item in bits and item != name:
            found.append((direction, item))
        elif fnmatch.fnmatchcase(name, item):
            found += [(direction, bit) for bit in bits]
    return found


def label(items):
    """Group label: the budget's names, with runs of bits of one bus written as a range."""
    indices = [re.fullmatch(r"(\w+)\[(\d+)\]", item) for item in items]
    if len(items) > 1 and all(indices) and len({match.group(1) for match in indices}) == 1:
        numbers = sorted(int(match.group(2)) for match in indices)
        if numbers == list(range(numbers[0], numbers[-1] + 1)):
            return f"{indices[0].group(1)}[{numbers[-1]}:{numbers[0]}]"
    return " ".join(items)


def budget_groups(path, ports, mode):
    """Groups of lane pins with one budget each in a mode, and the labels of the groups that only other modes have."""
    groups, absent = [], []
    for entry in budget_entries(path):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        # Split an entry by port name, so that every port or bus gets its own row
        families = {}
        for item in names:
            families.setdefault(re.sub(r"\[\d+\]$", "", item), []).append(item)
        for items in families.values():
            for direction, key in (("input", "input_ns"), ("output", "output_ns")):
                if key not in entry:
                    continue
                name = label(items)
                if "modes" in entry and mode not in entry["modes"]:
                    absent.append(f"{name} ({direction}, {' '.join(entry['modes'])} only)")
                    continue
                bits = [bit for item in items for found, bit in matching(item, ports) if found == direction]
                low, high = entry[key]
                groups.append({"name": name, "direction": direction, "bits": bits, "low": float(low), "high": float(high)})
    return groups, absent


def write_groups(groups, path):
    with open(path, "w") as out:
        for group in groups:
            out.write("{%s} %s {%s}\n" % (group["name"], group["direction"], " ".join("{%s}" % bit for bit in group["bits"])))


# Placement estimates
# Write a level's placed netlist and its estimated parasitics in the layout of a sign-off folder, so that
# the flat run can be tried before the levels are routed. Both corners get the same estimate.
ESTIMATE = """
foreach lef $::env(ESTIMATE_LEFS) { read_lef $lef }
foreach library $::env(ESTIMATE_LIBS) { read_liberty $library }
read_def $::env(ESTIMATE_DEF)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
"""


def estimate(arguments):
    folder = Path(arguments.out)
    (folder / "layout").mkdir(parents=True, exist_ok=True)
    (folder / "parasitics").mkdir(parents=True, exist_ok=True)
    shutil.copyfile(arguments.netlist, netlist(folder))
    script = folder / "estimate.tcl"
    script.write_text(ESTIMATE)
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef",
            KIT / "libs.ref" / "sg13g2_sram" / "lef" / f"{SRAM}.lef", *arguments.lef]
    environment = os.environ | {
        "ESTIMATE_LEFS": " ".join(map(str, lefs)),
        "ESTIMATE_LIBS": " ".join(map(str, libraries("slow") + arguments.lib)),
        "ESTIMATE_DEF": arguments.def_file,
        "ESTIMATE_SPEF": str(spef(folder, "slow")),
    }
    print(f"flat: estimating parasitics of {arguments.def_file}", flush=True)
    with open(folder / "estimate.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not spef(folder, "slow").exists():
        print(f"flat: FAIL: estimate of {arguments.def_file} stopped; see {folder / 'estimate.log'}")
        return 1
    shutil.copyfile(spef(folder, "slow"), spef(folder, "fast"))
    print(f"flat: wrote {folder}")
    return 0


def session(out, lane, top, mode, sdc, corner, variant):
    """Run one mode, corner and reference in a session of its own; returns its status and result lines."""
    stem = Path(out) / f"{mode}_{corner}_{variant}"
    for suffix in (".budgets", ".pins"):
        Path(f"{stem}{suffix}").unlink(missing_ok=True)
    environment = os.environ | {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_VARIANT": variant,
        "FLAT_SDC": str(Path(sdc).resolve()),
        "FLAT_LIBS": " ".join(map(str, libraries(corner))),
        "FLAT_LANE_NETLIST": str(netlist(lane).resolve()),
        "FLAT_TOP_NETLIST": str(netlist(top).resolve()),
        "FLAT_LANE_SPEF": str(spef(lane, corner).resolve()),
        "FLAT_TOP_SPEF": str(spef(top, corner).resolve()),
        "FLAT_REPORTS": str(stem.resolve()),
        "FLAT_GROUPS": str((Path(out) / f"groups_{mode}.tcl").resolve()),
    }
    with open(f"{stem}.log", "w") as log:
        try:
            status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(HERE / "flat_timing.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = [line.rstrip() for line in open(f"{stem}.log") if line.startswith("flat: ")]
    if status != 0 and not any(" FAIL" in line for line in lines):
        lines.append(f"flat: FAIL: {mode} {corner} {variant}: the session ended with {status}; see {stem}.log")
    return status == 0, lines


ROW = ("lane", "group", "direction", "bits", "pins", "tied", "missing", "untimed",
       "setup", "setup_from", "setup_to", "hold", "hold_from", "hold_to",
       "late", "late_clock", "late_pin", "early", "early_clock", "early_pin")


def judge(rows, group, mode, corner):
    """Compare one group's rows (one per lane) with its budget; returns the report lines and the failures."""
    context = f"{mode} {corner}"
    lines, failures = [], []
    for row in rows:
        lane, name = row["lane"], group["name"]
        problems = []
        if not group["bits"]:
            problems.append("the budget matches no lane port")
        if row["missing"]:
            problems.append(f"no pin {row['missing']} on the lane instance")
        if row["untimed"]:
            problems.append(f"no timed path through {row['untimed']}")
        tied = int(row["pins"]) > 0 and row["tied"] == row["pins"]
        if not tied:
            for check in ("setup", "hold"):
                if row[check] == "":
                    problems.append(f"no {check} path")
                elif float(row[check]) < 0:
                    problems.append(f"{check} slack {float(row[check]):.3f} ns")
            if row["late"] == "" or row["early"] == "":
                problems.append("no share measured")
            else:
                late, early = float(row["late"]), float(row["early"])
                if round(late, 3) > group["high"]:
                    problems.append(f"top share {late:.3f} ns over the {group['high']:.3f} ns budget at {row['late_pin']}")
                if round(early, 3) < group["low"]:
                    problems.append(f"top share {early:.3f} ns under the {group['low']:.3f} ns minimum at {row['early_pin']}")
        if tied:
            status = "tied"
        else:
            status = "FAIL" if problems else "pass"
        row["status"] = status
        figures = [row[key] for key in ("setup", "hold", "late", "early")]
        lines.append(f"{context:11} {lane:8} {name:16} {group['direction']:6} {row['pins']:>4} {row['tied']:>4} "
                     + " ".join(f"{float(value):9.3f}" if value else f"{'-':>9}" for value in figures)
                     + f" {group['low']:7.2f} {group['high']:7.2f}  {status:5} {row['late_clock'] or '-':9} "
                     + f"{row['late_pin'] or '-':18} {row['early_pin'] or '-'}")
        failures += [f"{context}: {lane} {name}: {problem}" for problem in problems]
    return lines, failures


def budgets(out, groups, absent, runs):
    """Judge every mean-referenced session's lane groups; writes budgets.rpt and returns whether all held."""
    header = (f"{'context':11} {'lane':8} {'group':16} {'dir':6} {'pins':>4} {'tied':>4} {'setup':>9} {'hold':>9} "
              f"{'late':>9} {'early':>9} {'min':>7} {'max':>7}  status clock     late pin           early pin")
    report = ["Lane port groups against the lane's budgets (ns)",
              "setup, hold: worst slack through the group's pins",
              "late, early: top's share of the latest and earliest paths, against max and min", "", header]
    passed = True
    judged = []
    for mode, corner in runs:
        rows_file = Path(out) / f"{mode}_{corner}_mean.budgets"
        if not rows_file.is_file():
            print(f"flat: FAIL: budgets {mode} {corner}: the session wrote no {rows_file.name}")
            passed = False
            continue
        rows = [dict(zip(ROW, line.rstrip("\n").split("\t"))) for line in open(rows_file) if line.strip()]
        if any(len(row) != len(ROW) for row in rows):
            print(f"flat: FAIL: budgets {mode} {corner}: unreadable rows in {rows_file.name}")
            passed = False
            continue
        failures, count = [], 0
        for group in groups[mode]:
            mine = [row for row in rows if row["group"] == group["name"] and row["direction"] == group["direction"]]
            if not mine:
                failures.append(f"{mode} {corner}: {group['name']}: no row from the session")
                continue
            count += 1
            lines, found = judge(mine, group, mode, corner)
            report += lines
            failures += found
            judged += [(mode, corner, group, row) for row in mine]
        report += [f"{mode} {corner:6} {'all':8} {name:16} no budget in this mode" for name in absent[mode]]
        for failure in failures:
            print(f"flat: FAIL: budget {failure}")
        print(f"flat: budgets {mode} {corner}: {count} groups on each lane, "
              + (f"{len(failures)} misses" if failures else "all within their budgets"), flush=True)
        passed &= not failures
    (Path(out) / "budgets.rpt").write_text("\n".join(report) + "\n")
    (Path(out) / "budgets_worst.rpt").write_text("\n".join(worst_table(judged)) + "\n")
    print(f"flat: wrote {Path(out) / 'budgets.rpt'} and budgets_worst.rpt")
    return passed


def worst_table(judged):
    """Each mode's groups with their worst figures over the lanes and corners, and where each was found."""
    lines = ["Worst over the four lanes and both corners (ns); lane and corner in parentheses", "",
             f"{'mode':6} {'group':16} {'budget':>12} {'setup':>20} {'hold':>20} {'late share':>20} {'early share':>20}  status"]
    keys = []
    for mode, _, group, _ in judged:
        if (mode, group["name"], group["direction"]) not in keys:
            keys.append((mode, group["name"], group["direction"]))
    for mode, name, direction in keys:
        rows = [(corner, group, row) for row_mode, corner, group, row in judged
                if (row_mode, group["name"], group["direction"]) == (mode, name, direction)]
        group = rows[0][1]
        cells = []
        for key, pick in (("setup", min), ("hold", min), ("late", max), ("early", min)):
            found = [(float(row[key]), row["lane"], corner) for corner, _, row in rows if row[key]]
            if found:
                value, lane, corner = pick(found, key=lambda item: item[0])
                cells.append(f"{value:8.3f} ({lane[2:]}, {corner})")
            else:
                cells.append("-")
        statuses = {row["status"] for _, _, row in rows}
        status = "miss" if "FAIL" in statuses else ("tied" if statuses == {"tied"} else "within")
        lines.append(f"{mode:6} {name:16} {group['low']:5.2f}, {group['high']:5.2f} " + " ".join(f"{cell:>20}" for cell in cells) + f"  {status}")
    return lines


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sdcs = dict(MODES)
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        sdcs[mode] = path
    modes = arguments.modes or list(sdcs)

    # Inputs
    missing = []
    for level, folder in (("lane", arguments.lane_dir), ("top", arguments.top_dir)):
        needed = [netlist(folder)] + [spef(folder, corner) for corner in arguments.corners]
        missing += [f"{level} {path}" for path in needed if not path.is_file()]
    missing += [f"{mode} SDC {sdcs.get(mode)}" for mode in modes if not sdcs.get(mode) or not Path(sdcs[mode]).is_file()]
    missing += [str(path) for corner in arguments.corners for path in libraries(corner) if not path.is_file()]
    if not Path(arguments.budgets).is_file():
        missing.append(f"lane budgets {arguments.budgets}")
    for path in missing:
        print(f"flat: FAIL: no {path}")
    if missing:
        print("flat: FAIL: inputs missing, nothing was timed")
        return 1
    print(f"flat: lane from {arguments.lane_dir}, top from {arguments.top_dir}", flush=True)

    # Lane budget groups of each mode
    groups, absent = {}, {}
    try:
        ports = lane_ports(netlist(arguments.lane_dir))
        for mode in modes:
            groups[mode], absent[mode] = budget_groups(arguments.budgets, ports, mode)
            write_groups(groups[mode], out / f"groups_{mode}.tcl")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"flat: FAIL: cannot read the lane's budgets: {error}")
        return 1
    print(f"flat: budgets from {arguments.budgets}", flush=True)

    # Clock-path slew
    # No mode limits it today. A limit added later fails here until the sessions judge it.
    limited = [mode for mode in modes if re.search(r"^\s*set_max_transition\b.*-clock_path", Path(sdcs[mode]).read_text(), re.M)]
    for mode in limited:
        print(f"flat: FAIL: {mode}: the SDC limits clock-path slew, which these runs do not judge")
    if not limited:
        print("flat: note: no SDC sets set_max_transition -clock_path, so no clock slew limit applies")

    # Sessions
    runs = [(mode, sdcs[mode], corner, variant) for mode in modes for corner in arguments.corners for variant in arguments.variants]
    passed = True
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(session, out, arguments.lane_dir, arguments.top_dir, *entry) for entry in runs]
        for future in futures:
            ok, lines = future.result()
            print("\n".join(lines), flush=True)
            passed &= ok

    if "mean" in arguments.variants:
        passed &= budgets(out, groups, absent, [(mode, corner) for mode in modes for corner in arguments.corners])
    if "pin" in arguments.variants:
        print("flat: note: the pin-referenced runs judge setup only; their hold figures are the interface's")
    passed &= not limited
    if arguments.estimated:
        print("flat: FAIL: the parasitics are placement estimates, so these figures sign nothing off")
        return 1
    print("flat: PASS" if passed else "flat: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("run")
    timing.add_argument("--lane-dir", required=True, help="the lane's sign-off folder")
    timing.add_argument("--top-dir", required=True, help="the top's sign-off folder")
    timing.add_argument("--out", required=True)
    timing.add_argument("--jobs", type=int, default=4)
    timing.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    timing.add_argument("--modes", nargs="*")
    timing.add_argument("--corners", nargs="*", default=list(CORNERS), choices=list(CORNERS))
    timing.add_argument("--variants", nargs="*", default=list(VARIANTS), choices=VARIANTS)
    timing.add_argument("--estimated", action="store_true", help="the parasitics are placement estimates")
    timing.add_argument("--budgets", default="signoff/cdr_lane.toml", help="the lane's sign-off configuration")
    placed = commands.add_parser("estimate")
    placed.add_argument("--def", dest="def_file", required=True)
    placed.add_argument("--netlist", required=True)
    placed.add_argument("--out", required=True)
    placed.add_argument("--lef", action="append", default=[])
    placed.add_argument("--lib", action="append", default=[])
    arguments = parser.parse_args()
    sys.exit(run(arguments) if arguments.command == "run" else estimate(arguments))
