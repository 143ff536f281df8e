#!/usr/bin/env python3
# Power and area breakdown of a signed-off layout

import argparse
import fnmatch
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_MW = 0.005
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DELAY = re.compile(r"sg13g2_dlygate")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FILL = re.compile(r"sg13g2_(fill|decap)_")
ANTENNA = re.compile(r"sg13g2_antenna")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|input|output|load_slew|max_length|hold|split)\d|clkbuf_|eco_wire_buffer")
RESET_PINS = ("RESET_B", "SET_B")
LISTED_CELLS = ("sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_buf_8", "sg13g2_buf_16",
                "sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_tiehi", "sg13g2_tielo")
CLASSES = (
    ("partition", "Partitions, each at the power of its own sign-off"),
    ("sram", "SRAMs"),
    ("register_gated", "Registers on a gated clock"),
    ("register_free", "Registers on a free-running clock"),
    ("register_untraced", "Registers whose clock is not traced to a clock port"),
    ("clock_gate", "Clock gates"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("repeater", "Repeaters and repair buffers"),
    ("hold", "Hold delay cells"),
    ("tie", "Tie cells"),
    ("antenna", "Antenna cells"),
    ("spare", "Spare cells"),
    ("logic", "Other logic"),
    ("fill", "Fill and decap"),
)
LABELS = dict(CLASSES)


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def digest(path, kind="md5"):
    return hashlib.new(kind, Path(path).read_bytes()).hexdigest()


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


# Read cell sizes and pin directions
def read_lef(path, cells):
    macro = pin = None
    for line in need(path).open():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            cells[macro] = {"area": None, "block": False, "pins": {}}
        elif macro and words[0] == "SIZE" and pin is None:
            cells[macro]["area"] = float(words[1]) * float(words[3])
        elif macro and words[0] == "CLASS" and pin is None:
            cells[macro]["block"] = words[1] == "BLOCK"
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            cells[macro]["pins"][pin] = words[1].lower()
        elif macro and words[:2] == ["END", macro]:
            macro = pin = None


# Read components, port directions and net connections of a DEF
# Connections are the parenthesized pairs ahead of the first '+' of a net. Every section count must
# match its header, so that a statement the parser misses stops the run.
def read_def(path):
    components, ports, nets = {}, {}, {}
    design = section = expected = None
    counts = Counter()
    net = collecting = None
    for line in need(path).open():
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and section is None:
            design = words[1]
        if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
            section, expected = words[0], int(words[1])
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if counts[section] != expected:
                fail(f"{path}: read {counts[section]} of {expected} entries in {section}")
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[plain(words[1])] = words[2]
            counts[section] += 1
        elif section == "PINS" and words[0] == "-":
            found = re.search(r"\+ DIRECTION (\w+)", line)
            if not found:
                fail(f"{path}: pin {words[1]} has no direction on its first line")
            ports[plain(words[1])] = found.group(1).lower()
            counts[section] += 1
        elif section == "NETS":
            if words[0] == "-":
                net, collecting = plain(words[1]), True
                nets[net] = []
                counts[section] += 1
                words = words[2:]
            index = 0
            while collecting and index < len(words):
                if words[index] in ("+", ";"):
                    collecting = False
                elif words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    nets[net].append((plain(words[index + 1]), plain(words[index + 2])))
                    index += 3
                else:
                    fail(f"{path}: cannot read the connections of net {net}")
                index += 1
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return design, components, ports, nets


# Read the per-instance power table of the sign-off
def read_table(path):
    lines = need(path).read_text().splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}: the header is not '{header}'")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)) or fields[0] in table:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        table[fields[0]] = (fields[1], values[3] * 1e3)
    return table


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
        return report["figures"], report["top"], report["inputs"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no figures, top or inputs section")


def figure(figures, name, path):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"{path}: no figure {name}")
    return figures[name]


def main():
    parser = argparse.ArgumentParser(description="Break down the power and area of a signed-off layout.")
    parser.add_argument("--signoff", required=True, help="sign-off folder with report.json and power/")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the sign-off read")
    parser.add_argument("--level", required=True, help="title of the level, such as '1.3 cdr_rx'")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition or other macro")
    parser.add_argument("--partition", action="append", default=[], help="CELL=SIGNOFF_FOLDER of a partition")
    parser.add_argument("--sample-ports", default="sample_*", help="glob of the sample input ports")
    args = parser.parse_args()
    signoff = Path(args.signoff)

    # Read the sign-off figures and power table
    note(f"reading {signoff}")
    report = signoff / "report.json"
    figures, top, inputs = read_report(report)
    total_mw = figure(figures, "power_mw", report)
    table = read_table(signoff / "power" / "instances.tsv")
    mode = need(signoff / "power" / "mode.sdc").read_text()
    clock_ports = {plain(port) for port in re.findall(r"create_clock .*\[get_ports \{?([^\]\}]+)\}?\]", mode)}
    if not clock_ports:
        fail(f"{signoff}/power/mode.sdc: no create_clock on a port")
    groups = defaultdict(set)
    for line in need(signoff / "power" / "clocks.log").open():
        words = line.split()
        if words[:1] == ["GROUP"] and len(words) == 3:
            groups[words[1]].add(words[2])
    if not groups["clock"] or not groups["sequential"]:
        fail(f"{signoff}/power/clocks.log: no clock or sequential group")

    # Read the partitions' own power
    partitions = {}
    for entry in args.partition:
        cell, _, folder = entry.partition("=")
        path = Path(folder) / "report.json"
        partition_figures, partition_top, _ = read_report(path)
        if partition_top != cell:
            fail(f"{path} signs off {partition_top}, not {cell}")
        partitions[cell] = (figure(partition_figures, "power_mw", path), path)

    # Read the layout and check that the sign-off read the same one
    note(f"reading {args.def_file}")
    design, components, ports, nets = read_def(args.def_file)
    if design != top:
        fail(f"{args.def_file} holds {design}, {report} signs off {top}")
    if digest(args.def_file, "sha256") not in inputs.values():
        fail(f"{args.def_file} is not among the inputs of {report}")
    if set(components) != set(table):
        missing = sorted(set(components) ^ set(table))
        fail(f"{len(missing)} instances are in only one of the DEF and the power table, such as {missing[0]}")
    for name, cell in components.items():
        if table[name][0] != cell:
            fail(f"{name} is a {cell} in the DEF and a {table[name][0]} in the power table")
    if not os.environ.get("FLOW_HOME") or not os.environ.get("PDK_ROOT"):
        fail("FLOW_HOME and PDK_ROOT must be set to find the kit's LEF files")
    cells = {}
    for path in (Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", *args.lef):
        read_lef(path, cells)
    sram_lefs = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    for cell in sorted(set(components.values()) - set(cells)):
        if (sram_lefs / f"{cell}.lef").is_file():
            read_lef(sram_lefs / f"{cell}.lef", cells)
        if cells.get(cell, {}).get("area") is None:
            fail(f"no LEF size for {cell}, give its LEF with --lef")

    # Check the total against the sign-off
    for name, cell in components.items():
        if cells[cell]["block"] and not cell.startswith("RM_") and cell not in partitions:
            fail(f"{name} is a {cell}, give its sign-off folder with --partition")
    power = {name: table[name][1] + (partitions[cell][0] if cell in partitions else 0.0)
             for name, cell in components.items()}
    if abs(sum(power.values()) - total_mw) > TOLERANCE_MW:
        fail(f"the instances sum to {sum(power.values()):.4f} mW, {report} gives {total_mw:.4f} mW")
    note(f"total {total_mw:.2f} mW agrees with {report}")

    # Index drivers and loads
    driver, loads, inputs_of, outputs_of = {}, defaultdict(list), defaultdict(list), defaultdict(list)
    for net, pins in nets.items():
        for name, pin in pins:
            if name == "PIN":
                direction = ports.get(pin)
            elif name in components:
                direction = cells[components[name]]["pins"].get(pin)
            else:
                fail(f"net {net} names an unknown instance {name}")
            if direction is None:
                fail(f"net {net}: no direction for pin {pin} of {name}")
            if direction == "output" or (name == "PIN" and direction == "input"):
                driver[net] = (name, pin)
                if name != "PIN":
                    outputs_of[name].append(net)
            else:
                loads[net].append((name, pin))
                if name != "PIN":
                    inputs_of[name].append((pin, net))
    is_buffer = lambda name: bool(BUFFER.match(components.get(name, "")) or INVERTER.match(components.get(name, "")))

    # Trace the clock nets from the clock ports
    # A net past a clock gate is marked gated, and so are the nets that its buffers drive.
    gated = {}
    pending = [(net, False) for net, source in driver.items() if source[0] == "PIN" and source[1] in clock_ports]
    while pending:
        net, behind_gate = pending.pop()
        if net in gated:
            continue
        gated[net] = behind_gate
        for name, pin in loads[net]:
            if is_buffer(name) or (CLOCK_GATE.match(components.get(name, "")) and pin == "CLK"):
                pending += [(output, behind_gate or not is_buffer(name)) for output in outputs_of[name]]

    # Class every instance
    # The first rule that fits decides. Registers are classed by the clock trace above, and a buffer or
    # inverter that drives a clock net is in the clock tree. Every other buffer is a repeater. An inverter
    # is a repeater only where its name comes from the layout's buffering (rebuffer, fanout, clkbuf_ and
    # the like), because synthesis and the layout's logic remapping also use inverters as logic.
    def classify(name, cell):
        if cell in partitions:
            return "partition"
        if cells[cell]["block"]:
            return "sram"
        if FILL.match(cell):
            return "fill"
        if ANTENNA.match(cell):
            return "antenna"
        if name.startswith("spare_"):
            return "spare"
        if TIE.match(cell):
            return "tie"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if REGISTER.match(cell):
            clock = next((net for pin, net in inputs_of[name] if pin in ("CLK", "GATE", "GATE_N")), None)
            return "register_untraced" if clock not in gated else "register_gated" if gated[clock] else "register_free"
        if DELAY.match(cell):
            return "hold"
        if is_buffer(name) and any(net in gated for net in outputs_of[name]):
            return "clock_tree"
        if BUFFER.match(cell) or (INVERTER.match(cell) and REPAIR_NAME.match(name)):
            return "repeater"
        return "logic"

    kind = {name: classify(name, cell) for name, cell in components.items()}

    # Charge unnamed logic to the units whose registers its fanout cone reaches
    endpoints = ("partition", "sram", "register_gated", "register_free", "register_untraced")
    home = lambda name: name if kind[name] == "partition" else name.split(".")[0] if "." in name else "top level"
    reached = defaultdict(set)
    for unit_name in {home(name) for name in components if kind[name] in endpoints} | {"top level"}:
        starts = [net for name in components if kind[name] in endpoints and home(name) == unit_name
                  for pin, net in inputs_of[name]]
        if unit_name == "top level":
            starts += [net for net, pins in nets.items() if any(name == "PIN" for name, pin in loads[net])]
        seen = set()
        while starts:
            source = driver.get(starts.pop(), ("PIN", ""))[0]
            if source == "PIN" or source in seen or kind[source] in endpoints:
                continue
            seen.add(source)
            reached[source].add(unit_name)
            starts += [net for pin, net in inputs_of[source]]

    def unit(name):
        if "." in name or kind[name] in endpoints:
            return home(name)
        if kind[name] in ("logic", "clock_gate"):
            found = reached[name]
            return next(iter(found)) if len(found) == 1 else "shared logic" if found else "top level"
        return f"{LABELS[kind[name]]} (no hierarchy)"

    # Sum by unit and by class
    by_unit, by_class = defaultdict(Counter), defaultdict(Counter)
    for name, cell in components.items():
        area = cells[cell]["area"]
        for bucket in (by_unit[unit(name)], by_class[kind[name]]):
            bucket["cells"] += 1
            bucket["power"] += power[name]
            bucket["area"] += area
            if kind[name].startswith("register"):
                bucket["registers"] += 1
                bucket["gated"] += kind[name] == "register_gated"
                bucket["register_power"] += power[name]

    # Count the registers behind each clock gate
    gate_registers = Counter()
    for name in components:
        if kind[name] == "register_gated":
            net = next(net for pin, net in inputs_of[name] if pin in ("CLK", "GATE", "GATE_N"))
            while driver[net][0] != "PIN" and not CLOCK_GATE.match(components[driver[net][0]]):
                net = next(net for pin, net in inputs_of[driver[net][0]])
            gate_registers[driver[net][0]] += 1

    # Class the loads of every tie cell
    ties = defaultdict(lambda: {"cells": set(), "loads": 0, "most": Counter()})
    for name, cell in components.items():
        for net in outputs_of[name] if kind[name] == "tie" else []:
            for load, pin in loads[net]:
                load_kind = "port" if load == "PIN" else kind[load]
                entry = ties[cell, "Register resets" if pin in RESET_PINS and load_kind.startswith("register") else
                             {"sram": "SRAM pins", "partition": "Partition pins", "port": "Ports"}.get(load_kind)
                             or ("Buffers and inverters" if is_buffer(load) else "Other pins")]
                entry["cells"].add(name)
                entry["loads"] += 1
                entry["most"][name] += 1

    # Trace every asynchronous reset pin back through buffers and inverters to its root
    resets = defaultdict(lambda: {"pins": 0, "roots": set(), "buffers": set(), "levels": Counter(), "values": Counter()})
    for name in components:
        if not kind[name].startswith("register"):
            continue
        for pin, net in inputs_of[name]:
            if pin not in RESET_PINS:
                continue
            path = []
            source = driver.get(net, ("PIN", "none"))[0]
            while source != "PIN" and is_buffer(source):
                path.append(source)
                source = driver.get(inputs_of[source][0][1], ("PIN", "none"))[0]
            root = "Port" if source == "PIN" else f"``{components[source]}``" if kind[source] == "tie" else LABELS[kind[source]]
            entry = resets[root]
            entry["pins"] += 1
            entry["roots"].add(source if source != "PIN" else driver.get(net, ("PIN", "none"))[1])
            entry["buffers"].update(path)
            entry["levels"][len(path)] += 1
            if kind.get(source) == "tie":
                inversions = sum(1 for step in path if INVERTER.match(components[step]))
                entry["values"][int(components[source].endswith("hi")) ^ (inversions % 2)] += 1

    # Follow the sample inputs to the first register, SRAM or partition
    sample_nets = [net for net, (name, pin) in driver.items() if name == "PIN" and fnmatch.fnmatch(pin, args.sample_ports)]
    if not sample_nets:
        fail(f"no input port matches {args.sample_ports}")
    cone, pending = set(), list(sample_nets)
    while pending:
        for name, pin in loads[pending.pop()]:
            if name != "PIN" and name not in cone and kind[name] not in endpoints:
                cone.add(name)
                pending += outputs_of[name]
    sample_delays = Counter(components[name] for name in cone if kind[name] == "hold")

    # Compare with the sign-off's own clock and sequential groups
    clock_group = {name for name in components if kind[name] in ("clock_tree", "clock_gate")}
    sequential = {name for name in components if kind[name] in endpoints
                  or (kind[name] == "spare" and REGISTER.match(components[name]))}
    clock_differ = len(clock_group ^ groups["clock"])
    sequential_differ = len(sequential ^ groups["sequential"])

    # Write the header and summary
    share = lambda value: f"{100 * value / total_mw:.1f}"
    milliwatts = lambda names: f"{sum(power[name] for name in names):.3f}"
    own_mw = sum(table[name][1] for name in components)
    standard = [name for name in components if kind[name] not in ("fill", "sram", "partition")]
    spares = sum(1 for name in standard if kind[name] == "spare")
    sources = [report, signoff / "power/instances.tsv", Path(args.def_file), *args.lef,
               *(path for _, path in partitions.values())]
    title = f"Power and area of {args.level}"
    out = [f".. Generated by scripts/power_breakdown.py from "
           + ", ".join(f"``{path}`` (md5 ``{digest(path)}``)" for path in sources) + ". Do not edit.",
           "", title, "=" * len(title), "",
           f"The sign-off ``{signoff.name}`` gives {total_mw:.2f} mW for ``{top}`` on its workload at the typical "
           f"corner. The power table sums to {own_mw:.2f} mW for this level's own cells"
           + "".join(f", and each of the {Counter(components.values())[cell]} ``{cell}`` "
                     f"partitions counts with the {mw:.2f} mW of its own sign-off" for cell, (mw, _) in partitions.items())
           + f". The layout holds {len(standard)} placed standard cells ({spares} of them spare cells, "
           f"{len(standard) - spares} without)"
           + (f", {by_class['sram']['cells']} SRAMs" if by_class["sram"]["cells"] else "")
           + f" and {by_class['fill']['cells']} fill and decap cells.", ""]

    def list_table(caption, header, rows):
        out.extend([f".. list-table:: {caption}", "   :header-rows: 1", ""])
        for row in [header] + rows:
            out.extend(f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row))
        out.append("")

    # Write the unit and class tables
    design_units = sorted(key for key in by_unit if not key.endswith("(no hierarchy)"))
    layout_rows = [f"{label} (no hierarchy)" for key, label in CLASSES if f"{label} (no hierarchy)" in by_unit]
    list_table("Power, cells and area by unit. A unit is the first part of a hierarchical name. A "
               "combinational cell or clock gate without one is charged to the unit whose registers, SRAMs or "
               "partitions its fanout cone reaches, to shared logic where it reaches several, and to the top "
               "level where it reaches none. Other cells without hierarchy are grouped by class. Gated counts "
               "the registers on a gated clock.",
               ["Unit", "Cells", "Power (mW)", "Share (%)", "Area (um²)", "Registers", "Gated", "Register power (mW)"],
               [[key.capitalize() if key in ("top level", "shared logic") or key in layout_rows else f"``{key}``",
                 entry["cells"], f"{entry['power']:.3f}", share(entry["power"]),
                 f"{entry['area']:.0f}", entry["registers"], entry["gated"], f"{entry['register_power']:.3f}"]
                for key in design_units + layout_rows for entry in [by_unit[key]]])
    list_table("Power, cells and area by class. A register is gated where the trace from its clock pin back "
               "through buffers and inverters to a clock port "
               f"({', '.join(f'``{port}``' for port in sorted(clock_ports))}) passes a clock gate "
               "(``sg13g2_slgcp`` or ``sg13g2_lgcp``). A buffer "
               "or inverter is in the clock tree where it drives such a net. Every other buffer is a repeater, "
               "and so is an inverter named by the layout's buffering (``rebuffer``, ``fanout``, ``clkbuf_`` and the like). "
               "A hold delay cell is any ``sg13g2_dlygate`` cell. Spare cells are those named ``spare_``, tie cells "
               "among them included. Fill and decap cells count for area only.",
               ["Class", "Cells", "Power (mW)", "Share (%)", "Area (um²)"],
               [[label, entry["cells"], f"{entry['power']:.3f}", share(entry["power"]), f"{entry['area']:.0f}"]
                for key, label in CLASSES for entry in [by_class[key]] if entry["cells"]])

    # Write the cell type counts
    families = [(f"``{cell}``", [name for name in components if components[name] == cell]) for cell in LISTED_CELLS]
    families += [(f"``{prefix}*`` (every size)", [name for name in components if components[name].startswith(prefix)])
                 for prefix in ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")]
    list_table("Cell types. The clock tree column counts the cells that drive a clock net.",
               ["Cell", "Count", "In the clock tree", "Power (mW)", "Area (um²)"],
               [[cell, len(names), sum(1 for name in names if kind[name] == "clock_tree"), milliwatts(names),
                 f"{sum(cells[components[name]]['area'] for name in names):.0f}"] for cell, names in families])
    hold_buffers = [name for name in components if kind[name] == "repeater" and name.startswith("hold")]
    out.extend([f"The hold repair also inserted {len(hold_buffers)} buffers (named ``hold``), which are counted as "
                f"repeaters ({milliwatts(hold_buffers)} mW). {sum(sample_delays.values())} hold delay cells "
                f"({', '.join(f'{count} ``{cell}``' for cell, count in sorted(sample_delays.items())) or 'none'}) "
                f"lie between the {len(sample_nets)} sample inputs (``{args.sample_ports}``) and the first register, "
                "SRAM or partition pin.", ""])

    # Write the clock gates, ties and reset tree
    out.extend([f"{len(gate_registers)} clock gates drive {sum(gate_registers.values())} registers, "
                f"{by_class['register_free']['cells']} registers run on a free-running clock, and "
                f"{by_class['register_untraced']['cells']} have a clock that is not traced to a clock port.", ""])
    list_table("Loads of the tie cells, by the kind of pin that they reach directly. A tie cell with loads "
               "of several kinds counts in each row. Spare tie cells are left out.",
               ["Cell", "Loads", "Tie cells", "Load pins", "Most on one tie cell"],
               [[f"``{cell}``", load_kind, len(entry["cells"]), entry["loads"], max(entry["most"].values())]
                for (cell, load_kind), entry in sorted(ties.items())])
    list_table("Asynchronous set and reset pins of the registers, traced back through buffers and inverters "
               "to their root. Levels are the buffers and inverters between the root and a pin.",
               ["Root", "Roots", "Pins", "Buffers and inverters", "Their power (mW)", "Their area (um²)",
                "Levels (pins)", "Value at the pin"],
               [[root, len(entry["roots"]), entry["pins"], len(entry["buffers"]), milliwatts(entry["buffers"]),
                 f"{sum(cells[components[name]]['area'] for name in entry['buffers']):.0f}",
                 ", ".join(f"{level} ({count})" for level, count in sorted(entry["levels"].items())),
                 ", ".join(f"{value} ({count})" for value, count in sorted(entry["values"].items())) or "driven"]
                for root, entry in sorted(resets.items())])

    # Write the cross-checks
    cell_area = sum(cells[components[name]]["area"] for name in standard)
    out.append(f"The sign-off's clock group in ``power/clocks.log`` and this file's clock tree and clock gates "
               f"differ in {clock_differ} cells. Its sequential group and this file's registers, spare registers, "
               f"SRAMs and partitions differ in {sequential_differ}. The standard cell area without fill is "
               f"{cell_area:.0f} um² and the sign-off gives {figure(figures, 'cell_area_um2', report):.0f} um². "
               f"The macro area is {by_class['sram']['area'] + by_class['partition']['area']:.0f} um² and the "
               f"sign-off gives {figure(figures, 'macro_area_um2', report):.0f} um². The placed standard cells "
               f"number {len(standard)} and the sign-off gives {figure(figures, 'placed_cells', report):.0f}.")
    text = "\n".join(out) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    note(f"wrote {args.out}")


if __name__ == "__main__":
    main()
