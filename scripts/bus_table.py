#!/usr/bin/env python3
# Bus plan table from the bus plan measurement

import argparse
import re
import sys
from pathlib import Path

# Planned figures
# The plan's width, length, layers and route, stations and cycles of each bus, before routing.
PLAN = {
    "samples": ("samples, each lane", "4 x 48", "about 40", "Metal2 and Metal4", "straight up from the pins", "0", "1"),
    "symbols": ("lane symbols to strip", "4 x 25", "about 200", "Metal2 and Metal4",
                "north through the gap beside the lower SRAM", "0", "1"),
    "read_data": ("deskew read data to east quarter", "4 x 20", "up to 2,500", "Metal5",
                  "over the SRAM rows, down to the strips at each pair", "1, at the band's east end", "2"),
    "link": ("lane-order mux to output pins", "84", "about 1,300", "Metal3 and Metal4", "east quarter, channel", "0", "1"),
    "status": ("marker status, write count and fill, strip to east quarter", "51 a lane", "up to 2,500", "Metal5",
               "over the SRAM rows", "1", "not in the symbol path"),
    "commands": ("read and hold commands, east quarter to strips", "11 a lane and 3 shared", "up to 2,500", "Metal5",
                 "over the SRAM rows", "1", "not in the symbol path"),
    "ring": ("register ring", "9", "about 8,000 a bit in all", "not planned",
             "north edge, gaps between SRAM pairs, lane north edges", "0", "1 a node on ``ring_clk``"),
}

REGIONS = {
    "sram": "over the SRAMs",
    "lane": "over the lanes",
    "channel": "lane channels",
    "strip": "strips",
    "gap": "gaps between pairs",
    "slot": "slot",
    "south": "south band",
    "east": "east part",
    "other": "elsewhere",
}

STATIONS = {
    "read_data": "the band station in the east part",
    "status": "the alignment control's input register",
    "commands": "the command register in each strip",
}

# Second stations, where a bus's bits pass one or two
SECOND_STATIONS = {
    "status": "and, for the lead counts, the register of the lead comparison",
}


def fail(message):
    print(f"bus_table: FAIL: {message}")
    sys.exit(1)


def section(lines, title):
    """The lines after a title line, up to the next blank line."""
    if title not in lines:
        fail(f"the report has no '{title}' section")
    start = lines.index(title) + 1
    end = lines.index("", start) if "" in lines[start:] else len(lines)
    return lines[start:end]


def shares(header, row, labels):
    names = header.split()[1:]
    values = row.split()[1:]
    if len(values) != len(names) or not all(value.endswith("%") for value in values):
        fail(f"cannot read the shares '{row}'")
    found = sorted(((int(value[:-1]), name) for name, value in zip(names, values)), reverse=True)
    return ", ".join(f"{labels.get(name, name)} {value}%" for value, name in found if value >= 1)


# Read the report
def read_report(path):
    if not Path(path).is_file():
        fail(f"no bus plan report {path}, run make bus-plan")
    lines = Path(path).read_text().splitlines()
    source = re.match(r"Bus plan of (\S+)$", lines[0]) if lines else None
    digest = re.match(r"md5 ([0-9a-f]{32})$", lines[1]) if len(lines) > 1 else None
    verdict = lines[-1] if lines else ""
    if not source or not digest:
        fail(f"{path} does not begin with the layout and its md5")
    if not verdict.startswith("bus_plan: pass:"):
        fail(f"the measurement did not pass: {verdict}")

    buses = {}
    header = next((index for index, line in enumerate(lines) if line.split()[:2] == ["Bus", "Bits"]), None)
    if header is None:
        fail("the report has no bus table")
    for line in lines[header + 1:]:
        if not line:
            break
        fields = line.split()
        count = " ".join(fields[8:])
        if len(fields) < 9 or not re.fullmatch(r"\d+( to \d+)?", count):
            fail(f"cannot read the bus row '{line}'")
        buses[fields[0]] = {"bits": int(fields[1]), "min": int(fields[3]), "mean": int(fields[4]), "max": int(fields[5]),
                            "count": count}
    if set(buses) != set(PLAN):
        fail(f"the report has the buses {sorted(buses)}, the plan {sorted(PLAN)}")

    for line in section(lines, "Cycles"):
        name, text = line.split(maxsplit=1)
        buses[name]["cycles"] = text
    layer_lines = next((index for index, line in enumerate(lines) if line.startswith("Layers ")), None)
    region_lines = next((index for index, line in enumerate(lines) if line.startswith("Regions ")), None)
    if layer_lines is None or region_lines is None:
        fail("the report has no layer or region shares")
    for start, key, labels in ((layer_lines, "layers", {}), (region_lines, "regions", REGIONS)):
        for line in lines[start + 1:]:
            if not line:
                break
            buses[line.split()[0]][key] = shares(lines[start], line, labels)
    found = {line.split()[0]: line.split(maxsplit=1)[1] for line in section(lines, "Stations found")}
    for name, bus in buses.items():
        for key in ("cycles", "layers", "regions"):
            if key not in bus:
                fail(f"the report gives no {key} for {name}")
        bus["stations"] = found.get(name, "")
    path_line = next((line for line in lines if line.startswith("Symbol path: ")), None)
    if not path_line or "(within)" not in path_line:
        fail(f"the symbol path is not within its bound: {path_line}")
    return source.group(1), digest.group(1), buses, path_line


def thousands(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Write the bus plan table as an .rst include")
    parser.add_argument("--report", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout-name", help="name of the layout in the text, by default the report's")
    arguments = parser.parse_args()
    source, digest, buses, path_line = read_report(arguments.report)
    print(f"bus_table: read {len(buses)} buses of {source} (md5 {digest})")

    # Write the include
    lines = [
        ".. Generated by scripts/bus_table.py (make bus-table). Do not edit.",
        "",
        "This table is generated by ``make bus-table`` (``scripts/bus_table.py``) from the",
        f"report of ``make bus-plan`` on ``{arguments.layout_name or source}`` (md5 ``{digest}``), the layout",
        f"of commit ``{arguments.commit}``. Each cell gives the plan first and then the routed layout.",
        "",
        ".. list-table::",
        "   :widths: 16 10 14 18 22 12 8",
        "   :header-rows: 1",
        "",
        "   * - Bus",
        "     - Width (bits)",
        "     - Length (um)",
        "     - Layers",
        "     - Feedthrough or channel",
        "     - Stations",
        "     - Cycles",
    ]
    for name, (title, width, length, layers, route, stations, cycles) in PLAN.items():
        bus = buses[name]
        measured_length = f"{thousands(bus['min'])} to {thousands(bus['max'])}, mean {thousands(bus['mean'])}"
        if name == "ring":
            measured_length += " a bit in all"
        routed_stations = bus["count"]
        if bus["stations"]:
            routed_stations += f", {STATIONS.get(name, bus['stations'])}"
            if " to " in bus["count"] and name in SECOND_STATIONS:
                routed_stations += f" {SECOND_STATIONS[name]}"
        cells = [
            (f"plan: {width}", f"routed: {bus['bits']}"),
            (f"plan: {length}", f"routed: {measured_length}"),
            (f"plan: {layers}", f"routed: {bus['layers']}"),
            (f"plan: {route}", f"routed: {bus['regions']}" + ("" if "lane channels" in bus["regions"] else ", none in the lane channels")),
            (f"plan: {stations}", f"routed: {routed_stations}"),
            (f"plan: {cycles}", f"routed: {bus['cycles'].replace('ring_clk', '``ring_clk``')}"),
        ]
        lines.append(f"   * - {title}")
        for planned, routed in cells:
            lines.append(f"     - | {planned}")
            lines.append(f"       | {routed}")
    counts = re.match(r"Symbol path: (\d+) register stages on the top and (\d+ to \d+) cycles in the lane, (\d+ to \d+) "
                      r"cycles against the bound of (\d+)", path_line)
    if not counts:
        fail(f"cannot read '{path_line}'")
    stages, lane, total, bound = counts.groups()
    lines += ["", f"The symbol path crosses {stages} register stages on the top, which with {lane} cycles in the lane",
              f"gives {total} cycles against the bound of {bound}."]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"bus_table: wrote {arguments.out}")


if __name__ == "__main__":
    main()
