#!/usr/bin/env python3
# Flat timing over modes, corners and port references

import argparse
import os
import re
import shutil
import subprocess
import sys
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
    for path in missing:
        print(f"flat: FAIL: no {path}")
    if missing:
        print("flat: FAIL: inputs missing, nothing was timed")
        return 1
    print(f"flat: lane from {arguments.lane_dir}, top from {arguments.top_dir}", flush=True)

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

    if "pin" in arguments.variants:
        print("flat: note: the pin-referenced runs judge setup only; their hold figures are the interface's")
    passed &= not limited
    if arguments.estimated:
        print("flat: FAIL: the parasitics are placement estimates, so these figures sign nothing off")
        return 1
    print("flat: PASS" if passed else "flat: FAIL")
    return 0 if passed else 1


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
placed = commands.add_parser("estimate")
placed.add_argument("--def", dest="def_file", required=True)
placed.add_argument("--netlist", required=True)
placed.add_argument("--out", required=True)
placed.add_argument("--lef", action="append", default=[])
placed.add_argument("--lib", action="append", default=[])
arguments = parser.parse_args()
sys.exit(run(arguments) if arguments.command == "run" else estimate(arguments))
