#!/usr/bin/env python3
# Antenna check with the kit's deck made stricter
#
# The kit's antenna deck takes a net as protected when a diode is anywhere on it, and counts a driver that
# the net reaches only through a higher metal. A net that crosses a lane's edge can then break the ratio
# on the lower metals while the deck passes. The stricter variant gives every net a ratio that counts no
# protection unless it holds a diode above the kit's minimum size. The variant is written at run time
# from the installed deck into the build folder, and each of its edits must match exactly once.
#
# With --report alone the script judges a report that a run wrote; with --gds it runs the deck first.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path

# Edits of the kit's deck
# Each is (what it does, pattern, replacement). The diode's area test is the kit's own (Ant.g, 0.16 um2).
EDITS = (
    ("no net is taken as protected by a diode anywhere on it",
     r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("the ratio of each metal and via sees the net's diode",
     r"\{ var =>", '{ "d" => diode, var =>'),
    ("a net with a diode above the minimum size has a ratio of 0, any other the full ratio",
     r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
)
# Categories that the report must name: the ratio rules of every metal and via that the lanes and the top use
REQUIRED = tuple(f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                                 "TopMetal1", "TopMetal2")) + \
    tuple(f"Ant.d_{via}" for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"))

failures = 0


def result(ok, text):
    global failures
    print(f"antenna_strict: {'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures += 1


def write_deck(kit_deck, deck_out):
    """Write the stricter variant of kit_deck into deck_out. False where an edit does not match once."""
    text = kit_deck.read_text()
    for purpose, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        result(count == 1, f"deck edit, {purpose}: {count} matches (1 expected)")
        if count != 1:
            return False
    # The deck loads its layer definitions relative to its own folder.
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_deck.parent}'",
                          text, flags=re.M)
    result(count == 1, f"deck edit, layer definitions read from {kit_deck.parent}: {count} matches (1 expected)")
    if count != 1:
        return False
    deck_out.parent.mkdir(parents=True, exist_ok=True)
    deck_out.write_text(text)
    print(f"antenna_strict: wrote {deck_out}")
    return True


def run_deck(deck, gds, top, report, threads, log):
    """Run the deck on gds. False where it cannot run or stops."""
    # The deck resolves a relative report path against the layout's folder, so every path is absolute.
    command = ["klayout", "-b", "-r", str(deck.resolve()), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}"]
    if report.exists():
        report.unlink()
    print(f"antenna_strict: {' '.join(command)} > {log}", flush=True)
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        result(False, f"cannot run klayout: {error}")
        return False
    result(status == 0, f"the deck ran on {gds} ({top}), exit {status}")
    # klayout can end with exit 0 after an error in the deck, for example where the report cannot be saved.
    errors = [line.strip() for line in open(log, errors="replace") if line.startswith("ERROR")]
    result(not errors, f"{len(errors)} ERROR lines in {log}" + (f", the first: {errors[0]}" if errors else ""))
    return status == 0 and not errors


def judge(report, level):
    """Count the report's items by category."""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        result(False, f"{level}: cannot read {report}: {error}")
        return
    # Rule categories are declared under <categories>; an item names its own in a <category> of its own.
    categories = [category.findtext("name") for category in root.findall("./categories//category")]
    missing = [name for name in REQUIRED if name not in categories]
    result(not missing, f"{level}: {len(categories)} rule categories in the report"
           + (f", missing {', '.join(missing)}" if missing else ""))
    items = Counter()
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        items[category] += 1
    unknown = [name for name in items if name not in categories]
    result(not unknown, f"{level}: every item belongs to a category of the report"
           + (f" (not: {', '.join(unknown)})" if unknown else ""))
    for name in sorted(items):
        print(f"antenna_strict: {level}: {name}: {items[name]} items")
    total = sum(items.values())
    result(total == 0, f"{level}: {total} antenna violations under the stricter deck")


def main():
    parser = argparse.ArgumentParser(description="Antenna check with the kit's deck made stricter")
    parser.add_argument("--level", required=True, help="name of the level in the messages")
    parser.add_argument("--report", required=True, type=Path, help="report database (.lyrdb)")
    parser.add_argument("--gds", type=Path, help="layout to check; without it the report is judged as it is")
    parser.add_argument("--top", help="top cell of the layout")
    parser.add_argument("--deck", type=Path, help="where the stricter deck is written")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.gds:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            result(False, "PDK_ROOT is not set")
            return 1
        kit_deck = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        if not kit_deck.is_file():
            result(False, f"no kit deck {kit_deck}")
            return 1
        if not args.gds.is_file() or not args.top or not args.deck:
            result(False, f"{args.level}: no layout {args.gds}, or no --top or --deck")
            return 1
        if not write_deck(kit_deck, args.deck):
            return 1
        log = args.report.with_suffix(".log")
        if not run_deck(args.deck, args.gds, args.top, args.report, args.threads, log):
            return 1
    judge(args.report, args.level)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
