#!/usr/bin/env python3
# Sample path delay cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(?!module\b)(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PASSING = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")


def stop(text):
    print(f"sample-delay: FAIL: {text}")
    sys.exit(1)


def read_netlist(path):
    """Loads of every net, as (cell, instance, pin)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    loads = {}
    outputs = {}
    for cell, name, body in INSTANCE.findall(text):
        for pin, net in CONNECTION.findall(body):
            if pin in ("X", "Y", "Q", "Q_N", "GCLK"):
                outputs[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((cell, name, pin))
    if not loads:
        stop(f"no cell instance in {path}")
    return loads, outputs


def walk(net, loads, outputs):
    """Cells that pass a port's data on to the first cell that stores or uses it."""
    passed = []
    while True:
        sinks = loads.get(net, [])
        if len(sinks) != 1:
            return passed, sinks
        cell, name, pin = sinks[0]
        if not PASSING.match(cell) or pin != "A":
            return passed, sinks
        passed.append(cell)
        net = outputs.get((name, "X"))
        if net is None:
            return passed, sinks


def count(path, pattern, bits, allowed):
    loads, outputs = read_netlist(path)
    per_bit = []
    kinds = Counter()
    for name in sorted({net for net in loads if re.fullmatch(pattern, net)}):
        passed, sinks = walk(name, loads, outputs)
        if not sinks:
            stop(f"{path}: {name} reaches no cell")
        extra = passed[1:] if passed and passed[0].startswith("sg13g2_buf_") else passed
        kinds.update(extra)
        per_bit.append(len(extra))
    if len(per_bit) != bits:
        stop(f"{path}: {len(per_bit)} sample inputs found, {bits} expected")
    total = sum(per_bit)
    worst = max(per_bit)
    histogram = ", ".join(f"{n} on {c} bits" for n, c in sorted(Counter(per_bit).items()))
    cells = ", ".join(f"{c} {k}" for k, c in sorted(kinds.items())) or "none"
    return total, worst, histogram, cells


def main():
    parser = argparse.ArgumentParser(description="Count the delay cells on the sample inputs of both levels")
    parser.add_argument("--top", required=True, help="the top's routed netlist")
    parser.add_argument("--lane", required=True, help="the lane's routed netlist")
    parser.add_argument("--top-per-bit", type=int, default=1)
    parser.add_argument("--lane-per-bit", type=int, default=0)
    parser.add_argument("--top-most", type=int,
                        help="judge the top by its delay cells in all, at most this many, in place of per bit")
    arguments = parser.parse_args()

    failures = 0
    checks = [
        ("top", arguments.top, r"sample_l[0-3]\[\d+\]", 192, arguments.top_per_bit),
        ("lane", arguments.lane, r"sample_in\[\d+\]", 48, arguments.lane_per_bit),
    ]
    for level, path, pattern, bits, allowed in checks:
        total, worst, histogram, cells = count(path, pattern, bits, allowed)
        if level == "top" and arguments.top_most is not None:
            ok = total <= arguments.top_most
            limit = f"at most {arguments.top_most} in all allowed"
        else:
            ok = worst <= allowed
            limit = f"at most {allowed} a bit allowed"
        print(f"sample-delay: {'pass' if ok else 'FAIL'}: {level}, {total} delay cells on {bits} sample inputs "
              f"beyond each input's port buffer ({histogram}; {cells}), {limit}", flush=True)
        failures += not ok
    print("sample-delay: PASS" if not failures else "sample-delay: FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
