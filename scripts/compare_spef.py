#!/usr/bin/env python3
# Extraction against a reference SPEF

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}

# Wire delay from each net's driver to its loads, one line a load
DELAYS = """
foreach library $::env(COMPARE_LIBS) { read_liberty $library }
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
read_spef $::env(COMPARE_SPEF)
foreach name $::env(COMPARE_NETS) {
  set net [get_nets -quiet $name]
  if {![llength $net]} { puts "delay: missing $name"; continue }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { puts "delay: missing $name"; continue }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set edge [get_timing_edges -from $driver -to $load]
    puts "delay: $name [get_full_name $load] [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]"
  }
}
"""


def read_spef(path):
    """{net: [capacitance F, resistance ohm]} with the file's units applied."""
    names, nets = {}, {}
    capacitance_unit, resistance_unit = 1e-12, 1.0
    section, current = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()[:3]
                capacitance_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()[:3]
                resistance_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                current = [float(total) * capacitance_unit, 0.0]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END", "*PORTS")):
                section = None
            elif section == "map":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3]) * resistance_unit
    return {names.get(key, key): values for key, values in nets.items()}


def percent(ours, theirs):
    return 100.0 * (ours - theirs) / theirs if theirs else 0.0


def net_delays(arguments, spef, nets):
    """{(net, load): (rise, fall)} in ns from one timer session."""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "delays.tcl"
        script.write_text(DELAYS)
        environment = os.environ | {
            "COMPARE_LIBS": " ".join(arguments.lib),
            "COMPARE_NETLIST": arguments.netlist,
            "COMPARE_TOP": arguments.top,
            "COMPARE_SPEF": str(spef),
            "COMPARE_NETS": " ".join("{%s}" % net for net in nets),
        }
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(script)], env=environment,
                                capture_output=True, text=True, timeout=1800)
    delays, missing = {}, []
    for line in result.stdout.splitlines():
        fields = line.split()
        if line.startswith("delay: missing"):
            missing.append(fields[2])
        elif line.startswith("delay: ") and len(fields) == 5:
            delays[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    if result.returncode or not delays:
        raise RuntimeError(f"the timer session on {spef} ended with {result.returncode} and {len(delays)} delays:\n"
                           + "\n".join((result.stdout + result.stderr).splitlines()[-10:]))
    return delays, missing


def main(arguments):
    tolerance = arguments.within
    print(f"spef: {arguments.ours} against {arguments.theirs}", flush=True)
    ours, theirs = read_spef(arguments.ours), read_spef(arguments.theirs)
    failures = [] if theirs else [f"{arguments.theirs} holds no net"]

    # Whole extraction
    only_ours, only_theirs = sorted(set(ours) - set(theirs)), sorted(set(theirs) - set(ours))
    print(f"spef: {len(ours)} nets against {len(theirs)}, {len(only_ours)} only in ours, {len(only_theirs)} only in theirs")
    if only_ours or only_theirs:
        failures.append(f"nets in one file only: {' '.join((only_ours + only_theirs)[:5])}")
    for index, (quantity, unit, scale) in enumerate((("capacitance", "pF", 1e12), ("resistance", "kohm", 1e-3))):
        total_ours = sum(values[index] for values in ours.values())
        total_theirs = sum(values[index] for values in theirs.values())
        difference = percent(total_ours, total_theirs)
        print(f"spef: total {quantity} {total_ours * scale:.3f} {unit} against {total_theirs * scale:.3f} {unit}, {difference:+.3f}%")
        if abs(difference) > tolerance:
            failures.append(f"total {quantity} differs by {difference:+.3f}%, more than {tolerance}%")

    # Each net of 1 fF or more
    common = [net for net in ours if net in theirs and theirs[net][0] >= 1e-15]
    spread = sorted(((percent(ours[net][0], theirs[net][0]), net) for net in common), key=lambda item: abs(item[0]))
    over = [item for item in spread if abs(item[0]) > tolerance]
    if spread:
        worst, name = spread[-1]
        print(f"spef: {len(common)} nets of 1 fF or more, largest capacitance difference {worst:+.3f}% on {name}, {len(over)} over {tolerance}%")
    if over:
        failures.append(f"{len(over)} nets differ in capacitance by more than {tolerance}%, as {over[-1][1]} by {over[-1][0]:+.3f}%")

    # Net delays of the largest nets
    if arguments.netlist:
        chosen = sorted(common, key=lambda net: -theirs[net][0])[:arguments.nets] + arguments.net
        delays_ours, missing = net_delays(arguments, arguments.ours, chosen)
        delays_theirs, _ = net_delays(arguments, arguments.theirs, chosen)
        if missing:
            failures.append(f"no driver or no net for {' '.join(missing[:5])}")
        print(f"spef: wire delays to every load of {len(chosen)} nets, rise and fall, ours against theirs (ps)")
        largest = 0.0
        for net in chosen:
            loads = [key for key in delays_theirs if key[0] == net]
            if not loads:
                continue
            far = max(loads, key=lambda key: delays_theirs[key][0])
            rise, fall = delays_ours.get(far, (float("nan"),) * 2)
            print(f"spef:   {net} to {far[1]}: {rise * 1e3:.2f} / {fall * 1e3:.2f} against "
                  f"{delays_theirs[far][0] * 1e3:.2f} / {delays_theirs[far][1] * 1e3:.2f}, {len(loads)} loads")
            for key in loads:
                if key not in delays_ours:
                    failures.append(f"no delay to {key[1]} in ours")
                    continue
                for mine, reference in zip(delays_ours[key], delays_theirs[key]):
                    if reference > 1e-4:
                        largest = max(largest, abs(percent(mine, reference)))
        print(f"spef: largest wire delay difference over those loads {largest:.3f}%")
        if largest > tolerance:
            failures.append(f"wire delays differ by up to {largest:.3f}%, more than {tolerance}%")

    for failure in failures:
        print(f"spef: FAIL: {failure}")
    print("spef: FAIL" if failures else f"spef: PASS, within {tolerance}%")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--ours", required=True)
    parser.add_argument("--theirs", required=True, help="the reference, such as the sign-off's SPEF of the same corner")
    parser.add_argument("--within", type=float, default=0.1, help="largest difference, in per cent")
    parser.add_argument("--netlist", help="netlist for the wire delays")
    parser.add_argument("--top")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--nets", type=int, default=5, help="how many of the largest nets to time")
    parser.add_argument("--net", action="append", default=[], help="another net to time")
    sys.exit(main(parser.parse_args()))
