#!/usr/bin/env python3
# Outline and utilization targets

import argparse
import re
import sys
from pathlib import Path

# Targets and tolerances
# The lane's core is sized for 52% after the clock tree and repair, and the placer's legal spread and the
# last hold buffers move the result by about a point, so 2 points either way are allowed. The outlines
# follow from rounding to the site and row grid, which moves the ratios by well under 5%.
LANE_HEIGHT_PER_WIDTH = 1.6
TOP_WIDTH_PER_HEIGHT = 2.5
ASPECT_TOLERANCE = 0.05
LANE_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 40.0
LANE_COUNT = 4

failures = 0


def result(ok, text):
    global failures
    print(f"targets: {'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures += 1


def stop(text):
    print(f"targets: FAIL: {text}")
    print("targets: FAIL")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def read_macros(paths):
    """Size in microns and class of every macro and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)\s*\n(.*?)^END\s+\2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            dimensions = (float(size.group(1)), float(size.group(2)))
            if kind == "SITE":
                sites[name] = dimensions
                continue
            kind_of = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            macros[name] = (dimensions, kind_of.group(1).split() if kind_of else [])
    return macros, sites


def read_def(path, sites):
    """Die, core (the rows' bounding box) and components of a DEF, in microns."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        stop(f"{path} has no UNITS, DESIGN or rectangular DIEAREA line")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    # Rows
    core = None
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = row.groups()
        if site not in sites:
            stop(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        east = x + (int(columns) - 1) * int(step_x) / scale + width
        north = y + (int(lines) - 1) * int(step_y) / scale + height
        box = (x, y, east, north)
        core = box if core is None else (min(core[0], x), min(core[1], y), max(core[2], east), max(core[3], north))
    if core is None:
        stop(f"{path} has no rows")

    # Components
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components.append((words[1], words[2], location))
    return design.group(1), die, core, components


def box_of(macros, master, location):
    (width, height), _ = macros[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def size_of(box):
    return box[2] - box[0], box[3] - box[1]


parser = argparse.ArgumentParser()
parser.add_argument("--lane-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
arguments = parser.parse_args()

macros, sites = read_macros(arguments.lef)

# Lane outline
print(f"targets: lane layout {arguments.lane_def}", flush=True)
design, die, core, components = read_def(arguments.lane_def, sites)
result(design == "cdr_lane", f"lane DEF is of {design}")
lane_width, lane_height = size_of(die)
ratio = lane_height / lane_width
result(abs(ratio - LANE_HEIGHT_PER_WIDTH) <= ASPECT_TOLERANCE * LANE_HEIGHT_PER_WIDTH,
       f"lane outline {lane_width:.2f} x {lane_height:.2f} um, height over width {ratio:.3f} "
       f"(target {LANE_HEIGHT_PER_WIDTH} within {100 * ASPECT_TOLERANCE:.0f}%)")

# Lane utilization
# Fill and decap cells are of class CORE SPACER and are left out. Tie, antenna and buffer cells count.
unknown = sorted({master for _, master, _ in components if master not in macros})
if unknown:
    stop(f"lane cells with no LEF: {', '.join(unknown[:5])}")
cell_area = 0.0
spacers = 0
for name, master, location in components:
    (width, height), kind = macros[master]
    if kind[:2] == ["CORE", "SPACER"]:
        spacers += 1
        continue
    cell_area += width * height
core_width, core_height = size_of(core)
utilization = cell_area / (core_width * core_height)
result(abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9,
       f"lane utilization {100 * utilization:.2f}% ({cell_area:.0f} um2 of cells over a core of "
       f"{core_width:.2f} x {core_height:.2f} um, {spacers} fill cells left out; target "
       f"{100 * LANE_UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f} points)")
unplaced = [name for name, _, location in components if location is None]
result(not unplaced, f"{len(unplaced)} lane cells unplaced")

# Top outline
print(f"targets: top layout {arguments.top_def}", flush=True)
design, die, core, components = read_def(arguments.top_def, sites)
result(design == "cdr_rx", f"top DEF is of {design}")
top_width, top_height = size_of(die)
ratio = top_width / top_height
result(abs(ratio - TOP_WIDTH_PER_HEIGHT) <= ASPECT_TOLERANCE * TOP_WIDTH_PER_HEIGHT,
       f"top outline {top_width:.2f} x {top_height:.2f} um, width over height {ratio:.4f} "
       f"(target {TOP_WIDTH_PER_HEIGHT} within {100 * ASPECT_TOLERANCE:.0f}%)")

# Lane instances in the top
# The instance size comes from the lane's own DEF, so that the channels are those of the layout that is
# merged, whichever abstract the top was built with.
lanes = [(name, location) for name, master, location in components if master == "cdr_lane"]
macros["cdr_lane"] = ((lane_width, lane_height), ["BLOCK"])
placed = [(name, box_of(macros, "cdr_lane", location)) for name, location in lanes if location]
result(len(placed) == LANE_COUNT and len(lanes) == LANE_COUNT,
       f"{len(placed)} placed lane instances of {len(lanes)} ({', '.join(sorted(name for name, _ in lanes))}), "
       f"{LANE_COUNT} expected")

# Channels between neighbouring lanes
placed.sort(key=lambda entry: entry[1][0])
for (west_name, west_box), (east_name, east_box) in zip(placed, placed[1:]):
    channel = east_box[0] - west_box[2]
    side_by_side = east_box[1] < west_box[3] and west_box[1] < east_box[3]
    result(side_by_side and 0 < channel <= CHANNEL_LIMIT_UM,
           f"channel between {west_name} and {east_name} {channel:.2f} um "
           f"(at most {CHANNEL_LIMIT_UM:.0f} um){'' if side_by_side else ', lanes not side by side'}")

if failures:
    print(f"targets: FAIL, {failures} items")
    sys.exit(1)
print("targets: PASS")
