#!/usr/bin/env python3
"""Antenna check with the kit's deck made strict"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path

# The kit's deck takes a net as protected once any diffusion joins it on any
# layer, so a gate that only a higher metal joins to its driver is judged
# against the protected limit on the lower metals too. The strict deck looks
# for diffusion with the layers of each step alone, and holds every net without
# it to the plain ratio limit.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def log(message):
    print(f"strict-antenna: {message}", flush=True)


def write_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            sys.exit(f"strict-antenna: FAIL, the kit's deck has no match for {pattern}; it has changed")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        sys.exit("strict-antenna: FAIL, the kit's deck sets script_dir more or less than once")
    out.write_text(text)


def write_bad_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad_antenna")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    # Add one gate with a 10,000 um2 Metal1 plate on its poly
    box(1, 0.0, 0.0, 1.0, 0.5)
    box(5, 0.4, -0.3, 0.53, 2.0)
    box(6, 0.38, 1.6, 0.54, 1.76)
    box(8, 0.3, 1.5, 100.3, 101.5)
    layout.write(str(path))
    return "bad_antenna"


def read_report(path):
    root = ET.parse(path).getroot()
    categories = [c.findtext("name") for c in root.find("categories").findall("category")]
    items = Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    return categories, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--bad", action="store_true", help="check a one-gate GDS that must fail")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    write_deck(kit_deck, deck)
    log(f"deck {deck} from {kit_deck}")

    if args.bad:
        gds = out / "bad_antenna.gds"
        top = write_bad_gds(gds)
    else:
        gds, top = Path(args.gds), args.top
        if not gds.is_file():
            sys.exit(f"strict-antenna: FAIL, no GDS at {gds}")
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)

    # Run the deck
    start = time.time()
    log(f"{gds}, top {top}, {args.threads} threads")
    with open(out / "klayout.log", "w") as klayout_log:
        status = subprocess.call(
            ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
             "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
            stdout=klayout_log, stderr=subprocess.STDOUT)
    log(f"klayout exit {status} after {time.time() - start:.0f} s, log in {out / 'klayout.log'}")
    if status != 0 or not report.is_file():
        sys.exit("strict-antenna: FAIL, the deck did not finish")

    # Count the items of every rule
    categories, items = read_report(report)
    if not any(name.startswith("Ant.b_") for name in categories):
        sys.exit("strict-antenna: FAIL, the report holds none of the Ant.b rules")
    for name in categories:
        if items[name]:
            log(f"{name}: {items[name]}")
    total = sum(items.values())
    log(f"{total} items in {len(categories)} rules")

    if args.bad:
        if items["Ant.b_Metal1"] == 0:
            sys.exit("strict-antenna: FAIL, the check passed a gate under a 10,000 um2 plate")
        log("PASS, the bad input was caught at Ant.b_Metal1")
        return
    if total:
        sys.exit(f"strict-antenna: FAIL, {total} items")
    log("PASS")


if __name__ == "__main__":
    main()
