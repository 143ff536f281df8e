#!/usr/bin/env python3
# Static drop shared between the levels

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# Drop budget per rail for the whole chip
# The lane's drop adds to the top's, because the lane is fed through the top's straps, so the sum of both
# levels is held to the chip's budget and each level to the share that its limits file gives it.
TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")
LAYOUT_SUFFIXES = (".def", ".odb", ".gds")

failures = 0


def result(ok, text):
    global failures
    print(f"ir_share: {'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures += 1


def share_of(limits):
    """The ir_drop_pct of a limits file, or None."""
    try:
        with open(limits, "rb") as stream:
            return tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    except (OSError, tomllib.TOMLDecodeError) as error:
        result(False, f"cannot read {limits}: {error}")
        return None


def drops_of(level, path):
    """{rail: drop in percent} from a sign-off report, or None where it cannot be read."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        result(False, f"{level}: cannot read the sign-off report {path}: {error}")
        return None
    if report.get("early"):
        result(False, f"{level}: {path} is from an early run, which measures no drop")
        return None

    # Layout inputs must be the files on disk
    stale = []
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(LAYOUT_SUFFIXES)}
    if not layouts:
        result(False, f"{level}: {path} names no layout among its inputs")
    for name, digest in layouts.items():
        try:
            current = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        except OSError:
            current = None
        if current != digest:
            stale.append(name)
    if stale:
        result(False, f"{level}: {path} is older than {', '.join(stale)}")
    elif layouts:
        result(True, f"{level}: {path} is of the layout on disk ({', '.join(layouts)})")

    check = report.get("checks", {}).get("ir")
    if not check:
        result(False, f"{level}: {path} has no ir check; run the sign-off with ir")
        return None
    drops = {}
    for item in check.get("items", []):
        rail = item["name"].removeprefix("drop/")
        measured = re.match(r"(-?[0-9.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if item["name"].startswith("drop/") and item.get("status") != "error" and measured:
            drops[rail] = float(measured.group(1))
        else:
            result(False, f"{level}: ir item {item['name']} has no figure: {item.get('text', '')}")
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--lane-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--lane-limits", default="signoff/cdr_lane.limits.toml")
parser.add_argument("--top-limits", default="signoff/cdr_rx.limits.toml")
arguments = parser.parse_args()

levels = {
    "lane": (arguments.lane_report, arguments.lane_limits),
    "top": (arguments.top_report, arguments.top_limits),
}

# Shares
shares = {level: share_of(limits) for level, (_, limits) in levels.items()}
for level, (_, limits) in levels.items():
    result(isinstance(shares[level], (int, float)), f"{level}: share {shares[level]}% of the supply ({limits})")
if all(isinstance(share, (int, float)) for share in shares.values()):
    result(sum(shares.values()) <= TOTAL_PCT + 1e-9,
           f"shares add up to {sum(shares.values()):.3g}% (budget {TOTAL_PCT:g}%)")

# Measured drops
drops = {level: drops_of(level, report) for level, (report, _) in levels.items()}
for rail in RAILS:
    found = {level: figures.get(rail) for level, figures in drops.items() if figures is not None}
    for level in levels:
        value = found.get(level)
        share = shares[level]
        if value is None:
            result(False, f"{rail}: no {level} drop in {levels[level][0]}")
        elif isinstance(share, (int, float)):
            result(value <= share, f"{rail}: {level} drop {value:.4g}% (share {share:g}%)")
    if len(found) == len(levels) and None not in found.values():
        total = sum(found.values())
        result(total <= TOTAL_PCT, f"{rail}: lane {found['lane']:.4g}% + top {found['top']:.4g}% = {total:.4g}% "
               f"(budget {TOTAL_PCT:g}%)")

if failures:
    print(f"ir_share: FAIL, {failures} items")
    sys.exit(1)
print("ir_share: PASS")
