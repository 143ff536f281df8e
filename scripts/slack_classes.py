#!/usr/bin/env python3
# Setup misses by path class

import argparse
import re
import sys
from pathlib import Path

BIT = re.compile(r"\[\d+\]")


def classes(path, below):
    """Worst slack and endpoint count of each start and end pair, bits folded."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"slack-classes: FAIL: cannot read {path}: {error.strerror}")
    found = {}
    endpoints = 0
    for line in lines:
        fields = line.split("\t")
        if len(fields) < 7 or fields[:3] != ["slack", "max", "setup"]:
            continue
        endpoints += 1
        slack = float(fields[4])
        if slack >= below:
            continue
        key = (BIT.sub("[*]", fields[6]), BIT.sub("[*]", fields[5]))
        worst, count = found.get(key, (slack, 0))
        found[key] = (min(worst, slack), count + 1)
    if not endpoints:
        sys.exit(f"slack-classes: FAIL: no setup slack in {path}")
    return endpoints, found


def main():
    parser = argparse.ArgumentParser(description="Group setup misses of the sign-off's timing facts by path class")
    parser.add_argument("facts", nargs="+", help="sta.tsv files of the sign-off's timing folders")
    parser.add_argument("--below", type=float, default=0.0, help="slack under which an endpoint is listed (ns)")
    arguments = parser.parse_args()
    for path in arguments.facts:
        endpoints, found = classes(path, arguments.below)
        total = sum(count for _, count in found.values())
        print(f"slack-classes: {path}: {total} of {endpoints} setup endpoints under {arguments.below:.3f} ns")
        for (start, end), (worst, count) in sorted(found.items(), key=lambda item: item[1][0]):
            print(f"  {worst:+.3f} ns  {count:4d}  {start} -> {end}")


if __name__ == "__main__":
    main()
