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
ports = []
bond_pads = {}
nets = 0
with open(args.def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "PINS", "SPECIALNETS", "COMPONENTS") and section is None:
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
            use = re.search(r"\+ USE (\w+)", text)
            box = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
            ports.append((text.split()[1], use.group(1) if use else "SIGNAL",
                          box and place and ((int(box.group(1)) + int(box.group(3))) // 2 + int(place.group(1)),
                                             (int(box.group(2)) + int(box.group(4))) // 2 + int(place.group(2)))))
        elif section == "COMPONENTS" and text.startswith("- ") and " bondpad_" in text:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
            if place:
                bond_pads[(int(place.group(1)), int(place.group(2)))] = text.split()[1]

if nets == 0:
    print(f"check_top_layer: FAIL, no NETS section in {args.def_file}")
    sys.exit(1)
# Match each signal port on the layer with the bond pad under it
bond_size = 70000
centres = {(x + bond_size // 2, y + bond_size // 2): name for (x, y), name in bond_pads.items()}
signal_ports = [p for p in ports if p[1] == "SIGNAL"]
loose = []
for name, use, centre in signal_ports:
    pad = centres.get(centre)
    where = f"{centre[0] / 1000:.3f} {centre[1] / 1000:.3f} um" if centre else "an unknown place"
    if pad:
        print(f"check_top_layer: port {name} on {args.above} at {where} is the terminal of bond pad {pad}")
    else:
        loose.append(name)
        print(f"check_top_layer: FAIL port {name} on {args.above} at {where} lies on no bond pad")
print(f"check_top_layer: {nets} signal nets, {len(signal_ports)} signal and {len(ports) - len(signal_ports)} supply "
      f"port shapes on {args.above}, {len(signal_ports) - len(loose)} of the signal ones on a bond pad")
if loose:
    print(f"check_top_layer: FAIL, {len(loose)} signal ports on {args.above} are not bond pad terminals")
for name, count in sorted(wired.items())[:20]:
    print(f"check_top_layer: FAIL {name} has {count} wire segments on {args.above}")
if wired:
    print(f"check_top_layer: FAIL, {len(wired)} signal nets routed on {args.above}")
if wired or loose:
    sys.exit(1)
print(f"check_top_layer: PASS, no signal wire on {args.above}")
