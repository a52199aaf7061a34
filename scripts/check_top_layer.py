#!/usr/bin/env python3
"""Signal routing layers of a routed DEF"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("--above", default="TopMetal2", help="layer that no signal wire may use")
args = parser.parse_args()

# Read the regular nets' wiring and the ports, statement by statement
section = None
statement = []
wired = {}
ports = 0
nets = 0
with open(args.def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "PINS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "NETS" and text.startswith("- "):
            nets += 1
            layers = re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text)
            if args.above in layers:
                wired[text.split()[1]] = layers.count(args.above)
        elif section == "PINS" and re.search(r"\+ LAYER " + re.escape(args.above) + r"\b", text):
            ports += 1

if nets == 0:
    print(f"check_top_layer: FAIL, no NETS section in {args.def_file}")
    sys.exit(1)
print(f"check_top_layer: {nets} signal nets, {ports} port shapes on {args.above} (bond pad openings)")
for name, count in sorted(wired.items())[:20]:
    print(f"check_top_layer: FAIL {name} has {count} wire segments on {args.above}")
if wired:
    print(f"check_top_layer: FAIL, {len(wired)} signal nets routed on {args.above}")
    sys.exit(1)
print(f"check_top_layer: PASS, no signal wire on {args.above}")
