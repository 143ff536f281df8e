#!/usr/bin/env python3
# Pin table of the routed top

import argparse
import hashlib
import re
import sys
from pathlib import Path

EDGES = ("south", "north", "west", "east")


def fail(message):
    print(f"pin_table: FAIL: {message}")
    sys.exit(1)


def microns(value, units):
    return f"{value / units:.2f}"


# Read the pins of a DEF
# Every pin must have a layer and a fixed or placed location, and the count must match the PINS
# header, so that a pin that the parser misses stops the run.
def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not head or not place or not shapes:
            fail(f"{path}: cannot read the pin entry '{entry.splitlines()[0][:60]}'")
        if place.group(3) != "N":
            fail(f"{path}: pin {head.group(1)} has orientation {place.group(3)}, not N")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in shapes]
        pins.append({"name": head.group(1), "direction": head.group(3).lower(), "use": head.group(4).lower(), "boxes": boxes})
    if len(pins) != int(section.group(1)):
        fail(f"{path}: read {len(pins)} pins, the PINS header gives {section.group(1)}")
    return pins, int(units.group(1)), tuple(int(value) for value in die.groups())


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    west, south, east, north = die
    found = [name for name, touches in zip(EDGES, (y1 <= south, y2 >= north, x1 <= west, x2 >= east)) if touches]
    return found[0] if len(found) == 1 else None


# Read the clock of each port from the functional constraints
# A port takes its clock from its delay line. A port with a hold false path from it is an asynchronous
# reset, a port under case analysis is static, and a clock port is a clock.
def read_clocks(path):
    text = Path(path).read_text()
    clocks = dict(re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M))
    outside = dict(re.findall(r"^set (\w+) \[at_mean_arrival (\S+)\]", text, re.M))
    found = {}

    def ports(pattern_list):
        return pattern_list.strip("{}").split()

    for command, variable, patterns in re.findall(r"^set_(input|output)_delay \{\*\}\$(\w+) .*\[get_ports (\{[^}]*\}|\S+)\]", text, re.M):
        if variable not in outside:
            fail(f"{path}: {variable} is not set from a clock")
        for pattern in ports(patterns):
            found[pattern] = f"``{outside[variable]}``"
    for pattern in re.findall(r"^set_false_path -hold -from \[get_ports (\S+)\]", text, re.M):
        found[pattern] = f"asynchronous, synchronized to {found.get(pattern, '?')}"
    for value, pattern in re.findall(r"^set_case_analysis (\d) \[get_ports (\S+)\]", text, re.M):
        found[pattern] = f"static, {value} in use"
    # A period given by a variable takes the value that the file sets it to
    settings = dict(re.findall(r"^set (\w+) ([0-9.]+)\s*$", text, re.M))
    for name, period in clocks.items():
        if period.startswith("$"):
            if period[1:] not in settings:
                fail(f"{path}: the period of {name} is {period}, which the file never sets")
            period = settings[period[1:]]
        found[name] = f"clock, {float(period):g} ns"
    return found


def clock_of(name, clocks):
    matches = [text for pattern, text in clocks.items() if re.fullmatch(re.escape(pattern).replace(r"\*", r".*"), name)]
    if len(set(matches)) != 1:
        fail(f"port {name} has {len(set(matches))} clocks in the constraints")
    return matches[0]


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Group the signal pins
# Bits of one bus with the same direction, edge, layer and clock form one row, in the order along the
# edge of the lowest bit.
def signal_rows(pins, units, die, clocks):
    groups = {}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["boxes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"signal pin {pin['name']} is not on exactly one edge")
        base, index = split_name(pin["name"])
        along = (box[1] + box[3]) // 2 if edge in ("south", "north") else (box[2] + box[4]) // 2
        key = (base, pin["direction"], edge, box[0], clock_of(pin["name"], clocks))
        groups.setdefault(key, []).append((index, along))
    rows = []
    for (base, direction, edge, layer, clock), bits in groups.items():
        bits.sort(key=lambda bit: (bit[0] is None, bit[0]))
        axis = "x" if edge in ("south", "north") else "y"
        if bits[0][0] is None:
            name = f"``{base}``"
            location = f"{axis} {microns(bits[0][1], units)}"
        else:
            indices = [index for index, _ in bits]
            if indices != list(range(indices[0], indices[-1] + 1)):
                fail(f"{base} has gaps in its bits on the {edge} edge: {indices}")
            name = f"``{base}[{indices[-1]}:{indices[0]}]``" if len(bits) > 1 else f"``{base}[{indices[0]}]``"
            places = [place for _, place in bits]
            location = f"{axis} {microns(min(places), units)}"
            if len(bits) > 1:
                steps = {second - first for first, second in zip(places, places[1:])}
                location = f"{axis} {microns(min(places), units)} to {microns(max(places), units)}"
                if len(steps) == 1:
                    location += f" at {microns(abs(steps.pop()), units)}"
                if places == sorted(places):
                    location += f", bit {indices[0]} {'west' if axis == 'x' else 'south'}most"
                elif places == sorted(places, reverse=True):
                    location += f", bit {indices[0]} {'east' if axis == 'x' else 'north'}most"
                else:
                    fail(f"{base} is not in order along the {edge} edge")
        rows.append((EDGES.index(edge), min(place for _, place in bits), [name, direction, edge, layer, location, clock]))
    rows.sort()
    return [row for _, _, row in rows]


# Describe the supply pins by layer
def supply_rows(pins, units, die):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        bands = {}
        for layer, x1, y1, x2, y2 in pin["boxes"]:
            bands.setdefault(layer, set()).add((x1, y1, x2, y2))
        for layer, boxes in sorted(bands.items(), reverse=True):
            full_width = sorted(box for box in boxes if box[0] <= die[0] and box[2] >= die[2])
            if full_width and all(any(part[1] >= box[1] and part[3] <= box[3] for box in full_width) for part in boxes):
                centres = [(box[1] + box[3]) / 2 for box in full_width]
                widths = {box[3] - box[1] for box in full_width}
                steps = {round(second - first) for first, second in zip(centres, centres[1:])}
                text = (f"{len(full_width)} stripes across the whole width, {microns(widths.pop(), units)} um wide, "
                        f"centres y {microns(centres[0], units)} to {microns(centres[-1], units)}")
                if len(steps) == 1:
                    text += f" at {microns(steps.pop(), units)}"
            else:
                edges = sorted({edge_of((layer, *box), die) or "inside" for box in boxes})
                sizes = {(box[2] - box[0], box[3] - box[1]) for box in boxes}
                text = f"{len(boxes)} shapes on the {' and '.join(edges)} edges"
                if len(sizes) == 1:
                    width, height = sizes.pop()
                    text += f", each {microns(width, units)} x {microns(height, units)} um"
            rows.append([f"``{pin['name']}``", pin["use"], layer, text])
    if not rows:
        fail("no supply pins")
    return rows


def table(header, rows, widths):
    lines = [".. list-table::", f"   :widths: {' '.join(str(width) for width in widths)}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the top's pin table as an .rst include")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout-name", help="name of the layout in the text, by default the DEF's path")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.sdc):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    pins, units, die = read_pins(arguments.def_file)
    print(f"pin_table: read {len(pins)} pins of {arguments.def_file}")
    clocks = read_clocks(arguments.sdc)
    signals = signal_rows(pins, units, die, clocks)
    supplies = supply_rows(pins, units, die)
    digest = hashlib.md5(Path(arguments.def_file).read_bytes()).hexdigest()

    # Write the include
    lines = [
        ".. Generated by scripts/pin_table.py (make pin-table). Do not edit.",
        "",
        "This table is generated by ``make pin-table`` (``scripts/pin_table.py``) from",
        f"``{arguments.layout_name or arguments.def_file}`` (md5 ``{digest}``), the layout of commit",
        f"``{arguments.commit}``, with the clocks of ``{arguments.sdc}``. Locations are",
        "the pin centres in um from the block's south-west corner, along the pin's edge.",
        "",
    ]
    lines += table(["Pins", "Dir", "Edge", "Layer", "Location (um)", "Clock"], signals, [22, 7, 7, 8, 34, 22])
    lines += ["", "The supply pins of the routed layout:", ""]
    lines += table(["Pin", "Use", "Layer", "Shapes"], supplies, [10, 10, 12, 68])
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"pin_table: wrote {arguments.out} with {len(signals)} signal rows and {len(supplies)} supply rows")


if __name__ == "__main__":
    main()
